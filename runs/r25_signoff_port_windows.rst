.. ===========================================================================
.. r25_signoff_port_windows.rst : sign-off of 9c2aabe and its port windows
.. ===========================================================================

===================================================
Run 25: Sign-off of 9c2aabe and the Port Windows
===================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=14`` ran on a clean
checkout of commit ``9c2aabe`` with an empty build folder from 10:17. The
flow reached GDS and the hand-off views at 10:30. The DEF, SPEF and netlists
are byte-equal to run 24's, so this is run 24's layout, and the sign-off ran
from 10:30. The own checks ran on a copy of the build folder from 10:31 and
gave run 24's figures again.

1 Result
========

The checks below had ended, all passed, when sign-off's own timing data
showed that the clocks check could not pass::

    PASS  size         2 of 2 items passed, 57 s
    PASS  structure    7 of 7 items passed, 153 s
    PASS  placement    4 of 4 items passed, 159 s
    PASS  design       14 of 14 items passed, 170 s
    PASS  bench        17 of 17 items passed, 353 s
    PASS  coverage     3 of 3 items passed, 438 s
    PASS  equiv        6 of 6 items passed, 440 s
    PASS  grid         7 of 7 items passed, 515 s
    PASS  crossings    9 of 9 items passed, 530 s
    PASS  rtl          7 of 7 items passed, 1929 s
    PASS  drc          3 of 3 items passed, 2256 s
    PASS  gatesim      24 of 24 items passed, 2346 s
    PASS  macros       11 of 11 items passed, 2419 s
    PASS  mutants      2 of 2 items passed, 2616 s
    PASS  lvs          7 of 7 items passed, 3199 s
    PASS  power        5 of 5 items passed, 3494 s
    PASS  parasitics   3 of 3 items passed, 3698 s
    PASS  electrical   19 of 19 items passed, 3699 s
    PASS  slack        60 of 60 items passed, 3711 s
    PASS  corners      14 of 14 items passed, 3713 s

The clocks check holds every register on a port path within 5% of the
period of the mean clock arrival at the port registers. Its timing sessions
(``timing/MODE/CORNER/sta.tsv``) give the mean's reference register and
the arrival of every sink, taken midway between early and late. The
earliest event port register lies as follows.

======  ======  ========  =============  =========  ===========
Mode    Corner  Clock     Event port     Mean (ps)  Offset (ps)
                          register (ps)
======  ======  ========  =============  =========  ===========
live    SS      clk_mem   299.4          301.7      -2.4
replay  SS      clk_mem   299.4          363.0      -63.6
replay  FF      clk_mem   192.1          239.0      -46.9
shift   SS      scan_clk  172.3          427.2      -254.9
shift   FF      scan_clk  111.5          244.3      -132.8
======  ======  ========  =============  =========  ===========

The register is ev_data[46] in every row. The replay window at SS is 62.5
ps and the shift window 250 ps (5% of 1.25 ns and 5 ns), so the event port
lies 1.1 ps outside the first and 4.9 ps outside the second. Release 1.1
had 52.7 ps and 167.3 ps in run 20.

2 Causes
========

The memory tree is delayed by a chain of BUFx2 to a fixed latest register
arrival of 330 ps, while the replay mean follows the core tree. The repaired
RTL's larger core tree put that mean at 363.0 ps, 9 ps later than release
1.0's 353.9 ps, and the event port registers stayed at about 300 ps.

In shift the core tree came late. scan_clk is a clock of shift only, so the
repair after the tree, which runs in live mode, treated its long way from the
north pins to the core test mux at the register centre as data and put two
INVx1 on it. The core tree of shift then started about 90 ps later than the
live tree at the slow corner, and the shift mean moved to 427.2 ps, while
the memory tree, which takes scan_clk beside the pin, stayed early.

3 Fix
=====

Commit ``a0360b6`` (merged as ``fcc28a8``) changes the clock tree stage:

=============================  ==========================================
Change                         Effect on a trial layout, SS
=============================  ==========================================
Memory chain target 346.5 ps   nine BUFx2 in place of eight, memory tree
                               registers 16.5 ps later (latest 343.5 ps)
FIFO macro's buffer driven     macro clocked at 321.3 ps in place of
from one level higher          336.7 ps, inside the 350 ps limit
scan_clk through a BUFx24 at   shift core tree 90 ps earlier
the pin and a BUFx8 at the
core test mux, kept from
repair
=============================  ==========================================

The trial layout placed the event port registers about 44 ps before the
replay mean and 178 ps before the shift mean at SS, by the flow's clock
report. Run 26 built and signed off that layout.

4 Not run
=========

The routing, IR drop, clocks, sdc, constrained, exceptions, goals and record
checks of this run had not ended when it was set to the lowest priority at
11:29 to leave the machine to run 26, and it was stopped at 12:20, when
the machine ran short of memory with run 26 and a CI run beside it. No
figure was written to ``runs/signoff.csv``. The layout of this run is not
the one handed off.
