.. ===========================================================================
.. r11_signoff_pass_frozen_layout.rst : whole sign-off of the frozen layout
.. ===========================================================================

==============================================
Run 11: Whole Sign-off of the Frozen Layout
==============================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
``013a2c0`` with an empty build folder. That commit holds the frozen RTL of
``73dc3da``, the layout scripts of ``4be271e`` and the locked limits with the
outline as a die area goal. The flow built the layout from scratch, then the
sign-off and the own checks ran. The whole target took 2 h 9 min, and the
run wrote its 20 figures to ``runs/signoff.csv``.

1 Result
========

The verdict was SIGNOFF PASS, the first of the block::

    PASS  bench        17 of 17 items passed, 212 s
    PASS  mutants      2 of 2 items passed, 1743 s
    PASS  ir           2 of 2 items passed, 2471 s
    PASS  slack        60 of 60 items passed, 2600 s
    PASS  routing      6 of 6 items passed, 7019 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS ats_tracer: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The die area goal read 51,043 um2 (51,040 to 51,046). The layout equals
that of run 10, so its timing figures are the same.

========================================  ================================
Figure                                    Run 11 (013a2c0)
========================================  ================================
Setup slack at SS, live                   +34.1 ps
Hold slack at FF, worst                   +9.6 ps
IR drop, VDD and VSS                      2.64% (18.5 mV), 2.54% (17.8 mV)
Power, workload at TT                     153.9 mW
Coverage, lines and branches              99.36%, 97.89%
Mutants, all and control                  27 of 30, 17 of 20
Cells after synthesis                     127,123
Routing                                   0 violations, 0 opens, 0 shorts
========================================  ================================

The eight own checks passed after it. The clock check then still measured
clk_mem from the memory test mux (107.0 ps), not from its port.

2 Unchecked
===========

The DRC deck ran on 108 of the die's 540 windows. LVS traced metal and vias
to the cells' pins and extracted no device, since the kit has no LVS deck.
The macros' timing and power views are typical only, so paths through them,
their power and the IR drop are estimates. The RTL of this run holds the
weaknesses that the reading of commit 656db83 found (design review,
section 4), so the pass is that of the frozen RTL before their fixes.
