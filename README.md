# Karonga-ATSTracer

`ats_tracer` is the ATS translation tracer of a PCIe Gen5 x16 protocol
analyzer ASIC. It watches six header slots of one link in every cycle (four
device-to-host, two host-to-device), keeps a mirror of the device's
translation cache, checks translation requests and completions, translated
requests, invalidations and their ordering against it, and gives every header a
verdict six cycles later. Notable findings leave as 64-bit event records on the
memory clock. The block is one flat ASAP7 level with 14 SRAM macros, clocked at
1.0 GHz (clk_link, live mode) or 800 MHz (clk_mem, replay mode) and shifted on
scan_clk, to be signed off at SS 0.63 V 100 C with hold also at FF.

![Placement of the release layout](doc/layout.png)

The picture shows the finished placement of the layout of commit 2cfce68
(drawn from the flow's build of c664ded, whose flow inputs are the same) by
kind of cell: logic in blue, registers in pale blue, clock cells
in red and repair buffers in green, with fill dimmed and no routing. The
header pins are on the west edge, the eight mirror replica halves stand in
two columns beside their slots, the four tracker banks lie along the north
edge, the untranslated index to the south and the event FIFO on the east
edge, with the macros' pin edges marked in yellow. It is drawn by `make
readme-picture`.

## Status

The design is **not signed off**, and release 1.0 has not been made. Run
11, the whole sign-off (`make signoff SIGNOFF_FLAGS=--record`) of commit
013a2c0, gave **SIGNOFF PASS** with the locked limits, the die area goal
included, on the frozen RTL before the fixes below. The fixes that a reading
of commit 656db83 asked for then changed the RTL (design review, section 4),
each for a failing directed case, and the memory clock tree now starts at
the clk_mem pin. Run 12, the whole sign-off of that design on commit
2cfce68, passed the 23 checks that had ended when the work had to land, routing
among them, with the clock check, the constraint audits and the record
still running, so it has no verdict. `signoff/pending` lists one open item: the
equivalence that CI runs on the stitched netlist finds no answer within its
budget since the answer queue has 12 entries (design review, finding 40);
sign-off's own equivalence check passes.

The release run (`make signoff SIGNOFF_FLAGS=--release`) compares its
figures with `runs/signoff.csv` and allows nothing open. The sign-off
command refuses `--record` and `--release` in one run, so it needs a recorded
run of the final design first. No tag is set, and `doc/release.rst` gives
the release's views and state.

The RTL was frozen at commit 73dc3da, and the outline fixed from that netlist
at 54% starting utilization and 1.4 to 1: core 187.218 x 262.170 um, die
191.538 x 266.490 um (51,043 um2, a goal of the locked limits). The fixes
that a reading of commit 656db83 asked for changed the RTL after the freeze
(design review, section 4), each for a failing directed case, and filled the
fixed core to 55.67% after synthesis. The block is flat, so every sign-off
timing figure is already the flat figure.

### Targets and results

Each figure names the run and commit that made it. Run 12 ran on commit
2cfce68, whose RTL, constraints and layout steps equal those of the final
commit; its lines are
in `runs/r12_signoff_fixed_rtl.rst`, and its figures were read from the
run's own files because it did not end. Run 11 (`runs/r11_signoff_pass_frozen_layout.rst`)
judged the frozen RTL's layout, and `runs/signoff.csv` holds its figures.
Own checks ran on the flow's build of commit c664ded, whose flow inputs
equal those of 2cfce68.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, live | at least 6 headers/ns | 6.000 headers/ns | run 12, 2cfce68 |
| Verdict latency | at most 8 cycles | 6 cycles | run 12, 2cfce68 |
| Bench runs | all pass | 12 of 12 pass | run 12, 2cfce68 |
| Loosely checked verdicts, workload | shown | 1.988% (13.35% on the frozen RTL) | run 12, 2cfce68 |
| Mutants caught | 85% all, 70% control | 93% all (28 of 30), 90% control (18 of 20) | run 12, 2cfce68 |
| Coverage | 90% lines and branches | pass, 13 points uncovered | run 12, 2cfce68 |
| Gate-level runs, synthesized and final netlists | all pass | 24 of 24 | run 12, 2cfce68 |
| Equivalence, RTL against the synthesized and final netlists (sign-off) | proved | pass, 12 of 64,070 points on random cycles | run 12, 2cfce68 |
| Equivalence, RTL against the stitched netlist (CI) | proved | no answer in 1,200 s, listed in `signoff/pending` (CI now gives it 900 s) | local CI, ae35f10 |
| Size | about 50,000 cells (plan) | 133,325 cells, 20,654 registers after synthesis | flow, 2cfce68 |
| Outline, frozen | 54% start, 1.4 to 1 | 53.98% (frozen netlist), 55.67% (current), 1.400, die 51,043 um2 | own checks, c664ded; die area goal run 11 |
| Setup, SS, all modes | no negative slack | +40.9 ps (live), +169.5 ps (replay), +503.4 ps (shift) | run 12, 2cfce68 |
| Hold, FF, all modes | no negative slack | +8.8 ps | run 12, 2cfce68 |
| Slew and capacitance limits | pass | 19 of 19 items | run 12, 2cfce68 |
| Clock crossings | every crossing listed | 9 of 9 items | run 12, 2cfce68 |
| Port skew at the port registers | within 5% of the period | not judged on this layout (run 12 unfinished); 51.8 ps of 62.5 ps for clk_mem in replay by own measurement on b07ac49 | run 11 passed on 013a2c0 |
| Routing | no violations | 6 of 6 items; global route 91 tracks over on 91 edges, none short (flow, c664ded) | run 12, 2cfce68 |
| clk_core skew and insertion from the mux inputs | at most 80 ps, 350 ps | 48.6 ps, 317.3 ps (live); 48.7 ps, 318.1 ps (replay) | own checks, c664ded |
| clk_mem skew and insertion from its port | at most 80 ps, 350 ps | 20.7 ps, 318.6 ps (371.7 ps from the port on 013a2c0) | own checks, c664ded |
| SLVT share | at most 28% | 5.97% | own checks, c664ded |
| Idle power, 64 cycles after the last header | at most 15% of full load | 4.4% (2.02 of 45.8 mW) | own checks, c664ded |
| Control outputs after reset, four-state netlist | none unknown | 1,097 samples known in live and replay | own checks, c664ded |
| Clock switch on the netlist's mux | no clk_core phase under 500 ps | shortest 0.500 ns of 3,063 | own checks, c664ded |
| Scan shift through the routed netlist | 16 chains, every scan flop | 16 chains, 20,642 flops | own checks, c664ded |
| IR drop from the bump sites | at most 3% | 2.65% (18.5 mV) VDD, 2.55% VSS | run 12, 2cfce68 |
| DRC and LVS of the GDS | pass | pass; DRC on 108 of the die's 540 windows, LVS by tracing metal to the cells' pins | run 12, 2cfce68 |
| Power, workload at TT | estimate 68 mW | check passed, figure not recorded (run 12); 153.9 mW on the frozen RTL | run 11, 013a2c0 |
| Whole sign-off, all modes at SS, TT and FF | SIGNOFF PASS | SIGNOFF PASS on the frozen RTL (run 11); 23 checks passed and 8 unfinished on the fixed RTL (run 12) | runs 11 and 12 |

### Open items

`signoff/pending` holds the CI equivalence (finding 40 of the design
review). A queue of 16 entries proved equivalent in about a minute in a
scratch copy, so the fix is a power-of-two depth or pointers that cannot
leave 0 to 11, with the interface's bound derived again. The whole sign-off
of the fixed RTL must then run to its end with `--record`, and the release
run follow it. The items below are weaknesses that no sign-off check or own
check fails, found by tests, probes or reading the design.

- A fill can still be dropped at the mirror's input, which holds two fills
  besides the one being taken, when three earlier fills are still draining.
  The interface (section 5.4) states the window and the reference model
  predicts it, but no directed case reaches a drop.
- The interface leaves some outcomes order free: fills near a number's
  free, a shared way between its second invalidation's completion and its
  retirement, and a covered way still unmarked when its invalidation
  completes. The workload run checks 1.99% of its verdicts loosely (FIGURE
  `loose_verdict_share_pct`, down from 13.35%). The unmarked-at-close window
  has no directed case, and the reference model follows only one second
  covering invalidation of a way.
- At a HASH_SEED write every 4 KiB read held in the ordering checker takes
  the ITags still marking, so a read that the invalidation does not cover can
  get an E_ORDER (interface, section 8). An early completion followed by a
  seed write loses its late E_ORDER, and an invalidation after a seed write
  cannot mark reads held across it. Neither of these two is tested or fixed.
- Large-table entries are replaced round robin even while a checker read
  names them; this is not verified. Large entries covered by two
  invalidations, and the tail overlay of a source read
  (`rtl/inv_engine.sv`, line 864), are not reached by any test.
- Four mutants of the fixed draw survive. Number 20 (a stuck note bit of the
  engine's large mark) changes the ports only in the seed-write case, where
  the interface already requires the E_ORDER that it adds. Number 29 (a
  tracker queue read skipped) needs six fills in four cycles, which the
  mirror's input cannot take, so it changes only which fills of the burst are
  lost and counted. Number 92 (the event formatter's space check for
  answers) can push at most one answer past the FIFO's level, whose entry is
  then already free, so it only lets an answer leave earlier. Number 93 (the
  formatter's turn pointer) changes only the order between event sources,
  which the interface leaves free. These arguments are analysis, not
  simulation.
- The Murphi models treat a fill as one step and model no fill buffer, kill
  or answer queue, so the fill-path fixes after the freeze are checked by the
  testbench alone.
- The memory tree's delay chain is set for a latest register 315 ps after
  the clk_mem port. It keeps the event port's registers within the port
  window of clk_mem's mean arrival in replay with about 10 ps to spare (own
  measurement on 2cfce68), and must be set again if the core tree moves.
- Synthesis infers no leaf clock gates, which the plan had; the root gates
  alone meet the idle target.
- The power of the workload was 153.9 mW at TT in run 11, 106.3 mW of it
  in the macros in run 09, far above the specification's estimate of 68 mW.
- The SS Liberty view gives vd_valid[4] about 50 ps earlier than the block's
  own timing with its SPEF and derates (design review, finding 39).
- A plain OpenSTA session on the hand-off views leaves the registers behind
  the clock gates untimed in shift (41,061 endpoints), because a gate whose
  test enable is held at 1 passes no edge there; sign-off times them. Its
  check_setup also warns of several clocks on 19,964 register clock pins in
  live and replay, which is not explained.
- The macros are empty cells in the GDS, since the kit has no layout for
  them, the kit has no metal fill, the LEF holds no antenna data and the
  Liberty no power data. The DRC deck ran on 108 of the die's 540 windows, and
  LVS traced metal to the cells' pins without extracting devices.
- The constraints time the mux output as the clock that it passes, and define
  no clock named clk_core; the limits mark that clock optional.
- The size is about 2.7 times the plan's 50,000 cells (133,325 after
  synthesis), within the locked bound of 150,000 cells without buffers.
- Hold at FF is +8.8 ps in run 12, below the flow's 10 ps repair margin;
  the flow's own figure after its last repair was +9.0 ps.

## Using it

The project needs the installed `signoff` command, which is its sign-off, and
the team's synthesis, layout, simulation and equivalence tools, whose names,
versions and options live in `tools/` (see `tools/README.rst`). Open tools
(OpenROAD and KLayout for pictures and the GDS merge, Verilator, rumur for the
models) do the rest.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants beside the flow through scan stitch, the CI constraint gate, equivalence of the stitched netlist, the floorplan check and the early constraint check |
| `make bench` | `signoff run --only lock,design,bench,coverage` |
| `make` | the flow through GDS and the hand-off views in `build/ats_tracer/handoff/` (GDS, LEF with the M8 and M9 straps, Liberty at SS, TT and FF, netlist, SPEF for each corner, three standalone SDCs, `header_pins.csv`; see `doc/integration.rst`) |
| `make signoff` | everything to GDS, the whole sign-off and the own checks; `SIGNOFF_FLAGS=--record` writes the run's figures to `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` is the release run, in a run of its own |
| `make own-checks` | the project's own measurements (see `doc/checks.rst`) |
| `make model` | the two protocol models (outside CI) |
| `make readme-picture` | the picture above |

`build/` is a scratch folder (a link under /var/cache on the development
machine); everything rebuilds from committed files, and each stage runs again
only when the content of its inputs changes.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/files.f` |
| `tb/` | testbench, directed and review cases, reference model, macro models |
| `tests/` | test cases from the protocol models, clock-switch testbench |
| `model/` | Murphi models |
| `constraints/` | SDC for live, replay and shift |
| `flow/`, `flow.mk`, `backend.mk` | layout scripts by stage, OpenROAD commands only |
| `scripts/`, `checks.mk` | floorplan check, own measurements, netlist and GDS helpers |
| `signoff/` | sign-off configuration, locked limits, bump sites, pending items |
| `doc/` | specification, interface, design review, protocol model, own checks, integration notes, release note |
| `runs/` | run table and run records |
| `tools/` | team tool settings, synthesis script, equivalence rule, simulator hook |
