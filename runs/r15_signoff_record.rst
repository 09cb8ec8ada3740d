.. ===========================================================================
.. r15_signoff_record.rst : recorded sign-off of 0dd43da
.. ===========================================================================

==============================================
Run 15: Recorded Whole Sign-off of 0dd43da
==============================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
``0dd43da`` with an empty build folder, from 15:05 to 17:38. That commit
holds the RTL of 53147ab and the memory tree's delay chain of eight BUFx2
to a target of 330 ps (run 14's record, section 3). The flow took about
10 minutes, the sign-off 2 h 20 min and the own checks 4 minutes. The run
wrote its 21 figures to ``runs/signoff.csv``.

1 Result
========

The verdict was SIGNOFF PASS::

    PASS  slack        60 of 60 items passed, 2896 s
    PASS  ir           2 of 2 items passed, 2744 s
    PASS  routing      6 of 6 items passed, 6127 s
    PASS  clocks       18 of 18 items passed, 8377 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ats_tracer: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

    port_skew/replay/SS/clk_mem pass 0.052129 ns (at most 0.0625),
    u_event_port.ev_data[40]$_DFFE_PP_/CLK at 0.3017, mean 0.3539;
    0 of 942 port registers over

All eight own checks passed::

    PASS clock_trees_live core skew 45.7 ps insertion 316.3 ps, memory skew 22.8 ps insertion from the port 346.5 ps
    PASS clock_trees_replay core skew 45.7 ps insertion 317.8 ps, memory skew 22.8 ps insertion from the port 346.5 ps
    PASS slvt_share 7.98%
    PASS outline 53.98% start (56.49% this netlist), aspect 1.400, core 187.22 x 262.17 um
    PASS idle_power 4.3% (2.030 mW of 46.800 mW)
    PASS clock_switch shortest clk_core phase 0.500 ns of 3063
    PASS reset_unknowns base: 1097 samples known; +replay: 1097 samples known
    PASS scan_shift base: 16 chains, 20839 flops

The figures of run 15 are compared below with those of run 14.

========================================  ===========================  ===========================
Figure                                    Run 14 (53147ab)             Run 15 (0dd43da)
========================================  ===========================  ===========================
Setup slack at SS, live / replay / shift  +38.2 / +137.6 / +436.1 ps   +38.5 / +140.6 / +437.8 ps
Setup slack at FF, live / replay / shift  +267.6 / +395.0 / +738.7 ps  +266.5 / +404.3 / +742.9 ps
Hold slack at SS / FF, every mode         +26.6 / +9.4 ps              +26.4 / +9.4 ps
Port window, replay at SS / TT / FF       66.5 / 52.6 / 45.4 ps, FAIL  52.1 / 44.1 / 40.3 ps
Mean of clk_mem's port registers, replay  352.5 ps                     353.9 ps
Event port registers from clk_mem, SS     286.0 ps                     301.7 ps
clk_mem insertion from its port (own)     329.2 ps                     346.5 ps
IR drop, VDD and VSS                      2.64%, 2.54%                 2.64% (18.5 mV), 2.54% (17.8 mV)
Power, workload at TT                     155.3 mW                     155.2 mW, 106.4 mW in macros
Mutants, all and control                  28 of 30, 18 of 20           28 of 30, 18 of 20
Coverage, lines and branches              99.62%, 98.33%               99.62%, 98.33%
Loosely checked verdicts, workload        1.988%                       1.988%
Die area                                  51,043 um2                   51,043 um2
========================================  ===========================  ===========================

The equivalence check noted that 11 of its 64,661 compare points rest on
20,000 random cycles, not on a proof. The DRC deck ran on 108 of the die's
540 windows, and LVS traced metal to the cells' pins.

2 Diagnosis and Fix
===================

The chain of eight BUFx2 moved the memory tree 13.6 to 17.3 ps later than
the five BUFx4 of run 14 (finish reports at the slow corner: registers
277.1 to 326.5 ps, FIFO macro 298.2 to 346.5 ps). Sign-off now reads the
event port registers 52.1 ps before the replay mean, 10.4 ps inside the
window, and the macro is 3.5 ps inside the own check's 350 ps insertion
limit. The fix therefore holds both limits, and no further change was made.

3 Unchecked
===========

The macros' views are typical only, so their paths, power and IR drop are
estimates. The release run of the following commit is recorded apart.
