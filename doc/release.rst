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
shift (scan_clk, 200 MHz) modes. Its design files are those of commit
2cfce68, which the whole sign-off of run 12 judged.

The release is **not signed off as a release**. Run 12 gave @VERDICT@ with
``--record``, but the release run (``make signoff SIGNOFF_FLAGS=--release``,
which compares its figures with the record and allows nothing open) has
not been made, because the sign-off command takes the record and the release
bars only in separate runs. One item stands open in signoff/pending: the
equivalence that CI runs on the stitched netlist finds no answer within its
budget (design review, finding 40). No tag is set until the release run
passes.

2 Views
=======

``make`` builds the views below from a clean checkout into
``build/ats_tracer/handoff/``. Run 12 built them so, from an empty build
folder. The integration notes describe each view and how to use it.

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

The main figures of run 12 on commit 2cfce68 are listed below. The README
gives every target against its measured result.

@FIGURES@

4 Known Limits
==============

The known limits, each with its figure, are listed in the integration
notes, section 9, and in the README's open items. The ones that a chip team
meets first are the typical-only macro views (paths, power and IR drop
through the macros are estimates), the empty macro cells in the GDS, the
Liberty view's verdict outputs about 50 ps earlier than the block's own
timing (design review, finding 39), and the workload power far above the
estimate.
