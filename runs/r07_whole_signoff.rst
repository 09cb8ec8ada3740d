.. ===========================================================================
.. r07_whole_signoff.rst : whole sign-off of the layout before RTL freeze
.. ===========================================================================

=============================================
Run 07: Whole Sign-off Before the RTL Freeze
=============================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
``27f6624``, which holds the RTL of run 06, the ECO that repairs hold up to a
10 ps margin, and the listed unread header inputs. The flow rebuilt the
layout with eight threads in about five minutes, and the whole sign-off then
took 1 h 47 min. The project's own checks ran after it.

1 Result
========

The verdict was SIGNOFF FAIL, with 24 checks passed::

    FAIL  gatesim      22 of 24 items passed, 544 s
    PASS  clocks       18 of 18 items passed, 6176 s
    FAIL  record       0 of 1 items passed, 0 s
    SIGNOFF FAIL ats_tracer (not signed off): 24 passed; failed: gatesim,
    record; open: bench, coverage, mutants; not applicable: frozen, antenna,
    rebuilt, levels, faults

Every failing or open check comes from review case 4, which the RTL of this
commit did not meet (two translations of one page from different PASIDs).
The review run failed in the bench, in the synthesized and final netlists
with all four start states, and the mutant and coverage checks could not
judge. The record check failed only because its pending row had become
stale: the run wrote 20 figures to the record, and the row has been removed.

2 Figures
=========

The table below gives the main figures of this run.

=================================  ===================================
Figure                             Run 07
=================================  ===================================
Setup slack at SS (live, replay)   +30.6 ps, +206.8 ps
Setup slack at SS (shift)          +49.3 ps
Hold slack, worst                  +4.5 ps (shift, FF)
Clock skew, port skew, clock slew  64.4 ps, 50.7 ps, 27.9 ps
IR drop                            2.55% (17.8 mV)
Power at TT, workload              153.8 mW, 106.3 mW of it in macros
DRC, LVS                           0 violations, pass
Die, core, cell area               50,230 um2, 48,285 um2, 19,657 um2
Synthesized cells                  123,772
=================================  ===================================

Hold in shift mode at FF was -1.65 ps on the layout of ``4b9fe99``, where
the ECO repaired hold only to zero. With its 10 ps margin the flow reported
+7.9 ps and sign-off +4.5 ps. The flow's finish stage read setup at SS in
live mode as +24.2 ps, 6.4 ps below sign-off.

The DRC deck ran on 108 of the die's 540 windows, and 86,626 markers in 17
rules that stock blocks also break were not judged. LVS traced metal and vias
to the cells' pins, since the kit has no LVS deck, and extracted no devices.
The timing views of the macros are typical only, so paths through them are
estimates. The optional clock name clk_core matches no clock, because the
constraints time the core through the mux on its source clocks.

3 Own Checks
============

All eight passed, with the figures of run 06::

    PASS clock_trees_live core skew 50.6 ps insertion 315.1 ps, memory skew 16.5 ps insertion 108.9 ps
    PASS slvt_share 5.98%
    PASS outline 53.99% start, aspect 1.400, core 185.71 x 260.01 um
    PASS idle_power 6.1% (2.600 mW of 42.800 mW)
    PASS scan_shift base: 16 chains, 19947 flops

The record that this run wrote is not committed, because the fix of review
case 4 and the RTL freeze followed and changed the figures.
