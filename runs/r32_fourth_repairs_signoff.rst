.. ===========================================================================
.. r32_fourth_repairs_signoff.rst : whole sign-off of the fourth repairs
.. ===========================================================================

==============================================
Run 32: Whole Sign-off of the Fourth Repairs
==============================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=14`` ran on a clean
checkout of commit ``1b88edd`` with an empty build folder from 14:36. The
commit holds the fourth repairs (design review, findings 71 to 74) and the
bench group repairs_fourth. The flow reached GDS and the hand-off views at
15:19. The sign-off that followed was killed by the kernel for memory at
15:38, while a local CI run, a copy of the build running the own checks and
a stopped earlier run shared the machine; its ``full.status`` was 137. The
checkout was moved to ``f61caa9``, which changes documents only, and
``make signoff`` was started again at 15:51 on the same build. Every flow
stage was current, so the sign-off started at once. Beside it only the last
readings of the hand-off views and the layout picture ran, for a few
minutes, and a guard that would have stopped them on low memory never
acted.

Run 31, a layout of commit ``5b4dbcd`` (the fourth repairs before the queue
of further late numbers was changed), was stopped in its sign-off when run
32 had finished its flow, and decided nothing.

1 The directed cases before the repairs
=======================================

Each test of the group repairs_fourth was run on the design before the
repairs (the third repairs) and failed. First failing lines::

    fix_late_two_itags_inflight
    BENCH FAIL at cycle 2445 (2445.1 ns): case R at t + 243, completion at t + 244: no E_ORDER for tag 206 with ITag 11 and late = 1
    fix_window_slot_order
    BENCH FAIL at cycle 716 (716.9 ns): case write in slot 0, completion in slot 1: write below the completion: V_UNRESOLVED in slot 0 for the header of cycle 711, expected V_PASS
    fix_refused_fill_once
    BENCH FAIL at cycle 2206 (2206.1 ns): case refused fill requested at t + 12: E_ORDER 28c0201d06400000 taken 2 times, once expected
    fix_lap_many_late_a
    BENCH FAIL at cycle 2495 (2495.8 ns): case A: reads on every way of sets 121 to 126, each late for 32 ITags: write to set 127: V_UNRESOLVED in slot 2 for the header of cycle 2490, expected V_PASS
    fix_lap_many_fills_b
    BENCH FAIL at cycle 2131 (2131.8 ns): case B: case A with fills into sets 8 to 23 every 30 cycles: write to the fill's page: V_NOT_TRANSLATED in slot 1 for the header of cycle 2126, expected V_PASS or V_UNTRACKED or V_UNRESOLVED

On the design before the repairs the first records of the last reads of
case A came 1,128 and 1,130 cycles after the requests (1,185 at CAM_DEPTH
48). With the first three repairs alone (commit ``5b4dbcd``) case A still
failed on the lap, and with the queue of further numbers sending at one a
cycle and no room kept in the checker the first records of later rows were
dropped (378 groups dropped in case A, first records 1,094 to 1,187 cycles
after the requests), which the room for first reports mends. All five
tests, the bench list and the repair groups at CAM_DEPTH 48 pass on
``1b88edd``. At CAM_DEPTH 48 two depth-24 rounds of the run
``cases,repairs_events,repairs_late`` fail as they did before the repairs
(README, open items).

The queue of further numbers was first built with 32 records and eight sets
of numbers. Its synthesis gave about 150,600 cells without buffers and ties
by a count of the cell report, over the bound of 150,000, so it was cut to
24 records and six sets (149,509 by the same count).

2 Result
========

The sign-off that was started again ended at 19:14 with these lines::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 61 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 136 s
    PASS  structure    7 of 7 items passed, 152 s
    PASS  design       14 of 14 items passed, 183 s
    PASS  grid         7 of 7 items passed, 254 s
    PASS  bench        17 of 17 items passed, 433 s
    PASS  equiv        6 of 6 items passed, 478 s
    PASS  coverage     3 of 3 items passed, 589 s
    PASS  lvs          7 of 7 items passed, 1202 s
    PASS  rtl          7 of 7 items passed, 1533 s
    PASS  macros       11 of 11 items passed, 2060 s
    PASS  drc          3 of 3 items passed, 2084 s
    PASS  gatesim      24 of 24 items passed, 2291 s
    PASS  mutants      2 of 2 items passed, 2423 s
    PASS  electrical   19 of 19 items passed, 2834 s
    PASS  parasitics   3 of 3 items passed, 2838 s
    PASS  slack        60 of 60 items passed, 2857 s
    PASS  corners      14 of 14 items passed, 2868 s
    PASS  crossings    10 of 10 items passed, 2874 s
    PASS  exceptions   3 of 3 items passed, 11095 s
    PASS  clocks       18 of 18 items passed, 11097 s
    PASS  constrained  26 of 26 items passed, 11097 s
    PASS  sdc          34 of 34 items passed, 11099 s
    PASS  power        5 of 5 items passed, 11297 s
    PASS  ir           2 of 2 items passed, 11643 s
    PASS  routing      6 of 6 items passed, 12152 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ats_tracer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lock passed, since the checkout stood beside the project folder.

3 Port windows
==============

The timing sessions put the event port registers as below, as offsets of
the earliest event port register from the reference register, against run
28 (run 29's sign-off gave no record).

======  ======  ========  ===========  ===========  ======
Mode    Corner  Clock     Run 28 (ps)  Run 32 (ps)  Window
======  ======  ========  ===========  ===========  ======
live    SS      clk_mem   -1.3         -1.9         62.5
replay  SS      clk_mem   -58.1        -57.3        62.5
replay  FF      clk_mem   -44.8        -46.6        62.5
shift   SS      scan_clk  -236.9       -237.5       250
shift   FF      scan_clk  -130.9       -136.5       250
======  ======  ========  ===========  ===========  ======

The replay window keeps 5.2 ps at SS and the shift window 12.5 ps.

4 Slack and power
=================

Setup and hold by sign-off's timing sessions of each mode:

======  ==========  ==========  =========  =========
Mode    Setup, SS   Setup, FF   Hold, SS   Hold, FF
======  ==========  ==========  =========  =========
live    +38.1 ps    +252.2 ps   +33.0 ps   +9.6 ps
replay  +99.2 ps    +392.2 ps   +33.0 ps   +9.6 ps
shift   +766.8 ps   +890.5 ps   +33.0 ps   +9.6 ps
======  ==========  ==========  =========  =========

The worst setup path at SS runs from the ingest to the large table
(u_ingest.r2_kind[7] to u_mirror.u_large.state_q[0]), and the worst hold
path at FF is a scan shift path into u_engine.compared_q[50]. The IR
analysis read a worst drop of 18.2 mV (2.61%) on VDD and 17.5 mV (2.51%) on
VSS. The workload drew 152.3 mW at TT (cells 46.0 mW, the macros' Liberty
63.3 mW and the specification's per-instance figures 43.0 mW).
The bench gave 6.000 headers/ns, a verdict latency of 6 cycles and 1.913%
of the workload's verdicts checked loosely; its runs took 162 s in all.
Coverage was 99.68% of lines and 98.86% of branches. Mutants: survivor 92
alone (100% of all and 95% of control mutants caught; mutant 93, which
survived the third repairs' draw, is caught now). The
RTL-against-netlist check proved all but 14 of 79,539 compare points, which
rest on 20,000 random cycles.

5 Own checks
============

The own checks ran on a copy of the run's build folder at commit 1b88edd
(``make own-checks``) and in the make step after the killed first
sign-off, with the same lines::

    PASS clock_trees_live core skew 52.1 ps insertion 328.8 ps, memory skew 18.1 ps insertion from the port 343.1 ps
    PASS clock_trees_replay core skew 52.1 ps insertion 326.9 ps, memory skew 18.1 ps insertion from the port 343.1 ps
    PASS slvt_share 13.08%
    PASS outline 53.98% start (61.66% this netlist), aspect 1.400, core 187.22 x 262.17 um
    PASS idle_power 4.9% (2.130 mW of 43.800 mW)
    FAIL clock_switch SS shortest clk_core phase 0.488 ns of 3044 (0.488 ns in steady state, 0.488 ns around a switch), 766 under 0.5 ns; FF shortest clk_core phase 0.494 ns of 3072 (0.494 ns in steady state, 0.494 ns around a switch), 778 under 0.5 ns
    PASS reset_unknowns base: 1097 samples known; +replay: 1097 samples known
    PASS scan_shift base: 16 chains, 25793 flops

The clock switch stays listed in ``signoff/pending``. The clock-mux gating
checks, timed by the router's timer on the copy with the selected enable
free, gave +39.1 ps of setup at SS for the link gate and +159.8 ps for the
memory gate (specification, section 11.2).

6 Layout
========

=====================  ========  =========  ================================
Stage                  WNS (ps)  Hold (ps)  Other
=====================  ========  =========  ================================
Synthesis              -349.3    -          149,885 cells, 25,809 registers
Placement, repaired    +35.9     -          33,697 um2, 69%
Clock trees            +5.4      +15.0      after repair
Global route           -42.1     -1.8       87 tracks over on 86 edges
Route, repaired        +26.9     +15.0      clean, no route step repair
ECO                    +19.9     +15.0      35,222 um2, 72%
Finish, extracted      +27.2     +12.7      35,222 um2, 72%
=====================  ========  =========  ================================

Against run 29, finish setup is +27.2 against +32.0 ps and hold +12.7
against +14.3 ps, and global routing ends with 87 tracks over capacity
against 563.

7 Not run or not met
====================

The own clock-switch check fails and stands in ``signoff/pending``. The
clock-mux gating checks are not timed by sign-off (specification, section
11.2). The make step's own checks after the
sign-off that was started again were not waited for; the own checks above
ran on the copy and in the first make step. Size: 149,871 standard cells
after synthesis, 149,495 without buffers and ties against 150,000.
