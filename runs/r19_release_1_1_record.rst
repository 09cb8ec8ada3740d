.. ===========================================================================
.. r19_release_1_1_record.rst : recorded sign-off of release 1.1
.. ===========================================================================

================================================
Runs 19 and 20: Recorded Sign-off of Release 1.1
================================================

Run 18 left release 1.1 without a verdict and without recorded figures.
Runs 19 and 20 ran ``signoff run signoff/ats_tracer_eco1.toml --record -j
14`` alone, in the checkout of run 18 moved to commit 6c5cc66, on run 18's
build. That build was made from an empty folder on a clean checkout of
493a713, and 6c5cc66 differs from it only in documents, run records, the
picture and CI's list of checks for the change (``make`` rebuilt nothing).
Release 1.0's figures were not recorded again, since run 18 gave run 15's
to the digit.

1 Run 19, Stopped by Memory
===========================

Run 19 started at 06:39. At 08:34 a second ``make signoff`` started in
another checkout of the machine, since ``make -n signoff`` still runs the
recipe's lines that call ``$(MAKE)``. With three sign-off processes the
machine ran out of memory at 08:54, and the kernel killed run 19's sign-off
process (``Out of memory: Killed process ... (python3)``), when only the
audit of shift at SS and the checks that wait for it were left. Every
check that had ended had passed, with the times below::

    PASS  lock         1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 70 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 158 s
    PASS  placement    4 of 4 items passed, 183 s
    PASS  design       14 of 14 items passed, 414 s
    PASS  equiv        6 of 6 items passed, 554 s
    PASS  frozen       7 of 7 items passed, 644 s
    PASS  lvs          7 of 7 items passed, 814 s
    PASS  bench        17 of 17 items passed, 1267 s
    PASS  gatesim      24 of 24 items passed, 1520 s
    PASS  rtl          7 of 7 items passed, 1678 s
    PASS  drc          3 of 3 items passed, 1682 s
    PASS  mutants      2 of 2 items passed, 1952 s
    PASS  coverage     3 of 3 items passed, 2397 s
    PASS  crossings    9 of 9 items passed, 2624 s
    PASS  grid         7 of 7 items passed, 2670 s
    PASS  parasitics   3 of 3 items passed, 2788 s
    PASS  electrical   19 of 19 items passed, 2788 s
    PASS  slack        60 of 60 items passed, 2796 s
    PASS  corners      14 of 14 items passed, 2800 s
    PASS  power        5 of 5 items passed, 3075 s
    PASS  macros       11 of 11 items passed, 5935 s
    PASS  ir           2 of 2 items passed, 6227 s
    PASS  routing      6 of 6 items passed, 6675 s

No figure was written. The stray sign-off was stopped at 09:08.

2 Run 20
========

Run 20 started again at 09:08 with the same command and ended at 12:03
with SIGNOFF PASS. Its last lines were::

    PASS  routing      6 of 6 items passed, 7959 s
    PASS  exceptions   3 of 3 items passed, 10443 s
    PASS  constrained  26 of 26 items passed, 10444 s
    PASS  clocks       18 of 18 items passed, 10444 s
    PASS  sdc          34 of 34 items passed, 10445 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ats_tracer-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures equal the ones that run 18 had printed for release 1.1 (setup
+39.2 ps, hold +9.1 ps, 155.59 mW). The goals read 2,797 cells added, 0
moved and 7,722 nets routed again. The clocks check, not read in run 18,
gave these port windows at SS:

=======================  ========  ==========
Port window              Skew      Limit
=======================  ========  ==========
live, clk_link           12.2 ps   50 ps
live, clk_mem            2.0 ps    62.5 ps
replay, clk_mem          52.7 ps   62.5 ps
shift, scan_clk          167.3 ps  250 ps
=======================  ========  ==========

The replay window is 0.6 ps wider than release 1.0's 52.1 ps. The clock
slew at TT is 58.37 ps of 60 on the engine's marking_before_q[25], a
register of the change.

The sign-off ran alone with 14 cores, but its timing audits ran two at a
time and took about 50 minutes each, so the run took 2 h 55 min. The audit
of replay started only when the audit of shift had ended.

3 Not Checked
=============

These runs signed off release 1.1 alone, not both configurations from one
clean ``make signoff``, and the own checks were not run again (run 18's
build is the same). Release 1.1's release run, ``make signoff
SIGNOFF_FLAGS=--release`` on a clean checkout, has not been made.
