.. ===========================================================================
.. r04_first_full_pass.rst : first pass from placement to GDS and sign-off
.. ===========================================================================

===========================================
Run 04: First Full Pass to GDS and Sign-off
===========================================

The whole flow ran from synthesis to the GDS and the hand-off views on commit
``e52e1e6``, with 8 threads for the router and placer, and the whole sign-off
(``make signoff``) ran once on that layout, in all three modes at SS, TT and
FF. The misses that the layout could mend were then fixed in the floorplan,
the power grid and a new ECO stage on the routed design, and the checks that
they touch were run again on commit ``77dc148``.

1 Flow
======

Each stage's time and figures are listed below for the build of commit
``77dc148``. Slacks are the worst of the stage's own report at SS (setup) and
FF (hold), over every mode that the stage had loaded. The routed stages are
estimated from global routes, and the finish stage from extracted wires.

==============  ======  =========  =========  ==========================================
Stage           Time    Setup      Hold       Other figures
==============  ======  =========  =========  ==========================================
Synthesis       23 s    ..         ..         118,889 cells
Floorplan       5 s     ..         ..         die 188.136 x 261.630 um, core 183.816 x
                                              257.310 um, 54.0%, with grid and scan swap
Global place    25 s    ..         ..         16 chains stitched after it
Placement       20 s    +42.0 ps   ..         28,012 um2, 59% of the core, ideal clocks
Clock trees     94 s    +6.4 ps    +10.0 ps   28,516 um2, 60%, SLVT 5.9%
Global route    ..      -8.4 ps    -0.7 ps    13 gcell edges over the adjusted capacity,
                                              none short of tracks
Route           127 s   +9.1 ps    +10.6 ps   after repair, 0 router violations
ECO             55 s    +10.2 ps   +7.2 ps    26 port buffers, 16 slew buffers,
                                              0 router violations
Finish          57 s    +30.4 ps   +4.9 ps    28,709 um2, 61%, SLVT 4.8%
GDS             18 s    ..         ..         merged by KLayout
Hand-off views  43 s    ..         ..         LEF, Liberty at SS, TT and FF, SDCs
==============  ======  =========  =========  ==========================================

The clk_link tree has 19,211 sinks under 788 SLVT buffers, with an insertion
of 288 ps from the mux inputs to the registers and a skew of 28 ps at SS in
live (the macros 36 ps). The tree was built with the skew bound of 80 ps, and
the macro clock pins were joined after it, each from its own buffer on the
nearest branch. The constraints were read again once the tree stood, so
that the port budgets count from the mean arrival. Signals route on M2 to
M7, and M1 carries only the cell pins and rails.

2 Sign-off of the First Layout
==============================

The whole run took 119 minutes and ended with this verdict::

    SIGNOFF FAIL ats_tracer (not signed off): 22 passed; failed: mutants,
    structure, crossings, ir, electrical, record

Timing passed in every mode and corner (setup +34 ps in shift at SS, +38 ps
in live at SS, hold +3 ps in shift at FF), as did the routing, drc, lvs,
grid, placement, power, equivalence and gate simulation checks. The failing
items were these::

    fail drop/VDD: 3.6026 % (at most 3), 25.2 mV at u_mirror.u_replica_a2.u_macro
    fail drop/VSS: 3.5874 % (at most 3), 25.1 mV at u_event_fifo.u_ram.u_macro
    fail slew/live/SS: 13 pins over; worst u_ingest.g_port[0].u_leaf_gate.u_icg/SE
         0.5533 ns (at most 0.32)
    fail port_buffers: 25 ports meet logic with no buffer or pad between
    fail unlisted/live: 94 crossings with no [[crossing]] entry
    fail unread_input: 100 unread inputs not listed under [[allow]]
    fail all: 50 % (at least 85), 15 of 30 caught
    fail control: 45 % (at least 70), 9 of 20 caught
    error run: runs/signoff.csv has no row for ats_tracer

The workload drew 153 mW at TT, of which 106 mW were the macros (their
Liberty power and the assumed 43 mW), against the specification's estimate of
68 mW for the whole block.

3 Cause and Fix
===============

**Router violations at the flipped replica halves.** Before the fix the
route ended with 1,633 violations, all on M4 at the pin edges of the four
flipped halves (x 44.42 to 44.58 um), between the pin wires and the macros'
own supply bars. The pins of a flipped half met the M5 access tracks at
another offset than those of the unflipped half beside it. The floorplan now
reads the M5 track grid and moves each flipped half east until its pin edge
mirrors the unflipped one, which is 0.016 um here (die x 36.176 um). The
route then closed with no violations.

**IR drop.** Most of the drop lay along the M7 straps, which carried the
current of 40 um of core between two M8 straps at a 10.8 um pitch. With the
M7 straps at 5.4 um, a design-time analysis of the same layout with the same
bump sites read 5.9 mV where it had read 8.8 mV, and sign-off then read
18.8 mV, 2.68% of the typical supply. Note that this is just under the
specification's own budget of 18.9 mV, taken from the slow corner's supply.

**Slew at the clock gates' test enables.** scan_mode is held by case analysis
in every mode, so its buffered net to the 14 test enables counted as constant
and timing repair never saw its slew. The ECO stage frees the static test
controls for one round of electrical repair with a 40% slew margin, because
sign-off read about twice the slew on that net that the flow's own timer
read.

**Port buffers.** Four header valid inputs, ev_ready and rst_core_n reached
logic directly, and logic gates drove the 16 scan outputs and the two
verdict valid outputs. The ECO puts a buffer beside each such port.

**Crossings.** The configuration listed no crossing. The resets, the event
FIFO's Gray pointers and handshakes, the held lost count and the clock switch
handshake are now listed with their schemes.

4 Before and After
==================

The table below compares the first layout (whole run, ``build/signoff/full``)
with the fixed one (``--only slack,electrical,ir,crossings,routing,structure``,
``build/signoff/backend_eco``, 42 minutes). The worst slew at the test
enables fell from 0.553 ns to under 0.193 ns, the worst of any pin at SS.

========================  ==========  ==========
Item                      Before      After
========================  ==========  ==========
Router violations         1,633 [1]   0
ir drop/VDD               3.60%       2.67%
ir drop/VSS               3.59%       2.68%
electrical slew at SS     13 pins     0 pins
electrical port_buffers   25 ports    0 ports
crossings                 2 of 4      9 of 9
Setup, worst (shift, SS)  +34 ps      +36 ps
Hold, worst               +3 ps       +10 ps
Setup, live at SS         +38 ps      +40 ps
routing                   6 of 6      6 of 6
========================  ==========  ==========

[1] from the route before the floorplan fix, which never reached sign-off.

5 Open and Unchecked
====================

The following stay open and are listed in ``signoff/pending``.

* Mutants (50% and 45% caught) are the bench's, and the unread inputs
  (100 header metadata and record bits that synthesis found unused) are the
  RTL's.
* The record has no row, because figures are recorded only by a whole run.
* drc, lvs, grid, placement, power and the timing audits (sdc, constrained,
  exceptions, clocks) were not run again after the grid change and the ECO.

The clk_mem tree reads 229 ps of skew in the tree builder's report, because
its sinks include the clock switch's enable flops beside the port. The
project's own measurement of skew and insertion from the mux inputs, the SLVT
share and idle power are not in make signoff yet (OWN_CHECKS is empty), and
the figures above come from the flow's reports. The bump sites are taken at
each rail's M8 and M9 strap crossings, and the documents give no pad size,
so each is fed over the strap's width alone.
