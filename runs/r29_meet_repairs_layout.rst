.. ===========================================================================
.. r29_meet_repairs_layout.rst : layout of the third repairs
.. ===========================================================================

======================================
Run 29: Layout of the Third Repairs
======================================

The flow built the layout of the third repairs from synthesis at commit
``dbe7c2d``, whose flow inputs equal those of ``526c4cc``, and reached
"finish, extracted" with the figures in the run table. The own checks and
the hand-off views were read from that build.

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=14`` then ran on a clean
checkout of ``526c4cc`` on the same flow build. It was stopped unfinished
when the working session ended, before its timing audits (exceptions,
constrained, clocks, sdc), the VSS half of the IR check and the routing
check had ended, and before its record step. It gave no verdict and wrote
no figures to ``runs/signoff.csv``, and its build folder was not kept.
Every check that had ended by then passed, among them size, bench (17 of
17), equiv, rtl, lvs, drc, gatesim (24 of 24), mutants, power, electrical,
slack (60 of 60) and corners. A second sign-off of the same commit, run 30,
was started at the next session and stopped in its flow, because the fourth
repairs needed a layout of their own.

Read from the stopped run's timing sessions:

======  ==========  ==========  =========  =========
Mode    Setup, SS   Setup, FF   Hold, SS   Hold, FF
======  ==========  ==========  =========  =========
live    +46.2 ps    +253.8 ps   +34.5 ps   +13.6 ps
replay  +126.7 ps   +386.4 ps   +34.2 ps   +13.6 ps
shift   +807.3 ps   +905.8 ps   +24.3 ps   +8.1 ps
======  ==========  ==========  =========  =========

The own checks of run 29's layout passed but the clock switch (0.485 ns at
SS and 0.494 ns at FF against 500 ps, pending). Run 29's layout is
superseded by run 32's, and nothing of it is needed to rebuild that one.
