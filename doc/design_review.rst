.. ============================================================================
.. design_review.rst : findings of the design review and their fixes
.. ============================================================================

==============================
ats_tracer Design Review
==============================

1 Scope
=======

The plan was reviewed once, before any design work, from the requirements and
the plan alone. The review worked concrete cases through ordinary operation,
through limits, errors and mode changes, and through the budgets, and reported
only faults that it could show with a failing case. The plan was then fixed.
Changes that came later from the protocol model are listed in the
specification, section 19. A second reading of the plan, against the
requirements and the PCI Express Base Specification, worked six more cases
through its invalidation engine, mirror and ordering checker (section 3).

Severity is one of three grades. A serious finding breaks a function or a
target. A moderate one loses accuracy or power in a case that the traffic can
reach. A finding not taken was shown not to hold, or needed only a missing
figure in the plan.

2 Findings
==========

The findings, their fixes and the test or run that covers each are listed
below. Testbench runs are named by their plusarg where the name is fixed.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - The untranslated index is one single-port macro without a write mask,
       with two records a row. Completions in slots 4 and 5 for ten cycles
       need 40 accesses in 10 cycles, beside the sweep and its write-backs.
       Two fills into one replica half in a cycle need one write port twice.
     - serious
     - One circular pass in two-cycle frames (read, write back). Fills merge
       into their row's write-back or take a frame, and the pass yields at
       most every other frame, so marking ends within 1,024 cycles. Two
       4-deep write queues, one for each half position and shared by its
       four replicas, searched at R4. A fill that finds its queue full waits
       for room (finding 27).
     - Testbench case with back-to-back translation completions in both
       host-to-device slots during an invalidation, with an assertion on the
       marking time
   * - 2
     - ITag 5 covers page P in row 200 and completes at cycle 60, before the
       pass has marked P. A read issued at cycle 5 is in no mask, and a read
       at cycle 61 finds P valid.
     - serious
     - The pass goes on and writes covered records stale directly. A lookup
       on a row ahead of the pass gets V_UNRESOLVED, and a read that the pass
       finds outstanding on a covered entry is reported late (E_ORDER with
       late = 1).
     - Pipeline model counterexample, and a testbench case that completes an
       invalidation 10 cycles after its request
   * - 3
     - Case analysis on mode_replay stops at the mux's enable flops, so both
       sources reach every clk_core sink. clk_link and clk_mem were not
       declared asynchronous, and in shift the mux's own flops had no clock.
     - serious
     - Case analysis on the enable outputs and the test mux selects. Crossings
       bounded by set_max_delay -ignore_clock_latency (at most 1.0 ns) with
       set_false_path -hold. clk_link and clk_mem are created in every mode.
     - signoff run --early in all three modes in CI, and the constrained and
       exceptions checks of the full sign-off run
   * - 4
     - Write pointer 70, read pointer 57. A memory reset alone resends
       records 0 to 56, and a core reset alone makes the read side count 199
       records in a 128-entry FIFO.
     - serious
     - A reset of either domain resets both FIFO sides. Each reset is
       synchronized into the other domain, writes wait until the read side
       confirms its clear, and lost records are counted.
     - Testbench runs that reset each domain alone in mid-traffic, with an
       access in the first cycle after each reset ends
   * - 5
     - Nine macros hold way states and records that no reset reaches. A page
       filled before a core reset still hits, and at power-up the states are
       unknown.
     - serious
     - A 256-cycle clearing pass after rst_core_n is released. Headers are
       not accepted until it ends (first accepted header at edge A + 258).
     - First header after the clearing pass in the reset runs, gate-level
       simulation from random starts, and the four-state simulation with no
       unknown control output after reset
   * - 6
     - An entry made stale by ITag 4 and then covered by ITag 9 was written
       pending 9, so a read with the stale translation passed. The pending
       code also lost the write permission.
     - serious
     - A live bit in the index record, cleared when the entry goes stale, and
       the write-permission bit kept apart from the 6-bit state field, which
       masked writes change alone.
     - Testbench case of a stale entry covered by a second invalidation, then
       a translated read and a translated write
   * - 7
     - ITag 0 completes at cycle 300, its entries are rewritten stale until
       about cycle 556, and the host reuses ITag 0 at cycle 350.
     - serious
     - Internal invalidation numbers from a free list of 61, mapped from the
       ITag on arrival and freed only once their entries are stale.
     - Testbench case that reuses an ITag in the cycle after its completion
   * - 8
     - A 2 MiB completion filled one entry for page T, so a read of T + 1
       missed and an invalidation of U + 1 left the translation valid.
     - serious
     - An 8-entry large-translation table in flops, searched by all four
       slots and compared by the engine.
     - Testbench case with a 2 MiB translation, reads inside it, and an
       invalidation of one inner page
   * - 9
     - Six read ports on 1,024 tag-valid flops come to about 13,000 cells,
       64 range comparators to about 7,000, and the checker to about 350
       cells an entry, so the recount was 60,000 to 64,000. CAM_DEPTH moves
       only about 2,800 cells down.
     - serious
     - One request port and one completion port per bank of 256 tag-valid
       flops, and one comparator per range thanks to the two-cycle frame.
       The recount is about 54,000 at CAM_DEPTH = 32.
     - First synthesis, counted by unit against the specification's table,
       with CAM_DEPTH then set and the planned size corrected if the count
       stays off
   * - 10
     - Flush with the north edge the tracker spans y 121 to 205, and at
       x 57 it covered half b of replica 3 (x 53.6 to 62).
     - serious
     - The tracker at x 64 to 146, banks 1 and 2 back to back, two 7.5 um
       channels.
     - CI floorplan check, which fails on an illegal macro placement
   * - 11
     - With the port registers under the ingest's root gate, a header in
       cycle N reopens the root at edge N + 2, one edge too late for R1.
     - serious
     - R1, its leaf gates, the wake register and the idle counter on the
       ungated trunk, and root gates from R2 onward.
     - Testbench case with a header after 64 or more idle cycles, and the
       idle window of +test=workload
   * - 12
     - Two muxes, a root gate, two or three buffer levels and a leaf gate
       come to 394 to 447 ps in RVT and 306 to 348 ps in LVT at SS, before
       wire, against 350 ps of clk_core insertion.
     - serious
     - SLVT clock cells, counted in the 28% SLVT limit, at most three buffer
       levels, and the mux near the centre of the register mass. The mux
       cells are SLVT too (specification, section 17).
     - Project clock script on the clock tree and on the routed design, in
       live and replay
   * - 13
     - Two completions for one request, or tags 0x010 and 0x024 in one cycle,
       need one bank twice, and clearing the tag on the first completion makes
       the second unexpected.
     - moderate
     - The tag is cleared by the last completion (byte count), and
       completions wait for their banks in a 4-deep queue.
     - Testbench case of split completions and of two completions to one bank
       in one cycle
   * - 14
     - A read whose completion never arrives keeps its checker entry, and
       after CAM_DEPTH such reads every read is untracked.
     - moderate
     - A new read with the same requester and tag replaces the old entry,
       with an E_CAM_REPLACED record.
     - Testbench case of a read reissued with its tag
   * - 15
     - Switching from live to replay needs clk_link edges to clear that
       side's enable flop, so the mux cannot leave a stopped clock.
     - moderate
     - Both sources must run during a switch. While rst_core_n is asserted
       the mux control flops follow the select directly.
     - Clock-switch simulation, including a switch under reset with clk_link
       stopped, and +test=replay
   * - 16
     - Six records a cycle overflow an 8-entry merge queue while the FIFO is
       nearly empty, and untracked reads alone exceed the drain of 0.8
       records/ns.
     - moderate
     - Records wait in front of the FIFO, violation records in a 16-entry
       queue and each checker source in two places, counters at every drop
       point, periodic counts for untracked reads, and FIFO space kept for
       configuration answers (specification, section 9).
     - Testbench run with ev_ready held low, and the repairs_events cases
       fix_event_burst and fix_order_lost_count
   * - 17
     - After a new hash seed, page T is looked up in another set and misses.
     - moderate
     - A seed change runs the clearing pass and reports it by an E_CLEARED
       record.
     - Testbench case of a seed write in mid-traffic
   * - 18
     - The engine and checker stay clocked after the last header while a pass
       runs.
     - moderate
     - Comparators enabled only for ranges being marked, the engine's own
       root gate, and a leaf gate on the registers of each invalidation
       number. A pass in the idle window keeps the engine's other flops
       clocked (specification, section 13).
     - Idle-power script, on a window that starts 64 cycles after the last
       header whatever is still running
   * - 19
     - The estimate of about 10,000 hold buffers on the header inputs took
       the 40 ps minimum input delay against the clock source.
     - not taken
     - Port budgets count from the mean clock arrival at the registers, so
       the 40 ps adds to the registers' own arrival and hold repair covers
       only their skew and hold time.
     - Hold at FF in live after the clock tree, in the run records
   * - 20
     - IR drop could not be judged, because the plan gave no bump or strap
       pitch.
     - not taken
     - The plan now states bump sites on a 40 um grid for each rail. The grid
       pitches are the design's own (specification, section 16).
     - signoff IR from the first full pass

3 Second Reading
================

Each case of the second reading held for the plan as written. The first three
are met by rules that the protocol model had already added, and the other
three by rules added to the specification and the interface. Every case is a
directed case of the testbench run +test=review, whose failure messages name
the case.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 21
     - The pass stands at row 0, read R is outstanding on row 200, and the
       invalidation completes at cycle 100 with the pass at row 50. R ends at
       cycle 150, and when the pass reaches row 200 nothing is left to report.
     - serious
     - A read held at an early completion on a row ahead of its pass is kept
       in one of four early-close records after its read ends, and the pass
       reports it with E_ORDER late = 1. A read that ends before the
       completion is not held, so the pass never reports it.
     - +test=review case 1, the case model_early_completion_read_done, and
       fix_close_after_done in the run +test=cases,repairs_events
   * - 22
     - Page U is invalidated and completes at cycle 50. The device asks for U
       again, and the fresh translation arrives at cycle 300 while the pass
       has not reached its row. The pass then writes it stale, and every
       later request to it gets V_STALE.
     - serious
     - A fill into the range of an invalidation that is marking or retiring
       is not mirrored, and every way with the page's tag is made invalid,
       so the page gets V_UNTRACKED until it is filled after the retirement.
     - +test=review case 2
   * - 23
     - Invalidation A covers page U and a wider B covers it too. The way keeps
       one number, so whichever of them completes first can leave U passing.
     - serious
     - The record keeps its first number, and the way is marked shared by a
       bit of its own, so other ways pending on that number are not shared.
       A hit gets V_UNRESOLVED and is not tracked. The retiring pass of
       either number writes the record stale.
     - +test=review case 3, in both orders, the case model_double_cover, and
       fix_shared_translation in the run +test=review,repairs_tables
   * - 24
     - Page A of PASID 1 and page B of PASID 2 both translate to T. B's fill
       overwrote A's record, so after B's invalidation a legal use of A's
       translation got V_STALE, and a read through A was reported against B.
     - serious
     - One way for each untranslated page and PASID. A fill whose tag is
       already in the set is held while the index rows of those ways are read,
       and rewrites only the way of its own source. A request gets the best
       verdict over all live ways of its page and the large-table entries
       that hold it, and a read that two live ways could serve is counted as
       untracked. Replacing a live way, or refusing
       a fill, makes invalid every other way with that tag.
     - +test=review case 4, the shared-page case of +test=tracker, and
       fix_hit_rule in the run +test=review,repairs_tables
   * - 25
     - Read R names entry 5, and a fill of page Q takes entry 5. Q's
       invalidation then reports R falsely, and an invalidation of R's own
       page finds no record and misses R.
     - serious
     - A fill never takes a way that a tracked read names, from its lookup
       until its checker entry is freed, except the way of its own
       translation. Only reads name ways. When every way is named, the fill
       is refused and counted as untracked, and every way with its tag is
       made invalid. The large table passes over the entries that tracked
       reads name in the same way and refuses a fill when all eight are.
     - +test=review case 5, and fix_write_naming, fix_refused_fill and
       fix_large_named in the run +test=review,repairs_tables
   * - 26
     - A device that uses TC0 and TC1 answers ITag 4 with a Completion Count
       of 2. The TC0 completion closed the range, a legal translated write on
       TC1 got V_STALE, and the TC1 completion got V_UNEXPECTED_INV.
     - serious
     - Completions are counted for each ITag against the count of its first
       completion (0 stands for 8). Only the last closes the ITag, searches
       the checker and starts the retiring pass.
     - +test=review case 6, with counts of 2 and 0

4 Reading of the Repository
===========================

A reading of the repository at commit 656db83, after the first full pass,
found the faults below in the frozen RTL, its bench, its clock check and its
documents. Nothing was run for the reading. Each finding was then shown by a
directed case, a check or a run before it was fixed, and the directed cases
stay in the bench. The cases name their letter in their failure messages.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 27
     - A fill 8 to 10 cycles after a refused fill is lost while the refused
       fill's four kills hold the engine's fill buffer. The read then gets
       V_UNTRACKED where V_PASS is due (3 of 4 rounds on the frozen RTL), and
       the reference model took such a fill as sure.
     - serious
     - A fill that has chosen its way waits in the allocation stage until the
       engine's buffer has room and both write queues have room for two
       items, and is never dropped there. Its kills enter the queues in the
       same cycle. A fill can be lost only at the mirror's input,
       whose window is stated in the interface, section 5.4, and the model
       predicts it.
     - +test=tracker case a, four rounds at gaps of 8 to 11 cycles
   * - 28
     - A fill queued behind a held fill had no bound in the interface and no
       test.
     - moderate
     - The wait is derived in the specification, section 6, and the
       interface's fill bound table gives t + 19, or B + 9 + 6k behind a fill
       with k kills, or B + 21 + 6k when its tag is already in its set. The
       model follows the table.
     - +test=cases case b, plain and held, at gaps of 1 and 3 cycles
   * - 29
     - A 2 MiB fill whose range an invalidation still marking or retiring
       covers is mirrored and never marked, so reads on it pass and their
       ordering violation is missed (3 of 3 reads got V_PASS where V_UNTRACKED
       is due).
     - serious
     - The engine checks a large fill against every range in use with the
       fill's range mask. A refused large fill is not written and marks the
       large table as lost, and a cover in the fill's own write cycle writes
       it pending.
     - +test=invalidation case c, with the number marking, retiring and freed
   * - 30
     - Five or six configuration packets in one cycle keep only four answers
       (4 of 5, 4 of 6 and 4 of 12 answered), though the interface says that
       every packet is answered.
     - moderate
     - An answer queue, derived in the specification, section 9, from the
       two-cycle drain, with 12 entries at first and 16 since finding 40.
       The interface, section 7, states the sender's bound under which every
       packet is answered.
     - +test=events case d, with 5, 6 and twice 6 packets
   * - 31
     - The reference model took a shared way as dead once its second
       covering invalidation had closed, and the RTL kept it live, so the two
       differed on E_ORDER and E_UNTRACKED (8 against 6).
     - moderate
     - The rule is settled in the specification, section 6, and the
       interface, section 5.4: the way is live until its first invalidation
       completes or a retiring pass writes it stale, and between the second's
       completion and its retirement either outcome holds. The RTL already
       did this, and the model now follows it.
     - +test=ordering case e, with reads in the window reaching both outcomes
   * - 32
     - The reference model accepted either outcome for about one fill in four
       of the workload run near a number's free, so a fault in that window
       passed.
     - moderate
     - The model predicts each outcome that the specification fixes and
       settles an uncertain fill from its first verdict. The remaining window
       is stated in the interface, section 8. The workload run prints the
       share of loosely checked verdicts, 13.35% on the frozen RTL and
       1.988% in run 15.
     - +test=review case f reaches both outcomes, and the workload's FIGURE
       line loose_verdict_share_pct
   * - 33
     - The traffic came from $urandom, whose sequence differs between
       simulators, so the four-state run was another test than the sign-off
       bench.
     - moderate
     - A 64-bit xorshift generator seeded from +seed replaces every draw, with
       one draw a statement so that argument order cannot differ.
     - Checksum lines of the first 1,000 draws and of every header, equal in
       both simulators in all 12 runs at commit 941b831
   * - 34
     - Mutants 9, 20 and 29 of the whole draw and 92, 93 and 109 of the
       control draw survived, and the tail overlay of a source read and the
       large table's no-permission and unresolved branches were not reached.
     - moderate
     - Directed cases catch mutant 9 and reach both large-table branches.
       Mutant 20 shows only as the fault of finding 35. The others are argued
       in the README. The tail overlay is still not reached.
     - +test=reset_core (short reset in queue drops), +test=invalidation
       (large-table branches, source reads)
   * - 35
     - Reads tracked on a 4 KiB and on a 2 MiB translation, covered by
       invalidations 1, 5 or 301 cycles before a HASH_SEED write, got no
       E_ORDER when the ITags closed after the clearing pass (0 of 2 in the
       first round). The pass had emptied the index before marking reached
       the row, and the clear dropped the large table's mark.
     - serious
     - The large table keeps its mark report through a clear. At the first
       clearing cycle the engine hands the checker the ITags still marking,
       and every read held on a 4 KiB translation takes them, so an uncovered
       read can also be reported. The interface, section 8, states this.
     - +test=events, the seed_mark case in three rounds
   * - 36
     - clk_mem insertion was measured from the memory test mux, which the
       port net reached 264.3 ps after the port on the routed layout of
       013a2c0. From the port, the last sink (the event FIFO macro) was
       clocked 371.3 ps after it at SS, against 350 ps.
     - serious
     - The own clock check counts clk_mem from its port and prints the
       port-to-mux delays. clk_mem takes the east end of the north pins, a
       buffer at the pin splits the port net into a core and a memory branch,
       the memory test mux sits beside the pin, and the memory tree is built
       on its own, with a short delay chain that keeps the event port's
       registers within the port window of clk_mem's mean arrival in replay.
     - Own checks clock_trees_live and clock_trees_replay, and sign-off's
       clock check (port skew)
   * - 37
     - The integration notes still gave an outline of about 146 x 205 um.
     - moderate
     - The notes state the frozen die of 191.538 x 266.490 um and were
       read again against the hand-off views.
     - The hand-off views loaded once as the chip team would (release
       record)
   * - 38
     - The layout picture showed mostly one routing layer, so the placement,
       the channels and the pin edges could not be read.
     - moderate
     - The picture is drawn from the finished placement, by kind of cell,
       with fill dimmed, no routing, the macros' pin edges marked and the
       ports drawn outside the outline.
     - ``make readme-picture``
   * - 39
     - Loaded as the chip team would, the SS Liberty view gives vd_valid[4]
       644.9 ps from the clock pin, while the block's own timing with its
       SPEF and derates gives 700.3 ps (383.7 against 412.9 ps at FF). A top
       timed from the view sees 55.4 ps more margin than the block's own
       timing gives (57.7 ps on the views of run 15).
     - moderate
     - Explained, not changed. The view leaves out the clk_link driving
       cell that the constraints set (22.2 ps at SS) and the 5% late derate
       (32.3 ps), which the chip's own constraints put back; 0.9 ps is left.
       On the views of run 15 the split is 22.1, 34.4 and 1.2 ps.
       The integration notes, section 5.2, state it.
     - Timing sessions on the hand-off views of run 14 (53147ab) and run 15
       (0dd43da) (integration notes, section 5.2)
   * - 40
     - The equivalence of the stitched netlist against the RTL, which CI
       runs, found no relation between the registers within its 900 s
       budget (nor within 1,200 s) once the answer queue had 12 entries.
       Its pointers can hold 12 to 15 in states that no reset reaches, where
       the RTL reads an unknown entry and synthesis is free to choose.
     - moderate
     - Fixed. The queue has 16 entries, so that every pointer value names
       an entry. The specification, section 9, derives the depth again (12
       entries needed under the packet bound, four spare) and the
       interface, section 7, raises the bound of records not yet taken from
       17 to 21. The bench's reference model follows it.
     - CI's equivalence step, EQUIVALENT in 45 s on the stitched netlist at
       commit d65586e, which 53147ab keeps byte for byte. With a 5 s budget
       it is INCONCLUSIVE and fails
   * - 41
     - On the routed layout of d65586e the memory tree's delay chain had
       stopped at four buffers, because its count was rounded down (294.4 ps
       at the tree against a target of 315 ps). The event port registers
       were clocked 284.7 to 287.7 ps after the clk_mem port at SS, 64.9 ps
       before the mean arrival of clk_mem's port registers in replay
       (349.6 ps), against a window of 62.5 ps.
     - serious
     - Fixed in two steps. The count of delay buffers is rounded to the
       nearest, so the chain passes the target by at most half a step. On
       53147ab five BUFx4 gave 316.2 ps at the tree, and sign-off, which
       reads arrivals without derates, still put the event port registers
       66.5 ps before the mean (run 14). The target is now 330 ps in BUFx2
       steps: on 0dd43da eight buffers give 331.8 ps, sign-off reads
       52.1 ps against a mean of 353.9 ps, and the FIFO macro is 346.5 ps
       from the port (specification, section 17).
     - Sign-off's clock check (port skew) in run 15, passed; own checks
       clock_trees_live and clock_trees_replay

5 Review of the Release 1.1 Change
==================================

The change of release 1.1 (the HASH_SEED rules of the interface, section 8)
was read by a reviewer who had no part in it, with the requirements, the
interface and the planned change, before any layout work. The reviewer
worked the cases cycle by cycle through the ordering checker, the
invalidation engine's pass and the clearing pass, and ran nothing. Findings
42 to 47 are faults of the planned change, 48 to 50 faults of its rule, and
51 and 52 faults of release 1.0 that the reading found on the way. The
directed rounds of the bench (+test=cases, which runs the seed-write rounds)
name their case in their failure messages.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 42
     - An invalidation completes early, and its pass ends its round on a
       row holding a covered read just before the write (the row's last
       compare one cycle before the clear, or in its first cycle). The clear
       drops that row's late decision, and the planned flush no longer
       counted the invalidation as marking, so the read got no E_ORDER.
     - serious
     - Fixed. The flush counts a completed invalidation that was marking in
       the cycle before the clear as well (a copy of the marking bits one
       cycle old).
     - Round "a, write N cycles after the request", N = 508 to 524: every
       covered read gets one E_ORDER and never none; 508 to 514 fail on 1.0
   * - 43
     - The same case for an invalidation that is still open: the seed ITags
       of release 1.0 left out a range whose round ended in the cycle before
       the clear, so a covered read on its last row got no E_ORDER at its
       later completion.
     - serious
     - Mostly fixed in 1.1. Every read held at the write is reported at
       any later completion, so only a completion in the write's own
       header cycle still misses the read. Taking the ITags that were
       marking one cycle before the clear would close that too, but
       rebuilt 32 selects of 64 ranges each on the routed layout, so it
       was left out of the change.
     - The same sweep (the flush and later completions)
   * - 44
     - A read that carries an invalidation's ITag is reported at its early
       completion (late = 0), but was also made suspect, so a write before
       the end of the round reported it again (late = 1). The same double
       followed from rule B with an invalidation of page 0 and no PASID.
     - moderate
     - Fixed. A read that meets the closing ITags is not made suspect. With
       two early completions in one cycle, of which the read carries one,
       its late report for the other is order free.
     - Round "a, read that carried the ITag"
   * - 45
     - A late report from the pass is waiting when the flush reaches the
       same read, and the flush counted a lost record (E_LOST).
     - minor
     - Fixed. The flush passes over a read that has a late report waiting.
     - Not reached by a directed round (needs the last row's late decision
       in the flush's cycle)
   * - 46
     - A read in a higher slot of an early completion's own header cycle
       hits a row that the pass has passed (V_PASS). It is made suspect and
       is flushed, though it came after the completion.
     - minor
     - Not fixed. The checker does not see the completion's slot. The
       interface, section 8, makes the case order free.
     - The reference model accepts both outcomes
   * - 47
     - A read waits for the pass only because of a completion whose round
       has ended, and is flushed whenever another completed invalidation is
       still marking at the write.
     - minor
     - Not fixed. The interface, section 8, states when a read waits and
       makes the case order free.
     - Probe +test=seed_behind (not in the bench list, because it depends
       on the pass speed)
   * - 48
     - The flush replaced the number of a late mark that the pass made in
       the same cycle, so that read's record named another ITag.
     - minor
     - Fixed. The pass's number is kept, and the flush then uses it.
     - Not reached by a directed round
   * - 49
     - The planned rule B gave held reads the ITag of each new
       invalidation through the large table's report, which reaches the
       checker six cycles after the request. An invalidation whose last
       completion came within five cycles of its request was reported for
       no held read. Reads on large translations that are not held at a
       write have the same limit in release 1.0.
     - moderate
     - Fixed. A read held at a write is reported at the completion itself,
       whenever the invalidation was requested, with no further mask
       registers in the checker. A large read outside a write is reported
       from a gap of one cycle, because the large table covers at the
       engine's acceptance and reports to the checker four cycles later
       with the request's ITag (specification, section 6).
     - Probe +test=seed_limit: every gap from 1 to 7 cycles gives one
       record. fix_large_mark in the run +test=review,repairs_tables
   * - 50
     - Rule B has no end. A read whose completion never frees its entry (a
       completion taken as V_OTHER or V_BAD, say) is reported at every
       later completion.
     - moderate
     - Partly fixed. Every E_ORDER record of a read held at a write carries
       bit 53 (seed), so the trace shows which records were made without a
       range check. The read leaves the checker only when its last
       completion frees it or a read with its key replaces it, and its
       entry stays in use until its records have left.
     - Every seed-write round checks bit 53
   * - 51
     - Wording of the planned rule: it asked for the double of finding 44,
       gave no bound for the flush, named an internal number for the ITag,
       and did not say that only invalidations taken with a number count.
     - minor
     - Fixed in the interface, sections 5.5 and 8.
     - -
   * - 52
     - Release 1.0, without any HASH_SEED write: a record compared by the
       pass in cycle X0 whose invalidation's last completion comes in X0 to
       X0 + 2 gets its mark after the close, so the covered read gets no
       E_ORDER, and the mark stays in the read's mask until the ITag is
       used again.
     - serious
     - Fixed. The checker compares a close against the masks with the mark
       of its own cycle included, and the mask drops the closing ITags after
       the mark is added. A mark decided in the cycle of the completion has
       the closing ITags taken off and goes as a late mark, and the close
       then counts as early. A completion in the cycle of a round's last
       compare, or in the cycle after, keeps the unresolved window open
       until the lookups see the last rows (specification, section 7). The
       probe also found a verdict fault at the last record of a round, a
       write to a covered translation after the completion that got V_PASS,
       which the same window closes.
     - Probe +test=probe_mark_close, without +probe_last_row over
       completions 4 to 40 cycles after the request on row 10 and with it
       over 506 to 524 on the last row: every covered read one E_ORDER, none
       at the ITag's reuse, every write after the completion V_STALE or
       V_UNRESOLVED. The bench list runs both sweeps over the failing
       offsets and their neighbours (20 to 30 and 510 to 520) in the
       repairs_events group of the run +test=cases,repairs_events

6 Reading of the Release 1.0 Hand-off
=====================================

A reading of commit 4371772 and one ``make signoff`` on a clean checkout of
it (SIGNOFF PASS, record 23 of 23, all own checks passed) found the points
below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 53
     - A plain timing session on the hand-off views warns of several clocks
       on 20,663 register clock pins in live and replay.
     - minor
     - Explained and fixed. The warning comes from the check of clocks per
       register pin, which reads the clock network without the case
       analysis; the timer gave one clock on each of the 20,865 register
       clock pins. The view writer now also cuts, by set_disable_timing,
       each clock mux arc that the case analysis closes (one in live and
       replay, three in shift), and slack is unchanged.
     - A session on the hand-off netlist and each mode's SDC: no warning,
       one clock on each register pin (release record)
   * - 54
     - The README and the release note say that bc9579d is tagged v1.0, but
       the repository holds no tag.
     - minor
     - Fixed. Each release is named by its commit alone.
     - -
   * - 55
     - The README gives the workload power (155.2 mW, 106.4 mW in the
       macros) without its parts, against the 68 mW estimate.
     - minor
     - Fixed. The README and the release note give the parts of the same
       report, and what the comparison shows.
     - Power-only run 17
   * - 56
     - The record of run 03 speaks of a period "that the milestone allows".
     - minor
     - Fixed. It gives the slack against the specification's setup target.
     - -

7 Reading of the Repaired Design
================================

The repaired design (the checker's record groups, the violation queue, the
large table's named entries, the per-way shared bits and the leaf clock
gates) was read by a reviewer who had no part in it, with the requirements
and the interface. The reviewer worked cases cycle by cycle through the RTL
and confirmed each finding with a directed simulation. The directed cases
named below are in the repairs_events group, which runs in
+test=cases,repairs_events.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 57
     - Invalidation B (ITag 2) closes before its pass reaches read R, R
       completes, and the host reuses ITag 2 for invalidation C, which
       closes. The checker's early-close record was keyed by ITag, so C's
       close let R go, and B's pass then found nothing: the late E_ORDER
       that section 5.5 of the interface requires was lost. The same with a
       record that held two ITags.
     - serious
     - Fixed. The early-close records hold invalidation numbers, a late
       mark reports a read only from a record that holds its number, and
       held reads go only at a visit, at settle or at a flush.
     - +test=fix_itag_reuse_late (in the group)
   * - 58
     - A reset of either domain alone discarded the E_LOST records in the
       event FIFO with the counts they carried: 216 of 240 records
       delivered or counted after a memory reset, 56 of 160 after a core
       reset, against the interface's four.
     - moderate
     - Fixed. The FIFO holds one E_LOST record at a time, and its count
       is kept until the port is seen to take the record and is added back
       after a clear that discards it (finding 61).
     - +test=fix_reset_lost_records (group repairs_late)
   * - 59
     - During sustained drops an E_LOST record was picked in every cycle,
       so the violation queue and the checker's places were not served: 22
       of 240 violation records delivered while the FIFO held at most 19.
     - moderate
     - Fixed by the single E_LOST record of finding 58, which leaves about
       once per FIFO round trip.
     - +test=fix_lost_starving (in the group)
   * - 60
     - The reference model keeps no record groups of the checker, so a
       strict round with more than four closes in a group's drain time
       fails against a design that drops the fifth group as section 5.5
       allows.
     - minor (testbench)
     - Not modelled. Such rounds run count-only: records delivered and
       counted lost must equal those made.
     - fix_order_lost_count, rounds of six and eight closes

8 Simulation of the Repaired Design at Its Ports
================================================

The repaired design was simulated at its ports, at CAM_DEPTH 24 and 48,
against the interface. The faults found are listed below. Each has a
directed case, in the group repairs_late (run with cases and repairs_events)
or repairs_order (run with review and repairs_tables), that fails on the
design before its fix.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 61
     - 200 violation records with ev_ready low, then the E_LOST record
       (count 60) taken at the port and a reset of either domain 0 or 1
       cycles later: E_LOST counts of 136 to 138 in all, against 76. The
       formatter kept the record's count until the FIFO's report of its
       delivery had crossed into the core domain, and added it back at a
       reset in that window.
     - moderate
     - Fixed. The read side flips a toggle for every E_LOST record that
       the port delivers, and the formatter keeps the count until the
       toggle's report arrives. A count is added back only in the second
       ready cycle after a clear. The loss counts and both cross-domain
       reports are cleared only by both reset pins low at once.
     - +test=fix_reset_taken_lost
   * - 62
     - With five or more header cycles of early closes waiting, a read
       waiting for invalidation A was reported late for invalidation B,
       at whose close it had already completed. The checker kept the reads
       that wait for the pass in four early-close records and joined a
       fifth close to the fourth.
     - moderate
     - Fixed. Each entry keeps the numbers of the early closes at which
       its read was held, and a late mark reports a read only when it holds
       the mark's number.
     - +test=fix_early_close_many
   * - 63
     - Two invalidations covering one translation closed before their
       pass reached it, in one completion or a few cycles apart: one late
       E_ORDER record, for the lower number, and nothing counted. A visit
       of the pass carried one late number.
     - moderate
     - Fixed. The engine queues a record's other late numbers and sends
       one late mark for each, so every invalidation gets its own record.
       The lap that the queue then took is finding 70.
     - +test=fix_late_pair_visit
   * - 64
     - Two reads of one new key in one cycle on a full checker gave an
       E_CAM_REPLACED record, although the first read found the checker
       full and was not entered.
     - minor
     - Fixed. Reads of one key in one cycle replace each other in slot
       order only when the earlier one was placed.
     - +test=fix_full_same_key
   * - 65
     - A large translation shared by invalidations A and B stayed
       V_UNRESOLVED after B completed first and retired, until A
       completed. No retiring pass visits the large table.
     - moderate
     - Fixed. Each large entry keeps the numbers of every invalidation
       that covered it and turns stale once any of them is closed, which
       the interface allows from the close on.
     - +test=fix_large_retire_stale

9 Simulation of the Second Repairs at Their Ports
=================================================

The design of the second repairs was simulated at its ports, at CAM_DEPTH
24 and 48, against the interface. The faults found are listed below. Each
has a directed case in the group repairs_meet, run with review,
repairs_tables and repairs_order, that fails on the design before its fix.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 66
     - With the pass starting on row 0 of a read, invalidation B requested
       one to three cycles after A, and one completion of both: no E_ORDER
       record for B. The frame of row 0 had started before B was taken,
       and its visit let go of every early-close number of the reads on
       the row, B's too, so B's late mark at the end of its lap found no
       read waiting. With eight invalidations two a cycle, six were lost.
     - moderate
     - Fixed. A visit whose frame started before a number that is now
       marking or closed, or that was taken up to a cycle after the frame's
       last compare, is left out, so the reads keep their numbers until
       the next visit of the row or settle.
     - +test=fix_pass_row_meet
   * - 67
     - One completion closing two ITags that a held read carries gave one
       E_ORDER record, for the lower ITag.
     - moderate
     - Fixed. The read keeps its other closing ITags in its mask and is
       reported for the next one in each following cycle.
     - +test=fix_close_two_itags
   * - 68
     - A read carrying one closing ITag, while another invalidation of the
       same completion had not yet reached its translation, got one record
       and no late record for the other. The checker held a read for the
       pass only when it carried none of the closing ITags.
     - moderate
     - Fixed. A read is held whenever it lacks one of the closing ITags.
     - +test=fix_close_mixed_late
   * - 69
     - A fill into the set of a held read whose invalidation had closed
       before the pass reached it: the read was reported late twice for one
       ITag, about ten cycles apart. The fill frame made late marks for the
       other record of its row, which the pass made again.
     - moderate
     - Fixed. A fill frame decides only the record that it merges. The
       other record of the row is left to the pass.
     - +test=fix_fill_late_once
   * - 70
     - Eight invalidations of one range, closed before their pass, over
       translations with reads held on every fifth: the first record of the
       last read was taken 1,086 cycles after the requests. With 24 such
       invalidations and fills every 30 cycles, a write 1,042 cycles after
       the requests got V_UNRESOLVED. The pass stopped while three records
       or two visits waited in the queue of late numbers, and fills while
       three records waited.
     - moderate
     - Fixed for these cases. Only records that the checker holds a read
       on are queued, pass frames stop only while four records wait, fill
       frames while five, and a full visit queue leaves a visit out. A
       burst of more translations with held reads, each late for several
       invalidations, could still stop the pass (finding 74).
     - +test=fix_lap_bound

10 Simulation of the Third Repairs at Their Ports
=================================================

The design of the third repairs was simulated at its ports, at CAM_DEPTH 24
and 48, against the interface. The faults found are listed below. Each has a
directed case in the group repairs_fourth, run with cases, repairs_events and
repairs_late, that fails on the design before its fix.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 71
     - A read looked up one or two cycles before one completion that closed
       two covering invalidations before the pass reached it: one late
       E_ORDER record, for the lower ITag, and none for the other, uncounted.
       The engine queued the further late number only when the checker held
       a read on the translation at the decision, before that read had been
       entered.
     - serious
     - Fixed. Lookups at R3 on the record's set and at R4 and R5 on its way
       count as held reads.
     - +test=fix_late_two_itags_inflight
   * - 72
     - A translated request in a lower slot than an invalidation completion
       of the same cycle got V_UNRESOLVED instead of V_PASS, and a read in
       that slot was not tracked and gave no E_ORDER record. The unresolved
       window of the completion's own cycle held for every slot.
     - serious
     - Fixed. In its own cycle the window of a completion holds only for
       the slots above it.
     - +test=fix_window_slot_order
   * - 73
     - A refused fill that rewrote the way of a held read whose invalidation
       had closed before the pass got there: the read was reported late
       twice for one ITag. The fill frame decided the read's own record and
       reported it late, and the pass reported it again.
     - serious
     - Fixed. Only pass frames make late reports.
     - +test=fix_refused_fill_once
   * - 74
     - 32 invalidations of one range, closed together before their pass,
       over 24 held reads: the first records of the last reads came 1,128
       cycles after the requests, a write 1,060 cycles after them got
       V_UNRESOLVED, and with fills every 30 cycles a fill was missed five
       cycles after its bound. Pass frames stopped while four records waited
       in the queue of further late numbers, and fill frames while five.
     - moderate
     - Fixed. Fill frames never stop for the queue. Records with the same
       numbers share one set of them in a queue of 24 records, the pass stops
       only while 20 records or two sets wait, and the checker keeps two
       groups for a first report on its way. Further records beyond the
       checker's groups are dropped and counted.
     - +test=fix_lap_many_late_a, +test=fix_lap_many_fills_b
