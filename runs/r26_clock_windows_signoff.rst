.. ===========================================================================
.. r26_clock_windows_signoff.rst : whole sign-off after the clock window fix
.. ===========================================================================

=============================================================
Run 26: Whole Sign-off of the Repaired Design, Fixed Windows
=============================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=14`` ran on a clean
checkout of commit ``fcc28a8`` with an empty build folder from 11:28. The
commit holds the clock tree fix of run 25 and the directed cases that catch
the surviving mutants of run 24. The flow reached GDS and the hand-off views
at 11:43, with the layout of the trial build of run 25's fix (byte-equal
DEF, SPEF and netlist).

The first sign-off of that build was killed by the machine's out-of-memory
killer at 12:19, while run 25 and a CI run shared the machine, after 14
checks had passed (size to mutants). ``make signoff`` was started again on
the same build at 12:30 with the machine to itself. Its stages were
current, so it went straight to the sign-off, which began again from an
empty folder.

1 Result
========

The sign-off ended at 15:46 with these lines::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  size         2 of 2 items passed, 50 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 113 s
    PASS  placement    4 of 4 items passed, 120 s
    PASS  grid         7 of 7 items passed, 178 s
    PASS  design       14 of 14 items passed, 217 s
    PASS  bench        17 of 17 items passed, 288 s
    PASS  equiv        6 of 6 items passed, 354 s
    PASS  crossings    9 of 9 items passed, 359 s
    PASS  coverage     3 of 3 items passed, 414 s
    PASS  rtl          7 of 7 items passed, 1189 s
    PASS  gatesim      24 of 24 items passed, 1404 s
    PASS  drc          3 of 3 items passed, 1500 s
    PASS  lvs          7 of 7 items passed, 1670 s
    PASS  mutants      2 of 2 items passed, 1740 s
    PASS  power        5 of 5 items passed, 1852 s
    PASS  macros       11 of 11 items passed, 1857 s
    PASS  ir           2 of 2 items passed, 2217 s
    PASS  electrical   19 of 19 items passed, 2507 s
    PASS  parasitics   3 of 3 items passed, 2511 s
    PASS  slack        60 of 60 items passed, 2522 s
    PASS  corners      14 of 14 items passed, 2523 s
    PASS  exceptions   3 of 3 items passed, 11378 s
    PASS  constrained  26 of 26 items passed, 11378 s
    PASS  clocks       18 of 18 items passed, 11378 s
    PASS  sdc          34 of 34 items passed, 11379 s
    PASS  routing      6 of 6 items passed, 11735 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ats_tracer: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Lock was not applicable because the clean checkout stood outside the
project folder; ``signoff lock`` in the project folder passed (LOCK PASS, 0
of 1 locked files missing or changed).

2 Port windows
==============

The clocks check's timing sessions put the event port registers as below
(offsets from the mean's reference register, each register taken midway
between its early and late arrival), against run 25.

======  ======  ========  ===========  ===========  ======
Mode    Corner  Clock     Run 25 (ps)  Run 26 (ps)  Window
======  ======  ========  ===========  ===========  ======
live    SS      clk_mem   -2.4         -2.6         62.5
replay  SS      clk_mem   -63.6        -46.1        62.5
replay  FF      clk_mem   -46.9        -35.6        62.5
shift   SS      scan_clk  -254.9       -168.6       250
shift   FF      scan_clk  -132.8       -110.2       250
======  ======  ========  ===========  ===========  ======

The replay window keeps 16.4 ps at SS and the shift window 81.4 ps.

3 Slack and power
=================

Setup and hold by sign-off's timing sessions of each mode:

======  ==========  ==========  =========  =========
Mode    Setup, SS   Setup, FF   Hold, SS   Hold, FF
======  ==========  ==========  =========  =========
live    +40.7 ps    +256.2 ps   +35.7 ps   +12.6 ps
replay  +111.9 ps   +394.9 ps   +35.7 ps   +12.6 ps
shift   +676.7 ps   +853.4 ps   +35.7 ps   +12.6 ps
======  ==========  ==========  =========  =========

The IR analysis read a worst drop of 18.0 mV (2.58%) on VDD and 17.4 mV
(2.48%) on VSS at 147 mW. The bench gave 6.000 headers/ns, a verdict latency
of 6 cycles and 1.913% of the workload's verdicts checked loosely. Mutants
caught every one of the 30 drawn over all modules and 19 of the 20 in
control logic; survivor 92 is listed in the README. The RTL-against-netlist
check proved all but 15 of 71,985 compare points, which rest on 20,000
random cycles.

4 Own checks
============

The own checks ran on a copy of the run's build folder at the same commit
while the sign-off ran (``make own-checks``, 14:31 to 14:40)::

    PASS clock_trees_live core skew 47.2 ps insertion 323.3 ps, memory skew 22.2 ps insertion from the port 343.5 ps
    PASS clock_trees_replay core skew 47.2 ps insertion 321.8 ps, memory skew 22.2 ps insertion from the port 343.5 ps
    PASS slvt_share 9.15%
    PASS outline 53.98% start (58.41% this netlist), aspect 1.400, core 187.22 x 262.17 um
    PASS idle_power 4.7% (1.840 mW of 38.800 mW)
    FAIL clock_switch SS shortest clk_core phase 0.485 ns of 3046 (0.485 ns in steady state, 0.485 ns around a switch), 767 under 0.5 ns; FF shortest clk_core phase 0.494 ns of 3084 (0.494 ns in steady state, 0.494 ns around a switch), 779 under 0.5 ns
    PASS reset_unknowns base: 1097 samples known; +replay: 1097 samples known
    PASS scan_shift base: 16 chains, 23279 flops

The clock switch is listed in ``signoff/pending``. The memory tree's latest
register is 343.5 ps after the port, 6.8 ps later than run 24's FIFO macro,
and 6.5 ps inside the limit.

5 Layout
========

=====================  ========  =========  ============================
Stage                  WNS (ps)  Hold (ps)  Other
=====================  ========  =========  ============================
Synthesis              -404.5    -          142,187 cells, 23,291 registers
Placement, repaired    +38.3     -          31,657 um2, 64%
Clock trees            +11.2     +15.0      32,606 um2
Global route           +0.2      -8.5       108 tracks over on 105 edges
Route, repaired        +22.7     +15.0      DRC 0
Finish, extracted      +30.8     +10.4      32,988 um2, 67%
=====================  ========  =========  ============================

Against run 24, finish setup is +30.8 against +31.4 ps and hold +10.4
against +12.7 ps, on the same netlist and placement. Global routing ends
with 103 tracks over capacity on 101 gcell edges (189 in run 24).

6 Not run or not met
====================

The own clock-switch check fails and stands in ``signoff/pending``. The
clock-mux gating checks are not timed by sign-off (specification, section
11.2); the router's timer gave +18.2 ps of setup at SS for the link gate on
this layout. The make step's own checks after the sign-off were not waited
for; the own checks above ran on the copy.
