.. ===========================================================================
.. r24_repairs_signoff.rst : whole sign-off of the repaired design
.. ===========================================================================

==============================================
Run 24: Whole Sign-off of the Repaired Design
==============================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=14`` ran on a clean
checkout of commit ``230beeb`` with an empty build folder from 07:45. The
flow reached GDS and the hand-off views at 08:02, and the sign-off ran from
08:02 until it was stopped for landing (the record was written at 10:04,
with the clocks check's audits at 862 of the ports in live). The commit holds the fixes
of run 23's four failures. Synthesis gave the same cell count as in run 23,
and the layout differs from run 23's through the constraints of the
clock-mux gates, which synthesis and the flow read. The run was stopped
before its record step, so it wrote no figures to ``runs/signoff.csv``.

1 Result
========

The checks that had ended when the run was stopped for landing all
passed::

    PASS  size         2 of 2 items passed, 40 s
    PASS  structure    7 of 7 items passed, 97 s
    PASS  placement    4 of 4 items passed, 97 s
    PASS  design       14 of 14 items passed, 189 s
    PASS  bench        17 of 17 items passed, 234 s
    PASS  equiv        6 of 6 items passed, 281 s
    PASS  coverage     3 of 3 items passed, 324 s
    PASS  grid         7 of 7 items passed, 539 s
    PASS  lvs          7 of 7 items passed, 614 s
    PASS  crossings    9 of 9 items passed, 806 s
    PASS  rtl          7 of 7 items passed, 932 s
    PASS  gatesim      24 of 24 items passed, 1058 s
    PASS  drc          3 of 3 items passed, 1101 s
    PASS  mutants      2 of 2 items passed, 1420 s
    PASS  macros       11 of 11 items passed, 1678 s
    PASS  power        5 of 5 items passed, 2107 s
    PASS  parasitics   3 of 3 items passed, 2133 s
    PASS  electrical   19 of 19 items passed, 2133 s
    PASS  slack        60 of 60 items passed, 2141 s
    PASS  corners      14 of 14 items passed, 2141 s

Setup at SS and hold at FF by sign-off's timing reports of each mode:

======  ==========  =========
Mode    Setup, SS   Hold, FF
======  ==========  =========
live    +43.0 ps    +12.2 ps
replay  +108.8 ps   +12.2 ps
shift   +476.4 ps   +12.2 ps
======  ==========  =========

The bench gave 6.000 headers/ns, a verdict latency of 6 cycles and 1.913% of
the workload's verdicts checked loosely. Mutants caught 27 of 30 over all
modules and 15 of 20 in control logic (one control mutant proved
equivalent and replaced). The RTL-against-netlist check proved all but 15
of 71,985 compare points, which rest on 20,000 random cycles. The IR
analysis of VDD had ended with a worst drop of 18.0 mV (2.58%) at 147 mW,
and that of VSS had not.

2 Own checks
============

The own checks ran on a copy of the run's build folder, from the same
commit, while the sign-off ran (``make own-checks``, 08:04 to 08:11)::

    PASS clock_trees_live core skew 48.4 ps insertion 325.1 ps, memory skew 15.5 ps insertion from the port 336.7 ps
    PASS clock_trees_replay core skew 48.4 ps insertion 323.5 ps, memory skew 15.5 ps insertion from the port 336.7 ps
    PASS slvt_share 9.30%
    PASS outline 53.98% start (58.41% this netlist), aspect 1.400, core 187.22 x 262.17 um
    PASS idle_power 4.7% (1.840 mW of 38.800 mW)
    FAIL clock_switch SS shortest clk_core phase 0.486 ns of 3022 (0.486 ns in steady state, 0.486 ns around a switch), 757 under 0.5 ns; FF shortest clk_core phase 0.495 ns of 3044 (0.495 ns in steady state, 0.495 ns around a switch), 766 under 0.5 ns
    PASS reset_unknowns base: 1097 samples known; +replay: 1097 samples known
    PASS scan_shift base: 16 chains, 23279 flops

The clock switch is listed in ``signoff/pending`` and is the one own check
that fails. Every low phase at the mux output is short, in steady state as
around a switch, so the miss comes from the duty cycle of the clock path.

3 Layout
========

=====================  ========  =========  ============================
Stage                  WNS (ps)  Hold (ps)  Other
=====================  ========  =========  ============================
Synthesis              -404.5    -          142,187 cells, 23,291 registers
Placement, repaired    +38.3     -          31,657 um2, 64%
Global route           -5.8      -13.9      189 tracks over on 178 edges
Route, repaired        +28.3     +15.0      DRC 0
Finish, extracted      +31.4     +12.7      32,978 um2, 67%
=====================  ========  =========  ============================

Against run 15 (release 1.0, commit 0dd43da), the flow's finish setup is
+31.4 against +30.4 ps and its hold +12.7 against +9.6 ps, on 4,700 more
cells after synthesis and 1,544 um2 more placed area.

4 Not run or not met
====================

Routing, antennas, IR drop (VSS), clocks (clock trees, port skew and the
event port's replay window), sdc, constrained and exceptions had not ended
when the run was stopped for landing. The three constraint audits of the
clocks check had run single-threaded since 08:34 (831 of the block's ports
done in live at 09:36). goals and record had not run, and the run's own
make step for the own checks had not started; the own checks above ran on
the copy. The design is not signed off.
