.. ===========================================================================
.. README.rst : run table of ats_tracer
.. ===========================================================================

==========
Run Table
==========

Each run that decided something has a record in this folder. The table gives
the figures of every stage that was run, at the slow corner in live mode
unless the record says otherwise. A dash means the stage does not give that
figure.

===  =======  ===================  ========  ========  =========  ==========  ===  ========
Run  Commit   Stage                WNS (ps)  TNS (ps)  Hold (ps)  Overflow    DRC  Area um2
===  =======  ===================  ========  ========  =========  ==========  ===  ========
01   babdf52  synthesis            -574      not read  -          -           -    not read
02   5147219  early check, placed  -         -         -          -           -    -
03   120cf1e  synthesis            -264      -414,888  -          -           -    25,337
03   120cf1e  global placement     -119      not read  -          -           -    -
03   120cf1e  placement, repair    +46.7     0         -          -           -    28,201
04   77dc148  placement, repair    +42.0     0         -          -           -    28,012
04   77dc148  clock trees          +6.4      0         +10.0      -           -    28,516
04   77dc148  global route         -8.4      not read  -0.7       13 edges    -    -
04   77dc148  route, repaired      +9.1      0         +10.6      -           0    -
04   77dc148  ECO                  +10.2     0         +7.2       -           0    -
04   77dc148  finish, extracted    +30.4     0         +4.9       -           0    28,709
06   4b9fe99  synthesis            -         -         -          -           -    25,875
06   4b9fe99  global placement     -101.1    not read  -          -           -    -
06   4b9fe99  placement, repair    +45.5     0         -          -           -    28,727
06   4b9fe99  clock trees          +37.9     0         +10.0      -           -    -
06   4b9fe99  route, repaired      +22.6     0         +10.2      74 tracks   0    -
06   4b9fe99  ECO                  +21.7     0         +7.8       -           0    -
06   4b9fe99  finish, extracted    +24.3     0         +2.0       -           0    29,382
07   27f6624  placement, repair    +45.5     0         -          -           -    -
07   27f6624  clock trees          +37.9     0         +10.0      -           -    -
07   27f6624  route, repaired      +22.6     0         +10.2      -           0    -
07   27f6624  ECO                  +21.7     0         +8.3       -           0    -
07   27f6624  finish, extracted    +24.2     0         +7.9       -           0    -
08   73dc3da  synthesis            -         -         -          -           -    26,300
08   d69bf40  route                -         -         -          -           330  -
08   996150d  route, repaired      +24.2     0         +10.4      80 tracks   0    -
08   996150d  ECO                  +11.7     0         +10.0      -           0    -
08   996150d  finish, extracted    +31.3     0         +9.1       -           0    -
09   2d98a61  placement, repair    +39.9     0         -          -           -    -
09   2d98a61  clock trees          +10.8     0         +10.0      -           -    -
09   2d98a61  route, repaired      +24.1     0         +10.1      98 tracks   0    -
09   2d98a61  ECO                  +19.9     0         +10.1      -           0    -
09   2d98a61  finish, extracted    +39.1     0         +10.0      -           0    30,019
10   4be271e  clock trees          +9.4      0         +10.0      -           -    -
10   4be271e  route, repaired      +22.3     0         +10.5      111 tracks  0    -
10   4be271e  ECO                  +7.7      0         +10.4      -           0    -
10   4be271e  finish, extracted    +25.6     0         +9.8       -           0    30,026
12   2cfce68  synthesis            -275.5    -184,083  -          -           -    27,129
12   2cfce68  placement, repair    +46.0     0         -          -           -    -
12   2cfce68  clock trees          +6.4      0         +10.0      -           -    -
12   2cfce68  global route         -11.8     -29.1     -2.5       91 tracks   -    -
12   2cfce68  route, repaired      +27.4     0         +10.2      -           0    -
12   2cfce68  ECO                  +31.6     0         +9.0       -           0    -
12   2cfce68  finish, extracted    +31.5     0         +9.0       -           0    30,971
13   d65586e  synthesis            -252.2    -189,164  -          -           -    27,533
13   d65586e  placement, repair    +47.3     0         -          -           -    30,649
13   d65586e  clock trees          +7.4      0         +10.0      -           -    31,251
13   d65586e  global route         -15.5     -22.2     +2.6       613 tracks  -    -
13   d65586e  route, repaired      +25.4     0         +10.2      -           0    -
13   d65586e  ECO                  +27.9     0         +10.1      -           0    -
13   d65586e  finish, extracted    +40.3     0         +9.3       -           0    31,524
14   53147ab  clock trees          +5.3      0         +10.0      -           -    31,233
14   53147ab  global route         -11.7     -207.0    +0.9       643 tracks  -    -
14   53147ab  route, repaired      +25.2     0         +10.0      -           0    -
14   53147ab  ECO                  +20.7     0         +10.1      -           0    -
14   53147ab  finish, extracted    +31.4     0         +9.6       -           0    31,490
15   0dd43da  clock trees          +5.3      0         +10.0      -           -    31,224
15   0dd43da  global route         -24.8     -134.2    +0.5       649 tracks  -    -
15   0dd43da  route, repaired      +27.0     0         +10.2      -           0    -
15   0dd43da  ECO                  +18.4     0         +10.2      -           0    -
15   0dd43da  finish, extracted    +30.4     0         +9.6       -           0    31,434
18   493a713  change, placed       -670.8    -75,148   +8.4       -           -    -
18   493a713  change, buffered     -633.2    -45,614   +8.4       -           -    -
18   493a713  change, repaired     +15.5     0         +9.8       -           -    -
18   493a713  change, routed       +2.1      0         +8.8       -           0    -
18   493a713  finish, extracted    +26.2     0         +8.9       -           0    31,604
22   181719f  placement, repair    +79.3     0         -          -           -    31,451
22   181719f  clock trees          +9.6      0         +10.0      -           -    32,267
22   181719f  global route         +4.2      0         -0.95      122 tracks  -    -
22   181719f  route, repaired      +24.8     0         +10.0      -           0    -
22   181719f  finish, extracted    +12.1     0         +10.2      -           0    32,622
23   8178094  synthesis            -404.5    -149,581  -          -           -    28,475
23   8178094  placement, repair    +82.8     0         -          -           -    31,686
23   8178094  clock trees          +11.3     0         +15.0      -           -    32,564
23   8178094  global route         -2.9      -2.9      -1.1       203 tracks  -    -
23   8178094  route, repaired      +26.5     0         +15.0      -           0    -
23   8178094  ECO                  +23.5     0         +15.0      -           0    32,903
23   8178094  finish, extracted    +32.4     0         +12.7      -           0    32,903
24   230beeb  synthesis            -404.5    -149,581  -          -           -    28,475
24   230beeb  placement, repair    +38.3     0         -          -           -    31,657
24   230beeb  clock trees          +14.7     0         +1.0       -           -    32,319
24   230beeb  global route         -5.8      -13.1     -13.9      189 tracks  -    -
24   230beeb  route, repaired      +28.3     0         +15.0      -           0    -
24   230beeb  ECO                  +23.9     0         +15.0      -           0    32,978
24   230beeb  finish, extracted    +31.4     0         +12.7      -           0    32,978
26   fcc28a8  synthesis            -404.5    -149,581  -          -           -    28,475
26   fcc28a8  placement, repair    +38.3     0         -          -           -    31,657
26   fcc28a8  clock trees          +11.2     0         +15.0      -           -    32,606
26   fcc28a8  global route         +0.2      0         -8.5       108 tracks  -    -
26   fcc28a8  route, repaired      +22.7     0         +15.0      -           0    -
26   fcc28a8  ECO                  +20.9     0         +14.9      -           0    32,988
26   fcc28a8  finish, extracted    +30.8     0         +10.4      -           0    32,988
28   6cd72ed  synthesis            -262.7    -307,576  -          -           -    29,517
28   6cd72ed  placement, repair    +33.9     0         -          -           -    33,047
28   6cd72ed  clock trees          +3.8      0         +15.0      -           -    33,989
28   6cd72ed  global route         -18.9     -45.0     -3.1       165 tracks  -    -
28   6cd72ed  route, repaired      +27.6     0         +12.9      -           0    -
28   6cd72ed  ECO                  +29.6     0         +15.0      -           0    34,437
28   6cd72ed  finish, extracted    +28.0     0         +13.3      -           0    34,437
29   526c4cc  synthesis            -333.9    -552,857  -          -           -    29,978
29   526c4cc  placement, repair    +43.2     0         -          -           -    33,629
29   526c4cc  clock trees          +3.2      0         +15.0      -           -    34,677
29   526c4cc  global route         -11.8     -58.3     +5.4       580 tracks  -    -
29   526c4cc  route, repaired      +19.2     0         +14.9      -           0    -
29   526c4cc  ECO                  +25.6     0         +15.0      -           0    35,373
29   526c4cc  finish, extracted    +32.0     0         +14.3      -           0    35,373
32   1b88edd  synthesis            -349.3    -622,164  -          -           -    30,073
32   1b88edd  placement, repair    +35.9     0         -          -           -    33,697
32   1b88edd  clock trees          +5.4      0         +15.0      -           -    34,741
32   1b88edd  global route         -42.1     -136.0    -1.8       87 tracks   -    -
32   1b88edd  route, repaired      +26.9     0         +15.0      -           0    -
32   1b88edd  ECO                  +19.9     0         +15.0      -           0    35,222
32   1b88edd  finish, extracted    +27.2     0         +12.7      -           0    35,222
===  =======  ===================  ========  ========  =========  ==========  ===  ========

Setup is the worst over the stage's scenes at SS, hold the worst at FF over
every mode. Overflow is that of the last global-route iteration: in run 04
the count of gcell edges over the adjusted capacity, in run 06 the tracks
over it on 73 edges, with no edge short of tracks in either. Run 05 changed
the RTL and has no layout row of its own. Run 11 built the layout of run 10
again, and its rows would equal those. The rows of run 12 come from the
flow's build of commit c664ded, whose flow inputs equal those of 2cfce68.
Synthesis slack is by ideal clocks before any repair. The rows of runs 13
and 14 come from the flow's builds of d65586e and 53147ab, whose netlists and
SPEF are byte-equal to those of the runs. Runs 14 and 15 change only the
clock tree stage and later, so their synthesis and placement rows equal run
13's. The rows of run 15 come from its own build. Run 17 measured power
alone and has no layout row. The rows of run 18 are those of release 1.1's
change on the release 1.0 layout, whose stages before it equal run 15's;
"change" rows are read on global-route parasitics after the new cells are
placed, after slew repair, after timing repair and after routing. Runs 19
and 20 signed off run 18's build and have no layout row, and run 21 rebuilt
run 18's layouts byte for byte. Runs 22 and 23 are layouts of the repaired
design by the ordinary flow from synthesis, run 22 with a hold margin of
10 ps and runs 23 and 24 with 15 ps. Run 25 built run 24's layout again byte
for byte from commit 9c2aabe and has no row of its own. Run 26 changes the
clock tree stage and later, so its synthesis and placement rows equal run
24's. Run 27 stopped in the tree stage and has no row. Run 28's stages up to
global route ran at commit 53a84cf and the rest at 6cd72ed; its "route,
repaired" row is read after the route step's repair of three violations.
Run 29's flow ran at commit dbe7c2d, whose flow inputs equal those of
526c4cc, at which its unfinished sign-off ran. Run 30 was stopped in its
flow and has no row. Run 31 laid out the fourth repairs before the change of
the queue of further late numbers (commit 5b4dbcd) and was stopped in its
sign-off once run 32 had finished its flow, so it has no row. Run 32's flow
ran at commit 1b88edd, and its sign-off at f61caa9, which changes documents
only.

Records:

* ``r01_first_synthesis.rst``: cell count by unit, ``CAM_DEPTH``, planned size
* ``r02_early_constraints.rst``: scan inputs held in the functional modes
* ``r03_trial_placement.rst``: trial netlist placed and timed
* ``r04_first_full_pass.rst``: first pass to GDS and the whole sign-off
* ``r05_review_fixes.rst``: review-case fixes, the proof and four-state runs
* ``r06_layout_after_fixes.rst``: layout and own checks of the fixed RTL
* ``r07_whole_signoff.rst``: whole sign-off of the layout before RTL freeze
* ``r08_frozen_rtl_signoff.rst``: routing at the frozen outline, a stopped sign-off
* ``r09_signoff_after_crossing_fix.rst``: whole sign-off of the frozen RTL, and the
  slew fix judged by run 10
* ``r11_signoff_pass_frozen_layout.rst``: whole sign-off of the frozen layout with
  the outline goal, SIGNOFF PASS
* ``r12_signoff_fixed_rtl.rst``: whole sign-off of the fixed RTL, 23 checks passed
  when it was stopped unfinished
* ``r13_signoff_stopped_port_window.rst``: whole sign-off of the 16-entry answer
  queue, stopped for the event port's replay window, and the delay chain fix
* ``r14_signoff_record.rst``: whole recorded sign-off of 53147ab
* ``r15_signoff_record.rst``: whole recorded sign-off of 0dd43da, SIGNOFF PASS
* ``r16_release_run.rst``: release run of bc9579d
* ``r17_power_parts.rst``: parts of the release 1.0 workload power
* ``r18_release_1_1_signoff.rst``: release 1.1's change and the whole
  sign-off of both layouts from one clean ``make signoff``
* ``r19_release_1_1_record.rst``: recorded sign-off of release 1.1, run 19
  stopped by memory and run 20
* ``r21_release_1_1_release_run.rst``: release run of d4c26bb, release 1.1
* ``r22_repairs_trial_layout.rst``: first layout of the repaired design, the
  size cut and the hold margin
* ``r23_repairs_signoff_stopped.rst``: whole sign-off of the repaired design,
  stopped at its first failures (unread inputs, the RTL reader, mutants)
* ``r24_repairs_signoff.rst``: whole sign-off of the repaired design, stopped
  unfinished for landing with every ended check passed
* ``r25_signoff_port_windows.rst``: sign-off of 9c2aabe, whose timing put the
  event port outside the replay and shift port windows, and the clock tree fix
* ``r26_clock_windows_signoff.rst``: whole sign-off of fcc28a8 with the clock
  tree fix, SIGNOFF PASS
* ``r27_repairs_synthesis_size.rst``: first layout run of the second repairs,
  stopped because the balanced synthesis goal went over the size limit
* ``r28_repairs_signoff.rst``: whole sign-off of the second repairs, with the
  route step's repair of three violations
* ``r29_meet_repairs_layout.rst``: layout of the third repairs, whose
  sign-off was stopped unfinished, and run 30 stopped in its flow
* ``r32_fourth_repairs_signoff.rst``: whole sign-off of the fourth repairs,
  SIGNOFF PASS after a first attempt killed for memory, and run 31 stopped
