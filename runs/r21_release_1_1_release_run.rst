.. ===========================================================================
.. r21_release_1_1_release_run.rst : release run of release 1.1
.. ===========================================================================

====================================
Run 21: Release Run of Release 1.1
====================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean checkout of commit
``d4c26bb`` with an empty build folder, from 12:28 to 15:36. It rebuilt
release 1.0's layout, the change's stage on it and the views of both, then
ran both sign-offs side by side (``-j 7`` each, from about 12:42) and the own
checks on both layouts. ``make`` exited 0 (full, eco1, own and eco1_own all
exit 0). Commit d4c26bb differs from 493a713, whose clean build run 18
made and runs 18 to 20 signed off, in documents, run records, the picture,
the tools' notes and CI's list of checks for the change (``eco-bench``), none
of which the layout or the sign-off reads.

The routed databases, DEF, SPEF and release 1.1's netlist are byte-equal
to run 18's (``cmp`` of finish.odb, finish.def and finish.spef of both
layouts, and of release 1.1's finish.v). The two GDS files differ from run
18's only in the dates of their library and structure records: a record by
record comparison of the GDS streams found 304 (release 1.0) and 306
(release 1.1) differing records, all BGNLIB or BGNSTR, and no other
difference. The comparison was a scratch script outside the repository; on
the two different layouts it stopped on their record counts, as it should.

1 Release 1.0
=============

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 37 s
    PASS  size         2 of 2 items passed, 38 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 80 s
    PASS  placement    4 of 4 items passed, 243 s
    PASS  equiv        6 of 6 items passed, 504 s
    PASS  lvs          7 of 7 items passed, 514 s
    PASS  coverage     3 of 3 items passed, 835 s
    PASS  bench        17 of 17 items passed, 862 s
    PASS  gatesim      24 of 24 items passed, 1199 s
    PASS  rtl          7 of 7 items passed, 1340 s
    PASS  drc          3 of 3 items passed, 1618 s
    PASS  mutants      2 of 2 items passed, 1925 s
    PASS  crossings    9 of 9 items passed, 2130 s
    PASS  grid         7 of 7 items passed, 2539 s
    PASS  power        5 of 5 items passed, 2797 s
    PASS  electrical   19 of 19 items passed, 2964 s
    PASS  parasitics   3 of 3 items passed, 2964 s
    PASS  macros       11 of 11 items passed, 2968 s
    PASS  slack        60 of 60 items passed, 2969 s
    PASS  corners      14 of 14 items passed, 2969 s
    PASS  ir           2 of 2 items passed, 3077 s
    PASS  routing      6 of 6 items passed, 6064 s
    PASS  constrained  26 of 26 items passed, 8698 s
    PASS  exceptions   3 of 3 items passed, 8698 s
    PASS  clocks       18 of 18 items passed, 8698 s
    PASS  sdc          34 of 34 items passed, 8700 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS ats_tracer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run with the figures of run 15 in
``runs/signoff.csv`` and passed 23 of 23.

2 Release 1.1
=============

::

    PASS  lock         1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 49 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 104 s
    PASS  design       14 of 14 items passed, 333 s
    PASS  equiv        6 of 6 items passed, 513 s
    PASS  frozen       7 of 7 items passed, 541 s
    PASS  lvs          7 of 7 items passed, 699 s
    PASS  grid         7 of 7 items passed, 2324 s
    PASS  bench        17 of 17 items passed, 2324 s
    PASS  coverage     3 of 3 items passed, 2356 s
    PASS  gatesim      24 of 24 items passed, 2496 s
    PASS  rtl          7 of 7 items passed, 2775 s
    PASS  crossings    9 of 9 items passed, 2833 s
    PASS  drc          3 of 3 items passed, 2961 s
    PASS  placement    4 of 4 items passed, 3087 s
    PASS  mutants      2 of 2 items passed, 3225 s
    PASS  macros       11 of 11 items passed, 3494 s
    PASS  electrical   19 of 19 items passed, 4239 s
    PASS  parasitics   3 of 3 items passed, 4240 s
    PASS  slack        60 of 60 items passed, 4246 s
    PASS  corners      14 of 14 items passed, 4247 s
    PASS  power        5 of 5 items passed, 4295 s
    PASS  ir           2 of 2 items passed, 7559 s
    PASS  routing      6 of 6 items passed, 7752 s
    PASS  exceptions   3 of 3 items passed, 10262 s
    PASS  clocks       18 of 18 items passed, 10262 s
    PASS  constrained  26 of 26 items passed, 10262 s
    PASS  sdc          34 of 34 items passed, 10263 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS ats_tracer-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check compared the run with the figures of run 20 in
``runs/signoff.csv`` and passed 23 of 23. This run counts 30 checks
against run 20's 29, since a recorded run writes its figures and does not
compare them (run 20's record line reads not applicable).

3 Own Checks
============

Release 1.0's layout::

    PASS clock_trees_live core skew 45.7 ps insertion 316.3 ps, memory skew 22.8 ps insertion from the port 346.5 ps
    PASS clock_trees_replay core skew 45.7 ps insertion 317.8 ps, memory skew 22.8 ps insertion from the port 346.5 ps
    PASS slvt_share 7.98%
    PASS outline 53.98% start (56.49% this netlist), aspect 1.400, core 187.22 x 262.17 um
    PASS idle_power 4.3% (2.030 mW of 46.800 mW)
    PASS clock_switch shortest clk_core phase 0.500 ns of 3063
    PASS reset_unknowns base: 1097 samples known; +replay: 1097 samples known
    PASS scan_shift base: 16 chains, 20839 flops

Release 1.1's layout::

    PASS clock_trees_live core skew 46.4 ps insertion 316.9 ps, memory skew 22.8 ps insertion from the port 346.7 ps
    PASS clock_trees_replay core skew 46.4 ps insertion 318.4 ps, memory skew 22.8 ps insertion from the port 346.7 ps
    PASS slvt_share 8.65%
    PASS outline 53.98% start (56.43% this netlist), aspect 1.400, core 187.22 x 262.17 um
    PASS idle_power 4.4% (2.040 mW of 46.800 mW)
    PASS clock_switch shortest clk_core phase 0.500 ns of 3063
    PASS reset_unknowns base: 1097 samples known; +replay: 1097 samples known
    PASS scan_shift base: 16 chains, 20839 flops

4 Figures
=========

From the two sign-off reports of this run.

=======================================  ===========  ===========
Figure                                   Release 1.0  Release 1.1
=======================================  ===========  ===========
Setup slack at SS, live (ps)             38.5         39.2
Setup slack at SS, replay (ps)           140.6        137.7
Setup slack at SS, shift (ps)            437.8        435.9
Hold slack, every mode at FF (ps)        9.4          9.1
IR drop, VDD (mV)                        18.5         18.5
Power, workload at TT (mW)               155.2        155.6
Replay clk_mem port window at SS (ps)    52.1         52.7
Clock slew at TT (ps, limit 60)          28.4         58.4
Cells added / moved / nets rerouted      n/a          2,797 / 0 / 7,722
=======================================  ===========  ===========

Every figure equals run 15's (release 1.0) and run 20's (release 1.1).

5 Not Checked
=============

The DRC deck ran on 108 of the die's 540 windows, LVS traced metal to the
cells' pins without extracting devices, and the macros' views are typical
only. The views were not loaded again as the chip team would. Every view
of both layouts but the GDS (LEF, netlist, Liberty and SPEF at SS, TT and
FF, the three mode constraints and header_pins.csv) is byte-equal to run
18's by ``cmp``, and the GDS differs only in its dates as above, so run 18's
reading of them (release note 1.1, section 6) applies to these files.
