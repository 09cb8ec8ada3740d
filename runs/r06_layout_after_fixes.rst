.. ===========================================================================
.. r06_layout_after_fixes.rst : layout and own checks after the RTL fixes
.. ===========================================================================

===============================================
Run 06: Layout and Own Checks of the Fixed RTL
===============================================

The flow ran from synthesis to the GDS on commit ``4b9fe99``, which holds
the RTL fixes of run 05 and the ECO, grid and crossing changes of run 04,
with eight placer and router threads. The project's own checks then ran on
the finished database (``make own-checks``).

1 Flow
======

Synthesis gave 123,786 cells, 19,959 of them registers, against 118,889 in
run 04. Global placement estimated -101 ps, and placement with repair met
timing with 45.5 ps to spare. The stages after it are listed below, with
setup at SS and hold at FF, worst over the three modes.

==============  ======  =========  =========  ==================================
Stage           Time    Setup      Hold       Other figures
==============  ======  =========  =========  ==================================
Clock trees     97 s    +37.9 ps   +10.0 ps
Route           137 s   +22.6 ps   +10.2 ps   74 tracks over on 73 gcell edges
                                              at global route, 0 router
                                              violations after detailed route
ECO             50 s    +21.7 ps   +7.8 ps    0 router violations
Finish          48 s    +24.3 ps   +2.0 ps    29,382 um2, 61%, SLVT 6.0%
==============  ======  =========  =========  ==================================

The worst hold of the finished design, 2.0 ps, is in shift mode at FF. In
live and replay hold is 8.5 ps at FF.

2 Own Checks
============

All eight own checks passed::

    PASS clock_trees_live core skew 50.6 ps insertion 315.1 ps, memory skew 16.5 ps insertion 108.9 ps
    PASS clock_trees_replay core skew 50.6 ps insertion 314.0 ps, memory skew 16.5 ps insertion 108.9 ps
    PASS slvt_share 6.01%
    PASS outline 53.99% start, aspect 1.400, core 185.71 x 260.01 um
    PASS idle_power 6.1% (2.600 mW of 42.800 mW)
    PASS clock_switch shortest clk_core phase 0.500 ns of 3063
    PASS reset_unknowns base: 1097 samples known; +replay: 1097 samples known
    PASS scan_shift base: 16 chains, 19947 flops

Idle power rose from 2.7% on commit ``1e8121e`` to 6.1% here, still under
the 15% target. The clk_mem insertion is measured from the memory test mux's
input. On the routed database of ``e52e1e6`` that input was reached 296 ps
after the clk_mem port, because the clock-switch flops beside the port share
its net and the tree builder buffers it. That delay was not measured here and
is listed as open in the README.

3 Sign-off Checks
=================

The whole sign-off was not run on this layout, because it takes about two
hours. Of the checks that the layout changes touch most, slack and
electrical were run on it (``--only``, 25 minutes)::

    PASS  electrical   19 of 19 items passed, 1526 s
    FAIL  slack        65 of 66 items passed, 1528 s
          fail hold/shift/FF: -0.001653 ns (at least 0), scan_in[10] to
          u_tracker.buffer[1210]$_DFFE_PP_/SI; 1 of 41506 endpoints miss

The flow's own estimate of that hold was +2.0 ps, under the 10 ps margin, but
the ECO repaired hold only below zero. It now repairs up to the margin
(``f3e2cf2``), which brought the flow's estimate in shift at FF to +7.9 ps
with 0 router violations and no change of setup. Sign-off has not judged
that layout. The clocks, ir and routing checks of the same run had not ended
when this record was written.
