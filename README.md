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

The picture shows the finished placement of the layout of commit 0dd43da,
which run 15 signed off, by kind of cell: logic in blue, registers in pale
blue, clock cells in red and repair buffers in green, with fill dimmed and
no routing. The header pins are on the west edge, the eight mirror replica
halves stand in two columns beside their slots, the four tracker banks lie
along the north edge, the untranslated index to the south and the event FIFO
on the east edge, with the macros' pin edges marked in yellow. It is drawn
by `make readme-picture`.

## Status

The design is **signed off**. Run 15, the recorded whole sign-off (`make
signoff SIGNOFF_FLAGS=--record`) of commit 0dd43da on a clean checkout, gave
**SIGNOFF PASS** with all 28 checks passed, the die area goal among them,
and all eight own checks passed at the end of the same run.
`runs/signoff.csv` holds its figures, and `signoff/pending` is empty. The
commits after 0dd43da change documents, the run records and one comment in
the layout settings, so the layout and every figure stay those of run 15.

Release 1.0 is commit bc9579d. Its release run, run 16
(`make signoff SIGNOFF_FLAGS=--release` on a clean checkout of bc9579d,
which compares its figures with the record and allows nothing open), gave
**SIGNOFF PASS** with all 28 checks, and its layout was byte-equal to run
15's (`runs/r16_release_run.rst`). The commits after bc9579d add only that
record and this paragraph.
`doc/release.rst` is the release note. Run 14 (53147ab) had failed one item,
the replay port window of clk_mem, and the memory tree's delay chain was
changed for it (design review, finding 41).

The RTL was frozen at commit 73dc3da, and the outline fixed from that netlist
at 54% starting utilization and 1.4 to 1: core 187.218 x 262.170 um, die
191.538 x 266.490 um (51,043 um2, a goal of the locked limits). The fixes
that a reading of commit 656db83 asked for changed the RTL after the freeze
(design review, section 4), each for a failing directed case, and the
answer queue then went from 12 to 16 entries so that CI's equivalence
decides (finding 40). They fill the fixed core to 56.49% after synthesis.
The memory tree's delay chain was rounded to the nearest buffer after run 13
and set to 330 ps in BUFx2 steps after run 14 (finding 41). The block is flat, so every sign-off timing figure is already
the flat figure.

### Targets and results

Each figure names the run and commit that made it. Run 15 is the whole
sign-off (`make signoff SIGNOFF_FLAGS=--record`) of commit 0dd43da on a clean
checkout, whose RTL, constraints and layout scripts are those of the release;
its lines are in `runs/r15_signoff_record.rst`, and `runs/signoff.csv` holds
its figures. The own checks ran at the end of the same run.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, live | at least 6 headers/ns | 6.000 headers/ns | run 15, 0dd43da |
| Verdict latency | at most 8 cycles | 6 cycles | run 15, 0dd43da |
| Bench runs | all pass | 12 of 12 pass | run 15, 0dd43da |
| Loosely checked verdicts, workload | shown | 1.988% (13.35% on the frozen RTL) | run 15, 0dd43da |
| Mutants caught | 85% all, 70% control | 93% all (28 of 30), 90% control (18 of 20) | run 15, 0dd43da |
| Coverage | 90% lines and branches | 99.62% lines, 98.33% branches | run 15, 0dd43da |
| Gate-level runs, synthesized and final netlists | all pass | 24 of 24 | run 15, 0dd43da |
| Equivalence, RTL against the synthesized and final netlists (sign-off) | proved | pass, 11 of 64,661 points on random cycles | run 15, 0dd43da |
| Equivalence, RTL against the stitched netlist (CI) | proved | EQUIVALENT in 45 s (INCONCLUSIVE and failing with a 5 s budget) | local CI, d65586e (stitched netlist equal on 53147ab) |
| Size | about 50,000 cells (requirement) | 137,512 cells, 20,851 registers after synthesis | run 15, 0dd43da |
| Outline, frozen | 54% start, 1.4 to 1 | 53.98% (frozen netlist), 56.49% (current), 1.400, die 51,043 um2 | own checks and die area goal, run 15 |
| Setup, SS, all modes | no negative slack | +38.5 ps (live), +140.6 ps (replay), +437.8 ps (shift) | run 15, 0dd43da |
| Hold, FF, all modes | no negative slack | +9.4 ps | run 15, 0dd43da |
| Slew and capacitance limits | pass | 19 of 19 items | run 15, 0dd43da |
| Clock crossings | every crossing listed | 9 of 9 items | run 15, 0dd43da |
| Port skew at the port registers | within 5% of the period | 18 of 18 items; replay at SS 52.1 of 62.5 ps (event port registers earliest; 66.5 ps in run 14 before the chain change) | run 15, 0dd43da |
| Routing | no violations | 6 of 6 items; global route 649 tracks over on 615 edges, none short (flow) | run 15, 0dd43da |
| clk_core skew and insertion from the mux inputs | at most 80 ps, 350 ps | 45.7 ps, 316.3 ps (live); 45.7 ps, 317.8 ps (replay) | own checks, run 15 |
| clk_mem skew and insertion from its port | at most 80 ps, 350 ps | 22.8 ps, 346.5 ps | own checks, run 15 |
| SLVT share | at most 28% | 7.98% | own checks, run 15 |
| Idle power, 64 cycles after the last header | at most 15% of full load | 4.3% (2.03 of 46.8 mW) | own checks, run 15 |
| Control outputs after reset, four-state netlist | none unknown | 1,097 samples known in live and replay | own checks, run 15 |
| Clock switch on the netlist's mux | no clk_core phase under 500 ps | shortest 0.500 ns of 3,063 | own checks, run 15 |
| Scan shift through the routed netlist | 16 chains, every scan flop | 16 chains, 20,839 flops | own checks, run 15 |
| IR drop from the bump sites | at most 3% | 2.64% (18.5 mV) VDD, 2.54% (17.8 mV) VSS | run 15, 0dd43da |
| DRC and LVS of the GDS | pass | pass; DRC on 108 of the die's 540 windows, LVS by tracing metal to the cells' pins | run 15, 0dd43da |
| Power, workload at TT | estimate 68 mW | 155.2 mW (106.4 mW in the macros) | run 15, 0dd43da |
| Whole sign-off, all modes at SS, TT and FF | SIGNOFF PASS | SIGNOFF PASS, 28 of 28 checks | run 15, 0dd43da |

### Open items

No sign-off check or own check fails. The items below are weaknesses found
by tests, probes or reading the design, and limits of the kit's views.

- A fill can still be dropped at the mirror's input, which holds two fills
  besides the one being taken, when three earlier fills are still draining.
  The interface (section 5.4) states the window and the reference model
  predicts it, but no directed case reaches a drop.
- The interface leaves some outcomes order free: fills near a number's
  free, a shared way between its second invalidation's completion and its
  retirement, and a covered way still unmarked when its invalidation
  completes. The workload run checks 1.988% of its verdicts loosely (FIGURE
  `loose_verdict_share_pct`, run 15, down from 13.35% on the frozen RTL).
  The unmarked-at-close window has no directed case, and the reference model
  follows only one second covering invalidation of a way.
- At a HASH_SEED write every 4 KiB read held in the ordering checker takes
  the ITags still marking, so a read that the invalidation does not cover can
  get an E_ORDER (interface, section 8). An early completion followed by a
  seed write loses its late E_ORDER, and an invalidation after a seed write
  cannot mark reads held across it. Neither of these two is tested or fixed.
- Large-table entries are replaced round robin even while a checker read
  names them; this is not verified. Large entries covered by two
  invalidations, and the tail overlay of a source read (the overlay of the
  held fill on `probe_sources` in the engine), are not reached by any test.
- Four mutants of the fixed draw survive (run 15). Number 20 (a stuck note
  bit of the engine's large mark) changes the ports only in the seed-write
  case, where the interface already requires the E_ORDER that it adds.
  Number 29 (a tracker queue read skipped) needs six fills in four cycles,
  which the mirror's input cannot take, so it changes only which fills of
  the burst are lost and counted. Number 92 (the event formatter's space
  check for answers) can push at most one answer past the FIFO's level,
  whose entry is then already free, so it only lets an answer leave earlier.
  Number 93 (the formatter's turn pointer) changes only the order between
  event sources, which the interface leaves free. These arguments are
  analysis, not simulation.
- The Murphi models treat a fill as one step and model no fill buffer, kill
  or answer queue, so the fill-path fixes after the freeze are checked by the
  testbench alone.
- The memory tree's delay chain is set for a latest register 330 ps after
  the clk_mem port at placement, between two limits: the event port's
  registers must lie within 62.5 ps of clk_mem's mean port-register arrival
  in replay by sign-off's reading without derates, and the FIFO macro, clocked
  about 20 ps after them, within 350 ps of the port by the own check's
  derated one. In run 15 the event port registers lie 52.1 ps before the
  mean (10.4 ps inside the window) and the macro 346.5 ps from the port
  (3.5 ps inside its limit, 1.5 ps in a plain OpenSTA session on the
  hand-off views). The chain must be set again if the core tree moves.
- Synthesis infers no leaf clock gates, which the plan had; the root gates
  alone meet the idle target.
- The power of the workload was 155.2 mW at TT in run 15, far above the
  specification's estimate of 68 mW (25 mW of cells, 43 mW of macros). The
  power-only run 17 of the same layout splits it: the standard cells take
  48.9 mW (34.3 mW internal, 14.4 mW switching, 0.2 mW leakage; 13.7 mW in
  the clock network, 26.7 mW in registers, 8.5 mW in combinational logic),
  and the macros 106.4 mW, of which 63.4 mW is their own Liberty power and
  43.0 mW the specification's per-instance figures that sign-off adds on
  top. The cells take about twice their share, and the macros count both
  parts: with either part alone the block would read 91.9 or 112.2 mW. The
  IR analysis counts both, which is the pessimistic side.
- The SS Liberty view gives vd_valid[4] 57.7 ps earlier than the block's
  own timing. The driving cell that the hand-off constraints put on clk_link
  accounts for 22.1 ps and the 5% late derate for 34.4 ps (design review,
  finding 39, load of the views of 0dd43da).
- In a plain OpenSTA session the hand-off constraints' output budgets read
  6 to 57 ps more slack than the block's own timing (replay ev_valid at SS
  +140.6 against +83.8 ps on the views of 0dd43da), because that timer takes
  the late clock arrival of the -reference_pin register where the router's
  timer and sign-off take the early one. The integration notes, section
  5.2, give the spread to subtract.
- A plain OpenSTA session on the hand-off views leaves the registers behind
  the clock gates untimed in shift (41,865 endpoints on the views of
  0dd43da), because a gate whose test enable is held at 1 passes no edge
  there; sign-off times them. Its check_setup warned of several clocks on
  20,663 register clock pins in live and replay, because that check reads
  the clock network without the case analysis; the timer gave one clock on
  each of the 20,865 register clock pins. The hand-off SDCs now also cut
  each clock mux arc that the case analysis closes, and the warning is gone
  (design review, finding 53).
- The macros are empty cells in the GDS, since the kit has no layout for
  them, the kit has no metal fill, the LEF holds no antenna data and the
  Liberty no power data. The DRC deck ran on 108 of the die's 540
  windows, and LVS traced metal to the cells' pins without extracting
  devices.
- The constraints time the mux output as the clock that it passes, and define
  no clock named clk_core; the limits mark that clock optional.
- The size is about 2.75 times the requirement's 50,000 cells (137,512
  standard cells and 14 macros after synthesis), within the locked bound of 150,000 cells without buffers.
- Hold at FF is +9.4 ps in run 15, below the flow's 10 ps repair margin;
  the flow's own figure after its last repair was +9.64 ps.
- Global routing of 0dd43da ends with 649 tracks over capacity on 615 gcell
  edges (none short of tracks), against 91 on 2cfce68, and detailed routing
  still ends clean.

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
