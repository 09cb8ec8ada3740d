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

![Placement of the layout](doc/layout.png)

The picture shows the finished placement of run 32's layout (commit
1b88edd), by kind of cell: logic in blue, registers in pale blue, clock
cells in red and repair buffers in green, with fill dimmed and no routing.
The header pins are on the west edge, the eight mirror replica halves stand
in two columns beside their slots, the four tracker banks lie along the
north edge, the untranslated index to the south and the event FIFO on the
east edge, with the macros' pin edges marked in yellow. It is drawn by `make
readme-picture`.

## Status

The design is release 1.1 with four rounds of repairs that port-level
simulation against the interface called for. The first made event records
wait in front of the event FIFO and leave in cycle and slot order, kept loss
counts over a reset of either domain, and brought the ordering checker's
entries, replacements and late reports, the large table's covers,
judgement and named entries, the mirror's fills, kills and way choice, the
tracker's fill order and write permission, per-translation sharing and a
close next to the pass's mark to the interface (bench groups repairs_events
and repairs_tables). The second stops a reset just after an E_LOST record
is taken from counting its count again, reports a late read only for the
early closes at which it was outstanding however many wait, gives every
invalidation that closed early on one translation its own late E_ORDER
record, makes no E_CAM_REPLACED record for a second read of one key on a
full checker, and makes a shared large translation stale once any covering
invalidation has closed (design review, findings 61 to 65; groups
repairs_late and repairs_order). The third keeps a late read's number when
the visit of a frame older than that number's request would have let it go,
reports a read once for every closing ITag that it carries, holds a read
that lacks one of the closing ITags for the pass, and leaves the other
record of a fill's row to the pass (findings 66 to 70; group repairs_meet).
The fourth also queues a record's further late numbers for reads still on
their way into the checker, holds a completion's unresolved window in its
own header cycle only for the slots above it, leaves late reports to the
pass alone so that a refused fill no longer reports a read twice, and keeps
the pass within its 1,024-cycle lap and every fill within its bound when
translations are late for many invalidations, dropping and counting the
further records that the checker cannot hold (findings 71 to 74; group
repairs_fourth).
Each repair has a directed case that fails before it and passes now.

The layout was built again from these sources by the ordinary flow, with
synthesis at high effort for area, since the balanced goal gave 152,606
cells, over the size limit (`runs/r27_repairs_synthesis_size.rst`), and
with a route step that routes again the nets of any violation that
detailed routing leaves. Run 32, `make signoff SIGNOFF_FLAGS=--record` on a
clean checkout (`runs/r32_fourth_repairs_signoff.rst`), gave
**SIGNOFF PASS, 28 checks passed and 6 not applicable**.
Its flow ran at commit 1b88edd and its sign-off at f61caa9, which changes
documents only. The own checks pass on run 32's layout but the clock
switch's 500 ps phase, which is listed in `signoff/pending`. Commits after
f61caa9 change documents, the layout picture, run records and the text of
the pending row only. The layouts of runs 28
(commit 6cd72ed) and 29 (526c4cc) are superseded, and nothing of them is
needed to rebuild run 32's.

Releases 1.0 (commit bc9579d, release run 16) and 1.1 (commit d4c26bb,
release run 21) were signed off and are described in `doc/release.rst` and
`doc/release_1_1.rst`. Release 1.1 was a change on release 1.0's routed
layout. Its patch (`eco/eco1.patch`), make include (`eco.mk`), scripted stage
(`flow/eco1.tcl`), sign-off configuration (`signoff/ats_tracer_eco1.toml`,
`signoff/ats_tracer_eco1.frozen.toml`) and helper scripts
(`scripts/eco_design.py`, `scripts/eco_frozen.py`, `scripts/eco_netlist.py`)
stay in the tree outside the build and CI. They run at commit d4c26bb, whose
`rtl/` holds release 1.0.

The outline was fixed at RTL freeze (commit 73dc3da) at 54% starting
utilization and 1.4 to 1: core 187.218 x 262.170 um, die 191.538 x 266.490
um (51,043 um2, a goal of the locked limits). The repaired RTL fills it to
60.53% after synthesis. The block is flat, so every sign-off timing
figure is already the flat figure.

### Targets and results

Each figure names the run that made it. Run 32 is the recorded whole
sign-off of the fourth repairs on a clean checkout
(`runs/r32_fourth_repairs_signoff.rst`), and `runs/signoff.csv` holds its
figures beside those of the releases. Its own checks ran on a copy of its
build and again in its make step, with the same lines. The release 1.1
column is that of runs 20 and 21 (`runs/r19_release_1_1_record.rst`,
`runs/r21_release_1_1_release_run.rst`).

| Target | Specification | Release 1.1 (runs 20 and 21, d4c26bb) | Fourth repairs (run 32, 1b88edd) |
|---|---|---|---|
| Throughput, live | at least 6 headers/ns | 6.000 headers/ns | 6.000 headers/ns |
| Verdict latency | at most 8 cycles | 6 cycles | 6 cycles |
| Bench runs | all pass | 12 of 12 pass, the seed-write rounds in the run `cases` | 12 of 12 pass; the repair cases run in `cases,repairs_events,repairs_late,repairs_fourth` and `review,repairs_tables,repairs_order,repairs_meet` |
| Loosely checked verdicts, workload | shown | 1.988% | 1.913% |
| Mutants caught | 26 of 30 all, 14 of 20 control | pass; four survivors (20, 29, 92, 93) | pass, one survivor (92) |
| Coverage | 90% lines and branches | 99.63% lines, 98.35% branches (run 21) | pass, 3 of 3 items |
| Gate-level runs, synthesized and final netlists | all pass | 24 of 24 | 24 of 24 |
| Equivalence, RTL against the synthesized and final netlists (sign-off) | proved | pass, 11 of 64,931 points on random cycles | pass, 14 of 79,539 points on random cycles |
| Equivalence, RTL against the stitched netlist (CI) | proved | not run (CI proved release 1.0's stitched netlist) | EQUIVALENT (local CI of b3adcec) |
| Size | about 50,000 cells (requirement); at most 150,000 without buffers and ties (limits) | 136,652 cells, 20,941 registers after synthesis | 149,885 cells (149,495 without buffers and ties), 25,809 registers after synthesis |
| Outline, frozen | 54% start, 1.4 to 1 | 56.43% (patched netlist), 1.400, die 51,043 um2 | 53.98% start (61.66% this netlist), 1.400, die 51,043 um2 (own check) |
| Setup, SS, all modes | no negative slack | +39.2 ps (live), +137.7 ps (replay), +435.9 ps (shift) | +38.1 ps (live), +99.2 ps (replay), +766.8 ps (shift) |
| Hold, FF, all modes | no negative slack | +9.1 ps | +9.6 ps (all modes) |
| Slew and capacitance limits | pass | 19 of 19 items | 19 of 19 items |
| Clock crossings | every crossing listed | 9 of 9 items | 10 of 10 items |
| Port skew at the port registers | within 5% of the period | 18 of 18 items; replay at SS 52.7 of 62.5 ps (run 20) | 18 of 18 items; replay at SS 57.3 of 62.5 ps, shift at SS 237.5 of 250 ps |
| Routing | no violations | 6 of 6 items | 6 of 6 items |
| clk_core skew and insertion from the mux inputs | at most 80 ps, 350 ps | 46.4 ps, 316.9 ps (live); 46.4 ps, 318.4 ps (replay) | 52.1 ps, 328.8 ps (live); 52.1 ps, 326.9 ps (replay) |
| clk_mem skew and insertion from its port | at most 80 ps, 350 ps | 22.8 ps, 346.7 ps | 18.1 ps, 343.1 ps |
| SLVT share | at most 28% | 8.65% | 13.08% |
| Idle power, 64 cycles after the last header | at most 15% of full load | 4.4% (2.04 of 46.8 mW) | 4.9% (2.13 of 43.8 mW) |
| Control outputs after reset, four-state netlist | none unknown | 1,097 samples known in live and replay | 1,097 samples known in live and replay |
| Clock switch on the netlist's mux | no clk_core phase under 500 ps | shortest 0.500 ns of 3,063, without delays | **not met**: shortest 0.488 ns at SS, 0.494 ns at FF, with the routed delays (pending) |
| Scan shift through the routed netlist | 16 chains, every scan flop | 16 chains, 20,839 flops (90 registers outside the chains) | 16 chains, 25,793 flops |
| IR drop from the bump sites | at most 3% | 2.64% (18.5 mV) VDD, 2.54% (17.8 mV) VSS | 2.61% (18.2 mV) VDD, 2.51% (17.5 mV) VSS |
| DRC and LVS of the GDS | pass | pass; DRC on 108 of the die's 540 windows, LVS by tracing metal to the cells' pins | pass; DRC on 108 of the die's 540 windows, LVS by tracing metal to the cells' pins |
| Power, workload at TT | estimate 68 mW | 155.6 mW (cells 49.2, macros 63.4 + 43.0) | 152.3 mW (cells 46.0, macros 63.3 + 43.0) |
| Whole sign-off, all modes at SS, TT and FF | SIGNOFF PASS | SIGNOFF PASS, 29 of 29 checks (run 20); 30 of 30 in release run 21 | SIGNOFF PASS, 28 checks passed and 6 not applicable (run 32) |

### Open items

The items below are misses of the own checks, weaknesses found by tests,
probes, the independent reading or by reasoning, and limits of the kit's
views.

- The clock-switch check reads the shortest clk_core phase at the mux output
  with the routed delays at 0.488 ns at SS and 0.494 ns at FF,
  against the specification's 500 ps (run 32, listed in `signoff/pending`).
  Every low phase is short, in steady state as around a switch, because the
  cells and wires from the clk_link pin to the mux output pass the falling
  edge later than the rising one at SS (14.8 ps summed over the late values
  of the check's SDF). Meeting it needs a
  clock path of balanced inverting stages, which is not built. Only the mux
  output is simulated, with ideal 50% source clocks and the timing checks
  off.
- The gating checks of the two clock-mux gates are not timed by sign-off.
  The constraints hold both gates' enables by case analysis, because with
  the selected side's enable free the sign-off's crossing check found the
  switch's crossing from link_enable into the memory side in no mode and
  failed (run 23). With the enables free, the router's timer gave setup
  +39.1 ps and hold +358.5 ps at SS for the link gate in live (+240.9 and
  +187.3 ps at FF), and +159.8 and +347.4 ps for the memory gate in replay
  (+357.1 and +184.3 ps at FF), on run 32's layout (specification, section
  11.2). The link gate's setup margin is the smaller, since its enable
  flops sit on a long balanced branch of the clk_link tree.
- The loss counts, the E_LOST delivery toggle and the discard handshake
  are cleared through a synchronizer of the two reset pins ORed, so both
  pins must be asserted together at power-up, and a pin released in the
  same instant as the other is asserted could glitch that reset and clear
  the counts. Sign-off does not judge reset-domain crossings. A memory
  reset that discards an E_LOST record counts up to four records more than
  were lost, within the interface's bound.
- A translation late for several invalidations in one visit gets one late
  mark, and one E_ORDER record, per invalidation. The further numbers go
  through the engine's queue (24 records, six sets of numbers), which takes
  only records that the checker holds a read on, or that a lookup still on
  its way in names. Records share a set of numbers only when they are
  queued one after another with the same numbers. Pass frames still stop
  while two different sets or 20 records wait, so a burst of translations
  late for different sets of invalidations can still stretch a lap past
  1,024 cycles (interface, section 5.4). No test has seen it:
  `fix_lap_many_late_a` (32 invalidations over 24 held reads, and 16 over
  48 at CAM_DEPTH 48) and `fix_lap_many_fills_b` pass.
  The further numbers leave at one a cycle, faster than the event port
  takes their records, so the checker's four groups fill and most further
  records of a burst are dropped and counted in E_LOST (interface, section
  5.5). The probe `probe_late_burst` (not in the bench list) holds reads on
  both ways of 4 to 12 rows, each late for 2 to 8 invalidations: every lap
  ended by 556 cycles after the first request and every fill was seen by its
  bound, and 12% to 48% of the late records were dropped and counted (93 of
  192 at 12 rows and eight invalidations), with ev_ready high throughout.
  While the queue holds anything no number is freed, so a long burst can
  leave a new invalidation without a free number (V_UNTRACKED); no test
  reaches it. The queue sizes rest on reasoning about the frames in flight;
  a testbench check on them reached into the design by name, which the
  netlist runs cannot elaborate, and was taken out. The reference model
  treats a second late record as optional, and records beyond the four
  groups as droppable when counted. Where one completion closes two ITags
  for which a read is late, it expects only the lower ITag's record, so
  `fix_late_two_itags_inflight` gives it the other as an optional record
  and checks both itself. Only `fix_late_pair_visit`,
  `fix_lap_bound`, `fix_late_two_itags_inflight`, the lap tests of the
  fourth repairs and the probe catch a loss.
- A read that carries several ITags that one completion closes keeps the
  further ones in its mask and is reported for one a cycle after the close.
  An ITag reused by a new invalidation whose pass marks that read within
  those cycles is taken for the old one, so its record is lost or made for
  the old close, uncounted. It needs a read carrying about eight of the
  closing ITags, since a new invalidation's first mark reaches the checker
  about seven cycles after the close; no test reaches it.
- A read held at an early close that carries some of the closing ITags also
  waits for their numbers. Only the pass marks a read, once a lap, so no
  late mark can come for them, but a seed-write flush that names one of
  them gives the read a second record.
- A visit is left out when a number was taken after its frame started
  (finding 66) or while further late numbers wait, and the reads on its row
  then keep every early-close number until the next visit of the row or
  settle. Meanwhile they stay in use, so a burst can fill the checker with
  reads that have completed, and a seed-write flush can report them again.
- A large translation completion followed 0 to 3 cycles later by a
  covering invalidation is dropped and counted as untracked, while the
  reference model takes it as mirrored; the interface does not fix the cycle
  in which a large fill is checked against the ranges, and no bench run
  reaches the window.
- The ordering checker holds its owed E_ORDER records in four groups and
  its E_CAM_REPLACED records in a queue of four (interface, section 5.5).
  A fifth group of records made while four wait is dropped and counted,
  even while the event FIFO has room, unless it can join the newest; six
  closes a cycle apart over eight reads held at a HASH_SEED write lose 16 of
  48 records, counted exactly. Records of a joined group lose their order
  among themselves. The reference model keeps no groups, so such rounds are
  checked by their counts alone (finding 60).
- After a HASH_SEED clear, reads still held keep naming their large
  entries, which fills then pass over, and a read that a live way and a
  live large entry could both serve is entered on the way and is not
  counted as untracked.
- At CAM_DEPTH 48 the block synthesizes to about 170,000 cells (a trial
  placement of an earlier checker repair), over the size bound, and the round
  "full checker, four closes into a full FIFO" of `fix_order_lost_count`
  reads 379 of 392 records when it counts them, and the round "R's key read
  again at +300, checker full" of `held_replace` finds two E_CAM_REPLACED
  records and no untracked read where it expects one of each, since both
  rounds fill a checker of 24. The bench runs at the default depth of 24.
- The reference model follows the violation queue in front of the event
  FIFO by its fullest allowed occupancy, with timing bounds that the
  testbench chooses (port reads seen up to 8 cycles late at the FIFO's
  write side, two cycles for a drop's E_LOST turn). Records near the
  queue's limit are at risk although the design keeps most of them (events:
  369 at risk, 342 lost), and in the saturated stress run a dropped record
  is checked only by the E_LOST total. Between two close fills into one set
  the model keeps only the set before the first and after the last.
- The interface leaves some outcomes order free: fills near a number's free,
  a shared way between its second invalidation's completion and its
  retirement, and a covered way still unmarked when its invalidation
  completes. The workload run checks 1.913% of its verdicts loosely
  (run 32). The unmarked-at-close window has no directed case, and the
  reference model follows only one second covering invalidation of a way.
- A fill can still be dropped at the mirror's input, which holds two fills
  besides the one being taken, when three earlier fills are still draining.
  The interface (section 5.4) states the window and the reference model
  predicts it, but no directed case reaches a drop. Large entries covered by
  two invalidations and the tail overlay of a source read are not reached by
  any test, and the mirror's hold of state updates for a killed way that the
  engine has not yet taken was seen in no run.
- Every read held across a HASH_SEED write is reported at each later
  completion that closes an ITag, covered or not, with E_ORDER bit 53 set
  (interface, section 8). The over-report is by design, since the checker
  keeps no address of its reads. A read whose completion never frees its
  entry is reported at every later completion (design review, finding 50).
  An open invalidation whose pass ends its round in the cycle before the
  write and that completes in the write's own cycle still misses a covered
  read on the round's last row (finding 43).
- One mutant of the draw survives (local CI of 734515a; the same element
  was mutant 92 in runs 26 and 28): control mutant 93, the match
  of the event formatter's space test for two records in flight
  (`rtl/event_fmt.sv`, `space_config`), made to take the test for one. The
  two tests differ only at a FIFO level of 126 or 127 with two records in
  flight and an answer waiting, and other records stop entering at 124, so
  no run of the bench reaches that state (the highest level seen in that
  arm was 122). No directed case reaches it either; the survivor stays
  listed. Directed cases for the other survivors of run 24 (22, 24, 28,
  101, 108, 109, 110) were added to the groups repairs_events and
  repairs_tables, and each was seen to fail on the mutated element made by
  hand. Some of them reach their element only through the entry, group or
  pass cycle at which the design happens to place a read, so a change of
  allocation order or pass speed can leave them passing without reaching
  it. The third repairs' first draw left control mutant 91 alive, the
  term that leaves a visit out for a number taken in the cycle of its
  frame's last compare; rounds of `fix_pass_row_meet` that sweep that
  cycle now kill it, though only two of their 16 rounds reach it, so a
  change of the pass's frame timing by about a cycle could leave it alive
  again.
- The Murphi models treat a fill as one step and model no fill buffer, kill,
  answer queue or record group, so the fill-path and event-path repairs are
  checked by the testbench alone.
- The memory tree's delay chain is set for a latest register 346.5 ps
  after the clk_mem port at placement, by nine BUFx2, and its latest
  register is 343.1 ps from the port in run 32, 6.9 ps inside the 350 ps
  limit. The FIFO macro hangs a level higher (325.0 ps). The target is
  absolute while the replay port window follows the core tree's mean
  (plain OpenSTA on run 32: mean 371.8 ps, earliest event port register
  55.8 ps before it at SS, window 62.5 ps; sign-off 57.3 ps), so
  the chain must be set again whenever the core tree moves.
- Repair resizes the two scan clock buffers that the tree stage places on
  scan_clk's way to the core test mux from BUFx24 and BUFx8, because only
  their nets are kept from repair; run 32's layout keeps the flow and has
  a BUFx4 and a BUFx2. scan_clk reaches the core test mux 150.0 ps after
  its pin at SS in run 32 (90.6 ps in run 26), the core tree of shift ends
  438.5 ps after the pin, and the event port sits 237.5 ps before the
  shift mean against a window of 250 ps (sign-off).
- The leaf clock gates are instantiated on the port registers and on four
  rarely written register files (specification, section 13); synthesis
  infers none. Idle power is 4.9% (2.13 of 43.8 mW) of full load (run 32).
- The power of the workload is 152.3 mW at TT (run 32), far
  above the specification's estimate of 68 mW (25 mW of cells, 43 mW of
  macros); in run 17 the macros took 106.4 mW of release 1.0's 155.2 mW,
  63.4 mW of it their own Liberty power and 43.0 mW the specification's
  per-instance figures that sign-off adds on top. The IR analysis counts
  both, which is the pessimistic side.
- Hold at FF is +9.6 ps in run 32's sign-off, on a scan shift path, against
  +12.7 ps at the flow's finish stage. The flow repairs hold to 15 ps, since on
  run 22's layout sign-off read an input path of shift at FF 6.9 ps below
  the router's timer (+3.3 against +10.2 ps); the flow's own figure after
  its last repair was +13.3 ps.
- The size is about 3.0 times the requirement's 50,000 cells (149,885
  cells after synthesis in run 32, 149,871 of them standard cells and 14
  macros), and 149,495 without buffers and ties, 0.3% inside the
  locked bound of 150,000, so any further logic needs cells found
  elsewhere. The fourth repairs added 147 registers; their queue of further
  late numbers was cut from 32 records and eight sets of numbers to 24 and
  six, since the larger one synthesized to about 150,600 cells without
  buffers and ties (run record 32). The second repairs added 2,309
  registers (the checker's 24 x 61 early-close bits, the large table's 8 x
  61 cover bits and the engine's queue), and synthesis at the area goal
  gives up about 5 ps of placement slack to stay inside the bound. A
  checker that kept each read's due late numbers and further closing ITags
  in registers of their own, with no queue in the engine, met every case of
  the third repairs but synthesized to 162,256 cells.
- The macros are empty cells in the GDS, since the kit has no layout for
  them, the kit has no metal fill, the LEF holds no antenna data and the
  Liberty no power data. The DRC deck ran on 108 of the die's 540 windows,
  and LVS traced metal to the cells' pins without extracting devices.
- The constraints time the mux output as the clock that it passes, and
  define no clock named clk_core; the limits mark that clock optional.
- The hand-off views of run 32 were loaded in fresh plain OpenSTA and
  layout-viewer sessions (integration notes, sections 2 to 5 and 8). The SS
  Liberty view gives the latest verdict output 67.7 ps earlier than the
  block's own timing (32.6 ps from the driving cell on clk_link, 33.5 ps
  from the 5% late derate), plain OpenSTA reads the replay event outputs
  64.0 ps more optimistic than the router's timer because it takes the
  reference register's late arrival, and in shift it times only 218
  registers and no port budget, because it passes no edge through a clock
  gate whose test enable is held.
- Global routing ends with 87 tracks over capacity on 86 gcell edges
  (none short of tracks) in run 32, at 72% utilization after finishing,
  against 563 tracks in run 29. Detailed routing ended clean in 225 s
  without the route step's repair.
- CI took 764 s on the landing of commit 4e77f02. A local run of `.ci/run`
  with an empty HOME on a clean checkout of b3adcec passed in about 45
  minutes on a machine shared with a sign-off and other jobs, 32 minutes of
  it in the mutant runs. The bench runs take 162 s in all (run 32), and
  sign-off notes that over 40 s makes the gate-level and mutant runs slow.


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
