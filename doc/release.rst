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
``--record``, had passed 22 checks and had nine unfinished when the work had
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
