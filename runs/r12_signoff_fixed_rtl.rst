.. ===========================================================================
.. r12_signoff_fixed_rtl.rst : whole sign-off of the fixed RTL, not finished
.. ===========================================================================

================================================
Run 12: Whole Sign-off of the Fixed RTL
================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
``2cfce68`` with an empty build folder. That commit holds the RTL fixes of
the design review's section 4 (the fill path, the large-fill check, the
12-entry answer queue and the seed-write marks), the memory clock tree
started at the clk_mem pin, and the outline check held to the frozen
netlist. The run was first started with ``--record --release``, which the
sign-off command refuses::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it
    in a run of your own

The plain recorded run then started at 05:25. Its flow took 9.5 minutes, and
the sign-off started at 05:34.

1 Result
========

The run was still going when the work had to land, about 2 h 50 min after
its start, so it has **no verdict and no record**. Twenty-three checks had
passed and three were not applicable. Clocks, sdc, constrained, exceptions,
levels, goals, faults and record had not ended. Two of the
three timing audits had started only an hour into the run, while other jobs
held the machine's memory, and the third only after two hours::

    PASS  bench        17 of 17 items passed, 308 s
    PASS  equiv        6 of 6 items passed, 336 s
    PASS  coverage     3 of 3 items passed, 737 s
    PASS  gatesim      24 of 24 items passed, 1047 s
    PASS  mutants      2 of 2 items passed, 1471 s
    PASS  crossings    9 of 9 items passed, 2219 s
    PASS  power        5 of 5 items passed, 3092 s
    PASS  electrical   19 of 19 items passed, 3607 s
    PASS  ir           2 of 2 items passed, 3622 s
    PASS  slack        60 of 60 items passed, 3623 s
    PASS  routing      6 of 6 items passed, 8292 s

The figures below were read from the run's own files, since it wrote no
report. Slack is the least over the paths of each report.

========================================  ================================
Figure                                    Run 12 (2cfce68)
========================================  ================================
Setup slack at SS, live / replay / shift  +40.9 / +169.5 / +503.4 ps
Hold slack at FF, every mode              +8.8 ps
IR drop, VDD and VSS                      18.5 mV (2.65%), 17.8 mV (2.55%)
Mutants, all and control                  28 of 30, 18 of 20
Loosely checked verdicts, workload        1.988%
Coverage, uncovered points                13
========================================  ================================

The equivalence check noted that 12 of its 64,070 compare points (counters
of the ordering checker) rest on 20,000 random cycles, not on a proof.

2 Own Checks
============

The own checks did not run after the sign-off. They passed on the flow's
build of commit c664ded, whose flow inputs equal those of 2cfce68 (figures
in the checks document, section 4). clk_mem insertion from its port was
318.6 ps against 350 ps.

3 Unchecked
===========

Nothing of this run judged the clock tree's port skew, the constraint
audits or the die area goal, and it wrote no record, so
``runs/signoff.csv`` still holds run 11's figures of commit 013a2c0. The DRC deck ran on 108
of the die's 540 windows, and LVS traced metal to the cells' pins without
extracting devices. The macros' views are typical only.
