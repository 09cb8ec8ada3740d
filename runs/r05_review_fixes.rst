.. ===========================================================================
.. r05_review_fixes.rst : review-case fixes, proof and four-state findings
.. ===========================================================================

=====================================================
Run 05: Review-Case Fixes, Proof and Four-State Runs
=====================================================

This record covers the runs between commit ``120cf1e`` and ``ed92683`` that
decided RTL changes: the equivalence proof that stopped concluding, the fixes
for the second reading of the plan, and two faults that only a four-state run
or a directed case showed.

1 Equivalence Proof
===================

The CI run on ``191ce15`` stopped at the equivalence of the stitched netlist::

    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation
    used up its share at 1168 s; no-proof no relation between the registers was
    found

The same happened on the synthesized netlist, so layout was not the cause.
The reference's findings named three reads in the invalidation engine whose
6-bit number can pass the end of a 61-entry vector (NO_NUMBER is 63), which
the reference gives as x and synthesis as any value. The vectors are now
padded to 64 codes (``1e89873``), and the proof ends EQUIVALENT in about three
minutes. Every later RTL change was proved the same way before it was merged.

2 Second Reading of the Plan
============================

Cases 2, 3, 5 and 6 of the second reading failed their directed checks in the
review run and were fixed in the RTL; case 1 already passed, and case 4 is
still open (section 4). A seventh check, for the rule that drops a fill whose
request came before a since-freed invalidation number, failed until the
tracker kept the freed count with each request. The cost of the fixes is
given below, from synthesis and placement with repair at the slow corner in
live mode.

==========  ===========================  ============  ==========  ===============
Commit      Change                       Cells         Registers   Placed WNS (ps)
==========  ===========================  ============  ==========  ===============
120cf1e     before the fixes             118,903       19,410      +46.7
f672634     cases 2, 3, 5 and 6          122,595       19,661      +39.1 (4 threads)
e2d44f5     freed-number fill rule       123,256       19,950      +47.7 (4 threads)
ed92683     all of the above, merged     123,786       19,959      see run table
==========  ===========================  ============  ==========  ===============

The two middle rows were placed with four placer threads instead of the
pinned eight, so their slack is not exactly comparable with the others.

3 Faults Found Outside the Review
=================================

A directed case for the mutant survivors showed that the late ordering report
of a read on the second record of an index row was lost: the visit of the row
released the held read a cycle before the row's second mark was decided. The
visit now waits one more cycle (``76655c5``).

The workload run in the four-state simulator gave wrong verdicts from cycle
1515, while the two-state sign-off bench passed. A new invalidation number's
range is written a cycle after the number is allocated, so the fill check in
that cycle read the number's old range (unknown from power-up, the previous
invalidation's after reuse). The fill is now checked against the new range as
it leaves the accept register in that cycle (``1e8121e``). Eleven of the
twelve runs then pass four-state (the review run fails on case 4).

4 Open
======

Review case 4 needs the untranslated page and PASID of every way that holds a
translated page, which only the index macro holds. An exact fix needs new
storage of about four 128 by 64 register files, which changes the floorplan,
so the RTL is not frozen. The reset_core run ends with STATUS showing 10
checker entries where the reference model allows 9, in the four-state
simulator only, on every RTL since ``120cf1e``; its cause has not been found.
