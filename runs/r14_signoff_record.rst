.. ===========================================================================
.. r14_signoff_record.rst : recorded sign-off of 53147ab
.. ===========================================================================

==============================================
Run 14: Recorded Whole Sign-off of 53147ab
==============================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
``53147ab`` with an empty build folder, from 09:43 to 12:21. That commit
holds the 16-entry answer queue and the memory tree's delay chain rounded
to the nearest buffer (run 13). The flow took 13 minutes, the sign-off
2 h 15 min and the own checks 4 minutes. The run wrote its 21 figures to
``runs/signoff.csv``.

1 Result
========

The verdict was SIGNOFF FAIL, on one item of the clock check::

    PASS  slack        60 of 60 items passed, 2484 s
    PASS  ir           2 of 2 items passed, 6094 s
    PASS  routing      6 of 6 items passed, 6412 s
    FAIL  clocks       17 of 18 items passed, 8705 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL ats_tracer (not signed off): 27 passed; failed: clocks;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

    port_skew/replay/SS/clk_mem fail 0.066463 ns (at most 0.0625),
    u_event_port.ev_data[40]$_DFFE_PP_/CLK at 0.286, mean 0.3525;
    133 of 942 port registers over

All eight own checks passed. The other 27 checks passed, among them bench,
coverage, mutants, gatesim, equiv, crossings, electrical, slack, IR, power,
DRC, LVS, routing and the die area goal.

========================================  ================================
Figure                                    Run 14 (53147ab)
========================================  ================================
Setup slack at SS, live / replay / shift  +38.2 / +137.6 / +436.1 ps
Setup slack at FF, live / replay / shift  +267.6 / +395.0 / +738.7 ps
Hold slack at SS / FF, every mode         +26.6 / +9.4 ps
Port skew, replay at SS (clk_mem)         66.5 ps (at most 62.5), FAIL
Port skew, replay at TT / FF              52.6 / 45.4 ps
IR drop, VDD and VSS                      2.64% (18.5 mV), 2.54% (17.8 mV)
Power, workload at TT                     155.3 mW, 106.4 mW in the macros
Mutants, all and control                  28 of 30, 18 of 20
Coverage, lines and branches              99.62%, 98.33%
Loosely checked verdicts, workload        1.988%
Die area                                  51,043 um2
========================================  ================================

The equivalence check noted that 12 of its 64,661 compare points rest on
20,000 random cycles, not on a proof. The DRC deck ran on 108 of the die's
540 windows.

2 Diagnosis
===========

Sign-off reads clock arrivals without the constraints' derates. It put the
event port registers at 286.0 ps from the clk_mem port at SS, against a
mean of 352.5 ps over the 942 port registers of clk_mem in replay, of which
809 are header and verdict registers on the core tree. The project's own
session, with the 5% late derate and the flow's SPEF, had read 306.4 ps
against 348.3 ps, and so judged the window met with 20 ps to spare. The two
readings differ by about 20 ps on the memory tree. The chain of five BUFx4
delay buffers is short by 4.0 ps in sign-off's reading.

3 Fix, Not Yet Judged by a Whole Run
====================================

One more BUFx4 would take the FIFO macro, which the memory tree clocks
about 20 ps after its registers, to about 351 ps from the port, over the
350 ps insertion limit of the own clock check. The delay chain therefore
takes BUFx2 steps to a target of 330 ps. The result of that change is given
in the README and the checks document, from the flow build and a clock
check of sign-off on it. A whole recorded run of it has not been made.

4 Unchecked
===========

The release run was not made, because this run failed and the next whole
run could not end within the session. The DRC deck ran on 108 of the die's
540 windows, and LVS traced metal to the cells' pins without extracting
devices. The macros' views are typical only.
