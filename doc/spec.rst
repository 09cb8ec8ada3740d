.. ============================================================================
.. spec.rst : specification of the ATS translation tracer
.. ============================================================================

==================================
ats_tracer Specification
==================================

1 Design
========

The tracer watches the ATS traffic of one PCIe Gen5 x16 link and keeps a copy
of the device's translation cache. Every header that enters one of its six
slots gets a verdict after a fixed latency of six cycles, and notable findings
leave as 64-bit event records. The block is one flat level, ``ats_tracer``, in
ASAP7, closed at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C) and checked
for hold at the fast corner. It was planned at the requirement's 50,000
cells and held 137,512 standard cells after synthesis in run 15 (0dd43da),
beside 14 SRAM macros. What is seen at its ports and registers is specified
in ats_tracer Ports, Records and Registers. This document covers how the
block is built.

Headers arrive on the west edge and flow east through classification, the
mirror lookups and the ordering checks, and verdicts and records leave on the
east edge. Each mirror replica sits beside its device-to-host slot, because
that slot reads it in every cycle. The request tracker sits on the north edge
beside the host-to-device slots, because their completions read it.

2 Data Flow
===========

A header in slot k is registered at the west edge (R1) and classified, filtered
and hashed in the next stage. A translation request writes its entry into the
tracker bank chosen by tag[1:0]. A completion from the host reads that bank,
and a successful translation completion sends a fill to the mirror. The fill
is written into all eight replica halves through their write queues and its
untranslated record into the untranslated index. A translated request in
slot k reads replica k, compares the four ways of its set and searches the
large-translation table, and its state is resolved against the write queues,
the closed invalidations and the completions in lower slots. The verdict unit
merges the results of the tracker, the mirror and the engine into one code per
slot, and a translated read that passes is entered into the ordering checker.

Invalidation requests are taken by the engine, which maps each ITag to an
internal invalidation number and marks the covered entries pending during its
circular pass over the index. The last invalidation completion of an ITag
closes it at once. The closed set reaches every checker entry and the state
resolve of all four lookups in the next cycle. Event records from every unit are merged into
the event FIFO, which is read on the memory clock.

3 Units and Size
================

The units and their planned sizes are listed below. Each estimate is counted
from the unit's state and ports.

=======================================  ======================================  ========  ===============
Unit                                     Modules                                 Estimate  Run 01
=======================================  ======================================  ========  ===============
Ingest and configuration                 ``ingest``, ``slot_decoder`` (6),       4,000     4,978
                                         ``config_regs``
Request tracker                          ``req_tracker``                         9,000     15,331
Mirror, lookups and large table          ``mirror``, ``mirror_lookup`` (4),      10,500    18,495
                                         ``large_table``
Invalidation engine                      ``inv_engine``                          8,000     35,234
Ordering checker                         ``order_cam``                           11,000    24,328
Verdict merge                            ``verdict``                             1,500     3,366
Event formatter, FIFO and port           ``event_fmt``, ``event_fifo``,          4,500     3,798
                                         ``event_port``
Clocking and resets                      ``clk_mux``, ``clk_gate``,              300       148
                                         ``sync_2ff``, ``reset_sync``
Buffers, ties and top-level glue                                                 5,000     2,714
Total                                    ``ats_tracer``                          53,800    108,421
=======================================  ======================================  ========  ===============

The basis of each estimate is as follows.

=======================================  =================================================================
Unit                                     Basis
=======================================  =================================================================
Ingest and configuration                 six 145-bit port registers, six decoders with a 16-bit filter
                                         compare, four set hashes, the R2 slot records
Request tracker                          1,024 tag-valid flops with one set and one clear port per bank,
                                         a 4-deep completion queue, a 4-deep request buffer per bank
Mirror, lookups and large table          four 4-way tag compares, 4-deep write queues searched at R4
                                         (eight in the estimate, two in the RTL), eight large entries
                                         searched by four slots, 128 lost-entry flags and round-robin
                                         pointers
Invalidation engine                      32 invalidations of about 100 bits, one range comparator each,
                                         a free list of 61 numbers, the pass control
Ordering checker                         32 entries at about 350 cells (requester, tag, entry, 32-bit mask,
                                         searches by requester and tag and by entry)
Event formatter, FIFO and port           a 16-record violation queue, seven holding entries, drop
                                         counters, Gray pointers and synchronizers
=======================================  =================================================================

``CAM_DEPTH`` moves size most, by about 350 cells an entry, within its accepted
range of 24 to 48. Cells are counted at the first synthesis, and ``CAM_DEPTH``
is then set within that range to come nearest the requirement's 50,000 cells.
If the count is still off, the planned size is corrected. The design is
neither padded nor cut.

The last column of the first table comes from run 01 (commit babdf52), the
first synthesis of the whole RTL with the hierarchy kept, at ``CAM_DEPTH`` =
32, at the slow corner with the flow's own settings. The flat netlist of the
same RTL held 108,210 cells in that run, about twice the estimate. The engine
and the checker differ most. The engine keeps a second bank of 32 range
comparators for the check of fills against open ranges (section 7), and the
per-slot fan-out of closed numbers. The checker costs about 760 cells an
entry, since every entry compares its requester and tag against four inserts
and two completions in each cycle. ``CAM_DEPTH`` is therefore set to 24, the
end of its range nearest 50,000, which saves about 6,000 cells. The planned
size is corrected to about 100,000 cells, and the outline in section 15 is
computed from the synthesized netlist.

The estimate holds about 15,000 flip-flops. As scan flops (SDFHx1, 0.365 um2)
they take 5,500 um2, and the remaining 39,000 cells at an average of
0.075 um2 take 2,900 um2. Before the scan swap (DFFHQNx1, 0.292 um2) the same
design is about 7,300 um2 of cells, which is 10% above the 6,600 um2 that the
outline below starts from. The outline is therefore recomputed from the first
synthesis, as section 15 says. The scan swap adds about 1,100 um2 after the
outline is fixed, which raises the utilization by about 3.5 points.

4 Pipeline
==========

Every header passes the registers below, whatever its kind, so that every
verdict leaves at L = 6. The limit is 8, set by the trigger block's stop
window.

========  ====  ========================================================================
Register  Edge  Work before it
========  ====  ========================================================================
R1        1     port registers, on the ungated trunk
R2        2     classify, filter, hash the translated page, and replica k registers its read
                address from R1 at this edge
R3        3     replica read data, tag compare over four ways, large-table search,
                tracker bank read
R4        4     state resolve: write queues, closed invalidations, completions in lower
                slots of the same cycle
R5        5     verdict code, checker insert
R6        6     verdict output registers at the east edge
========  ====  ========================================================================

Every unit that contributes to a verdict presents its per-slot result in the
cycle in which the header sits in R4. The verdict unit registers the code at
edge 5 and drives the port from edge 6.

5 Request Tracker
=================

Outstanding translation requests are held by tag in four fakeram_256x128
banks. The bank is tag[1:0] and the row tag[9:2]. An entry holds the
untranslated page, the PASID and its valid bit and the count of freed
numbers at the request (section 7). The mirrored write permission comes from
the completion's W bit alone. Tag-valid bits are kept in flops, 256 per
bank, so that tag reuse and completions are decided within L without waiting
for the macro.

Each bank takes one translation request and one completion per cycle.
Completion reads have priority at the macro. A request is written through a
4-deep request buffer that completions search. A tag is cleared by the last
completion of its request, found from the byte count. The mirror fill follows
the tracker read and is off the verdict path.

Completions that need a fill wait in one 4-deep queue in the order of their
completions, slot 4 before slot 5 in a cycle, and leave it in that order, so
the mirror takes the fills in completion order whatever their banks. In each
cycle the oldest completion reads its bank, and the next one too when its
bank is another. A completion whose row is still in the request buffer waits
until that write has drained, and the completions behind it wait as well. A
completion that finds the queue full is dropped, which can happen only behind
four fills that have not yet reached the mirror, and the mirror marks its set
as having lost an entry.

6 Mirror and Large Table
========================

The mirror is a 512-entry, 4-way copy of the device TLB indexed by
translated page. It is replicated once per device-to-host slot. Replica k
consists of two fakeregfile_128x64 halves, with half a holding ways 0 and 1
and half b ways 2 and 3 of each of the 128 sets. A way entry is 32 bits:
the tag (page bits [31:7]), a write-permission bit and a 6-bit state
(invalid, valid, stale, or pending with an invalidation number from 0 to 60).
The macro's write mask lets the state field of one way be written without a
read and without touching the permission bit.

The untranslated index (u_uindex, one fakeram_256x128) holds the 64-bit
untranslated record of each entry, two records to a row, at row entry / 2.
A record holds the untranslated page (address bits [47:12]), the PASID and its
valid bit, a live bit and the entry's invalidation number (63 when none). The
fakeram has no write mask, so writing one record is a read and a write of its
row.

A fill rewrites the way of its own translation, which is matched by the tag
and by the untranslated page and PASID of the index record. Two untranslated
pages that translate to one page therefore take a way each, and a lookup
judges every way whose tag matches (ats_tracer Ports, Records and Registers,
section 5.4). A replica way holds no source, so a fill whose tag is already in
the set is held in the allocation stage while the engine reads the index row
of each half that holds such a way. The engine compares both records of the
row with the fill's untranslated page and PASID and returns a match bit for
each. Only fills write the source fields of a record, and the mirror presents
a new fill only while its probe and allocation stages are empty, so the answer
stays true until the fill chooses its way. This limits the mirror to one fill
every three cycles, and the engine takes at most one a frame in any case.

Each lookup judges every way of the page and every large-table entry that
holds it at R3, each hit alone, and takes the best verdict, in the order
V_PASS, V_UNRESOLVED, V_NO_PERMISSION, V_STALE. A live way is valid, or
pending on a number that is not closed. A read that passes is entered on its
lowest passing way, else on its lowest passing large-table entry. A read that
two or more live ways could serve keeps its verdict but is not entered into
the checker and is counted as untracked, and it names no way for a fill.

The state of a way holds one number, and a second open number that covers the
record only sets the way's shared bit, one of 512 flops in the engine that
the lookups read beside the evicted flags. The bit is written with the way's
state when the record turns pending, and is read only while the way is
pending, so it belongs to the translation and not to the number. When the
second number closes first, the way therefore stays pending on the first and
live until the second number's retiring lap writes the record stale. In the
same way a covered record that is still valid when its number closes stays
live until the pass writes it stale. The interface gives both as a window,
from the close to the retirement, in which the way may count as live or not.

A fill that replaces a live way makes invalid every other way of the set with
the replaced way's tag, and a refused fill, or one that finds every way
named, makes invalid every way with its own tag. The fill's way and all of its
kills enter the write queues in one cycle, one item for each way, so a lookup
sees the set either before or after the fill. Each kill is also a record
write in the engine that clears the live bit and the number and keeps the
source, so that the pass still finds the reads that name the way. The engine
takes these writes one a cycle, and waits rather than losing one. Until the
engine has taken a kill, state updates of that way are kept out of the write
queues, because the pass may still find its record live.

Apart from the way of its own translation, which it rewrites, a fill never
takes a way that a tracked read names, in the checker or between its lookup
and its insert, so a checker entry always names the translation that its
read used. A translated write never enters the checker, so it names no way.
The victim choice masks the named ways, and a fill that finds every way named
is refused and counted as untracked.

The checker reports the ways of the fill's set that its entries and its
inserts name, and the mirror adds the reads in its R4 registers, in the cycle
in which the fill reads its set. Reads that read the replicas in the three
cycles up to the fill's choice of way reach the checker after that choice. One
of them whose way the fill has taken from another page is not entered and is
counted as untracked, so that no checker entry names a refilled way.

A fill reaches the allocation stage six cycles after its translation
completion is at R2: three for the tracker read, then the fill buffer, the
replica probe and the choice. The engine starts a source read only at the
start of a frame, and the read counts as a yielded frame, so the pass keeps
its bound (section 7). The longest hold, with ways of the page in both halves
while a pass runs, is derived below.

=================================================================  ======
Step of the hold                                                   Cycles
=================================================================  ======
Request registered in the mirror                                   1
Wait for the next frame start that the pass yields                 3
Row read, row register, compare and match register                 3
Second row, one yielded frame later                                4
Choice of way after the last answer                                1
Total                                                              12
=================================================================  ======

For the choice a way pending on a closed number counts as stale. The closed
bit of each held way and the tag compares between the ways are registered a
cycle ahead of the choice, so a small fill chooses at the earliest in its
second cycle in the allocation stage, which is within the bound below.

The fill is written to the queue in the cycle of its choice, and a lookup
whose R2 stage is in the next cycle sees it. A translated request 6 + 12 + 1 =
19 cycles after its translation completion therefore sees the fill, which is
the bound that the interface gives (ats_tracer Ports, Records and Registers,
section 5.4). It holds for a fill that finds the probe and allocation stages
empty and the engine's fill buffer free.

The engine's fill buffer holds two entries, a head and a tail, and every fill
and every kill of the mirror takes one. A fill that has chosen its way waits
in the allocation stage until the tail is free and both write queues have
room for two items, and is never dropped there. The named ways and the set's
state are taken afresh in every cycle of that wait, as during the hold, so
the wait changes no choice that the interface fixes. Without the wait, a fill
that found the tail taken by the kills of the fill ahead of it would be
dropped, even 8 or more cycles after that fill.

Fills are taken one at a time, so a fill that comes while an earlier one is
in the stages waits for it. Let the earlier fill commit in cycle c and make k
other ways invalid (at most 3). The engine buffer then holds at most one
older entry, at its head since cycle c or before, and the earlier fill.
Before the next fill can commit, all but the last of these k + 2 entries
must leave, k + 1 departures, and the next fill may need its two source
reads. A departure takes a frame that the pass yields, which comes at most
every other frame, and a departure on the row of a write of the two frames
before it waits one frame more, so each departure comes within three frames
of the one before. Source reads go ahead of departures. The longest cases,
with a pass running, are derived below.

=========================================================  ========  ========
Step after the earlier fill's commit in cycle c            No hold   Hold
=========================================================  ========  ========
Alignment to the next frame start                          1         1
k + 1 departures, three frames each, the last one started  6k + 4
Head left and the tail free                                2
Earlier fill done, k departures                                      6k
Next fill presented, probed, in the allocation stage                 3
Hold of the next fill (table above)                                  12
Last departure after the second source read, tail free               2
Total, to the next fill's commit                           6k + 7    6k + 18
=========================================================  ========  ========

Without a hold the next fill reaches its choice, four cycles after the
earlier fill is done, before the last departure, so the departures alone set
its commit. A lookup sees the next fill in the cycle after its commit and the
earlier one from c + 1, so the next fill is seen at most 6k + 8 or 6k + 19
cycles after the earlier one. The interface allows 6k + 9 and 6k + 21, a
cycle or two for a write queue that is full, and counts from the earlier
fill's own bound rather than from its commit (ats_tracer Ports, Records and
Registers, section 5.4). A refused fill's kills count in the same way, with
k one less than the ways it makes invalid. The earlier fill leaves the stages
once its last kill has a place in the engine buffer, at most 6k + 1 cycles
after its commit.

The mirror's input buffer holds two fills besides the one in the stages. A
fill that arrives when both are taken is dropped and counted as untracked,
and its set has lost an entry. This can happen only while three earlier
fills have not left the stages, so the interface gives it as a window of the
fill bounds. The loss cannot be avoided by a deeper buffer, because a fill
with three kills costs the engine four writes, and a running pass leaves it
one frame in two, a write every four cycles, apart from writes that merge
into the pass's own frame.

Fills and invalidation updates write all eight replica halves through two
4-deep write queues, one for the a halves and one for the b halves, because
the four replicas of a half take the same writes. The lookups search these
queues at R4, so a write is seen before it reaches the macro. A fill waits
until both queues have room for two items. Translations larger than 4 KiB go to an
8-entry large-translation table in flops, which all four lookups search and
which compares every new invalidation range itself. A large fill is checked
against the ranges in use as a small one is (section 7).

The table covers its entries in the cycle in which the engine accepts an
invalidation (R2 of the request), so a request of the next header cycle
sees the entry pending, or shared when a second invalidation covers it. A
stale entry keeps its state but is still reported, because a read held on
it is outstanding at the new close. Each entry keeps the set of numbers that
have covered it, written at the cover and at the fill, and a live entry is
written stale two cycles after any of them is closed, as a retiring lap does
for a record. An entry shared by two invalidations is therefore stale soon
after either of them completes. The report reaches the checker four
cycles after the cover with the request's ITag, after the reads of the
request's own header cycle have been entered and a cycle ahead of the
earliest close. Every entry that holds a page is reported to the lookups,
which judge each one beside the mirror ways. The table registers each
entry's close once for all four lookups, so that a lookup decodes only the
closes of lower slots of its own cycle.

Entries are replaced in round-robin order. The victim is the first entry
from the pointer on that no read names, found by two lowest-bit picks on the
pointer kept as a mask, and the pointer moves to the entry after it. The
named entries are those that checker entries in use name (large_named) and
those named by reads still on their way to the checker. A fill that finds all
eight named is refused, counted as untracked, and marks the table as having
lost an entry. A read that looked its entry up too late to be seen by the
fill that takes the entry is counted as untracked.

7 Invalidation Engine
=====================

The engine holds 32 outstanding invalidations in flops, one per ITag, and
maps each ITag on arrival to an internal invalidation number from a free list
of 61. A number is freed only once its entries are stale, so the host can
reuse an ITag as soon as it has the completion.

One circular pass serves every invalidation. It works in two-cycle frames,
reading an index row and writing it back, and compares each record against
every range being marked and every number being closed. A covered live record
is written pending with its number, in the index and in all eight replica
halves, and the ordering checker is searched by entry number to set the ITag
bit of outstanding reads on it. A record whose number is closed is written
stale and its live bit is cleared. Fills merge into the write-back of their
row or take a frame of their own. The mirror's source reads take a frame
without a write-back, ahead of fill frames. The pass yields at most every
other frame to fills and source reads, so 256 rows take at most 1,024 cycles
and an invalidation is fully marked within 1,024 cycles of its arrival.

A closed number stays in the pass until it is freed, so its retiring lap
writes stale every live record in its range, including one pending on
another number. A fill that an unretired range covers is refused. The mirror
then writes every way of its page invalid and the engine clears the live bit
of each record, so that no later frame can make the way stale again. Dead records are
compared too, because outstanding reads may still name such a way, but only
the checker is searched for them.

A fill whose request is older than a free of any number is refused in the
same way, because that invalidation may have covered the fill's page while
its range was open and can no longer mark it. The engine counts the edges at
which it frees numbers in 12 bits (freed_count), the tracker keeps the
count's value with each translation request, and a fill is refused when the
kept value differs from the count in the cycle in which the mirror probes the
fill's set. The engine compares the fill with the ranges in use in that same
cycle, so a number is seen either as in use or as freed. The count does not
tell which number was freed, so any free refuses the fill, whatever the range
of that invalidation and whether it arrived before or after the request. The
clearing pass after a HASH_SEED write frees
every closed number and moves the count as well. A request that stays
outstanding across a multiple of 4,096 counted edges is mirrored.

A large fill passes the same two checks. The mirror announces it to the
engine in its probe cycle together with its range mask, and the engine widens
each range comparison by the fill's own free page bits, so the fill is refused when
its range and a range in use agree above the wider of the two sizes and the
PASIDs match. A refused large fill is not written and marks the large table as
having lost an entry. The table is written in the cycle after the check and
covers its entries in the cycle in which the engine accepts an invalidation,
so an invalidation accepted in the fill's cycle or in the cycle before finds
no live entry to cover. The table therefore compares the fill with those
ranges and writes it pending on the first one that covers it, the older
first, shared when two do. Every live large entry is then older than each range in use that
overlaps it, which is the rule that small fills keep.

A function may answer an invalidation with several completions, one on each
traffic class that it uses, and each completion carries their number (PCI
Express Base Specification, Address Translation Services, Invalidate
Completion Message). The engine therefore keeps beside each ITag the number
of completions still due, which the first completion that names the ITag
sets from its count (0 stands for 8). Only the completion that brings it to
zero closes the ITag, searches the checker and starts the retiring pass.
Earlier completions leave the range open.

The last invalidation completion closes its ITags at once. When it arrives
before the pass has marked the whole range, the pass goes on and writes the
remaining covered records stale directly. Until the pass has come round to
the invalidation's start row, a lookup that hits a valid entry on a row ahead
of the pass gets V_UNRESOLVED, and a read that the pass finds outstanding on a
covered entry is reported as a late ordering violation. Reads on rows ahead
of the pass are held in the checker until the pass reaches them, even if they
complete in the meantime. In the completion's own header cycle the window
holds only for the lookups of slots above the one that closed the
invalidation, because lower slots come first in link order. The engine
registers the window of older closes and, for each slot, that of the closes
of lower slots.

A record's mark reaches the checker four cycles after its update, so that the
reads that looked up the old state are entered first, and the close of a
completion reaches it at R6. A completion in the cycle after the decision
meets the mark in the checker's cycle of the close, and the close then
compares the masks with that mark included. A completion in the cycle of the
decision would meet the mark a cycle too late, so the engine takes the
closing ITags off that mark, sends it as a late mark and counts the close as
early. A completion in the cycle that compares the last record of a lap finds
the marking over, but that record's decision is late for it, so this close
counts as early too. The last rows of a lap are seen by the lookups three
cycles after their compare, so a completion in the cycle of the lap's last
compare, or in the cycle after, keeps the unresolved window open until then.

A fill frame decides only the record that it merges and makes no late
report. The other record of its row is left to the pass, which reaches it
once in each invalidation's lap, and only the pass's visit lets the reads
that wait for it go, so a late report from a fill frame, also for a refused
fill that rewrites the read's own way, would come a second time.

A record can be late for several invalidations in one visit, when more than
one range that covers it closed before the pass got there or closed in the
cycle of its decision. The checker takes one late number a mark, so the
record's own mark carries the lowest number. When the checker holds a read
on the record's translation, valid, waiting or still on its way in (a lookup
at R3 on the record's set, or at R4 or R5 on its way), the other numbers are
queued. The queue holds 24 records and six sets of numbers, because records
queued one after another with the same numbers share one set, as a burst of
invalidations over one range gives. It sends one number a cycle, lowest
first, in the cycles whose note carries no mark. While the queue holds
anything, and for eight cycles after it last moved, the pass gives up every
frame that it may yield, which keeps the lap within 1,024 cycles. Pass frames
stop only while 20 records or two sets wait, which leaves room for the frames
already started, and fill frames never stop for the queue. No number is
freed while the queue holds anything or a note from it is on the way, and a
number that is not freed stays closed until the next lap ends.

The checker's groups of records fill faster than the event port empties
them when many further numbers are sent. While the first late mark of
another record is in the last three stages before the checker, a further
number makes a group of its own only while fewer than two are held, and is
otherwise dropped and counted, so that the later record's first report is
not lost to the burst.

A visit lets go of the numbers that reads took at early closes, so a visit
made while the queue holds anything is left out. A visit also lets go of
the numbers that reads took at closes after its frame started. When a
number now marking or closed is missing from the frame's ranges, or a number
is taken in the cycle of the frame's last compare or the next, the visit is
left out too. The reads on a row whose visit was left out keep their numbers
until the next visit or settle.

The comparators are enabled only for ranges that are being marked or closed.
The engine has its own root gate, and the registers of its numbers are
clocked only in the cycle that writes them (section 13).

8 Ordering Checker
==================

The checker (``order_cam``) holds up to ``CAM_DEPTH`` outstanding translated
reads. Each entry holds the requester and tag, the mirror entry or
large-table entry that the read hit, and a 32-bit mask of covering ITags. A
completion whose ITags meet any mask is an ordering violation. A mark that
arrives in the cycle of a close was decided before it, so the close compares
the masks with that mark included. A read is reported at the close for the
lowest closing ITag that it carries, and that mask bit is cleared. A read
that carries more closing ITags keeps them in its mask and is flagged, and
in each following cycle every flagged read is reported for its next one,
lowest first, together with any close of that cycle, until none is left. A
flagged entry stays in use, and a read held at a HASH_SEED write clears all
its closing ITags at once, since it gets one record for a close (interface,
section 8).

An entry is in use while it holds a read, while its read waits for the pass
after an early close, and while it owes an E_ORDER record. Read completions
are registered so that they meet the inserts of their own header cycle at
R5, and the last completion of a read frees its entry for the inserts of the
next header cycle. STATUS counts the free a cycle later.

A new read with the requester and tag of a held read replaces it, with an
E_CAM_REPLACED record, and takes the old read's entry unless that entry stays
in use for the old read's record or late report. Reads of one key in one
cycle follow each other in slot order. Each replaces the one before it only
when that one was placed, and takes its entry, so only the last is written,
and a read that finds the checker full replaces nothing. The other new reads of
a cycle take the lowest free entries in slot order, found from a count of the
free entries below each entry that saturates at four, so any free entry can
be taken. A read is counted as untracked when it finds no free entry, when
more than one live way of its page could serve it, and when a fill has taken
its way or its large-table entry before its insert (section 6).

The checker hands the mirror the ways of a fill's set that its entries in use
and its inserts name (section 6). In the same way it hands the large table,
registered, the large-table entries that they name (large_named), which
replacement then passes over.

Work that waits in the checker is held in the places listed below.

===================  =========  ==============================================
Place                Count      Contents
===================  =========  ==============================================
Entries              CAM_DEPTH  one outstanding read each
Early-close numbers  CAM_DEPTH  the invalidation numbers of the early closes at
                                which each read was held without one of their
                                ITags
Closing ITags left   CAM_DEPTH  one flag for each read that still carries
                                closing ITags, and one 32-bit set of those
                                ITags for all reads
Record groups        4          the E_ORDER records owed by one close or by one
                                late mark of the pass
Replacement queue    4          the keys of waiting E_CAM_REPLACED records
===================  =========  ==============================================

Every close and every late mark that hits entries makes a group, and groups
leave in the order they were made. A member keeps its seed bit, and a member
of a close keeps its ITag as well. When all four groups are taken, a new
group joins the newest if both are closes, or both are late marks of one
ITag, and they share no read. Otherwise its records are dropped and counted.
A late mark of a further number takes a new group only while fewer than two
are taken, when the engine signals that a first late mark is in the last
three stages before the checker (section 7). The lowest member of every group is found before the head group is chosen.
One record a cycle moves from the head group into a record register that both
E_ORDER sources share, so that late and other reports leave in group order.
The register is offered while the formatter's places for its kind are free,
and it is taken when offered.

At an early close, every read held without one of the closing ITags takes
the close's invalidation numbers into its own early-close bits, one for each
of the 61 numbers, and waits there for the pass. A read that carried some of
them takes the numbers of those too, for which no late mark can come, since
only the pass marks a read and it reaches each translation once in a lap. A late mark reports a read only
when the read holds the mark's number, so a late report names only reads
held at that invalidation's own close, however many early closes wait. The
bits are kept by number rather than by ITag because the host may reuse an
ITag as soon as its invalidation completes, while the number stays taken
until its pass has finished marking. A close restates its numbers, so every
read first drops them. A read lets all its numbers go when the pass visits
its row (section 7), when no closed invalidation is unfinished (settle), or
at the flush of a HASH_SEED write. An entry that holds early-close numbers stays in use
until then.

Replaced keys enter the queue in slot order a cycle after their inserts, and
a key that finds the queue full is dropped and counted. The checker's drops
are counted two cycles late, to keep the sums off the compare path. At most
six a cycle go to the verdict unit's sum of the cycle's losses, and the rest
wait in a 16-bit count.

The checker keeps its entries across a HASH_SEED write, but the clearing pass
empties the index and the large table, so the marking of every range stops
there. At the first cycle of the pass the engine therefore hands the checker
the ITags of the ranges still marking. Every held read on a 4 KiB
translation takes them, as do the reads of the write's header cycle and the
two before it, which reach the checker up to two cycles later. A read that
such a range does not cover is then reported as well when its ITag closes.
The large table reports the entries covered in its last cycle before the
clear, so reads on large translations keep exact marks.

In the same first cycle the engine checks for invalidations that have
completed while their range was still marking, or was marking in the cycle
before, since the clear drops the decisions of the last rows in the pass
pipeline. Such an invalidation owes late reports that the pass can no longer
make, so a flush travels with the checker notes and reports every read kept
for an early close, apart from one whose late report already waits,
with the ITag of the lowest such number. A read that carried the completing
ITag is not held for the pass, because it has had its report. The checker
then marks every entry in use, four cycles into the pass (unmapped). Since no
pass can find an unmapped read's translation any more, every completion that
closes an ITag reports it, with the ITag that it carries or else the lowest
closing one, until it leaves. Every E_ORDER record of an unmapped read
carries the seed bit, and the interface, section 8, lists the outcomes.

9 Event Path
============

The event formatter merges up to eight sources a cycle into the FIFO, one
record a cycle. Sources 0 to 3 are the violation records of the verdict unit,
4 the checker's ordering records, 5 the checker's late ordering records, found
by the engine's pass, 6 checker replacements, and 7 configuration answers and
clearing reports. Every point that can drop a record counts what it drops,
and a lost-records event reports the counts once space is free. Untracked
headers are reported as periodic counts, not one record each. The last four
FIFO entries are kept for configuration answers.

The places in front of the FIFO are listed below.

==========================  =======  ===========================================
Sources                     Records  Taken
==========================  =======  ===========================================
0 to 3, violations          16       up to four a cycle in slot order, dropped
                                     and counted when the queue is full or the
                                     FIFO is not ready
4 to 6, checker             2 each   when the source offers and slot_free is high
7, configuration            1        when the source offers and slot_free is high
==========================  =======  ===========================================

The violation queue compares each record's place against the count at the
start of the cycle, so a record that leaves in a cycle frees its entry for the
next cycle. At two records a cycle and one out, 20 records need 11 places, and
16 also hold two cycles of four. Entry e lies in bank e mod 4, and the records
of one cycle take consecutive entries, so each bank takes at most one record
a cycle through a single select.

slot_free is a register, low when both entries of a checker source are taken
at the start of the cycle, so it has no path from the source's valid. A source
that finds it low keeps its record, so the formatter drops no checker record.
The places of sources 4 to 7 keep only the fields that their sources' formats
use, and the codes of sources 4 to 6 (with the late bit of source 5) are
fixed. A configuration
answer goes first, then a loss count, and the queue, sources 4 to 6 and the
untracked count take turns.

The FIFO holds at most one E_LOST record. The read side flips a toggle for
every E_LOST record that the event port delivers, and the toggle crosses
into the core domain through a synchronizer. The formatter keeps the count
of the E_LOST record that it wrote until that report arrives, and it picks no
other E_LOST record meanwhile. Drops in that time add to the next count, so during a
sustained burst of drops the other sources keep their turns.

Configuration answers wait in a 16-entry queue in ``config_regs``, which takes
up to six answers a cycle in slot order. Entry e lies in bank e mod 8, so each
bank takes at most one answer a cycle. The queue hands one answer to the
formatter every two cycles, because the formatter's slot for source 7 is
refilled only in the cycle after it is seen empty, and the formatter moves
that answer into the FIFO at once while the FIFO has room. The interface
allows at most 12 packets in any 24 cycles. Over n cycles in which the queue
is not empty, with n = 24m + r and r from 1 to 24, at most 12m + 12 answers
arrive and at least 12m + (r - 1) / 2, rounded down, have left before the
last of these cycles, so at most 12 answers need a place in it. The largest
burst that the bound allows is two cycles of six, and it leaves four entries
free. The depth is 16 rather than 12 so that every value of the queue's
4-bit pointers names an entry: with 12 entries, pointer values 12 to 15 are
states that no reset reaches, in which the RTL reads an entry that does not
exist, and the equivalence of the netlist against the RTL found no answer
(design review, finding 40).

With the event port stalled, answers wait in the places listed below, which
give the interface's bound of 21 records not yet taken.

=========================================  =======
Place                                      Records
=========================================  =======
Answer queue                               16
Formatter slot of source 7                 1
FIFO entries kept for answers              4
Total                                      21
=========================================  =======

The E_CLEARED record of a HASH_SEED write goes through the same queue. It
never meets a new answer, because headers are refused for the whole pass.

The FIFO (u_event_fifo, one fakeregfile_128x64) is written on clk_core and
read on the memory root. Its pointers cross in Gray code through two-stage
synchronizers. The event port drains at most 0.8 records/ns, so the loss
counters, not the FIFO depth, bound what a burst of findings costs.

10 Memories
===========

The block holds 14 macros, all behind wrappers (``sram_sp_256x128`` and
``rf_2p_128x64``). Their sizes come from the kit's LEF views.

=====================  ==================  =====  ==============  ===========  =====================
Instance               Macro               Count  Size (um)       Area (um2)   Clocks
=====================  ==================  =====  ==============  ===========  =====================
u_tracker bank 0 to 3  fakeram_256x128     4      16.72 x 84.00   5,617.9      clk_core
u_uindex               fakeram_256x128     1      16.72 x 84.00   1,404.5      clk_core
mirror replicas        fakeregfile_128x64  8      8.36 x 33.60    2,247.2      clk_core
u_event_fifo           fakeregfile_128x64  1      8.36 x 33.60    280.9        clk_core, memory root
Total                                      14                     9,550.5
=====================  ==================  =====  ==============  ===========  =====================

Both macros have a typical Liberty view only, with a clock-to-output of
218 ps and setup and hold of 50 ps on every input. They are timed with a 10%
derate, and every figure in this document that rests on them is an estimate.

11 Clocks and Modes
===================

11.1 Clocks
-----------

Three clocks enter the block, as listed below. The setup uncertainty is 3% of
the period.

=========  ======  =========  =================  =================
Clock      Source  Period     Setup uncertainty  Hold uncertainty
=========  ======  =========  =================  =================
clk_link   port    1.000 ns   30 ps              8 ps
clk_mem    port    1.250 ns   37.5 ps            8 ps
scan_clk   port    5.000 ns   150 ps             8 ps
=========  ======  =========  =================  =================

clk_core is not a port. It is the output of a glitch-free mux (u_clk_mux,
clk_link or clk_mem by mode_replay) followed by a test mux that selects
scan_clk when scan_mode is 1. The memory root has its own test mux. Both
functional sources share the one clk_core tree, so skew and hold are closed
on the same buffers in both modes.

The glitch-free mux has two enable flops on each side, clocked on the falling
edge of their own source. The gating, combining and test-mux gates are kit
cells with fixed instance names, so that the constraints can reach their
pins. While rst_core_n is asserted the enable flops of the side that
mode_replay deselects are cleared at once, without an edge, so a block held
in reset can leave a stopped clock. The selected side still opens after two
falling edges of its own clock.

11.2 Modes
----------

The three modes are set as follows. live is the main mode and the power mode.

======  ===========  =========  =======  ===============  ===================
Mode    mode_replay  scan_mode  scan_en  clk_core         Memory root
======  ===========  =========  =======  ===============  ===================
live    0            0          0        clk_link         clk_mem
replay  1            0          0        clk_mem          clk_mem
shift   0            1          1        scan_clk         scan_clk
======  ===========  =========  =======  ===============  ===================

Every mode's constraints create clk_link and clk_mem on their ports, and the
shift constraints create scan_clk as well. A generated clock at the mux
output, if one is used, is named clk_core. A constant on mode_replay does not
pass the mux's enable flops, so each mode sets case analysis on the enable
inputs of the two gating cells (u_clk_mux/u_link_gate/B and
u_clk_mux/u_mem_gate/B) and on the test mux selects, each with a comment.

======  ===================  ==================  =========
Mode    u_link_gate/B        u_mem_gate/B        scan_mode
======  ===================  ==================  =========
live    1                    0                   0
replay  0                    1                   0
shift   1                    0                   1
======  ===================  ==================  =========

In shift mode_replay is held low, so the switch is taken as settled on the
link side, as in live.

The case analysis leaves the clock gating check of each gate untimed. That
check takes the enable from the falling edge of the gate's own clock to the
next rising edge at the gate, so setup has half a period less the setup
uncertainty (470 ps for clk_link, 587.5 ps for clk_mem), from which the
clock latency of the enable flops beyond that of the gate, their clock to
output delay and the inverter before the gate are taken. With the selected
side's enable left free, sign-off times both checks, but its crossing check
then sees the switch's crossing from link_enable into the memory side in no
mode and fails, so the constraints keep both enables held. The checks were
timed by the router's timer in a session of their own on the layout of
run 32 (commit 1b88edd) with the selected side's enable free. The enable
flops of the link side sit on a long branch of the clk_link tree, which the
tree builder balanced against the core tree, so most of the link gate's
setup budget goes to that branch's latency:

=========================  ===========  ==========  ===========  ==========
Gate, mode                 SS setup     SS hold     FF setup     FF hold
=========================  ===========  ==========  ===========  ==========
u_link_gate, live          +39.1 ps     +358.5 ps   +240.9 ps    +187.3 ps
u_mem_gate, replay         +159.8 ps    +347.4 ps   +357.1 ps    +184.3 ps
=========================  ===========  ==========  ===========  ==========

clk_link and clk_mem are asynchronous in live mode. Their crossings (the FIFO
pointers, the reset handshakes) are bounded by set_max_delay
-ignore_clock_latency of at most 1.0 ns together with set_false_path -hold,
never by clock groups.

Mode select changes only while the link is idle and is static for timing.
Both source clocks must run during a switch, because each side's enable flops
need edges of their own clock to let go. The clock-switch simulation runs live
to replay and back, and a switch under reset with clk_link stopped, on the
routed netlist with its extracted delays at SS and at FF, and checks that no
clk_core phase at the mux output is shorter than 500 ps.

12 Resets
=========

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. ASAP7 scan flops have no asynchronous reset,
so every register takes a synchronous reset from the synchronizer output.
Only the mux enable flops and the synchronizer flops are reset
asynchronously. In scan mode the synchronizer outputs are held released, so
the reset is controllable in test.

A reset of either domain also resets both sides of the event FIFO. Each reset
is synchronized into the other domain, and the write side holds off until the
read side confirms its clear. Records lost to the reset are counted into the
next lost-records event. A reset of either domain also discards the records
held in front of the FIFO and adds them to the loss count, and violation
records made before the FIFO takes records again are dropped and counted. The
loss count survives a reset of either domain alone, and only both reset pins
low at once clear it, through a synchronizer of their combined reset in each
domain. The delivery toggle of E_LOST records and the handshake that carries
the read side's discard count are cleared the same way, so a report made
just before a reset of one domain still arrives. When a clear discards the
E_LOST record before its delivery has been reported, the formatter adds the
record's count back into the loss count in the second cycle in which the
FIFO is ready again, and the record itself is counted as one lost record. The
read side confirms its clear at least two clk_mem edges after any delivery,
so a delivered record's report arrives first and its count is not added
back. The event port holds ev_valid low while its domain or
the FIFO is in reset, and vd_valid is forced low by the core reset in the same
way.

The macros hold state that no reset reaches. After rst_core_n is released a
clearing pass writes every replica row and every index row, which takes 256
cycles. Headers are not accepted until it ends. The same pass runs after a
write to HASH_SEED and reports its end by an event record. The exact cycle
counts are given in ats_tracer Ports, Records and Registers, section 9.

13 Clock Gating and Idle Power
==============================

Clock gates are integrated clock gate cells behind one wrapper (clk_gate). The
port registers (R1), their leaf gates, the wake register and the idle counter
hang on the ungated trunk after the test mux. Each slot's port registers have
a leaf gate enabled by that slot's hdr_valid. Root gates, one per unit, sit
just after the mux and cover R2 onward. They wake from hdr_valid through the
wake register, so the enable has a full cycle less the root insertion. After
64 cycles without headers, every unit that has drained closes its root gate.
Four register files that are written rarely have leaf gates in the RTL, as
listed below. Each gate opens only in the cycle that writes its registers, so
the registers take their new value directly and need no hold select.

=================================  =======  ===============================
Register file                      Gates    Gated registers
=================================  =======  ===============================
Engine's invalidation numbers      61       range, ITag and start row
Event formatter's violation queue  16       one record each
Configuration answer queue         16       one answer each
Tracker's request write buffers    16       one entry each, four a bank
=================================  =======  ===============================

Other registers with a load enable are not gated further, because synthesis
infers no clock gates. In run 15 (0dd43da), whose RTL had none of the four
gated register files, the root gates and the port registers' leaf gates gave
4.3% of full load in the idle window.

The target is that 64 cycles after the last header the standard-cell power is
at most 15% of full load. The budget below is an estimate from the kit's
typical Liberty data (a scan flop's clock pin takes about 1.2 fJ a cycle, a
clock gate's about 1.5 fJ) and is checked by the idle-power script on the
workload's activity.

=============================================  =========  =========
Item                                           Full load  Idle
=============================================  =========  =========
Flop clock pins (12,000 of 15,000 clocked)     14.4 mW    0.07 mW
Clock buffers and gates                        3 mW       0.13 mW
Logic and data switching                       7.5 mW     0
Memory root side (pointers, synchronizers)     0.1 mW     0.08 mW
Leakage at the typical corner                  < 0.1 mW   < 0.1 mW
Total                                          about 25   about 0.4
Budget                                                    3.75 mW
=============================================  =========  =========

An invalidation pass may still run in the idle window. The engine then keeps
its root gate open, and its registers other than the numbers' stay clocked.
The idle-power check measures only the
workload's idle window, and an idle window with a pass running through all of
it is not measured on its own.

14 Scan
=======

Every flop is a scan flop except the mux enable flops and the reset
synchronizers, which keep their asynchronous set or clear and are listed with
that reason. Flops are swapped to scan cells after the floorplan and stitched
by location into 16 chains after the first global placement. Each chain stays
within one clock tree, and no chain ends on a synchronizer's first stage.
Clock gates take scan_mode on their test enable. scan_en has its own buffer
tree. A simulation of the netlist shifts a pattern through every chain.

15 Floorplan
============

15.1 Outline
------------

The starting utilization is 54%, taken as synthesized standard-cell area plus
macro area over core area, with the core 1.4 times taller than wide. From the
planned 6,600 um2 of cells and 9,550.5 um2 of macros:

* core area = (6,600 + 9,550.5) / 0.54 = 29,908 um2
* width = sqrt(29,908 / 1.4) = 146.2 um, height = 1.4 x 146.2 = 204.6 um

The first placement used a core of 146 um by 205 um. With 7,300 um2 of
cells the same rule gives 149.3 um by 209.0 um. The outline is recomputed from
the first synthesis and fixed at RTL freeze.

At RTL freeze (commit 73dc3da) synthesis gave 16,943.9 um2 of cells, so:

* core area = (16,943.9 + 9,550.5) / 0.54 = 49,064 um2
* width = sqrt(49,064 / 1.4) = 187.2 um, height = 1.4 x 187.2 = 262.1 um

Rounded up to the site and row grid, the core is 187.218 um by 262.170 um.
With a 2.16 um margin the die is 191.538 um by 266.490 um (0.0510 mm2). The
floorplan script holds these figures. It takes the places below from the
core's edges and height, so they moved with the outline. They are given at
the frozen outline.

15.2 Placement
--------------

The placement is listed below, in core coordinates with the origin at the
south-west corner, as the floorplan of run 14 (53147ab) placed it. The
fakeram and fakeregfile pins all lie on the west edge of an unflipped macro
(on M4), so macros are paired with their pins facing a shared channel.

==================================  ===================================================================
Region                              Place
==================================  ===================================================================
Header pins                         west edge, slot 0 at the south to slot 5 at the north, 43.695 um a
                                    slot (a sixth of the core height)
Ingest                              west strip, x 0 to 34
Mirror replica k (k = 0 to 3)       centred in slot k's band, y 5.09 to 38.69 for replica 0 and
                                    43.7 um higher for each next one, half a flipped (MY) at x 34.016
                                    to 42.376, half b unflipped at x 53.36 to 61.72, slot k's lookup
                                    logic in the 10.98 um channel between them
Request tracker                     y 178.13 to 262.13, flush with the north edge, x 105.338 to
                                    187.218: bank 0 (MY) at 105.338, bank 1 at 129.558, bank 2 (MY) at
                                    146.278, bank 3 at 170.498
Tracker channels                    x 122.058 to 129.558 (banks 0 and 1) and x 162.998 to 170.498
                                    (banks 2 and 3), 7.5 um each, banks 1 and 2 back to back
Untranslated index                  flush with the south edge, x 142.858 to 159.578, pins facing west
                                    to the engine
Engine, checker, verdict merge      centre and south-east, between the replicas and the index
Event FIFO and memory domain        flush with the east edge at x 178.832 to 187.192 and y 134.544 to
                                    168.144 (unflipped, pins facing west), below the tracker
Verdict and event pins              east edge
Clock, reset, mode and scan pins    north edge, x 34 to 62, between the host-to-device slots and the
                                    tracker, with clk_mem at the east end (x 61 to 62)
==================================  ===================================================================

The tracker's four banks and two channels take 4 x 16.72 + 2 x 7.5 =
81.88 um, so the tracker starts at x 105.338, 43.6 um east of replica 3's
half b. Macros get a halo on their pin sides for hold buffers, because their
pins need 50 ps of hold at every corner. Channels between macros get soft
blockages where they would otherwise fill with logic. Every macro is placed
unflipped or MY, never rotated.

The router reaches the macros' M4 pins from the M5 tracks, and a pin edge
that meets those tracks at the wrong offset leaves every pin with spacing
violations. Half a of each replica and the event FIFO therefore move by less
than one M5 pitch (0.048 um), so that their pin edges meet the tracks as half
b's does. In the floorplan of run 14 (53147ab) half a moves 0.016 um east and
the FIFO 0.026 um west.

15.3 Header pins
----------------

The west edge carries 870 header pins (6 valid, 768 record and 96 metadata
bits), 145 a slot, on M4, whose pitch is 0.048 um. The pins of each slot are
placed as one group in a fixed order (hdr_valid[k], then hdr_meta[16k] to
hdr_meta[16k+15], then hdr_tlp[128k] to hdr_tlp[128k+127]) at two tracks
(0.096 um), so they take 13.824 um of the slot's 43.695 um band. A slot's
pins lie in the band of the replica and lookup logic that read them. The pin
placer chooses where the group lies within the band, and the order is handed
over as the header pin order.

16 Power Grid and IR Drop
=========================

Signals route on M2 to M7, and M1 holds only the cell pins and rails. M8 and
M9 carry the chip grid, drawn in the block at the chip's strap pitch. The
block's own grid has M1 and M2 rails, M5 and M6 straps with the macro
connections on M5, and M7 straps. Static IR drop is judged at the typical
corner at the workload's power, fed from the chip's bump sites on M9, taken on
a 40 um grid for each rail and each modelled by its pad footprint. The straps
are 0.12 um wide on M5, 0.288 um on M6 and 0.544 um on M7, all at a 5.4 um
pitch, and 1.6 um on M8 and M9 at 40 um, so every bump site lands on an M9
strap. Over the macros, M5 straps at 2.16 um take the macros' M4 supply bars
up to the M6 straps. The M7 straps were first drawn at 10.8 um, and the first
full pass (run 04) then dropped 3.6% on each rail at the workload's 153 mW,
against the estimate of 68 mW below.

The limit is 3% per rail. The budget is taken from the slow corner's supply,
3% of 0.63 V = 18.9 mV, which is stricter than 3% of the typical 0.70 V.
The load is about 25 mW of cells and 43 mW of macros (2 mW for each of the
nine fakeregfile_128x64 and 5 mW for each of the five fakeram_256x128, both
estimates), so 68 mW or 97 mA at 0.70 V. The frozen die carries 5 M9 and 7 M8
straps a rail and holds about 5 x 7 = 35 bump sites a rail, so each feeds
about 3 mA. The drop is shared out as follows.

==============================================  =========
Level                                           Share
==============================================  =========
M9 and M8 chip grid, bump site to M8/M7 vias    4.0 mV
M7 to M5 straps and vias                        6.0 mV
M2 and M1 rails and vias to the cell pins       6.0 mV
Margin                                          2.9 mV
Total                                           18.9 mV
==============================================  =========

The macros draw through their M5 connections. The five fakeram draw 5 mW
each from a small footprint, so the M5 and M6 straps over the tracker and the
index are at the full density of the grid.

17 Clock Tree
=============

The clk_core tree starts at the mux, which is placed near the centre of the
register mass. Its cells are SLVT, with at most three buffer levels below the
root gates, on M5 and above with double spacing on the trunk. Macro clock pins
join the register tree after it is built. The insertion from the mux inputs is
at most 350 ps and the skew at most 80 ps, in live and in replay.

The clk_mem tree clocks the event FIFO's read side, its macro and the event
port, all near the east edge. Its skew is at most 80 ps, and its insertion is
at most 350 ps, counted from the clk_mem port, because that target names no
mux inputs to start from as clk_core's does. clk_mem enters at the east end of
the north pins, nearest the FIFO. A buffer at the pin splits the port net into
a core branch, to the memory-side gate and the clock switch's memory-side
flops at the mux, and a memory branch, to the memory test mux beside the pin.
The tree builder balances a tree against every branch behind its gates, so it
would delay the memory sinks to the core tree's latency behind the memory-side
gate. The memory branch is therefore joined to the port only once the other
trees are built, and its tree is then built on its own from the test mux.

In replay the port registers of clk_mem are mostly the header registers on the
core tree, and the sign-off's clock check holds every port register within 5%
of the period (62.5 ps) of their mean arrival. Built alone, the memory tree
missed that by far. On the routed layout of 76f8cda the event port registers
were clocked at 187 ps against a mean of 333.5 ps. A chain of buffers between
the pin-side buffer and the test mux therefore delays the memory tree towards
a latest register arrival at the slow corner, as estimated at placement. The
first buffer gives the delay of one step, and the count of buffers is the
shortfall at the tree over that step, rounded to the nearest.

The target and the step were set by three runs. A count rounded down stopped
the chain of d65586e (run 13) at four BUFx4 and 294.4 ps against a target of
315 ps, and the event port registers lay 64.9 ps before the replay mean by
the project's own derated reading. Rounded to the nearest, five BUFx4 gave
316.2 ps on 53147ab (run 14), but sign-off, which reads arrivals without
derates and on its own extraction, still put the event port registers at
286.0 ps against a mean of 352.5 ps, 66.5 ps and so 4.0 ps outside the
window. A sixth BUFx4 would take the FIFO macro, which the tree clocks about
20 ps after its registers, past the 350 ps insertion limit. The target is
therefore 330 ps, reached in steps of BUFx2 of about 15 ps: eight buffers give
331.8 ps at the tree on 0dd43da (run 15), the memory tree's registers are
clocked 323.7 to 326.5 ps after the port at the slow corner (own clock check,
derated), and the FIFO macro at 346.5 ps, 3.5 ps inside the limit. Sign-off
put the event port registers at 301.7 ps against a mean of 353.9 ps, 52.1 ps
and so 10.4 ps inside the window.

The repaired RTL has a larger core tree, and on the layout of 9c2aabe (run 25)
sign-off's timing put the earliest event port register at 299.4 ps against a
replay mean of 363.0 ps, 1.1 ps outside the window. The target is now 346.5
ps, one BUFx2 step later, and nine buffers give 346.5 ps at the tree. The
FIFO macro's own buffer is driven from one level higher in the memory tree
than the other macros' buffers, which clocks it about 15 ps earlier than
the nearest branch would, so it stays inside the insertion limit while
the registers move later.

scan_clk enters among the north pins and reaches the memory test mux beside
them and the core test mux at the register centre. It is a clock in shift
only, so repair in the main mode once treated that long way as data and
strung two small inverters on it, and the shift core tree came about 90 ps
late. The event port registers then lay 254.9 ps before the shift mean,
against a window of 250 ps (5% of 5 ns). A root buffer (BUFx24) at the pin
and a buffer (BUFx8) beside the core test mux are placed to carry scan_clk,
and their nets are kept from repair. Repair may still resize the two
buffers, since only their nets are kept, and on the layout of run 32 it left
a BUFx4 and a BUFx2. scan_clk then reaches the core test mux 150.0 ps after
its pin at SS, and sign-off put the event port registers 237.5 ps before the
shift mean. In the same run the replay mean is 373.5 ps at SS, and the event
port registers lie 57.3 ps before it, against the window of 62.5 ps.

The insertion budget of the longest branch is derived below from the kit's
slow Liberty data, with the 5% late derate.

=====================================  ========  ========
Stage                                  RVT (ps)  SLVT (ps)
=====================================  ========  ========
Mux gate (AND2x2)                      45        28
Mux combine (OR2x2)                    45        29
Test mux (AO22x2)                      62        39
Root gate (ICGx4)                      55        35
Three buffer levels (BUFx12f)          144       93
Leaf gate (ICGx4)                      55        35
Cells                                  406       259
Cells with 5% derate                   426       272
Wire, trunk and branches               35        35
Total                                  461       307
=====================================  ========  ========

SLVT cells leave about 43 ps of the 350 ps. RVT cells cannot meet it, and
three mux cells left in RVT add about 55 ps, which also exceeds it, so the
mux cells and the clock gates are SLVT as well. The clock cells count toward
the 28% SLVT limit. About 800 clock buffers and gates take under 2% of the
cells and leave the rest of that limit to timing repair.

18 Timing Budgets
=================

18.1 Mirror read, R1 to R3
--------------------------

The replica read is the tightest path through a macro. The address is formed
from R1 and registered by the macro at edge 2, and the read data is compared
and registered into R3 at edge 3. The budgets below are for live mode at the
slow corner. They rest on the typical-only macro model and are estimates.

=============================================  ======
Address to the macro (edge 1 to edge 2)        ps
=============================================  ======
Period                                         1,000
Setup uncertainty                              -30
R1 clock-to-output (SDFHx1, 5% derate)         -95
Set hash, three XOR levels                     -175
Wire from the ingest strip to the channel      -20
Macro setup (50 ps, 10% derate)                -55
Clock skew allowance                           -80
Margin                                         545
=============================================  ======

=============================================  ======
Read data into R3 (edge 2 to edge 3)           ps
=============================================  ======
Period                                         1,000
Setup uncertainty                              -30
Macro clock-to-output (218 ps, 10% derate)     -240
R3 setup (SDFHx1, 5% derate)                   -45
Clock skew allowance                           -80
Left for the tag compare and way select        605
=============================================  ======

A 25-bit equality over four ways and the way select take about five gate
levels, about 240 ps in RVT at the slow corner, which leaves about 365 ps. In
replay the period is 1,250 ps and both margins grow by 250 ps. The hold of
50 ps at the macro inputs is met by buffers in the halo on the pin side.

18.2 Ports
----------

The header inputs arrive 500 ps after clk_link (560 ps after clk_mem in
replay), which leaves about 420 ps for the input buffer and the wire into R1
in the west strip. The verdict outputs leave from R6 at the east edge with
500 ps outside (560 ps in replay). The 40 ps minimum input delay adds to the
mean clock arrival at the port registers, so hold repair on the header inputs
covers only their skew and hold time.

19 Protocol Model
=================

The ATS ordering rules are a main job of the block, so they are model-checked
before the RTL of the mirror, engine and checker is written. Two Murphi models
run under ``make model``. The message model holds the tracer's tables beside a
reference of what a device may legally do, at 2 pages, 2 tags, 2 ITags, 3
invalidation numbers and a checker of 2 entries, with ranges of page 0, page 1
or both, and completion counts of 1 and 2. A message that a state does not
expect is an error. The pipeline model covers the lookup, the pass, the
bypasses and the checker cycle by cycle at the smallest size at which
requests collide. Each counterexample becomes a testbench case.

The message model found the following faults in the plan, and the design
follows the fix of each.

====  ==========================================  ==============================================================
Case  Failing case                                Fix
====  ==========================================  ==============================================================
M1    A translation requested after an            A fill whose page lies in the range of an invalidation that is
      invalidation arrived was marked by its      marking or retiring is not mirrored, the page's way is made
      pass, giving a false V_STALE and a false    invalid and the set counts as having lost an entry
      ordering report
M2    A fill whose request came before an open    Same fix. A fill is dropped too when any number was freed after
      invalidation landed valid, and a read on    its request, from a count of freed numbers kept with the tracker
      it was never reported                       entry (section 7)
M3    A record covered by two open invalidations  The record keeps its first number and is marked shared, and
      passed after the second one completed       a hit on it gets V_UNRESOLVED until that number closes. The
                                                  retiring pass makes every live record in the range stale
M4    An invalidation that found no free number   The ITag is held outstanding without a number, and its
      made its completion look unexpected         completion gets V_UNTRACKED
M5    A read on a row ahead of an early           Checker entries on rows ahead of the pass are kept until the
      completion that finished before the pass    pass reaches them, which then reports the late violation
      reached it was never reported
====  ==========================================  ==============================================================

The message model leaves out the tracker banks, the write queues, PASIDs and
the large table, and takes one step of the pass as one row. These are covered
by the pipeline model and the testbench.

The pipeline model found further hazards in the stage timing: the unresolved
window must cover a completion in a lower slot of the same cycle, R4 must search
the writes of the last two edges beside the write queue, requests must take their
number at R3 where completions look up their ITag, and a number is freed only
once no way, queued write or write-back still holds it. The rules that answer
every finding of both models are stated in ats_tracer Protocol Models,
section 5, and the design follows them. Its section 6 says what each model
leaves out.

20 Targets
==========

The targets and their checks are listed below.

=====================================  ============================================  =============================
Target                                 Value                                         Measured by
=====================================  ============================================  =============================
Setup and hold, all modes and corners  no negative slack, hold also at FF            sign-off timing
Throughput                             6 headers per ns in live                      testbench, header_rate_gps
Verdict latency                        at most 8 cycles (6 by design)                testbench,
                                                                                     verdict_latency_cycles
clk_core skew and insertion            80 ps, 350 ps from the mux inputs, live and   own script on the routed
                                       replay                                        design
clk_mem skew and insertion             80 ps, 350 ps from the clk_mem port           own script on the routed
                                                                                     design
SLVT cells                             at most 28%, clock cells included             own script
Static IR drop                         at most 3% per rail                           sign-off IR
Idle power                             standard-cell power 64 cycles after the last  own script on the workload
                                       header at most 15% of full load               activity
Clock switching                        no clk_core phase under 500 ps, live to       own simulation of the routed
                                       replay and back                               clk_mux cells at SS and FF
Outline                                54% start, 1.4 to 1                           own script, die area goal
                                                                                     from RTL freeze
Layers                                 signals on M1 to M7, chip grid on M8 and M9   sign-off routing
Size                                   about 50,000 cells                            sign-off size, counted at the
                                                                                     first synthesis
=====================================  ============================================  =============================
