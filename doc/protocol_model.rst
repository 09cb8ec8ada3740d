.. ============================================================================
.. protocol_model.rst : Murphi models of the ATS ordering rules
.. ============================================================================

==============================
ats_tracer Protocol Models
==============================

1 Design
========

The ordering rules of ATS are checked in two Murphi models before the RTL of the
mirror, the invalidation engine and the ordering CAM. Both run under ``make model``
with rumur, outside CI. Each model holds the tracer's own tables next to a reference
that follows the ATS rules in link order, and every verdict and every ordering event
of the tracer is compared with that reference as it is produced.

``model/ats_messages.m`` treats each header as one atomic step: translation request
and completion, translated read and its completion, invalidation request and
completion, and one step of the circular pass. A header that reaches a table state
for which no rule is written stops the run with an error.

``model/ats_pipeline.m`` steps the lookup, pass and CAM pipeline one clock at a
time. The lookups of two device-to-host slots pass R1 to R5, the replica is read at
edge 2 and returns the old word for a row written on that edge, the write queue
drains one entry a cycle, the pass works in two-cycle frames, and the CAM is
written at R5.

2 Sizes
=======

Both models are run at the smallest size at which requests collide. The sizes are
listed below.

.. list-table::
   :header-rows: 1

   * - Item
     - Message model
     - Pipeline model
   * - Device-to-host slots
     - one header a step
     - 2
   * - Pages, one a row of the index
     - 2
     - 2
   * - Tags
     - 2 (one for reads, one for translation requests)
     - 2 (slot s reads with tag s)
   * - ITags
     - 2
     - 1
   * - Invalidation numbers
     - 3
     - 2
   * - Invalidation requests in a run
     - 4
     - 2
   * - Reads and completions in a run
     - unbounded
     - 2 reads, 2 invalidation completions
   * - Ranges
     - page 0, page 1, both
     - page 0, page 1, both
   * - Completion counts
     - 1, and 2 for ITag 0
     - 1
   * - CAM depth
     - 2
     - 2
   * - Write queue depth
     - not modelled
     - 2

3 Properties
============

The properties are the same in both models.

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - Ownership
     - An open ITag owns exactly one number, no two open ITags share one, a pending
       way names a number in use, a lookup never holds a freed number, and the CAM
       holds one outstanding read per tag.
   * - Data
     - Every verdict equals the reference verdict. V_UNRESOLVED may stand for
       V_PASS or V_STALE, and V_UNTRACKED only where the tracer records its reason
       (evicted set, CAM full, no free number).
   * - Order
     - A read that was outstanding at a completion of an invalidation covering its
       translation gets exactly one E_ORDER record before its CAM entry is freed,
       and no other read gets one.
   * - Deadlock
     - A kept or suspect CAM entry waits on a closed number that has not yet
       retired its row, and the write queue never overflows. Rumur's own check
       finds no state without a successor.

4 Findings
==========

The models were first written as the plan reads, and the faults below were found.
Each is now a testbench case in ``tests/cases``.

.. list-table::
   :header-rows: 1

   * - Model
     - Failing case
     - Fix
     - Case
   * - messages
     - A translation requested after an invalidation arrived was marked pending by
       the pass and read as V_STALE after the completion.
     - Fills into the range of a number in use are dropped (section 5).
     - model_fresh_fill_marked
   * - messages
     - A translation requested before an invalidation and completed after it was
       mirrored valid. A read with it completed without an E_ORDER record.
     - Same rule.
     - model_fill_before_invalidation
   * - messages
     - An entry covered by two open invalidations kept one number, and the later
       completion left it passing.
     - Shared numbers (section 5).
     - model_double_cover
   * - messages
     - With no free number the request was untracked, but its completion was
       reported as V_UNEXPECTED_INV.
     - One untracked flag per ITag.
     - model_numbers_exhausted
   * - messages
     - After an early completion the read completed before the pass reached its
       row, and its ordering violation was lost.
     - Suspect entries are kept until the pass (section 5).
     - model_early_completion_read_done
   * - messages
     - A dropped fill left the record dead, the pass skipped the row, and a read on
       it missed the ITag bit.
     - The pass marks the CAM reads of every covered row, live or not.
     - model_dropped_fill_hides_read
   * - pipeline
     - A read in a higher slot of the completion's cycle hit an unmarked valid
       entry and passed.
     - The unresolved window includes a completion in a lower slot.
     - model_same_cycle_unresolved
   * - pipeline
     - A marking write left the queue on the edge at which the lookup sampled the
       replica, so neither saw it.
     - R4 searches the writes of the last two edges too.
     - model_write_queue_history
   * - pipeline
     - A completion looked up its ITag at R3 and closed the number of a request
       that arrived one cycle later.
     - Requests take their number at R3 (section 5).
     - model_itag_reuse_stage
   * - pipeline
     - A covered read was still in the pipeline when an early completion closed
       its number, so it was neither in the CAM nor suspect.
     - In-flight reads on unmarked rows are made suspect.
     - model_early_completion_in_flight
   * - pipeline
     - The pass freed a number while its last stale write was still queued, so the
       replica held a way pending with a free number.
     - A number is freed only when no replica way, queued write or write-back of
       the frame is pending with it.
     - model_number_freed_before_drain
   * - pipeline
     - A suspect read was written into the CAM after the pass had retired its row,
       and its entry was never freed.
     - The pass also resolves the suspect read that is about to be inserted.
     - model_suspect_after_retire

5 Decisions
===========

The following rules are part of the specification of the mirror, the engine and
the CAM. The models check them as written here.

5.1 Fills
---------

A translation completion whose untranslated page lies in the range of any
invalidation number in use (being marked, or closed and not yet retired) is not
mirrored. The way that holds the page, if any, is written invalid, the set's evicted
flag is set, and the fill is counted as untracked, so later reads of the page get
V_UNTRACKED. The same holds for a fill whose request was seen before a number that
has since been freed. For this the tracker entry keeps the value of a 12-bit count
of freed numbers at the request. Because of this rule, every live record inside a
range in use is older than that invalidation, and the pass needs no record age.

A large translation follows the same rule with its whole untranslated range in
place of the page. It is not mirrored when that range overlaps a range in use, and
the large table then counts as having lost an entry. The models do not hold large
translations (section 6), so this rule is checked by the testbench alone.

5.2 Marking and retiring
------------------------

The pass sets the ITag bit of CAM reads on every row that a marking range covers,
whether or not the record is still live. A live valid record is written pending
with the number. A record that is already pending keeps its number, and that number
is flagged shared (one flop a number). A lookup that hits a pending entry whose
number is shared gets V_UNRESOLVED and is not tracked, until the number closes and
the entry reads V_STALE. After closing, the pass writes stale every live record in
the range of the closed number, not only those pending with it. A number is freed
when the pass has visited every row since its closing.

5.3 Completions and the unresolved window
-----------------------------------------

Invalidation requests take their number at R3, the stage at which completions look
up their ITags. In one cycle, completions are applied before requests. A request
that finds no free number sets the ITag's untracked flag and gets V_UNTRACKED, and
its completion gets V_UNTRACKED and clears the flag. An ITag closes at the
completion that reaches the completion count of its first completion. The earlier
ones change nothing but the count, and the ITag stays outstanding, so a request
that reuses it gets V_ITAG_REUSE. The unresolved window covers a
valid or pending hit on a row that a closed number has not yet marked, including a
number closed by a completion in a lower slot of the same cycle.

5.4 Ordering CAM
----------------

A completion reports at once every CAM entry whose mask holds one of its ITags. Two
bypasses cover reads in flight. A read that resolved pending on the closing number
in an earlier cycle, or in a lower slot of the same cycle, is reported when it is
inserted. A read in flight on a row that the pass marks takes the ITag at insert.
At an early completion, every entry and every read in flight on a row that the
closing number has not marked is flagged suspect (one bit an entry). A suspect
entry whose read completes is kept, without its mask, until the pass reaches its
row. The pass then writes one E_ORDER record with late = 1 if a closed, unmarked
range covers the row, and frees kept entries. The pass also resolves a suspect read that
is inserted in the same cycle. A read is reported at most once (one bit an entry).
A read replaced by a new read with its tag is freed at once, because its completion
was not seen. A read that gets V_UNRESOLVED is not tracked, so no E_ORDER record is
written for it.

5.5 Write queue and number release
----------------------------------

The replica returns the old word for a row written on the sampling edge, so R4
searches each half's write queue and the writes of the last two edges. A closed
number is freed only when the pass has visited every row since its closing and no
replica way, queued write or write-back of the current frame is pending with it.

6 What the models leave out
===========================

The models leave out the following, to stay under five minutes or because another
check covers it.

* Large translations, PASIDs, write permission, split completions and completion
  status are not modelled. The tracker is one tag-valid bit a tag, and a
  translation request on an outstanding tag is not sent.
* Set conflicts and eviction are not modelled, because each page has its own row.
* The message model sends reads of page 0 only, and translation requests of page 0
  only. Page 1 serves as the row that a range may leave out.
* The pipeline model has one ITag, reads of page 0 only, no fills, no read
  replacement and one read in flight per slot. Host-to-device headers use one
  slot. A run has at most two invalidation requests, two invalidation completions
  and two reads, which keeps it under five minutes.
* Deadlock is checked by invariants rather than by a liveness property, whose
  proof alone took longer than five minutes. A kept or suspect CAM entry must wait
  on a closed number that has not yet retired its row, and in the message model a
  closed number must have a row left. Because the pass runs while any number is in
  use, every entry and number is then freed within one round.
* Setting ``BYPASS`` to false in ``ats_pipeline.m`` gives the pipeline as the plan
  first read, and the run fails with the counterexamples of section 4.
* A fill whose request spans more than 4,096 number frees can alias the 12-bit
  count. This is not modelled.
* A read kept as suspect may get one false late report when a second invalidation,
  which covers it, completes early after the read has completed. The reference
  accepts this case and counts it as a known imprecision.
* Coverage of an invalidation that found no free number is lost, and reads that it
  made stale can pass.
* Neither model has a HASH_SEED write or a clearing pass, so the rules of release
  1.1 for reads across a write (interface, section 8) are checked by the
  testbench's directed rounds and reference model alone.

7 Results
=========

The results of ``make model`` on the models as they stand since commit f672634 are
listed below (4 threads, rumur 2025.02.02, -O2 -mcx16). The message model's row is
of one run at f672634, which added completion counts. The pipeline model has not
changed since commit 533b296, and its time is the range of two runs there on a
shared machine. It passed again in 52 s at f672634. Both models fail within a second
on the plan as first written. The message model also fails within a second (233
states, verdict differs from the reference) when the tracer closes an ITag at its
first completion.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ats_messages
     - 21,959,616
     - 159,701,456
     - 196 s
     - pass
   * - ats_pipeline
     - 5,277,211
     - 16,928,736
     - 99 to 243 s
     - pass
