.. ===========================================================================
.. r01_first_synthesis.rst : first synthesis of the whole RTL and its size
.. ===========================================================================

=====================================
Run 01: First Synthesis and Its Size
=====================================

The first synthesis of the whole RTL ran on commit ``babdf52`` with the flow's
own settings (slow corner, RVT, LVT and SLVT allowed, registers kept under
their names), once flat for the flow and once with the hierarchy kept for the
count by unit. It decided ``CAM_DEPTH`` and the planned size.

1 Result
========

The flat netlist held 108,210 cells and 17,400 registers against the plan's
54,000. The count by unit, from the run with the hierarchy kept, is compared
with the plan below.

=====================================  ========  ========  =====
Unit                                   Plan      Count     Ratio
=====================================  ========  ========  =====
Ingest and configuration               4,000     4,978     1.2
Request tracker                        9,000     15,331    1.7
Mirror, lookups and large table        10,500    18,495    1.8
Index and invalidation engine          8,000     35,234    4.4
Ordering checker, 32 entries           11,000    24,328    2.2
Verdict merge                          1,500     3,366     2.2
Event formatter, FIFO and port         4,500     3,798     0.8
Clocking, wrappers and glue            5,300     2,862     0.5
Total                                  53,800    108,421   2.0
=====================================  ========  ========  =====

2 Cause
=======

The engine holds 32 ranges in flops with two banks of 32 range comparators,
one for the pass and one for the check of fills against open ranges that the
protocol model made necessary (a fill inside an open range is not mirrored).
The fan-out of closed numbers to every slot adds about 7,000 cells. The checker
costs about 760 cells an entry, because every entry compares its requester and
tag with four inserts and two completions in each cycle. The tracker reads its
1,024 tag-valid flops from both completion slots.

3 Decision
==========

``CAM_DEPTH`` saves only about 760 cells an entry, so no value in its accepted
range (24 to 48) comes near 50,000. It is set to 24, the nearest end, and the
planned size is corrected to about 100,000 cells in the specification. The
outline is computed from the synthesized netlist at 54% and 1.4 to 1, which
gives a core of about 178 um by 250 um. The locked cell bound of the sign-off
limits is 100,000, and the size check allows 1.5 times that, so the count
passes there.

Not run here: timing of the synthesized netlist beyond the synthesis estimate,
which missed 1 GHz by up to 574 ps on paths from the reset synchronizers into
the event formatter and at the engine's number allocation. Both were
registered locally in the RTL afterwards.
