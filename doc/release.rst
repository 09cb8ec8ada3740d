.. ============================================================================
.. release.rst : release note of ats_tracer 1.0
.. ============================================================================

=============================
ats_tracer Release 1.0 Note
=============================

1 Release
=========

Release 1.0 of ats_tracer is the flat ASAP7 block of the ATS translation
tracer, laid out at its frozen outline of 191.538 um by 266.490 um with 14
SRAM macros, for the live (clk_link, 1.0 GHz), replay (clk_mem, 800 MHz) and
shift (scan_clk, 200 MHz) modes. Its layout is that of commit 0dd43da, whose
RTL equals that of 53147ab and whose memory tree's delay chain takes eight
BUFx2 steps to a target of 330 ps.

The block is signed off. Run 15, the recorded whole sign-off of 0dd43da on a
clean checkout, gave SIGNOFF PASS with all 28 checks, and all eight own
checks passed. ``runs/signoff.csv`` holds its figures. The release commit
changes only documents, run records and one comment of the layout settings
after it. Its release run, run 16 (``make signoff SIGNOFF_FLAGS=--release``
on a clean checkout of the release commit bc9579d, which compares its
figures with the record and allows nothing open), gave SIGNOFF PASS.
Release 1.0 is that commit, bc9579d. The repository holds no tag for it.

2 Views
=======

``make`` builds the views below from a clean checkout into
``build/ats_tracer/handoff/``. Run 15 built them so, from an empty build
folder, before its sign-off started. The integration notes describe each view and how to use it.

=======================================  ==========================================================
View                                     File
=======================================  ==========================================================
GDS, cells and filler merged             ``ats_tracer.gds``
LEF abstract with M8 and M9 straps       ``ats_tracer.lef``
Routed netlist, scan chains stitched     ``ats_tracer.v``
Parasitics for each corner               ``ats_tracer_SS.spef``, ``_TT.spef``, ``_FF.spef``
Liberty at SS, TT and FF                 ``ats_tracer_SS.lib``, ``_TT.lib``, ``_FF.lib``
Constraints, standing alone              ``live.sdc``, ``replay.sdc``, ``shift.sdc``
Header pin order                         ``header_pins.csv``
=======================================  ==========================================================

3 Figures
=========

The main figures of run 15 on commit 0dd43da are listed below. The README
gives every target against its measured result.

========================================  ================================
Figure                                    Run 15 (0dd43da)
========================================  ================================
Verdict                                   SIGNOFF PASS, 28 of 28 checks
Setup slack at SS, live / replay / shift  +38.5 / +140.6 / +437.8 ps
Hold slack at FF, every mode              +9.4 ps
Port window of clk_mem, replay at SS      52.1 ps (limit 62.5 ps)
IR drop, VDD                              18.5 mV (2.64%)
clk_mem insertion from its port           346.5 ps (own check, limit 350 ps)
Die                                       191.538 x 266.490 um
Cells after synthesis                     137,512
Workload power at TT                      155.2 mW
========================================  ================================

The power splits as follows in the power-only run 17 of the same layout,
which gave the same total. The standard cells take 48.9 mW (34.3 mW
internal, 14.4 mW switching, 0.2 mW leakage; 13.7 mW of it in the clock
network, 26.7 mW in registers, 8.5 mW in combinational logic). The macros
take 106.4 mW: 63.4 mW from their own Liberty models and 43.0 mW from the
specification's per-instance figures (2 mW for each 128x64 two-port file,
5 mW for each 256x128 RAM), which sign-off adds on top. Against the 68 mW
estimate (25 mW of cells, 43 mW of macros) the cells take about twice their
share, and the macros count both parts. With either macro part alone the
block would read 91.9 or 112.2 mW. The IR analysis counts both, which is the
pessimistic side.

4 Known Limits
==============

The known limits, each with its figure, are listed in the integration
notes, section 9, and in the README's open items. The ones that a chip team
meets first are the typical-only macro views (paths, power and IR drop
through the macros are estimates), the empty macro cells in the GDS, the
Liberty view's verdict outputs about 58 ps earlier than the block's own
timing at SS (design review, finding 39), the output budgets that a plain
OpenSTA session reads 6 to 57 ps too optimistic from the hand-off
constraints, the FIFO macro's clock 3.5 ps inside the 350 ps insertion
limit, and the workload power far above the estimate.

5 Views Loaded
==============

Each view of the layout of 0dd43da, as run 15 built it, was loaded once as
the chip team would, in fresh sessions and by hand, without a checker
script. Each comparison that found nothing was seen to find a moved pin or
label in a copy. What was read and what matched is listed below.

=========================  ==================================================  ===========================================
View                       Read                                                Result
=========================  ==================================================  ===========================================
LEF                        the layout viewer, with the kit's technology LEF    outline 51,042.962 um2; 1,006 signal pins
                                                                               (966 on M4, 40 on M5); VDD and VSS each 7
                                                                               M8 and 5 M9 straps; obstructions on M1 to
                                                                               M7 only; no pin touches an obstruction
GDS                        the layout viewer                                   outline equal to the LEF; every pin label
                                                                               at its LEF pin's centre; straps equal to
                                                                               the LEF's; supply pin shapes on M9 only;
                                                                               macros are empty cells
Header pin order           against the LEF                                     870 pins, 145 a slot, 0 mismatches
Netlist, SPEF and SDCs     a fresh OpenSTA session a mode and corner, SS and   live setup +30.48 ps at SS against the
                           FF                                                  finish report's +30.41, hold +9.63 ps at
                                                                               FF against +9.64; output budgets 6 to 57
                                                                               ps more slack than the router's timer,
                                                                               because OpenSTA takes the reference
                                                                               register's late arrival; 333 unannotated
                                                                               drivers, all without load
Memory tree                the same sessions, replay at SS and FF              event port registers 277.1 to 327.6 ps
                                                                               from clk_mem, FIFO macro 348.5 ps late;
                                                                               earliest event port register 45.9 ps
                                                                               before the derated port-register mean
Liberty SS, TT, FF         a wrapper top in a fresh OpenSTA session            1,014 pins each (1,006 bits, 8 buses); the
                                                                               FF view has the fast clock-to-output
                                                                               (vd_valid[0] 592.3 / 448.2 / 367.7 ps);
                                                                               vd_valid[4] 57.7 ps earlier than the
                                                                               block at SS, 22.1 ps of it the clk_link
                                                                               driving cell and 34.4 ps the late derate
=========================  ==================================================  ===========================================

Not read: a timing session at TT on the netlist, and DRC or LVS of the
hand-off GDS itself (sign-off judges the block's GDS). In shift, a plain
timing session leaves 41,865 endpoints behind the clock gates untimed,
because a gate whose test enable is held at 1 passes no edge there.
