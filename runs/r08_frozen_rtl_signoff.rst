.. ===========================================================================
.. r08_frozen_rtl_signoff.rst : first sign-off of the frozen RTL, stopped
.. ===========================================================================

=================================================
Run 08: First Sign-off of the Frozen RTL, Stopped
=================================================

The RTL was frozen at ``73dc3da``, with the fix of review case 4, and the
outline was fixed from its netlist (core 187.218 um by 262.170 um). The first
flow on it, at ``d69bf40``, failed in detailed routing, and after the fix
below ``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of
``996150d``. The run was stopped after 22 of its checks had ended, because
one of them had found a fault in the flow whose fix changes the layout.

1 Routing at the Frozen Outline
===============================

Detailed routing left 330 violations, 306 of them in one column at die
x 181.04 um on M4, the west pin edge of the event FIFO::

    130 Metal Spacing   85 Short   57 Lef58EolKeepOut   30 Lef58SpacingEndOfLine
     26 Corner Spacing   1 Open     1 Cut Spacing

The FIFO sits flush with the core's east edge, so the wider core put its pin
edge at a new offset from the M5 access tracks. The replica halves met the
same fault in run 04. The floorplan now moves the FIFO west by less than one
pitch (0.026 um) until its pin edge meets the tracks as half b's does. The
flow then routed with no violation, and the finish stage read setup at SS
+31.3 ps (live), +183.4 ps (replay), +34.8 ps (shift) and hold at FF +9.1 ps.

2 Sign-off Checks Before the Stop
=================================

Twenty of the 22 checks passed: lock, design, size, structure, equiv, bench,
grid, coverage, gatesim, placement, drc, rtl, lvs, power, macros, electrical,
parasitics, slack (66 of 66), corners and ir. The bench, gatesim and coverage
passed for the first time since review case 4 was written. Two failed::

    FAIL  crossings    8 of 9 items passed, 1288 s
            fail synchroniser/u_clk_mux.link_enable: u_clk_mux.link_enable:
            matches no crossing that an earlier entry has not taken
    OPEN  mutants      1 of 2 items passed, 1522 s
            fail control: 60 % (at least 70), 12 of 20 caught

Repair at the clock tree had moved the memory-side synchronizer's input of
the clock switch onto the link gate's enable net. The live and replay
constraints hold that pin by case analysis, so sign-off saw a constant on the
synchronizer's input and no crossing. Repair made the move to meet the clock
gating check of the link gate in shift mode, which missed by 133.6 ps
without it. In shift mode the enable never changes, because mode_replay is
held, so the shift constraints now hold both gates as the live constraints
do, and the switch's enable and synchronizer nets are dont-touch from the
tree on (``2d98a61``). The control mutants were caught by new directed cases
at the same time (17 of 20, ``188d602``).

The timing audits (sdc, constrained, exceptions, clocks), routing and the own
checks did not run, and no record was written.
