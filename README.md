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

The picture shows the routed layout of commit 4b9fe99, before fill (run 06): header pins on
the west edge, the eight mirror replica halves in two columns beside their
slots, the four tracker banks along the north edge, the untranslated index to
the south and the event FIFO on the east edge. It is drawn by `make
readme-picture`.

## Status

The design is **not signed off**. It has been taken through scan, clock
trees, routing, GDS and a whole sign-off run in all three modes, and the
project's own measurements run from `make signoff`. The RTL is **not frozen**.
Review case 4 (two untranslated pages of different PASIDs that translate to
one page) is now fixed in the RTL without new storage, since a fill reads the
sources of the ways it needs from the untranslated index. The fix adds about
3,400 cells, and the layout figures below are from run 06, before it. The
outline still follows the netlist at 54% starting utilization and 1.4 to 1.

The block is flat, so there is no hierarchy to time flat: every sign-off
timing figure below is already the flat figure.

### Targets and results

Each figure names the run and commit that made it. "Layout run" is the flow
through GDS (`make gds`) and the own checks (`make own-checks`); "whole
sign-off" is `signoff run signoff/ats_tracer.toml`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, live | at least 6 headers/ns | 6.000 headers/ns | bench workload, d6df189 |
| Verdict latency | at most 8 cycles | 6 cycles | bench workload, d6df189 |
| Bench runs | all pass | 12 of 12 pass | sign-off bench, 188d602 |
| Mutants caught | 85% all, 70% control | 90% all (27 of 30); 85% control (17 of 20) | sign-off mutants, 188d602 |
| Coverage | 90% lines and branches | 99.36% lines, 97.89% branches | sign-off coverage, 188d602 |
| Equivalence, stitched netlist against RTL | proved | EQUIVALENT | CI flow, ed92683 |
| Size | about 50,000 cells (plan) | 127,137 cells, 20,152 registers after synthesis (`CAM_DEPTH` = 24); 123,786 in run 06 | `make synth`, 496a3f2 |
| Outline | 54% start, 1.4 to 1 | 53.99%, 1.400, core 185.71 x 260.01 um; not frozen | run 06, 4b9fe99 |
| Setup, SS, all modes, extracted | no negative slack | +24.3 ps (live), +41.6 ps (shift), +167.5 ps (replay) | run 06, 4b9fe99 |
| Hold, FF, all modes, extracted | no negative slack | +8.5 ps (live, replay), +2.0 ps (shift); +7.9 ps in shift after the ECO fix | run 06, 4b9fe99 and f3e2cf2 |
| Sign-off slack and electrical on the layout of run 06 | pass | slack 65 of 66: hold in shift at FF -1.65 ps (scan_in[10] to a tracker buffer's scan input); electrical 19 of 19 | sign-off --only, run 06, 4b9fe99 |
| Routing | no violations | 0 router violations; global route left 74 tracks over on 73 edges | run 06, 4b9fe99 |
| clk_core skew and insertion from the mux inputs | at most 80 ps, 350 ps | 50.6 ps, 315.1 ps (live); 50.6 ps, 314.0 ps (replay) | own checks, 4b9fe99 |
| clk_mem skew and insertion from the test mux | at most 80 ps, 350 ps | 16.5 ps, 108.9 ps | own checks, 4b9fe99 |
| SLVT share | at most 28% | 6.01% | own checks, 4b9fe99 |
| Idle power, 64 cycles after the last header | at most 15% of full load | 6.1% (2.60 of 42.8 mW) | own checks, 4b9fe99 |
| Control outputs after reset, four-state netlist | none unknown | 1,097 samples known in live and replay | own checks, 4b9fe99 |
| Clock switch on the netlist's mux | no clk_core phase under 500 ps | shortest 0.500 ns of 3,063 | own checks, 4b9fe99 |
| Scan shift through the routed netlist | 16 chains, every scan flop | 16 chains, 19,947 flops | own checks, 4b9fe99 |
| IR drop from the bump sites | at most 3% | 2.67% (18.8 mV) after the grid fix | sign-off ir, run 04, 77dc148 |
| Whole sign-off, all modes at SS, TT and FF | SIGNOFF PASS | SIGNOFF FAIL: 22 passed, 6 failed (mutants, structure, crossings, ir, electrical, record); ir, electrical and crossings pass after the fixes | run 04, e52e1e6 and 77dc148 |
| DRC and LVS of the GDS | pass | pass | sign-off, run 04, e52e1e6 |

### Open items

The items below are open. Those that a sign-off check fails stand in
`signoff/pending` with their figures; the others are listed here.

- The RTL is not frozen and the outline is not fixed in the floorplan script
  (`frozen_core` is empty). No layout has been run on the RTL with the fix of
  review case 4.
- A fill whose page already has a way in its set is held up to 12 cycles
  while the sources of those ways are read, and the interface's fill bound is
  19 cycles for that reason. A fill that arrives while an earlier one is held,
  or is still making other ways invalid, waits for it, so for such a fill the
  bound counts from the end of that wait.
- 100 header input bits are unread (the stamp and completion-length fields of
  the metadata and some TLP bits); they need an `[[allow]]` entry with the
  interface's reason or an RTL change (`signoff/pending`).
- Sign-off found one hold miss of 1.65 ps in shift mode at FF on the layout
  of run 06. The ECO now repairs hold up to its 10 ps margin (f3e2cf2, the
  flow's estimate +7.9 ps), but sign-off has not judged that layout yet.
- No whole sign-off has run since run 04, so `runs/signoff.csv` has no row
  (`signoff/pending`), and drc, lvs, grid, power and the timing audits have
  not been repeated on the layouts after it.
- The clk_mem port net carries the clock-switch flops, and the tree builder
  buffered it: on commit e52e1e6 the memory test mux's input was reached
  296 ps after the port. The own check measures from the test mux, as the
  specification's budget does.
- Synthesis infers no leaf clock gates, although the specification's section
  13 counts on them; idle power passes without them (6.1%).
- The power of the workload was 153 mW at TT in run 04, 106 mW of it in the
  macros, against the specification's estimate of 68 mW.
- The reset_core run fails on the fault of review case 4. After the core
  reset the traffic maps one translated page from two untranslated pages,
  and the second fill rewrites the way of the first, so the 42 reads of that
  page enter the checker instead of being counted as untracked (E_UNTRACKED
  counted 21, expected 63 to 73, in the sign-off bench on 9c90994). Before
  the testbench checked the untracked count across a core reset, only the
  four-state simulator saw it, through a read left in the checker at the end
  (STATUS shows 10 entries, 9 expected).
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
| `make signoff` | everything to GDS, the whole sign-off and the own checks |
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
