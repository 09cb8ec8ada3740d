.. ===========================================================================
.. r16_release_run.rst : release run of bc9579d
.. ===========================================================================

=====================================
Run 16: Release Run of bc9579d
=====================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean checkout of commit
``bc9579d`` with an empty build folder, from 17:46 to 20:41. The commit differs from
0dd43da (run 15) in documents, run records, the picture and one comment of
the layout settings. Its routed layout and SPEF were byte-equal to run 15's
(``cmp`` of finish.def and finish.spef).

1 Result
========

The run ended with the lines below::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 49 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 126 s
    PASS  design       14 of 14 items passed, 130 s
    PASS  bench        17 of 17 items passed, 328 s
    PASS  grid         7 of 7 items passed, 339 s
    PASS  equiv        6 of 6 items passed, 349 s
    PASS  lvs          7 of 7 items passed, 768 s
    PASS  coverage     3 of 3 items passed, 828 s
    PASS  gatesim      24 of 24 items passed, 926 s
    PASS  drc          3 of 3 items passed, 1210 s
    PASS  rtl          7 of 7 items passed, 1384 s
    PASS  mutants      2 of 2 items passed, 1400 s
    PASS  crossings    9 of 9 items passed, 1428 s
    PASS  macros       11 of 11 items passed, 1911 s
    PASS  placement    4 of 4 items passed, 1920 s
    PASS  power        5 of 5 items passed, 2842 s
    PASS  parasitics   3 of 3 items passed, 3218 s
    PASS  electrical   19 of 19 items passed, 3218 s
    PASS  slack        60 of 60 items passed, 3226 s
    PASS  corners      14 of 14 items passed, 3227 s
    PASS  ir           2 of 2 items passed, 3256 s
    PASS  routing      6 of 6 items passed, 6931 s
    PASS  exceptions   3 of 3 items passed, 9655 s
    PASS  constrained  26 of 26 items passed, 9656 s
    PASS  clocks       18 of 18 items passed, 9656 s
    PASS  sdc          34 of 34 items passed, 9658 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS ats_tracer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks that followed gave::

    PASS clock_trees_live core skew 45.7 ps insertion 316.3 ps, memory skew 22.8 ps insertion from the port 346.5 ps
    PASS clock_trees_replay core skew 45.7 ps insertion 317.8 ps, memory skew 22.8 ps insertion from the port 346.5 ps
    PASS slvt_share 7.98%
    PASS outline 53.98% start (56.49% this netlist), aspect 1.400, core 187.22 x 262.17 um
    PASS idle_power 4.3% (2.030 mW of 46.800 mW)
    PASS clock_switch shortest clk_core phase 0.500 ns of 3063
    PASS reset_unknowns base: 1097 samples known; +replay: 1097 samples known
    PASS scan_shift base: 16 chains, 20839 flops

The main figures are compared below with the record of run 15.

==================================  ==========  ==========
Figure                              Run 15      Run 16
==================================  ==========  ==========
Setup slack at SS, live (ps)        38.5        38.5      
Setup slack at SS, replay (ps)      140.6       140.6     
Setup slack at SS, shift (ps)       437.8       437.8     
Hold slack, every mode at FF (ps)   9.4         9.4       
IR drop, VDD (mV)                   18.5        18.5      
Power, workload at TT (mW)          155.2       155.2     
==================================  ==========  ==========

2 Unchecked
===========

The DRC deck ran on 108 of the die's 540 windows, LVS traced metal to the
cells' pins without extracting devices, and the macros' views are typical
only.
