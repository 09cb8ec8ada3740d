.. ===========================================================================
.. r18_release_1_1_signoff.rst : release 1.1's change and its sign-off
.. ===========================================================================

=================================================
Run 18: Release 1.1 Change and Whole Sign-off
=================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
``493a713`` with an empty build folder, from 03:03 until it was stopped at 06:16, unfinished. It built
release 1.0 again (its routed DEF is byte-equal to the working build of the
session, layout of run 15), then release 1.1's change on it, and signed off
both configurations side by side with seven cores each; its own-check step
had not started. A 24 GB swap file was added to the machine 25
minutes into the sign-off, when the two runs together left under 1 GB of
memory free; up to 8.9 GB of it was used.

1 Failing Cases on Release 1.0
==============================

The seed-write rounds of the patched testbench (``+test=seed_write``, also
run by ``+test=cases``) fail on the release 1.0 RTL, 85 errors. Cases (a)
and (b) among them::

    case a: covered 4 KiB read ahead of the pass: expected E_ORDER 2920201806400000 (late 1, ITag 4, seed 1, tag 300) in cycles 870 to 970, seen none
    case a: uncovered 4 KiB read ahead of the pass: expected E_ORDER 292020180ee00000 (late 1, ITag 4, seed 1, tag 301) in cycles 870 to 970, seen none
    case a, write in the cycle after the completion: covered 4 KiB read ahead of the pass: expected E_ORDER 29a0201a06400000 (late 1, ITag 6, seed 1, tag 340) in cycles 8173 to 8273, seen none
    case b: covered 4 KiB read held across the write: expected E_ORDER 21e0201b06400000 (late 0, ITag 7, seed 1, tag 360) in cycles 12133 to 12233, seen none
    case b: covered 2 MiB read held across the write: expected E_ORDER 21e0201b10000000 (late 0, ITag 7, seed 1, tag 362) in cycles 12133 to 12233, seen none
    case b, request in the first accepted cycle: covered 4 KiB read held across the write: expected E_ORDER 2220201c06400000 (late 0, ITag 8, seed 1, tag 380) in cycles 16135 to 16235, seen none

The round with the write in the completion's own cycle fails on 1.0 only by
the seed bit, which release 1.0 does not have. On the patched sources every
round passes, and so does every run of the bench list.

2 The Change on the Routed Layout
=================================

The change list (``scripts/eco_netlist.py``) compares the patched synthesis
with the routed netlist of release 1.0 register by register on 4,096 random
patterns, and copies the next-state logic of the 224 changed registers and
the 90 new ones, stopping at every routed net that carries the same
function (2,336 nets found by value, 346 through an inverter). It adds
2,070 cells and removes the 970 that no changed register reads, and checks
the patched netlist against the synthesis on two fresh pattern sets.

The scripted stage (``flow/eco1.tcl``) placed the new cells beside their
loads with every routed cell locked, repaired slew and timing with the
routed cells and untouched nets held, and routed the 6,081 touched nets
again, clean in one round. Its figures, read on global-route parasitics
until the finish stage, are listed below (ps).

======================  ========  ========  ===============
Step                    Setup SS  TNS       Hold FF
======================  ========  ========  ===============
Release 1.0, extracted  +30.4     0         +9.6
New cells placed        -670.8    -75,148   +8.4
Slew repaired           -633.2    -45,614   +8.4
Timing repaired         +15.5     0         +9.8
Routed                  +2.1      0         +8.8
Finish, extracted       +26.2     0         +8.9
======================  ========  ========  ===============

Repair added 801 buffers (52 for slew, 749 for setup) and 4 hold buffers,
and removed 78 of its own; it resized 1,036 new cells. Two earlier attempts
did not route. With the change copied into every mask register of the
checker (3,858 cells) and repair free on the routed cells, repair resized
13,026 cells and the router left 7,094 violations; with the routed cells
held, hold repair buffered 1,310 paths of release 1.0 and the router left
18,289. Reporting held reads at the completion itself, rather than through
the mask registers, brought the change list to 2,070 cells, and holding the
untouched nets kept repair to the change.

The frozen check of the sign-off read the change against release 1.0's
routed DEF::

    PASS  frozen       7 of 7 items passed, 591 s
            note: clock_tree: frozen.except allows 90 changes
            note: placement: frozen.except allows 970 changes
    figures: cells_added=2797 cells_removed=970 cells_resized=0 cells_moved=0 nets_rerouted=7722

3 Sign-off
==========

Both sign-offs started at 03:21. Release 1.0's ended at 06:07 with SIGNOFF PASS, 28 checks, and its figures equal those of run 15 (setup +38.5 ps, hold +9.4 ps, 155.23 mW), so its record rewrote no line of runs/signoff.csv. Release 1.1's had not ended when the run was stopped for landing: it had passed 24 checks, none had failed, and clocks, sdc, constrained, exceptions, goals and record were still open. The lines printed by then were, for release 1.1::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 69 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 163 s
    PASS  design       14 of 14 items passed, 172 s
    PASS  frozen       7 of 7 items passed, 591 s
    PASS  lvs          7 of 7 items passed, 772 s
    PASS  equiv        6 of 6 items passed, 1329 s
    PASS  bench        17 of 17 items passed, 2125 s
    PASS  coverage     3 of 3 items passed, 3064 s
    PASS  gatesim      24 of 24 items passed, 3227 s
    PASS  rtl          7 of 7 items passed, 3617 s
    PASS  drc          3 of 3 items passed, 3623 s
    PASS  mutants      2 of 2 items passed, 3928 s
    PASS  power        5 of 5 items passed, 4120 s
    PASS  placement    4 of 4 items passed, 4507 s
    PASS  electrical   19 of 19 items passed, 4567 s
    PASS  parasitics   3 of 3 items passed, 4567 s
    PASS  slack        60 of 60 items passed, 4574 s
    PASS  corners      14 of 14 items passed, 4576 s
    PASS  crossings    9 of 9 items passed, 4604 s
    PASS  grid         7 of 7 items passed, 4687 s
    PASS  ir           2 of 2 items passed, 8373 s
    PASS  macros       11 of 11 items passed, 8436 s
    PASS  routing      6 of 6 items passed, 8983 s

and for release 1.0::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 59 s
    PASS  size         2 of 2 items passed, 62 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 136 s
    PASS  equiv        6 of 6 items passed, 574 s
    PASS  lvs          7 of 7 items passed, 736 s
    PASS  placement    4 of 4 items passed, 1079 s
    PASS  bench        17 of 17 items passed, 1230 s
    PASS  coverage     3 of 3 items passed, 1382 s
    PASS  grid         7 of 7 items passed, 1429 s
    PASS  gatesim      24 of 24 items passed, 1508 s
    PASS  crossings    9 of 9 items passed, 1548 s
    PASS  rtl          7 of 7 items passed, 1666 s
    PASS  power        5 of 5 items passed, 2002 s
    PASS  drc          3 of 3 items passed, 2091 s
    PASS  mutants      2 of 2 items passed, 2408 s
    PASS  macros       11 of 11 items passed, 2884 s
    PASS  ir           2 of 2 items passed, 3506 s
    PASS  parasitics   3 of 3 items passed, 3633 s
    PASS  electrical   19 of 19 items passed, 3633 s
    PASS  slack        60 of 60 items passed, 3640 s
    PASS  corners      14 of 14 items passed, 3641 s
    PASS  routing      6 of 6 items passed, 7222 s
    PASS  constrained  26 of 26 items passed, 9992 s
    PASS  exceptions   3 of 3 items passed, 9993 s
    PASS  clocks       18 of 18 items passed, 9993 s
    PASS  sdc          34 of 34 items passed, 9994 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ats_tracer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record


Worst slack by mode, read from the sign-off's timing reports (ps):

=========================  =============  =============
Scene                      Release 1.0    Release 1.1
=========================  =============  =============
Setup, live, SS            +38.5          +39.2
Setup, replay, SS          +140.6         +137.7
Setup, shift, SS           +437.8         +435.9
Hold, every mode, SS       +26.4          +26.4
Hold, every mode, FF       +9.4           +9.1
=========================  =============  =============

The worst hold path of release 1.1 at FF runs from closed_q[20] to the scan
input of closed_q[18] in the engine, 0.3 ps below release 1.0's worst. The
workload power of release 1.1 is 155.6 mW at TT (standard cells 49.2 mW,
macros 63.4 mW by Liberty and 43.0 mW by the specification's figures).

4 Own Checks
============

make's own-check step had not started when the run was stopped. The same own checks ran by hand on the layouts of run 18's build from 03:53 to 04:10 (``make own-checks`` and ``make eco-own-checks`` in the clean checkout), with these verdicts, release 1.0 first::

    PASS clock_trees_live core skew 45.7 ps insertion 316.3 ps, memory skew 22.8 ps insertion from the port 346.5 ps
    PASS clock_trees_replay core skew 45.7 ps insertion 317.8 ps, memory skew 22.8 ps insertion from the port 346.5 ps
    PASS slvt_share 7.98%
    PASS outline 53.98% start (56.49% this netlist), aspect 1.400, core 187.22 x 262.17 um
    PASS idle_power 4.3% (2.030 mW of 46.800 mW)
    PASS clock_switch shortest clk_core phase 0.500 ns of 3063
    PASS reset_unknowns base: 1097 samples known; +replay: 1097 samples known
    PASS scan_shift base: 16 chains, 20839 flops

and release 1.1::

    PASS clock_trees_live core skew 46.4 ps insertion 316.9 ps, memory skew 22.8 ps insertion from the port 346.7 ps
    PASS clock_trees_replay core skew 46.4 ps insertion 318.4 ps, memory skew 22.8 ps insertion from the port 346.7 ps
    PASS slvt_share 8.65%
    PASS outline 53.98% start (56.43% this netlist), aspect 1.400, core 187.22 x 262.17 um
    PASS idle_power 4.4% (2.040 mW of 46.800 mW)
    PASS clock_switch shortest clk_core phase 0.500 ns of 3063
    PASS reset_unknowns base: 1097 samples known; +replay: 1097 samples known
    PASS scan_shift base: 16 chains, 20839 flops

The memory tree's margin to the 350 ps insertion limit went from 3.5 to 3.3 ps on release 1.1, whose change touched no cell of that tree. The replay port window of clk_mem was not read, since the clocks check had not ended.


5 Not Checked
=============

The release run of either configuration (``--release``) was not part of
this run. CI's equivalence step proves the stitched netlist of release 1.0
only, and the change's netlist is proved by the sign-off's equiv and rtl
checks. The 90 new registers are outside the scan chains, so the scan shift
check does not reach them.
