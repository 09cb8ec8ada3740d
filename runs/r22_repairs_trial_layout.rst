.. ===========================================================================
.. r22_repairs_trial_layout.rst : first layout of the repaired design
.. ===========================================================================

==============================================
Run 22: First Layout of the Repaired Design
==============================================

The repairs of the event path, the ordering checker, the large table, the
mirror, the tracker and the engine, with their directed cases, were merged
on top of release 1.1's sources. This run took the merge through
synthesis, the flow to GDS (``make gds`` at commit ``181719f``, 9 min 17 s)
and a sign-off of setup, hold and the electrical limits alone (``signoff run
--only slack,electrical``, 25 min), to judge the layout before the recorded
run. It decided two changes: the area cut that brought synthesis back under
the size limit, and the flow's hold margin.

1 Size
======

The first merge of the repairs synthesized to 153,020 cells, buffers and ties
aside, against sign-off's bound of 150,000 (1.5 times the planned 100,000)::

    FAIL  size  1 of 2 items passed
          fail cells: 1.5302e+05 cells (at most 1.5e+05), buffers and ties aside

Synthesizing each module alone for area, against release 1.1, put the growth
in the event formatter (2,811 to 7,048 cells), the ordering checker (28,131
to 33,635) and the engine (54,267 to 56,354). The formatter's violation
queue gave every entry a four-way select on the record. It was banked by
entry (each bank takes at most one record a cycle through one select), its
entries and the engine's 61 number registers, the configuration answer queue
and the tracker's write buffer were put behind leaf clock gates, which
removes the enable select of each bit, and the formatter reads back only the
fields of each source's formats. Size then passed at commit ``181719f``.

=====================================  ===========  ===============
Figure                                 First merge  181719f
=====================================  ===========  ===============
Cells, buffers and ties aside          153,020      139,233
Cells after synthesis                  154,458      139,680
Placed area, utilization               not run      31,451 um2, 64%
=====================================  ===========  ===============

For ``181719f`` the size check passed with ``synth_cells`` 1.3968e+05, and
the count without buffers and ties was read from the same netlist.

2 Layout
========

The flow's own timing at each stage, at SS in live unless named:

=====================  ========  =========  ===========================
Stage                  WNS (ps)  Hold (ps)  Other
=====================  ========  =========  ===========================
Placement, repaired    +79.3     -          area 31,451 um2, 64%
Clock trees            +9.6      +10.0      FF hold after repair
Global route           +4.2      -0.95      FF; 122 tracks over on 120
                                            gcell edges
Route, repaired        +24.8     +10.0      DRC 0
Finish, extracted      +12.1     +10.2      area 32,622 um2, 66%
=====================  ========  =========  ===========================

The own checks on this layout: clock trees pass (core skew 56.1 ps,
insertion 317.8 ps live and 318.9 ps replay, memory skew 18.8 ps, insertion
341.3 ps), SLVT share 10.50%, outline and scan shift (16 chains, 22,945 flops)
pass, idle power 4.8% (1.820 of 37.800 mW) once the testbench no longer
passed a parameter to the netlist, and the clock switch reads 0.487 ns at SS
and 0.491 ns at FF (listed in signoff/pending).

3 Hold at FF
============

Sign-off passed both checks::

    PASS  electrical   19 of 19 items passed, 1481 s
    PASS  slack        72 of 72 items passed, 1483 s
    figures: period_ns=1 setup_slack_ns=0.026168 hold_slack_ns=0.003266

Hold was +3.3 ps, on an input of shift at FF (hdr_tlp[445] to
u_ingest.g_port[3].record_q[61]), where the flow's timer had read +10.2 ps.
The port budgets count from the register at the mean clock arrival, here
u_engine.range_q[1038], which now sits behind one of the engine's new number
gates, and sign-off derates every clock cell of both branches by 5%. The
flow's hold margin went from 10 to 15 ps for the recorded run (commit
``2786bef``), which keeps room for the next layout's own spread.

4 Not run
=========

Routing, DRC, LVS, IR, clocks, crossings, equivalence beyond CI's proof of the
stitched netlist, gate-level simulation, coverage and mutants were not run on
this layout. The recorded run (run 23) runs them all.
