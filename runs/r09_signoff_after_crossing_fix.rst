.. ===========================================================================
.. r09_signoff_after_crossing_fix.rst : whole sign-off of the frozen RTL
.. ===========================================================================

=================================================
Run 09: Whole Sign-off of the Frozen RTL (and 10)
=================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
``f0c1daf``: the frozen RTL of ``73dc3da``, the fixed outline, the bench with
the directed cases for the control mutants, and the crossing fix of
``2d98a61``. The layout was the one the flow had built from the same files
(copied in, so that make rebuilt only the hand-off views). The sign-off took 1 h 47 min, and the run wrote its 20 figures to
``runs/signoff.csv``.

1 Result
========

The verdict was SIGNOFF FAIL, with 27 checks passed and one failed::

    FAIL  electrical   16 of 19 items passed, 1941 s
    PASS  ir           2 of 2 items passed, 5711 s
    PASS  routing      6 of 6 items passed, 6419 s
    SIGNOFF FAIL ats_tracer (not signed off): 27 passed; failed: electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Bench (12 runs), coverage (99.36% of lines, 97.89% of branches), mutants
(27 of 30, 17 of 20 control), gate-level runs, equivalence, crossings,
structure, DRC, LVS, IR drop (2.64%, 18.5 mV), power (154.1 mW at TT),
slack, clocks and the constraint audits passed. Setup at SS was +45.6 ps in
live mode and hold at FF +9.7 ps.

2 Slew at the Clock Switch and Run 10
=====================================

The crossing fix kept the clock switch's enable and synchronizer nets as
synthesis made them. Each enable flop then drives its gate's inverter and
the other side's synchronizer over one long net, and sign-off found the
slew over its limit at four pins::

    FAIL  electrical   16 of 19 items passed, 1941 s
            fail slew/live/SS: 4 pins over; worst _131449_/B 0.3418 ns
            (at most 0.32), _131301_/A 0.3354 ns (at most 0.32)

Only the gates' enable nets need keeping, since they are the nets whose
case analysis hid the crossing. With the flops' own nets free again
(``4be271e``), repair buffers them and the synchronizer's input stays off
the gate's net. Run 10 judged that layout with ``signoff run --only
crossings,electrical,slack``::

    PASS  crossings    9 of 9 items passed, 191 s
    PASS  electrical   19 of 19 items passed, 1459 s
    PASS  slack        60 of 60 items passed, 1463 s
    figures: period_ns=1 setup_slack_ns=0.034108 hold_slack_ns=0.009573

The table below compares the two layouts.

==============================  ===================  ===================
Figure                          Run 09 (f0c1daf)     Run 10 (4be271e)
==============================  ===================  ===================
Setup slack at SS, live         +45.6 ps             +34.1 ps
Setup slack at SS, replay       +155.9 ps            +193.7 ps
Setup slack at SS, shift        +539.5 ps            +402.8 ps
Hold slack at FF, worst         +9.7 ps              +9.6 ps
Slew limit                      4 pins over          pass
Crossings                       9 of 9               9 of 9
SLVT share (own check)          8.06%                5.16%
Idle power (own check)          5.9%                 5.9%
==============================  ===================  ===================

The other checks did not run on the layout of ``4be271e``. The own checks
passed on both layouts.

3 Unchecked
===========

The DRC deck ran on 108 of the die's 540 windows. LVS traced metal and vias
to the cells' pins and extracted no devices, since the kit has no LVS deck.
The macros' timing views are typical only, so paths through them and their
power are estimates.
