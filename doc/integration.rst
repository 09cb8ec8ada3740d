.. ============================================================================
.. integration.rst : notes for placing ats_tracer in the analyzer chip
.. ============================================================================

==============================
ats_tracer Integration Notes
==============================

1 Block
=======

ats_tracer is a flat hard block in ASAP7 of about 146 um by 205 um (the final
outline is fixed at RTL freeze and stated in the LEF). It is placed beside the
capture front end, whose header bus enters on its west edge, and beside the
trigger block, which takes the verdicts on its east edge. The event records go
to the trace-memory fabric, also from the east edge. Its ports, records and
registers are specified in doc/interface.rst.

2 Hand-off Views
================

The views below are built by make from a clean checkout, and none of them is
kept in the repository.

==========================  ==================================================================
View                        Content
==========================  ==================================================================
GDS                         the routed block with the kit's cells and macros merged
LEF                         abstract with pins, obstructions on M1 to M7, and the VDD and VSS
                            straps on M8 and M9
Liberty                     timing views at SS (0.63 V, 100 C), TT and FF, one file per corner,
                            each written in a session with that corner alone
Netlist                     the routed Verilog netlist, with scan chains stitched
SPEF                        extracted parasitics, one file per corner
SDC                         three files, live, replay and shift
Header pin order            each hdr_* pin with its edge offset and layer, slot 0 first
==========================  ==================================================================

The Liberty views rest on macros that have a typical view only. Their timing
is derated by 10% inside the block, and the figures are estimates. The views
are written from constraints without the set_driving_cell lines, so that the
chip's own drivers apply.

3 Pins
======

The pins lie on the edges listed below.

=====  ==================================================================  =========
Edge   Pins                                                                Layer
=====  ==================================================================  =========
west   hdr_valid, hdr_tlp, hdr_meta, slot 0 at the south to slot 5 at      M4
       the north, 34 um a slot
east   vd_valid, vd_code, ev_valid, ev_ready, ev_data                      M4
north  clk_link, clk_mem, scan_clk, rst_core_n, rst_mem_n, mode_replay,    M5
       scan_mode, scan_en, scan_in, scan_out, between x 34 and 62
south  none
=====  ==================================================================  =========

Every input is timed as driven from a BUFx2 cell and every output with a load
of 5 fF. The header bus must reach the west edge in slot order, because each
slot's pins sit beside the logic that reads them. Port budgets count from the
mean clock arrival at the port registers. The input and output delays of
each mode are given in doc/interface.rst, section 3.2.

4 Power
=======

The block routes its signals on M1 to M7. M8 and M9 carry the chip grid,
drawn in the block at the chip's strap pitch: straps 1.6 um wide on a 40 um
pitch for each rail, offset 5 um from the core's south-west corner, M8
horizontal and M9 vertical. The chip's own M8 and M9 straps must continue
these on the same tracks. The block has no power ring, and its VDD and VSS
pins are the M9 straps.

Static IR drop is judged at the typical corner at the workload's power. The
supply is taken at the chip's bump sites on M9, on a 40 um grid for each rail,
each modelled by its pad footprint. The block's limit of 3% per rail covers
the drop from those bump sites to the cell pins. Drops in the levels above
the bump sites (the bumps, the package and the board) add to it, so the
chip's own limit must be shared out between them and the block. The block's
power is about 70 mW in live mode at full load (an estimate from typical
data, of which 43 mW are the macros' assumed figures).

5 Clocks and Resets
===================

The chip provides the clocks and resets below.

============  ==========  ==================================================================
Pin           Frequency   Requirement
============  ==========  ==================================================================
clk_link      1.0 GHz     the front end's recovered clock, running in live mode
clk_mem       800 MHz     the trace-memory fabric clock, asynchronous to clk_link, running
                          in live and in replay (it clocks the event port in both)
scan_clk      200 MHz     from the chip's test controller, used in shift only
rst_core_n    async       active low, asserted asynchronously, released by the block's own
                          synchronizer
rst_mem_n     async       active low, as rst_core_n, in the memory domain
============  ==========  ==================================================================

Both clk_link and clk_mem must run while mode_replay changes. mode_replay and
scan_mode are static for timing and change only while the link is idle (no
header for 64 cycles). A block held in core reset may change mode with the
old clock stopped. After a change the header bus may resume from the eighth
cycle of the new clock.

The clock trees inside the block start at its clock pins. Their insertion
delay from the mux inputs is at most 350 ps and their skew at most 80 ps. The
chip should balance its own trees to the block's clock pins with that
insertion in mind, for the header bus (clk_link or clk_mem) and the event
port (clk_mem).

Either reset may be asserted alone. A core reset is followed by a clearing
pass of 256 cycles, during which headers are ignored. A memory reset clears
the event FIFO and leaves tracing running. doc/interface.rst, section 9, gives
the exact behaviour of every port.

6 Test
======

The block has 16 scan chains, scan_in[15:0] to scan_out[15:0], shifted on
scan_clk while scan_mode and scan_en are 1. scan_mode selects scan_clk for
both clock trees, makes every clock gate transparent and holds the reset
synchronizers released. scan_en has its own buffer tree. scan_out is low while
scan_mode is 0. The mux control flops and the reset synchronizers are not on
the chains. In live and replay the test controller must hold scan_in low and
scan_en low, because the constraints of those modes take both as constant. In
shift it must hold rst_core_n and rst_mem_n high.
