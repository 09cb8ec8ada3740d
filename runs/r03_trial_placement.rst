.. ===========================================================================
.. r03_trial_placement.rst : trial netlist placed on the designed floorplan
.. ===========================================================================

======================================
Run 03: Trial Netlist Placed and Timed
======================================

The flow ran from synthesis through placement with repair on commit
``120cf1e`` (RTL as of ``191ce15``, ``CAM_DEPTH`` = 24), with eight placer
threads, at the slow corner in live mode, with scan flops and the
instantiated clock gates in, 5% OCV and 3% setup uncertainty, and ideal clocks.

1 Result
========

Each stage and its figures are listed below.

=================  ======  ===========  ========  ==================================
Stage              Time    WNS (ps)     TNS (ps)  Note
=================  ======  ===========  ========  ==================================
Synthesis          17 s    -264         -414,888  estimate, fan-out wires, no repair
Global placement   15 s    -119         not read  timing-driven estimate
Scan stitch        3 s     not timed    -         16 chains by location, not timed
Placement, repair  33 s    +46.7        0         59.8% of the core, 28,201 um2
=================  ======  ===========  ========  ==================================

Synthesis gave 118,903 cells, 19,410 of them registers, and 25,337 um2. After
repair the cell flavours were 81.9% RVT, 13.3% LVT and 4.7% SLVT by count.
The worst path after repair runs from the large-translation table's size
field to the large-table match of a lookup at R3 (``u_mirror.u_large.size_q``
to ``u_mirror.g_slot[0].u_lookup.r3_large_shared``), which decodes the size
into a mask and compares eight entries in one cycle.

The CI gate passed in all three modes (no unmatched query, no unconstrained
endpoint, legal macros, one supply). The placed design meets the
specification's setup target at the slow corner, with 46.7 ps of slack.

2 Not Checked Here
==================

Hold, clock trees, routing and extraction are not part of this run. The
timing is with ideal clocks, so insertion and skew are not in it. The
placement was not routed, so there is no overflow or DRC figure.
