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

![Routed design](doc/layout.png)

The picture shows the routed layout of commit 4be271e, before fill: header
pins on the west edge, the eight mirror replica halves in two columns beside
their slots, the four tracker banks along the north edge, the untranslated
index to the south and the event FIFO on the east edge. It is drawn by `make
readme-picture`.

## Status

The design is **not signed off**. Run 09, the whole sign-off of the frozen
RTL on commit f0c1daf, passed 27 checks and failed one: the slew limit at
four pins of the clock switch's enable flops, which the crossing fix had
kept from repair. Commit 4be271e frees those nets again, and run 10 passed
electrical, crossings and slack on its layout, but the whole sign-off has
not run on it yet. The other targets below are met, while the workload's
power is far above the specification's estimate.

The RTL is frozen at commit 73dc3da, which holds the fix of review case 4
(two untranslated pages of different PASIDs that translate to one page): a
fill reads the sources of the ways it needs from the untranslated index, and
a lookup judges every way of its page. The outline is fixed in the
floorplan script from that netlist at 54% starting utilization and 1.4 to 1:
core 187.218 x 262.170 um, die 191.538 x 266.490 um (0.0510 mm2).

The block is flat, so there is no hierarchy to time flat: every sign-off
timing figure below is already the flat figure.

### Targets and results

Each figure names the run and commit that made it. Run 09 is the whole
sign-off (`make signoff SIGNOFF_FLAGS=--record`) of commit f0c1daf, whose
layout the flow built from the frozen RTL; its report lines are in
`runs/r09_signoff_after_crossing_fix.rst` and its figures in
`runs/signoff.csv`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, live | at least 6 headers/ns | 6.000 headers/ns | run 09, f0c1daf |
| Verdict latency | at most 8 cycles | 6 cycles | run 09, f0c1daf |
| Bench runs | all pass | 12 of 12 pass | run 09, f0c1daf |
| Mutants caught | 85% all, 70% control | 90% all (27 of 30), 85% control (17 of 20) | run 09, f0c1daf |
| Coverage | 90% lines and branches | 99.36% lines, 97.89% branches | run 09, f0c1daf |
| Gate-level runs, synthesized and final netlists | all pass | 24 of 24 | run 09, f0c1daf |
| Equivalence, RTL against the final netlist | proved | EQUIVALENT | run 09, f0c1daf |
| Size | about 50,000 cells (plan) | 127,137 cells, 20,152 registers after synthesis (`CAM_DEPTH` = 24) | run 09, f0c1daf |
| Outline, frozen | 54% start, 1.4 to 1 | 53.98%, 1.400, core 187.22 x 262.17 um, fixed in the floorplan script | own checks, 4be271e |
| Setup, SS, all modes | no negative slack | +34.1 ps (live), +193.7 ps (replay), +402.8 ps (shift) | run 10, 4be271e |
| Hold, FF, all modes | no negative slack | +9.6 ps in every mode | run 10, 4be271e |
| Slew and capacitance limits | pass | 19 of 19 items; run 09 on f0c1daf found 4 pins of the clock switch over the slew limit (0.342 ns, at most 0.32), which 4be271e fixes | run 10, 4be271e |
| Clock crossings | every crossing listed | 9 of 9 items | runs 09 and 10 |
| Routing | no violations | 0 router violations; global route left 111 tracks over on 108 edges, none short of tracks | flow, 4be271e |
| clk_core skew and insertion from the mux inputs | at most 80 ps, 350 ps | 46.0 ps, 314.1 ps (live); 46.0 ps, 314.7 ps (replay) | own checks, 4be271e |
| clk_mem skew and insertion from the test mux | at most 80 ps, 350 ps | 16.0 ps, 107.0 ps | own checks, 4be271e |
| SLVT share | at most 28% | 5.16% | own checks, 4be271e |
| Idle power, 64 cycles after the last header | at most 15% of full load | 5.9% (2.65 of 44.8 mW) | own checks, 4be271e |
| Control outputs after reset, four-state netlist | none unknown | 1,097 samples known in live and replay | own checks, 4be271e |
| Clock switch on the netlist's mux | no clk_core phase under 500 ps | shortest 0.500 ns of 3,063 | own checks, 4be271e |
| Scan shift through the routed netlist | 16 chains, every scan flop | 16 chains, 20,140 flops | own checks, 4be271e |
| IR drop from the bump sites | at most 3% | 2.64% (18.5 mV) | run 09, f0c1daf |
| DRC and LVS of the GDS | pass | pass; DRC on 108 of the die's 540 windows, LVS by tracing metal to the cells' pins | run 09, f0c1daf |
| Power, workload at TT | estimate 68 mW | 154.1 mW, 106.3 mW of it in the macros | run 09, f0c1daf |
| Whole sign-off, all modes at SS, TT and FF | SIGNOFF PASS | SIGNOFF FAIL: 27 passed, electrical failed (4 pins over the slew limit, fixed in 4be271e and passed in run 10) | run 09, f0c1daf |

### Open items

Nothing stands in `signoff/pending`, since the one check that run 09 failed
passes on the current layout (run 10). The items below are weaknesses that no
sign-off check fails, found by tests, probes or reading the design.

- The whole sign-off has not run on the layout of 4be271e; run 10 judged only
  crossings, electrical and slack there.

- A fill whose page already has a way in its set is held up to 12 cycles
  while the sources of those ways are read from the index, so the
  interface's fill bound is 19 cycles. A fill that arrives while an earlier
  one is held, or is still making other ways invalid, waits for it, so for
  such a fill the bound counts from the end of that wait. No test or model
  covers that wait.
- A fill that comes 8 or more cycles after the previous one can still be
  lost when the previous fill's invalidations of other ways fill the engine's
  fill buffer. The reference model takes such a fill as sure, and no test
  covers it.
- The reference model follows each way's covering invalidations, the RTL
  only the first and a shared mark, so the two can differ on how many ways
  of a page are live once a second covering invalidation has closed first.
- Raising the fill bound from 8 to 19 cycles widened every window of the
  reference model that uses it (disputed fills, named ways, freed numbers).
  Fills less than 8 cycles apart may be refused in the model, which hides a
  missing fill near another one, so the directed cases for the tracker's
  queues depend on the exact timing of the fill pipeline.
- Six mutants of the fixed draw survive. Number 92 (the event FIFO's space
  check for answers) cannot be reached from the ports, number 93 (the event
  formatter's turn pointer) changes only an order that the interface leaves
  free, and number 109 (the engine's close pipe without reset) is not seen
  at the ports; 9, 20 and 29 of the whole draw are not caught either.
- The tail overlay of a source read, and the large table's no-permission and
  unresolved branches of the lookup, are not reached by any test.
- The testbench draws its traffic from `$urandom`, whose sequence differs
  between simulators, so a four-state run is another test than the
  sign-off bench.
- The clk_mem port net carries the clock-switch flops, and the tree builder
  buffers it: on commit e52e1e6 the memory test mux's input was reached
  296 ps after the port. The own check measures from the test mux, as the
  specification's budget does.
- Synthesis infers no leaf clock gates, which the plan had; the root gates
  alone meet the idle target, and an idle window with an invalidation pass
  running through it is not measured on its own.
- The power of the workload is 154.1 mW at TT in run 09, 106.3 mW of it in
  the macros, far above the specification's estimate of 68 mW.
- Large translations are not checked against invalidation numbers still in
  use when they are filled, so a violation on them can be missed; the
  reference model tolerates it.
- Five or six configuration packets in one cycle lose answers (the answer
  queue holds four); the losses are counted in E_LOST, but the interface says
  every packet is answered.
- Because a number's free cannot be seen at the ports, the reference model
  accepts either outcome for fills near a free (about one in four fills of
  the workload run).
- The constraints time the mux output as the clock that it passes, and define
  no clock named clk_core; the limits mark that clock optional.
- The size is about 2.5 times the plan's 50,000 cells (the corrected planned
  size of the specification is about 100,000), within the locked bound.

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
| `make` | the flow through GDS and the hand-off views |
| `make signoff` | everything to GDS, the whole sign-off and the own checks; `SIGNOFF_FLAGS=--record` writes the run's figures to `runs/signoff.csv` |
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
| `doc/` | specification, interface, design review, protocol model, own checks, integration notes |
| `runs/` | run table and run records |
| `tools/` | team tool settings, synthesis script, equivalence rule, simulator hook |
