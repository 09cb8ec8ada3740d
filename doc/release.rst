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
shift (scan_clk, 200 MHz) modes. Its candidate's RTL, constraints and
layout steps are those of commit 2cfce68.

The release is **not made**. Run 12, the whole sign-off of 2cfce68 with
``--record``, had passed 23 checks and had eight unfinished when the work had
to land, so it has no verdict and no record. The release run
(``make signoff SIGNOFF_FLAGS=--release``, which compares its figures with
the record and allows nothing open) has not been made, because the sign-off
command takes the record and the release bars only in separate runs. One item stands open in signoff/pending: the
equivalence that CI runs on the stitched netlist finds no answer within its
budget (design review, finding 40). No tag is set until the release run
passes.

2 Views
=======

``make`` builds the views below from a clean checkout into
``build/ats_tracer/handoff/``. Run 12 built them so, from an empty build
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

The main figures of run 12 on commit 2cfce68, read from its own files, are
listed below. The README gives every target against its measured result.

========================================  ================================
Figure                                    Run 12 (2cfce68)
========================================  ================================
Setup slack at SS, live / replay / shift  +40.9 / +169.5 / +503.4 ps
Hold slack at FF, every mode              +8.8 ps
IR drop, VDD                              18.5 mV (2.65%)
clk_mem insertion from its port           318.6 ps (own check, c664ded)
Die                                       191.538 x 266.490 um
Cells after synthesis                     133,325
========================================  ================================

4 Known Limits
==============

The known limits, each with its figure, are listed in the integration
notes, section 9, and in the README's open items. The ones that a chip team
meets first are the typical-only macro views (paths, power and IR drop
through the macros are estimates), the empty macro cells in the GDS, the
Liberty view's verdict outputs about 50 ps earlier than the block's own
timing (design review, finding 39), and the workload power far above the
estimate.

5 Views Loaded
==============

Each view was loaded once as the chip team would, in fresh sessions and by
hand, without a checker script. The full load was of the views that
``make`` built from the layout of commit 013a2c0 (run 11's layout). The
views of 2cfce68 were read again for the integration notes (pins, clock
arrivals, reference registers and the Liberty views). What was read and
what matched is listed below.

=========================  ==================================================  ===========================================
View                       Read                                                Result
=========================  ==================================================  ===========================================
LEF                        the layout viewer, with the kit's technology LEF    outline 51,042.962 um2; 1,006 signal pins;
                                                                               VDD and VSS each 7 M8 and 5 M9 straps;
                                                                               obstructions on M1 to M7 only; no pin
                                                                               touches an obstruction
GDS                        the layout viewer                                   outline equal to the LEF; every pin label
                                                                               at its LEF pin's centre; straps equal to
                                                                               the LEF's; macros are empty cells
Header pin order           against the LEF                                     870 pins, 145 a slot, 0 mismatches (a copy
                                                                               with one pin moved by 0.1 um gave 1); on
                                                                               2cfce68 LEF, DEF and pin order agree on all
                                                                               1,006 pins
Netlist, SPEF and SDCs     a fresh timing session a mode and corner, SS and    equal to the finish stage's report (live
                           FF                                                  +25.61 ps setup at SS, +9.82 ps hold at FF
                                                                               on 013a2c0); 330 unannotated drivers, all
                                                                               seen drive no load
Liberty SS, TT, FF         a wrapper top in a fresh timing session             1,014 pins read; the FF view has the fast
                                                                               clock-to-output; on 2cfce68 vd_valid[4] is
                                                                               about 50 ps earlier than the block's own
                                                                               timing (design review, finding 39)
=========================  ==================================================  ===========================================

Not read: a timing session at TT on the netlist, and DRC or LVS of the
hand-off GDS itself (sign-off judges the block's GDS). In shift, a plain
timing session leaves the registers behind the clock gates untimed, because
a gate whose test enable is held at 1 passes no edge there.
