.. ===========================================================================
.. r28_repairs_signoff.rst : whole sign-off of the second repairs
.. ===========================================================================

==============================================
Run 28: Whole Sign-off of the Second Repairs
==============================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=14`` ran on a clean
checkout of commit ``53a84cf`` with an empty build folder from 19:20. The
commit holds the repairs of findings 61 to 65 and synthesis at high effort
for area. The checkout was moved to ``3b809cf`` while synthesis and
placement ran, which changes only the bench list (the design check allows
12 runs). Detailed routing then ended with three violations after its last
round::

    violation type: Lef58EolKeepOut
        srcs: net:net7883 net:net8321
        bbox = (55.4880, 61.7150) - (55.4880, 61.7490) on Layer M5
    Error: route.tcl, 85 detailed routing left 3 violations

Both nets run from repair buffers to write-data pins of mirror replica
macros. Commit ``6cd72ed`` adds a route step that removes the wires of the
nets named by such violations and routes them again, at most twice. The
checkout was moved to it and ``make signoff`` started again at 19:43 on the
same build. The stages up to the tree were current, the route stage ran
again, met the same three violations after 926 s, and the repair routed the
two nets again in 15 s with none left::

    route repair 1: 3 violations on nets net7883 net8321
    [INFO LPN-0001] detailed_route: wall 14.82 s, cpu 85.69 s, peak 13253 MB

The flow reached GDS, the hand-off views and the bump sites at 20:06, and
the sign-off ran from then on.

1 Result
========

The sign-off ended at 22:47 with these lines::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 42 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 107 s
    PASS  structure    7 of 7 items passed, 111 s
    PASS  design       14 of 14 items passed, 154 s
    PASS  bench        17 of 17 items passed, 286 s
    PASS  coverage     3 of 3 items passed, 344 s
    PASS  equiv        6 of 6 items passed, 359 s
    PASS  grid         7 of 7 items passed, 974 s
    PASS  rtl          7 of 7 items passed, 1205 s
    PASS  drc          3 of 3 items passed, 1402 s
    PASS  lvs          7 of 7 items passed, 1438 s
    PASS  crossings    10 of 10 items passed, 1593 s
    PASS  gatesim      24 of 24 items passed, 1664 s
    PASS  mutants      2 of 2 items passed, 1672 s
    PASS  power        5 of 5 items passed, 2032 s
    PASS  macros       11 of 11 items passed, 2434 s
    PASS  ir           2 of 2 items passed, 2531 s
    PASS  parasitics   3 of 3 items passed, 2619 s
    PASS  electrical   19 of 19 items passed, 2619 s
    PASS  slack        60 of 60 items passed, 2628 s
    PASS  corners      14 of 14 items passed, 2629 s
    PASS  exceptions   3 of 3 items passed, 9282 s
    PASS  constrained  26 of 26 items passed, 9282 s
    PASS  clocks       18 of 18 items passed, 9282 s
    PASS  sdc          34 of 34 items passed, 9283 s
    PASS  routing      6 of 6 items passed, 9699 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ats_tracer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lock passed, since the checkout stood beside the project folder.

2 Port windows
==============

The timing sessions put the event port registers as below, as offsets of the
earliest event port register from the reference register, against run 26.
The same reading of run 26's timing data gives its recorded figures.

======  ======  ========  ===========  ===========  ======
Mode    Corner  Clock     Run 26 (ps)  Run 28 (ps)  Window
======  ======  ========  ===========  ===========  ======
live    SS      clk_mem   -2.6         -1.3         62.5
replay  SS      clk_mem   -46.1        -58.1        62.5
replay  FF      clk_mem   -35.6        -44.8        62.5
shift   SS      scan_clk  -168.6       -236.9       250
shift   FF      scan_clk  -110.2       -130.9       250
======  ======  ========  ===========  ===========  ======

The replay window keeps 4.4 ps at SS and the shift window 13.1 ps. The
replay mean moved from 361.7 to 376.6 ps with the larger core tree, while
the memory tree's delay chain keeps its absolute target. In shift, repair
resized the two scan clock buffers from BUFx24 and BUFx8 to BUFx3 and BUFx2,
because only their nets are kept from repair, so scan_clk reaches the core
test mux 151.8 ps after its pin at SS (90.6 ps in run 26).

3 Slack and power
=================

Setup and hold by sign-off's timing sessions of each mode:

======  ==========  ==========  =========  =========
Mode    Setup, SS   Setup, FF   Hold, SS   Hold, FF
======  ==========  ==========  =========  =========
live    +39.1 ps    +251.3 ps   +34.2 ps   +12.6 ps
replay  +99.8 ps    +411.6 ps   +34.2 ps   +12.6 ps
shift   +522.6 ps   +780.1 ps   +32.2 ps   +12.1 ps
======  ==========  ==========  =========  =========

The IR analysis read a worst drop of 18.5 mV (2.64%) on VDD and 17.8 mV
(2.54%) on VSS. The workload drew 151.7 mW at TT (cells 45.4 mW, the
macros' Liberty 63.3 mW and the specification's per-instance figures
43.0 mW). The bench gave 6.000 headers/ns, a verdict latency of 6 cycles and
1.913% of the workload's verdicts checked loosely; its runs took 95 s in
all. Mutants: survivor 92 alone, as in run 26. The RTL-against-netlist check
proved all but 15 of 78,912 compare points, which rest on 20,000 random
cycles.

4 Own checks
============

The own checks ran on a copy of the run's build folder at the same commit
while the sign-off ran (``make own-checks``, 20:07 to 20:13)::

    PASS clock_trees_live core skew 53.2 ps insertion 325.8 ps, memory skew 16.2 ps insertion from the port 345.9 ps
    PASS clock_trees_replay core skew 53.2 ps insertion 326.5 ps, memory skew 16.2 ps insertion from the port 345.9 ps
    PASS slvt_share 11.68%
    PASS outline 53.98% start (60.53% this netlist), aspect 1.400, core 187.22 x 262.17 um
    PASS idle_power 4.6% (1.980 mW of 42.800 mW)
    FAIL clock_switch SS shortest clk_core phase 0.485 ns of 3002 (0.485 ns in steady state, 0.485 ns around a switch), 755 under 0.5 ns; FF shortest clk_core phase 0.494 ns of 3044 (0.494 ns in steady state, 0.494 ns around a switch), 764 under 0.5 ns
    PASS reset_unknowns base: 1097 samples known; +replay: 1097 samples known
    PASS scan_shift base: 16 chains, 25584 flops

The clock switch stays listed in ``signoff/pending``. The memory tree's
latest register is 345.9 ps after the port, 4.1 ps inside the limit. The
clock-mux gating checks, timed by the router's timer on the same copy with
the selected enable free, gave +24.2 ps of setup at SS for the link gate.

5 Layout
========

=====================  ========  =========  ============================
Stage                  WNS (ps)  Hold (ps)  Other
=====================  ========  =========  ============================
Synthesis              -262.7    -          144,775 cells, 25,600 registers
Placement, repaired    +33.9     -          33,047 um2, 67%
Clock trees            +3.8      +15.0      after repair
Global route           -18.9     -3.1       before repair
Global route, repaired +27.6     +15.0      128 tracks over on 128 edges
Route, repaired        +27.6     +12.9      3 violations, then 0
Finish, extracted      +28.0     +13.3      34,437 um2, 70%
=====================  ========  =========  ============================

Against run 26, finish setup is +28.0 against +30.8 ps and hold +13.3
against +10.4 ps. The placed area grew by 4.4%, with 2,309 more registers.

6 Not run or not met
====================

The own clock-switch check fails and stands in ``signoff/pending``. The
clock-mux gating checks are not timed by sign-off (specification, section
11.2). The make step's own checks after the sign-off were not waited for;
the own checks above ran on the copy.
