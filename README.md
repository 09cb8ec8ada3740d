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

The picture shows the finished placement of release 1.1's layout (run 18,
commit 493a713), which is release 1.0's layout (run 15, commit 0dd43da) with
the cells of the change added beside their loads, by kind of cell: logic in
blue, registers in pale blue, clock cells in red and repair buffers in
green, with fill dimmed and no routing. The header pins are on the west
edge, the eight mirror replica halves stand in two columns beside their
slots, the four tracker banks lie along the north edge, the untranslated
index to the south and the event FIFO on the east edge, with the macros' pin
edges marked in yellow. It is drawn by `make readme-picture
README_PICTURE_DEF=build/ats_tracer_eco1/finish.def`.

## Status

Release 1.0 is commit bc9579d and is **signed off**: run 15, the recorded
whole sign-off of commit 0dd43da on a clean checkout, gave **SIGNOFF PASS**
with all 28 checks and all eight own checks, and run 16, its release run
(`make signoff SIGNOFF_FLAGS=--release` on a clean checkout of bc9579d),
gave **SIGNOFF PASS** with its layout byte-equal to run 15's
(`doc/release.rst`).

Release 1.1 changes the ordering checker's reports across a HASH_SEED write
(interface, section 8) as a logic change on the routed layout of release
1.0: a patch of the RTL and testbench (`eco/eco1.patch`) that `make` applies
to a copy of the sources, and a scripted stage on the routed database
(`flow/eco1.tcl`), with its own sign-off configuration
(`signoff/ats_tracer_eco1.toml`) under the same locked limits. Its layout is
the one now handed over. Run 18, one `make signoff
SIGNOFF_FLAGS=--record` on a clean checkout of commit 493a713
(`runs/r18_release_1_1_signoff.rst`), rebuilt both layouts and ran both
sign-offs side by side. Its release 1.0 half gave **SIGNOFF PASS** with all
28 checks and the figures of run 15 to the digit, and its release 1.1 half
was stopped unfinished for landing. Run 20 then signed off release 1.1
alone on run 18's build with `--record` (`runs/r19_release_1_1_record.rst`)
and gave **SIGNOFF PASS** with all 29 checks; `runs/signoff.csv` holds its
figures. All eight own checks passed on both layouts of that build.

Release 1.1 is commit d4c26bb and is **signed off**: run 21, its release run
(`make signoff SIGNOFF_FLAGS=--release` on a clean checkout of d4c26bb with
an empty build folder, `runs/r21_release_1_1_release_run.rst`), rebuilt both
layouts and gave **SIGNOFF PASS** for release 1.0 (29 checks, record 23 of
23 against run 15) and for release 1.1 (30 checks, record 23 of 23 against
run 20) in one run, with all eight own checks passing on both layouts. Its
databases, SPEF and every view but the GDS are byte-equal to run 18's, and
the GDS differs only in its dates.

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

Each figure names the run that made it. Run 15 is the recorded whole
sign-off of commit 0dd43da, release 1.0's layout, on a clean checkout
(`runs/r15_signoff_record.rst`). Run 18 is one `make signoff
SIGNOFF_FLAGS=--record` of commit 493a713 on a clean checkout, which rebuilt
both layouts and signed them off side by side
(`runs/r18_release_1_1_signoff.rst`); its release 1.0 half reads the same
layout as run 15. Run 20 is the recorded sign-off of release 1.1 alone on
run 18's build (`runs/r19_release_1_1_record.rst`), and gives the release
1.1 figures of the sign-off checks. `runs/signoff.csv` holds the recorded figures of both
configurations. The own checks ran on the layouts of the same build. Run
21, the release run of d4c26bb, gave every figure of both columns again to
the digit, from byte-equal layouts.

| Target | Specification | Release 1.0 (run 15, 0dd43da) | Release 1.1 (runs 18 and 20, 493a713) |
|---|---|---|---|
| Throughput, live | at least 6 headers/ns | 6.000 headers/ns | 6.000 headers/ns |
| Verdict latency | at most 8 cycles | 6 cycles | 6 cycles |
| Bench runs | all pass | 12 of 12 pass | 12 of 12 pass, the seed-write rounds in the run `cases` |
| Loosely checked verdicts, workload | shown | 1.988% (13.35% on the frozen RTL) | 1.988% |
| Mutants caught | 85% all, 70% control | 93% all (28 of 30), 90% control (18 of 20) | pass; the same four survivors (20, 29, 92, 93) |
| Coverage | 90% lines and branches | 99.62% lines, 98.33% branches | 99.63% lines, 98.35% branches (release run 21, d4c26bb) |
| Gate-level runs, synthesized and final netlists | all pass | 24 of 24 | 24 of 24 |
| Equivalence, RTL against the synthesized and final netlists (sign-off) | proved | pass, 11 of 64,661 points on random cycles | pass, 11 of 64,931 points on random cycles |
| Equivalence, RTL against the stitched netlist (CI) | proved | EQUIVALENT in 45 s (local CI, d65586e) | not run (CI proves release 1.0's stitched netlist) |
| Size | about 50,000 cells (requirement) | 137,512 cells, 20,851 registers after synthesis | 136,652 cells, 20,941 registers after synthesis (synthesis report) |
| Cells added, moved, nets routed again by the change | own goals: at most 3,200, 0, 8,000 | - | 2,797 added (2,070 of the change list), 0 moved, 7,722 routed again |
| Outline, frozen | 54% start, 1.4 to 1 | 53.98% (frozen netlist), 56.49% (current), 1.400, die 51,043 um2 | 56.43% (patched netlist), 1.400, die 51,043 um2 (own check, run 18) |
| Setup, SS, all modes | no negative slack | +38.5 ps (live), +140.6 ps (replay), +437.8 ps (shift) | +39.2 ps (live), +137.7 ps (replay), +435.9 ps (shift) |
| Hold, FF, all modes | no negative slack | +9.4 ps | +9.1 ps |
| Slew and capacitance limits | pass | 19 of 19 items | 19 of 19 items |
| Clock crossings | every crossing listed | 9 of 9 items | 9 of 9 items |
| Port skew at the port registers | within 5% of the period | 18 of 18 items; replay at SS 52.1 of 62.5 ps | 18 of 18 items; replay at SS 52.7 of 62.5 ps (run 20) |
| Routing | no violations | 6 of 6 items | 6 of 6 items; the change routed 6,081 nets again, clean |
| clk_core skew and insertion from the mux inputs | at most 80 ps, 350 ps | 45.7 ps, 316.3 ps (live); 45.7 ps, 317.8 ps (replay) | 46.4 ps, 316.9 ps (live); 46.4 ps, 318.4 ps (replay) |
| clk_mem skew and insertion from its port | at most 80 ps, 350 ps | 22.8 ps, 346.5 ps | 22.8 ps, 346.7 ps |
| SLVT share | at most 28% | 7.98% | 8.65% |
| Idle power, 64 cycles after the last header | at most 15% of full load | 4.3% (2.03 of 46.8 mW) | 4.4% (2.04 of 46.8 mW) |
| Control outputs after reset, four-state netlist | none unknown | 1,097 samples known in live and replay | 1,097 samples known in live and replay |
| Clock switch on the netlist's mux | no clk_core phase under 500 ps | shortest 0.500 ns of 3,063 | shortest 0.500 ns of 3,063 |
| Scan shift through the routed netlist | 16 chains, every scan flop | 16 chains, 20,839 flops | 16 chains, 20,839 flops (the 90 new registers are not scan flops) |
| IR drop from the bump sites | at most 3% | 2.64% (18.5 mV) VDD, 2.54% (17.8 mV) VSS | 2.64% (18.5 mV) VDD, 2.54% (17.8 mV) VSS |
| DRC and LVS of the GDS | pass | pass; DRC on 108 of the die's 540 windows, LVS by tracing metal to the cells' pins | pass; DRC on 108 of the die's 540 windows, LVS by tracing metal to the cells' pins |
| Power, workload at TT | estimate 68 mW | 155.2 mW (cells 48.9, macros 63.4 + 43.0; run 17) | 155.6 mW (cells 49.2, macros 63.4 + 43.0) |
| Whole sign-off, all modes at SS, TT and FF | SIGNOFF PASS | SIGNOFF PASS, 28 of 28 checks | SIGNOFF PASS, 29 of 29 checks (run 20, release 1.1 alone on run 18's build); 30 of 30 with the record check in release run 21 (d4c26bb), beside release 1.0's 29 of 29 |

### Open items

No sign-off check or own check fails. The items below are weaknesses found
by tests, probes or reading the design, and limits of the kit's views.

- A fill can still be dropped at the mirror's input, which holds two fills
  besides the one being taken, when three earlier fills are still draining.
  The interface (section 5.4) states the window and the reference model
  predicts it, but no directed case reaches a drop.
- The reference model follows the violation queue in front of the event
  FIFO (interface, section 6.3) by its fullest allowed occupancy. It takes
  the FIFO's write side to see port reads up to 8 cycles late, the E_LOST
  record of a drop to take the FIFO's turn in one of the next two cycles,
  and every other record to take one turn. These timings are bounds chosen
  by the testbench, not values the interface gives. While the FIFO may be
  full, the reads within that lag are slack, so records near the queue's
  limit are at risk although the RTL keeps most of them (events: 369 at
  risk, 342 lost). In the saturated stress run nearly every violation
  record is at risk, so a dropped record there is checked only by the
  E_LOST total.
- The interface leaves some outcomes order free: fills near a number's
  free, a shared way between its second invalidation's completion and its
  retirement, and a covered way still unmarked when its invalidation
  completes. The workload run checks 1.988% of its verdicts loosely (FIGURE
  `loose_verdict_share_pct`, run 15, down from 13.35% on the frozen RTL).
  The unmarked-at-close window has no directed case, and the reference model
  follows only one second covering invalidation of a way.
- Release 1.1 reports every read held across a HASH_SEED write at each
  later completion that closes an ITag, covered or not, and flushes the late
  reports that an early completion still owed at the write, marking all
  such records with E_ORDER bit 53 (interface, section 8). The over-report
  is by design, since the checker keeps no address of its reads. A read
  whose completion never frees its entry is reported at every later
  completion (design review, finding 50). An open invalidation whose pass
  ends its round in the cycle before the write and that completes in the
  write's own cycle still misses a covered read on the round's last row
  (finding 43).
- A probe (`+test=probe_mark_close`, outside the bench list) shows on both
  releases that an invalidation completing within two cycles of its pass's
  mark of a covered read loses that read's E_ORDER, and that a later
  invalidation reusing the ITag then reports the read wrongly; at the last
  record of a round a covered write also got V_PASS (design review, finding
  52). It is not fixed.
- Large entries covered by two invalidations, and the tail overlay of a
  source read (the overlay of the held fill on `probe_sources` in the
  engine), are not reached by any test.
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
  On release 1.1 (runs 20 and 21) the window is 52.7 ps (9.8 ps inside,
  0.6 ps less than run 15) and the macro 346.7 ps from the port (3.3 ps
  inside, 0.2 ps less), so both limits hold but run 15's margins are not
  kept in full. The mean port-register arrival moved 0.7 ps later (353.9
  to 354.6 ps) and the event port's earliest register 0.2 ps; the change
  added its 90 registers to the core tree and touched no
  cell of the memory tree, which is the likely cause but was not traced.
  No tree change was made for it, since [frozen] clock_tree keeps the
  tree.
- Synthesis infers no leaf clock gates, which the plan had. Leaf gates are
  instantiated only for four rarely written register files (specification,
  section 13), and the root gates alone met the idle target.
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
  the flow's own figure after its last repair was +9.64 ps. On release 1.1
  sign-off reads +9.1 ps (run 18) and the flow +8.91 ps, on a scan path of
  the engine (closed_q[20] to closed_q[18]), after the change's repair had
  reached +9.82 ps on estimated parasitics.
- The 90 registers that release 1.1 adds are plain flops outside the 16
  scan chains, so scan does not observe them, and one tie cell whose load
  the change moved now drives nothing.
- CI took 1,350 s on the landing of commit 6c5cc66 and 1,291 s on that of
  d4c26bb, over its aim of 20 minutes, since it ran each release's mutants
  after its bench. CI now runs them side by side: a local run of `.ci/run`
  with an empty HOME on a clean checkout took 1,283 s before that change and
  855 s and 931 s in two runs after it (commits 44991e0 and e208139). The coverage check of release 1.1's patched sources is
  still left out of CI, since a local run with it took 2,610 s (2,608 s in
  that check); the whole sign-off runs it (99.63% lines, 98.35% branches in
  run 21).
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
