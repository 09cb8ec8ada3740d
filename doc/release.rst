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
shift (scan_clk, 200 MHz) modes. Its candidate is the current commit of the
main line, whose RTL equals that of 53147ab and whose memory tree's delay
chain takes BUFx2 steps to a target of 330 ps.

The release is **not made** and no tag is set. Run 14, the recorded whole
sign-off of 53147ab, gave SIGNOFF FAIL on one item: the event port registers
lay 66.5 ps before the mean arrival of clk_mem's port registers in replay at
SS, against 62.5 ps. The other 27 checks and all eight own checks passed,
and ``runs/signoff.csv`` holds its figures. The delay chain was then changed
for it (run 14's record, section 3). A recorded whole run of that change,
and after it the release run (``make signoff SIGNOFF_FLAGS=--release``,
which compares its figures with the record and allows nothing open, and
which the sign-off command refuses together with ``--record``), remain to be
made.

2 Views
=======

``make`` builds the views below from a clean checkout into
``build/ats_tracer/handoff/``. Run 14 built them so, from an empty build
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

The main figures of run 14 on commit 53147ab are listed below. The README
gives every target against its measured result.

========================================  ================================
Figure                                    Run 14 (53147ab)
========================================  ================================
Verdict                                   SIGNOFF FAIL (clocks, 1 item)
Setup slack at SS, live / replay / shift  +38.2 / +137.6 / +436.1 ps
Hold slack at FF, every mode              +9.4 ps
Port window of clk_mem, replay at SS      66.5 ps (limit 62.5 ps)
IR drop, VDD                              18.5 mV (2.64%)
clk_mem insertion from its port           329.2 ps (own check, run 14)
Die                                       191.538 x 266.490 um
Cells after synthesis                     137,512
Workload power at TT                      155.3 mW
========================================  ================================

4 Known Limits
==============

The known limits, each with its figure, are listed in the integration
notes, section 9, and in the README's open items. The ones that a chip team
meets first are the typical-only macro views (paths, power and IR drop
through the macros are estimates), the empty macro cells in the GDS, the
Liberty view's verdict outputs about 55 ps earlier than the block's own
timing at SS (design review, finding 39), the output budgets that a plain
OpenSTA session reads 18 to 56 ps too optimistic from the hand-off
constraints, and the workload power far above the estimate.

5 Views Loaded
==============

Each view of the layout of 53147ab (run 14's layout) was loaded once as the
chip team would, in fresh sessions and by hand, without a checker script.
Each comparison that found nothing was seen to find a moved pin or label in
a copy. What was read and what matched is listed below. The views of the
delay chain change after run 14 have not been loaded.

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
Netlist, SPEF and SDCs     a fresh OpenSTA session a mode and corner, SS and   live setup +31.72 ps at SS against the
                           FF                                                  finish report's +31.38, hold +9.57 ps at
                                                                               FF equal; output budgets 18 to 56 ps more
                                                                               slack than the router's timer, because
                                                                               OpenSTA takes the reference register's
                                                                               late arrival; 333 unannotated drivers,
                                                                               all without load
Liberty SS, TT, FF         a wrapper top in a fresh OpenSTA session            1,014 pins each (1,006 bits, 8 buses); the
                                                                               FF view has the fast clock-to-output
                                                                               (vd_valid[0] 589.8 / 449.4 / 371.3 ps);
                                                                               vd_valid[4] 55.4 ps earlier than the
                                                                               block at SS, 22.2 ps of it the clk_link
                                                                               driving cell and 32.3 ps the late derate
=========================  ==================================================  ===========================================

Not read: a timing session at TT on the netlist, and DRC or LVS of the
hand-off GDS itself (sign-off judges the block's GDS). In shift, a plain
timing session leaves 41,865 endpoints behind the clock gates untimed,
because a gate whose test enable is held at 1 passes no edge there.
