.. ============================================================================
.. interface.rst : ports, records and registers of ats_tracer
.. ============================================================================

=======================================
ats_tracer Ports, Records and Registers
=======================================

1 Design at the Ports
=====================

The tracer watches the ATS traffic of one PCIe Gen5 x16 link. The capture
front end hands it up to six normalized headers every cycle, four from the
device and two from the host. Every accepted header gets exactly one 4-bit
verdict on the verdict port, exactly six cycles after it was on the header
port. Findings that need more than a verdict leave as 64-bit event records on
the event port, which runs on the memory clock and has no fixed latency. The
tracer is configured in band, by configuration packets that arrive as headers
and are answered as event records.

The header port is valid-only and is never throttled. All six slots can be
busy in every cycle, in live mode (6 G headers/s) and in replay.

2 Ports
=======

The block has the ports listed below. Slots 0 to 3 carry device-to-host
headers and slots 4 and 5 host-to-device headers. Within a cycle a lower slot
is earlier in link order.

=============  ====  =====  ===============  =====  ==================================================
Port           Dir   Width  Clock            Edge   Use
=============  ====  =====  ===============  =====  ==================================================
hdr_valid      in    6      clk_core         west   bit k: slot k holds a header this cycle
hdr_tlp        in    768    clk_core         west   header record of slot k in [128k+127:128k]
hdr_meta       in    96     clk_core         west   front-end metadata of slot k in [16k+15:16k]
vd_valid       out   6      clk_core         east   bit k: verdict for the header of slot k six cycles ago
vd_code        out   24     clk_core         east   verdict code of slot k in [4k+3:4k], zero when vd_valid[k] is low
ev_valid       out   1      clk_mem          east   event record offered
ev_ready       in    1      clk_mem          east   event record taken
ev_data        out   64     clk_mem          east   event record
clk_link       in    1                       north  link clock, 1.0 GHz
clk_mem        in    1                       north  memory fabric clock, 800 MHz
scan_clk       in    1                       north  test clock, 200 MHz
rst_core_n     in    1      asynchronous     north  core-domain reset, active low
rst_mem_n      in    1      asynchronous     north  memory-domain reset, active low
mode_replay    in    1      static           north  0 live, 1 replay
scan_mode      in    1      static           north  1 in scan test
scan_en        in    1      scan_clk         north  shift enable
scan_in        in    16     scan_clk         north  scan chain inputs
scan_out       out   16     scan_clk         north  scan chain outputs, low while scan_mode is 0
=============  ====  =====  ===============  =====  ==================================================

clk_core is not a port. It is clk_link in live mode, clk_mem in replay and
scan_clk in shift, taken from a glitch-free mux and a test mux inside the
block. The event port always runs on the memory root, which is clk_mem, or
scan_clk in shift.

3 Clocks, Modes and Port Timing
===============================

3.1 Modes
---------

The three modes are set by static pins as follows.

======  ===========  =========  =======  ===============  ================
Mode    mode_replay  scan_mode  scan_en  clk_core         Event port clock
======  ===========  =========  =======  ===============  ================
live    0            0          0        clk_link         clk_mem
replay  1            0          0        clk_mem          clk_mem
shift   0            1          1        scan_clk         scan_clk
======  ===========  =========  =======  ===============  ================

mode_replay may change only while the link is idle (no hdr_valid bit set for
the last 64 cycles and none during the change), and both clk_link and clk_mem
must run during the change. While rst_core_n is asserted the mux lets go of
the old clock at once, so a block held in reset can change mode with the old
clock stopped. Headers may be sent again from the eighth cycle of the new
clock after mode_replay changes. No clk_core phase is shorter than 500 ps through
a change in either direction.

3.2 Port timing
---------------

Each port is timed against the clock shown below, with the budget that the
outside logic uses. Delays count from the mean clock arrival at the port
registers.

============================  ======  ===================  =================  ============
Ports                         Mode    Clock                Input (min / max)  Output (max)
============================  ======  ===================  =================  ============
hdr_valid, hdr_tlp, hdr_meta  live    clk_link (1.000 ns)  40 ps / 500 ps
hdr_valid, hdr_tlp, hdr_meta  replay  clk_mem (1.250 ns)   40 ps / 560 ps
vd_valid, vd_code             live    clk_link                                500 ps
vd_valid, vd_code             replay  clk_mem                                 560 ps
ev_ready                      live    clk_mem              0 ps / 560 ps
ev_ready                      replay  clk_mem              0 ps / 560 ps
ev_valid, ev_data             live    clk_mem                                 560 ps
ev_valid, ev_data             replay  clk_mem                                 560 ps
every port                    shift   scan_clk (5.000 ns)  0 ps / 2.0 ns      2.0 ns
============================  ======  ===================  =================  ============

Every input is driven as from a BUFx2 cell and every output sees 5 fF.

4 Header Records
================

4.1 Common fields
-----------------

The header record is the front end's normalized form of a TLP header. The
front end moves any PASID prefix into the record and, for a Translation
Completion, places the first translation entry into the record. The fields
below sit at the same place in every kind. Bit numbers are within one slot
of hdr_tlp.

=========  ===================  ====================================================
Bits       Field                Content
=========  ===================  ====================================================
[7:0]      fmt_type             PCIe Fmt[2:0] and Type[4:0]
[9:8]      at                   address type (00 untranslated, 01 translation, 10 translated)
[19:10]    tag                  request tag, or PRG index in [18:10]
[35:20]    requester            ID of the device side of the exchange
[45:36]    length               length in DW (memory requests)
[43:36]    message code         message code (messages)
[46]       PASID valid          a PASID prefix was present
[66:47]    PASID                PASID of the prefix
[127:76]   address              address bits [63:12] (the page)
=========  ===================  ====================================================

The requester field always holds the ID of the device side. For
completions, invalidation requests and PRG responses it is the destination,
for the other kinds the requester. Address bit a of the page lies at record
bit a + 64, so a translated page fits the tracked 44 bits when record bits
[127:108] are zero and an untranslated page fits the tracked 48 bits when
bits [127:112] are zero.

4.2 Metadata
------------

Each slot also carries 16 bits of metadata, shown below.

========  ==========  ==========================================================
Bits      Field       Content
========  ==========  ==========================================================
[0]       config      the record is an in-band configuration packet
[1]       bad         the front end saw a bad LCRC or a framing error
[11:2]    cpl dwords  payload length of a completion in DW (0 when it has none)
[15:12]   stamp       low bits of the front end's timestamp, not used by the checks
========  ==========  ==========================================================

The tracer reads neither the stamp nor, in slots 0 to 3, the cpl dwords
field. Record bits that no kind below defines are reserved and unread, and
so are the read and write bits of a page request. In the final netlist of
run 14 these are 100 inputs, listed with their reasons in
the sign-off configuration.

4.3 Translation request (slots 0 to 3)
--------------------------------------

A translation request is a memory read with AT 01. Its fields are these.

=========  =============  ==========================================================
Bits       Field          Content
=========  =============  ==========================================================
[7:0]      fmt_type       8'h00 (MRd 3DW) or 8'h20 (MRd 4DW)
[9:8]      at             2'b01
[19:10]    tag            request tag, which names the tracker entry
[35:20]    requester      requesting function
[45:36]    length         length in DW
[46]       PASID valid
[66:47]    PASID
[67]       no write       the function asks for a read-only translation
[127:76]   address        untranslated address bits [63:12]
=========  =============  ==========================================================

4.4 Translation completion (slots 4 and 5)
------------------------------------------

A completion in slot 4 or 5 is a translation completion when the tracker
holds its tag, and a read completion otherwise. Completions carry no PASID,
so bits [66:47] hold completion fields.

=========  =============  ==========================================================
Bits       Field          Content
=========  =============  ==========================================================
[7:0]      fmt_type       8'h0A (Cpl) or 8'h4A (CplD)
[19:10]    tag            tag of the request
[35:20]    requester      requester of the request (the destination)
[58:47]    byte count     bytes remaining, including this completion (0 stands for 4,096)
[61:59]    status         completion status, 3'b000 is success
[62]       S              size of the first translation entry is larger than 4 KiB
[63]       R              read permission of the first entry
[64]       W              write permission of the first entry
[127:76]   address        translated address bits [63:12] of the first entry
=========  =============  ==========================================================

The payload length comes from the metadata (cpl dwords). A completion is the
last of its request when its status is not success, or when its byte count
is at most four times its payload length in DW. With S set, the size of the
translation is coded as in the PCI Express Base Specification (Address
Translation Services, Translation Range Size field): the lowest address bit
at or above bit 12 that is zero marks the size, and the bits below it are
free in the range.

4.5 Translated request (slots 0 to 3)
-------------------------------------

A translated request is a memory read or write with AT 10.

=========  =============  ==========================================================
Bits       Field          Content
=========  =============  ==========================================================
[7:0]      fmt_type       8'h00, 8'h20 (MRd) or 8'h40, 8'h60 (MWr)
[9:8]      at             2'b10
[19:10]    tag            request tag (reads)
[35:20]    requester      requesting function
[45:36]    length         length in DW
[127:76]   address        translated address bits [63:12]
=========  =============  ==========================================================

Bit 6 of fmt_type tells a write from a read. The PASID fields are carried but
not used.

4.6 Invalidation request (slots 4 and 5)
----------------------------------------

An invalidation request is a message with data and message code 8'h01.

=========  =============  ==========================================================
Bits       Field          Content
=========  =============  ==========================================================
[7:0]      fmt_type       Fmt 3'b011, Type 5'b10rrr (8'h72 when routed by ID)
[35:20]    requester      function whose translations are invalidated
[43:36]    message code   8'h01
[46]       PASID valid
[66:47]    PASID
[71:67]    ITag           invalidation tag, 0 to 31
[72]       S              the range is larger than 4 KiB, coded as in 4.4
[73]       global         the request applies to every PASID
[127:76]   address        untranslated address bits [63:12] of the range
=========  =============  ==========================================================

4.7 Invalidation completion (slots 0 to 3)
------------------------------------------

An invalidation completion is a message with message code 8'h02.

=========  ================  =======================================================
Bits       Field             Content
=========  ================  =======================================================
[7:0]      fmt_type          Fmt 3'b001 or 3'b011, Type 5'b10rrr (8'h32 when routed by ID)
[35:20]    requester         completing function
[43:36]    message code      8'h02
[107:76]   ITag vector       bit i: the completion answers the invalidation with ITag i
[110:108]  completion count  completions that the function sends for each named ITag, 0 stands for 8
=========  ================  =======================================================

4.8 Page request (slots 0 to 3) and PRG response (slots 4 and 5)
----------------------------------------------------------------

A page request is a message with code 8'h04 and a PRG response a message with
code 8'h05. Both are classified and passed. Their fields are listed below.

=========  =============  ==========================================================
Bits       Field          Content
=========  =============  ==========================================================
[7:0]      fmt_type       Fmt 3'b001, Type 5'b10rrr (8'h30 or 8'h32)
[18:10]    PRG index      page request group index
[35:20]    requester      requesting function (page request), destination (response)
[43:36]    message code   8'h04 or 8'h05
[46]       PASID valid
[66:47]    PASID
[67]       last           last request of the group (page request)
[68]       read           read access requested (page request)
[69]       write          write access requested (page request)
[70:67]    response code  response code (PRG response)
[127:76]   address        page address bits [63:12] (page request)
=========  =============  ==========================================================

4.9 Configuration packet (any slot)
-----------------------------------

A record whose metadata config bit is set is a configuration packet, in any
slot. Its other bits are laid out as follows and every bit not listed is
ignored.

=========  =============  ==========================================================
Bits       Field          Content
=========  =============  ==========================================================
[7:0]      register       register address (section 7)
[8]        write          1 writes the register, 0 reads it
[23:16]    sequence       returned in the answer
[63:32]    data           value to write
=========  =============  ==========================================================

4.10 Classification
-------------------

Every accepted header is classified by the first rule below that applies.

1. Metadata bit bad is set: verdict V_BAD.
2. Metadata bit config is set: configuration packet, verdict V_CONFIG.
3. CONTROL[0] is 0 (tracing off): V_OTHER.
4. (requester & FILTER_MASK) differs from (FILTER_ID & FILTER_MASK): V_OTHER.
5. The kind follows from the slot, fmt_type, at and message code, as in the
   table below. A kind that belongs to the other direction is K_BAD and gets
   V_BAD.
6. The kind's own rules in section 5.3.

A message is any fmt_type with Fmt 3'b001 or 3'b011 and Type 5'b10rrr,
whatever its routing, and its kind follows from its message code alone. The
table gives the kind of each header.

=======================================  ===================  ===================
Header                                   Slots 0 to 3         Slots 4 and 5
=======================================  ===================  ===================
MRd with at 01                           K_TRANS_REQ          K_BAD
MWr with at 01                           K_BAD                K_BAD
MRd or MWr with at 10                    K_TRANSLATED         K_BAD
MRd or MWr with at 00 or 11              K_OTHER              K_OTHER
Cpl or CplD                              K_OTHER              K_TRANS_CPL or K_READ_CPL
message code 8'h01                       K_BAD                K_INV_REQ
message code 8'h02                       K_INV_CPL            K_BAD
message code 8'h04                       K_PAGE_REQ           K_BAD
message code 8'h05                       K_BAD                K_PRG_RESP
any other header                         K_OTHER              K_OTHER
=======================================  ===================  ===================

5 Verdicts
==========

5.1 Verdict timing
------------------

A header on the port in cycle t, if accepted, has its verdict on vd_valid[k]
and vd_code[k] in cycle t + 6, in the slot it arrived in. The latency is the
same for every kind and every mode, in the first cycle after an idle spell
too. A header is accepted when hdr_valid[k] is 1, the core is out of reset
and no clearing pass runs (section 9). An ignored header gets no verdict and
changes no state.

5.2 Codes
---------

The verdict codes are listed below.

====  ================  ============================================================
Code  Name              Meaning
====  ================  ============================================================
0     V_PASS            checked, no fault found
1     V_OTHER           not ATS traffic, or not traced, passed unchecked
2     V_UNTRACKED       beyond a table, a queue or the tracked address range
3     V_UNRESOLVED      valid hit on a row that an unfinished invalidation has not yet reached
4     V_TAG_REUSE       translation request on an outstanding tag
5     V_NOT_TRANSLATED  translated request with no mirrored translation
6     V_STALE           translated request on an invalidated translation
7     V_NO_PERMISSION   translated write without write permission
8     V_ITAG_REUSE      invalidation request on an outstanding ITag
9     V_UNEXPECTED_INV  invalidation completion that names an ITag not outstanding
10    V_CPL_ERROR       translation completion with a status other than success
11    V_CONFIG          configuration packet taken
12    V_BAD             marked bad by the front end, or in the wrong direction
====  ================  ============================================================

Codes 13 to 15 are never given.

5.3 Rules by kind
-----------------

Within a kind the first rule that applies gives the verdict. A later header
sees the state that the earlier ones left, in link order, except where
section 8 leaves the order free.

The rules for the request tracker follow. A translation request's bank is
tag[1:0].

==============  ==================================================================  ==============
Kind            Condition                                                           Verdict
==============  ==================================================================  ==============
K_TRANS_REQ     untranslated page beyond 48 bits (tag not taken)                    V_UNTRACKED
K_TRANS_REQ     a request in a lower slot of this cycle has taken this bank         V_UNTRACKED
K_TRANS_REQ     tag outstanding (entry left unchanged)                              V_TAG_REUSE
K_TRANS_REQ     otherwise: tag outstanding from now on                              V_PASS
K_TRANS_CPL     status not success (tag cleared, no fill)                           V_CPL_ERROR
K_TRANS_CPL     R and W both 0 (no translation, no fill)                            V_PASS
K_TRANS_CPL     translated page beyond 44 bits (no fill)                            V_UNTRACKED
K_TRANS_CPL     otherwise: the first entry is mirrored                              V_PASS
K_READ_CPL      always (frees a read in the ordering checker, section 5.5)          V_PASS
==============  ==================================================================  ==============

A translation request that passes the first rule takes its bank for the
cycle, whatever its verdict. A translation completion clears its tag when it
is the last of its request
(section 4.4), whatever its verdict. The mirrored write permission is W and
not the request's no-write bit. A translation with S clear goes to the
mirror, one with S set to the large-translation table. Only the first
translation entry of a completion is mirrored, so the tracer is exact for
requests of one translation.

The rules for translated requests follow. A hit is a mirror way in the page's
set whose tag matches and whose state is not invalid, or a large-table entry
whose range holds the page. A page can have several hits: a way of its set
for each untranslated page and PASID that translates to it (section 5.4),
and large-table entries. Each hit is judged alone by the rules below, and
the request gets the first of V_PASS, V_UNRESOLVED, V_NO_PERMISSION and
V_STALE that one of them gives, because the device may have used any of the
translations.

==============  ==================================================================  ================
Kind            Condition                                                           Verdict
==============  ==================================================================  ================
K_TRANSLATED    translated page beyond 44 bits                                      V_UNTRACKED
K_TRANSLATED    live hit, pending on an invalidation that is complete               V_STALE
K_TRANSLATED    live hit, write, no write permission                                V_NO_PERMISSION
K_TRANSLATED    live mirror hit on a row ahead of the pass of a complete,           V_UNRESOLVED
                unfinished invalidation, or pending and shared (section 5.4)
K_TRANSLATED    live hit                                                            V_PASS
K_TRANSLATED    stale hit                                                           V_STALE
K_TRANSLATED    miss, and the set (or the large table) has lost an entry            V_UNTRACKED
K_TRANSLATED    miss                                                                V_NOT_TRANSLATED
==============  ==================================================================  ================

An invalidation counts as complete from its last invalidation completion, for
headers in later cycles and in higher slots of the same cycle. A set has lost
an entry when a fill replaced a live way in it, when a fill meant for it was
refused, or when a fill was dropped under the rule in section 5.4. The large
table has lost an entry when a fill replaced a live entry in it, when a fill
meant for it was refused, or when one was dropped under the rule in section
5.4. Both marks last
until the next clearing pass. A translated read with verdict V_PASS is
entered into the ordering checker on a hit that gives V_PASS, a mirror way
before a large-table entry and the lowest large-table entry first. When the
checker is full the verdict stays V_PASS and the read is counted as
untracked. A read that more than one live way of its page could serve is
counted as untracked in the same way, because an invalidation of one of the
translations does not tell whether the read used it. A live way is valid, or
pending on an invalidation that is not complete.

The rules for invalidations follow.

==============  ==================================================================  ================
Kind            Condition                                                           Verdict
==============  ==================================================================  ================
K_INV_REQ       ITag outstanding (request ignored)                                  V_ITAG_REUSE
K_INV_REQ       untranslated range beyond 48 bits, or no free invalidation          V_UNTRACKED
                number (ITag held outstanding, nothing marked)
K_INV_REQ       otherwise: ITag outstanding, range marked from now on               V_PASS
K_INV_CPL       a named ITag not outstanding, or an empty ITag vector               V_UNEXPECTED_INV
K_INV_CPL       a named ITag held without a number                                  V_UNTRACKED
K_INV_CPL       otherwise                                                           V_PASS
==============  ==================================================================  ================

A function may answer one invalidation with several invalidation
completions (one on each traffic class that it uses), each carrying their
number in its completion count, and the invalidation is complete only once
all have arrived (PCI Express Base Specification, Address Translation
Services, Invalidate Completion Message).
The tracer counts the completions that name each outstanding ITag. The first
one sets the count that the ITag needs, and the completion that reaches it
closes the ITag, even when its verdict is V_UNEXPECTED_INV. Earlier
completions of the ITag close nothing, so translated requests still see the
range open and no E_ORDER record is made for them. The count field of later
completions is not checked. Once the ITag is closed, a further completion
that names it gets V_UNEXPECTED_INV. A page request and a PRG response get
V_PASS, a configuration packet V_CONFIG and every other header V_OTHER.

5.4 Mirror addressing
---------------------

The mirror holds 512 translations of 4 KiB in 128 sets of 4 ways. Its set
index and way choice decide which misses are V_UNTRACKED, so they are part of
the interface.

The set of translated page p (address bits [43:12], 32 bits) is
p[6:0] ^ fold(p[31:7]) ^ fold(HASH_SEED), where fold(v) is the XOR of
v[6:0], v[13:7], v[20:14], v[27:21] and v[34:28], with bits beyond the width
of v taken as zero. The way's tag is p[31:7].

A fill rewrites the way that holds the same translated page for the same
untranslated page and PASID. Otherwise it takes the lowest invalid or stale
way, and when there is none it replaces the way named by the set's
round-robin pointer and sets the pointer to the way after it. Two
untranslated pages (or PASIDs) that translate to one translated page
therefore hold a way each. The clearing pass sets every pointer to way 0.
The large table holds 8 entries, replaced in round-robin order. Its victim
is the first entry from the pointer on that no tracked read names, and the
pointer moves to the entry after it. When all eight are named, the fill is
refused and counted as untracked, and the large table has lost an entry.

A fill never takes a way that a tracked read names, from the read's lookup
until its ordering checker entry is freed, kept entries included (section
5.5). In the choice above such a way is passed over, except the way that
holds the fill's own translation, which is rewritten, and the round-robin
victim is then the first way after the pointer that no read names. When
every way of the set is named, the fill is refused and counted as untracked,
and the set has lost an entry. A fill that replaces a live way also makes
invalid every other way of the set with the same tag, because the device may
still use the translation that was replaced.

The mirror takes fills one at a time, in the order of their translation
completions, slot 4 before slot 5 in one cycle. Every fill has a bound, the
first cycle in which a translated request on the port surely sees it, and a
request before the bound may see the set before or after the fill (section
8). The bound is given in the table below, in which t is the cycle of the
fill's translation completion, B the bound of the fill ahead of it and k the
number of other ways that the fill ahead makes invalid. A fill that replaces
a live way makes invalid the other ways with the replaced way's tag, and a
refused fill every way with its own tag, one of which is not counted in k.
Large translations have k = 0.

=====================================================  ===================================
Fill                                                   Bound
=====================================================  ===================================
First fill, or none ahead since the clearing pass      t + 19
Behind a fill with bound B and k kills (k = 0 to 3),   the later of t + 19 and B + 9 + 6k
tag not in its set
Behind a fill with bound B and k kills, tag already    the later of t + 19 and B + 21 + 6k
in its set
=====================================================  ===================================

A fill's tag is in its set when a way of the set holds the tag and is not
invalid. Such a fill waits up to 12 cycles while the sources of those ways
are read, and the 19 cycles allow for that. The fill reads its set through a
replica that no lookup uses, so every cycle in which all four device-to-host
slots carry translated requests within the tracked range makes the bound of
every fill not yet seen one cycle later.

A fill that has chosen its way waits for room and is never dropped at the
choice. A fill can be dropped only at the mirror's input, which holds two
fills besides the one being taken. A fill whose completion is in cycle t may
be dropped when three or more earlier fills have a drain end, B + 6k + 3, at
or after t + 3. It is then counted as untracked and its set has lost an
entry. Otherwise the fill is taken.

An invalidation covers a translation when their untranslated ranges overlap
and the PASIDs match. The PASIDs match when the invalidation is global, when
both carry the same PASID, or when neither carries one. A covered translation
becomes pending on the invalidation and stale once the invalidation is
complete. An invalidation is marking from its request until the pass has
gone once round the index, which takes at most 1,024 cycles. It is retiring
from its completion until the pass has gone round once more after both
events, and its number is then free. When an invalidation retires, every
live translation in its range is made stale.

A translation that is already pending when a second invalidation covers it
keeps its first invalidation and is marked shared. When both passes reach it
in the same visit, either may be kept as the first. A translated request that
hits it gets V_UNRESOLVED until one of the two completes. Once the first
completes, the hit gets V_STALE. When the second completes first, the hit
gets V_UNRESOLVED or V_STALE until the second has retired, and V_STALE from
then on, because its retiring pass makes the translation stale.

A shared way stays pending on its first invalidation, so it is live until
that one completes or a retiring pass writes the way stale. When the second
invalidation completes first, the way is live up to that completion and no
longer live once the second has retired. In between it may be either, so a
read that it and another live way could serve may be entered into the
checker or counted as untracked. A covered way that its invalidation's pass
has not yet marked when the invalidation completes is in the same window
until that invalidation has retired.

A fill whose untranslated page lies in the range of an invalidation that is
still marking or retiring, with the PASIDs matching as for a cover, is not
mirrored. Every way of the set with the page's tag is made invalid and the
set has lost an entry, so translated requests to the page get V_UNTRACKED. A
large translation is not mirrored in the same way when its untranslated range
overlaps the range of such an invalidation and the PASIDs match as for a
cover. The large table has then lost an entry, so translated requests that
miss get V_UNTRACKED. Every live translation that overlaps the range of an
unretired invalidation is therefore older than that invalidation, which keeps
the marking exact.

A fill is dropped in the same way when any invalidation retired between its
translation request and its translation completion, because that
invalidation may have covered the page while its range was open. This holds
whatever the range of that invalidation and whether it arrived before or
after the request, since the tracer keeps only a count of retirements with
each request. An invalidation held without a number never retires, and the
clearing pass after a HASH_SEED write retires every complete invalidation at
once. The count is 12 bits wide, so a request that stays outstanding across
4,096 or more retirements may also be mirrored.

5.5 Ordering checker
--------------------

The ordering checker holds up to CAM_DEPTH (24) outstanding translated reads,
keyed by requester and tag. A read on a pending translation carries the ITag
of that invalidation, and a read on a translation that becomes pending later
gets the ITag too. A K_READ_CPL with the same requester and tag that is the
last of its read frees the entry. An entry stays in use until its E_ORDER
records have left the checker, where they wait while the event FIFO has no
room. A new read with the same requester and tag replaces the entry and is
reported by E_CAM_REPLACED. The new read takes the old read's entry, or a
free one when that entry stays in use for the old read's records or late
report. A read stays tied to the translation that it hit, because no fill
takes its way while it is held (section 5.4). An invalidation of that
translation marks the read, and an invalidation of a translation filled into
the same set later never does.

Every read on a covered translation that is outstanding when the last
invalidation completion closes its ITag is reported once by an E_ORDER
record. The record has late = 0 when the read carried the ITag at the completion. It has
late = 1 when the completion came before the invalidation's pass reached the
read's translation. The pass then reports the read when it gets there,
within 1,024 cycles of the invalidation request, even if the read has
completed or been replaced in the meantime. A read gets one record for each
ITag that one completion closes, whether it carried them or is late for
them. A translation late for several invalidations is reported for one of
them when the pass gets there and for each further one in a later step, so
a further record may follow after the 1,024 cycles. Reads held at a
HASH_SEED write
are reported by the rules in section 8, with bit 53 (seed) set.

E_ORDER records wait in groups, one for each header cycle whose completions
close ITags and one for each step of the pass that reports reads late, and
the checker holds four groups. The pass takes one step for each invalidation
for which a translation is late. A read that carries several closing ITags
is reported for the lowest in its close's group and for each further one in
the group of one of the following cycles. A group made while four are held joins the
newest if both are late with the same ITag, or neither is late, and no read
is in both. Its records then leave in any order with those of the newest.
Otherwise its records are dropped and counted (section 6.3). A group of a
further step that finds two groups held while the first step of another
translation is due within three cycles is treated as if four were held, so
that the first report of a translation reached later keeps its room. Up to four
E_CAM_REPLACED records wait in the same way, and a further one is dropped
and counted.

6 Event Records
===============

6.1 Event port
--------------

A record is transferred at a rising edge of the memory root when ev_valid
and ev_ready are both high. Once ev_valid is high, ev_data holds and
ev_valid stays high until the transfer. A reset is the only exception
(section 9). The port can deliver one record per cycle of clk_mem.

6.2 Formats
-----------

Every record holds its code in [63:60]. The fields of each code are listed
below, and every bit not listed is zero.

===================  ====  =================================================================
Record               Code  Fields
===================  ====  =================================================================
E_VIOLATION          1     [59:57] slot, [56:53] verdict, [52:37] requester, [36:27] tag,
                           [26:0] record bits [102:76] (address bits [38:12])
E_ORDER              2     [59] late, [58:54] ITag, [53] seed, [52:37] requester,
                           [36:27] tag, [26:18] mirror entry {set, way}
E_LOST               3     [31:0] records lost since the last E_LOST, saturating
E_UNTRACKED          4     [31:0] untracked headers and fills in the period
E_CONFIG_ANSWER      5     [59:52] register, [51:44] sequence, [31:0] data
E_CAM_REPLACED       6     [52:37] requester, [36:27] tag
E_CLEARED            7     [59] cause (0 reset, 1 seed change)
===================  ====  =================================================================

In E_ORDER, a read on a large-table translation gives entry field
{6'b0, index}.

6.3 Sources
-----------

Records come from the sources listed below.

===================  ===================================================================
Record               Made when
===================  ===================================================================
E_VIOLATION          a verdict other than V_PASS, V_OTHER, V_CONFIG and V_UNTRACKED, and
                     V_PASS too while CONTROL[1] is 1, at most four a cycle, lowest slots
                     first, the rest counted as lost
E_ORDER              section 5.5
E_LOST               records were dropped and the FIFO has room again
E_UNTRACKED          at the end of every UNTRACKED_TIME cycles in which the count is not zero
E_CONFIG_ANSWER      every configuration packet
E_CAM_REPLACED       section 5.5
E_CLEARED            a clearing pass ends
===================  ===================================================================

The untracked count holds headers with verdict V_UNTRACKED, refused fills
and reads that found the ordering checker full. Records of one source leave
in the order they were made. E_VIOLATION records of one cycle leave in slot
order. Between sources the order is free.

The event FIFO holds 128 records. Its last four entries are kept for
configuration answers, so other records wait in front of it while four or
fewer entries are free. The places in front of the FIFO hold 16 E_VIOLATION
records in a queue, two records of each of the ordering checker's three
sources (E_ORDER, late E_ORDER and E_CAM_REPLACED) and one configuration
answer. The FIFO takes one record a cycle: a configuration answer first,
then an E_LOST record, and the other sources in turn. The queue passes on
its oldest record from the cycle after it took it, so a record is dropped
when the queue holds 16 records at the start of its cycle, counting those of
lower slots in its own cycle. The ordering checker keeps its records until a place
is free (section 5.5). Every dropped record is counted, and an E_LOST record
with the count goes ahead of other records once more than four entries are
free and no earlier E_LOST record is still in the FIFO. Records dropped
meanwhile are counted in the next one.

7 Configuration Registers
=========================

The registers are listed below. A register that is narrower than 32 bits
reads its upper bits as zero.

=======  ==============  ======  =========  ==========================================================
Address  Name            Bits    Reset      Content
=======  ==============  ======  =========  ==========================================================
8'h00    CONTROL         [1:0]   2'b01      [0] tracing on, [1] report V_PASS verdicts as E_VIOLATION
8'h01    HASH_SEED       [31:0]  0          seed of the set hash, and every write starts a clearing pass
8'h02    FILTER_ID       [15:0]  0          requester ID that is traced
8'h03    FILTER_MASK     [15:0]  0          ID bits compared, 0 traces every requester
8'h04    UNTRACKED_TIME  [15:0]  1024       cycles between E_UNTRACKED records, 0 stops them and
                                            discards the count
8'h05    STATUS          [31:0]  read only  [6:0] free invalidation numbers, [15:8] checker entries
                                            in use, counting the reads of headers at least six
                                            cycles before the packet and the read completions at
                                            least seven cycles before it, [16] invalidation pass
                                            running, [31:24] CAM_DEPTH
=======  ==============  ======  =========  ==========================================================

Every configuration packet is answered by one E_CONFIG_ANSWER record that
carries the register's value after the packet. A write to STATUS or a read
or write of any other address changes nothing, and the answer carries the
current value, or zero at an unused address. Packets in one cycle are applied
and answered in slot order. Headers in later cycles are classified with the
new value, and headers in the same cycle, in any slot, with the old one. A
write to UNTRACKED_TIME starts a new period.

Answers leave in the order of their packets. The tracer holds up to 21 answer
and E_CLEARED records that the event port has not yet taken, and it moves one
answer into the event FIFO every two cycles while the FIFO has room. Every
configuration packet is answered when the sender keeps to both of these
bounds:

* at most 12 configuration packets in any 24 consecutive cycles, and
* at most 21 answer and E_CLEARED records not yet taken at the event port,
  the new packet's answer included, where a HASH_SEED write makes two.

Two cycles of six packets in a row are therefore answered. An answer that
finds no room beyond these bounds is counted in the next E_LOST record.

8 Requests That Meet
====================

Wherever two requests meet on one address or resource, the outcome is as
listed here. "Order free" means that either outcome is correct and the
testbench accepts both.

==========================================================  =====================================================
Case                                                        Outcome
==========================================================  =====================================================
Invalidation completion in slot i, translated request to    The request sees the invalidation complete: V_STALE
a covered translation in slot j > i of the same cycle       (or V_UNRESOLVED while the pass is unfinished)
Translated request in slot i, invalidation completion in    The request sees it open: V_PASS. A read is then
slot j > i of the same cycle                                outstanding at the completion and gives E_ORDER
Translated request in any slot in the cycle after an        As for a higher slot of the same cycle
invalidation completion
Translation completion, then a translated request to the    Hit from the fill's bound on (section 5.4). Earlier,
same page                                                   hit or miss is order free
Fill and a lookup of the same set before the fill's bound   The lookup sees the set before or after the fill,
                                                            order free
Fill whose completion meets three earlier fills before      Mirrored, or dropped and counted as untracked with
their drain end (section 5.4)                               the set marked as having lost an entry, order free
Two translation requests to one tracker bank in one cycle   The lower slot is taken, the higher gets V_UNTRACKED
Two completions to one tracker bank in one cycle            Both are served, slot 4 before slot 5
Translation request and completion of one tag in one cycle  Order free. A completion in a later cycle sees the
                                                            request
Fill whose bound is before an invalidation request that     The translation is covered: pending, then stale
covers its page
Translation completion after such a request, while the      Not mirrored, and the page (every page of a large
invalidation is marking or retiring                         translation) gets V_UNTRACKED (section 5.4)
Fill whose bound is at or after such a request, with its    Order free between the two outcomes above
completion before it
Invalidation that retires between a translation request     The fill is dropped (section 5.4). The retirement
and its completion                                          comes 512 to 2,064 cycles after the later of the
                                                            invalidation's request and its last completion, and
                                                            while it may fall between the two, or within 19
                                                            cycles before the request, or between the
                                                            completion and the fill's bound, the fill is
                                                            mirrored or dropped, order free
Shared translation whose second invalidation completes      Live or not live while the second retires, so a
first, and a read that it and another way could serve       read is tracked or counted as untracked, order free
                                                            (section 5.4)
ITag reused in the cycle after its last completion          Taken as a new invalidation: V_PASS
ITag completion and reuse in one cycle                      Order free (V_PASS or V_ITAG_REUSE)
Two invalidation requests with one ITag in one cycle        Slot 4 is taken, slot 5 gets V_ITAG_REUSE
Two invalidation completions naming one ITag in one cycle   Both are counted in slot order. The one that reaches
                                                            the completion count closes it, and one beyond that
                                                            count gets V_UNEXPECTED_INV
Fill and a translated read on a way of the fill's set       The fill may or may not see the way as named, order
before the fill's bound                                     free
Invalidation request and a translated request to its        The request is earlier in link order and is not
range in one cycle                                          covered. A read is marked when the pass reaches it
Read completion and invalidation completion in one cycle    Order free (E_ORDER may or may not be made)
New read and read completion of one requester and tag in    Order free
one cycle
HASH_SEED write in cycle t                                  Headers of cycle t are looked up with the old seed
                                                            and fill nothing. Headers of cycles t + 1 to t + 257
                                                            are ignored. The first accepted header is in t + 258
Configuration write and other headers in one cycle          The others see the old value (section 7)
==========================================================  =====================================================

A HASH_SEED write clears the mirror, the untranslated index, the large table
and the lost-entry marks. The request tracker, the outstanding invalidations
and the ordering checker keep their state, and fills of headers accepted
before the write are dropped. The pass ends with E_CLEARED (cause 1).

The clear empties the index, the mirror and the large table, so the pass can
no longer match a read held in the ordering checker against the translation
that it hit, and the checker keeps no address of its reads. From release 1.1
the checker therefore reports such reads without a range check, as listed
below. A read counts as held at the write when it is in the checker at the
write, or is a read of header cycles t - 2 to t, which reach the checker
after the write. Reads that have completed or been replaced but are still
kept for a late report (section 5.5) count too. Every E_ORDER record that
a read held at a HASH_SEED write gets for a completion in cycle t or later,
and every record of the flush below, has bit 53 (seed) set, since it may
name an invalidation that does not cover the read. Records for completions
before cycle t have it clear.

The outcomes for a HASH_SEED write in cycle t are listed below.

==========================================================  =====================================================
Case                                                        Outcome
==========================================================  =====================================================
Invalidation still marking at the write, not complete       Every read held on a 4 KiB translation takes its
before cycle t (its completion may be in cycle t)           ITag, and gets E_ORDER (late = 0, seed = 1) when the
                                                            ITag closes, covered or not. A read on a large
                                                            translation takes it only if the invalidation
                                                            covers it (marked at the request)
Invalidation whose pass ended its round in cycle t - 1      Its ITag is not taken. A completion after cycle t
                                                            reports every held read by the last case below. A
                                                            completion in cycle t itself misses a covered read
                                                            on the round's last row (design review, finding 43)
Invalidation completed before cycle t while its pass was    Every read still waiting for the pass, covered or
still marking (early completion, late report owed)          not, gets one E_ORDER (late = 1, seed = 1) within
                                                            100 cycles of t while ev_ready is high, with the
                                                            ITag of one of the invalidations in this state
                                                            (order free which)
Read that carried an invalidation's ITag at its early       Reported at the completion (late = 0) and not again
completion, or was reported at it as a read held at an
earlier write
Read that already has a late report waiting at the write    Gets no second late report
Invalidation completion that closes an ITag after the       Every read held at the write gets one E_ORDER
write, whenever the invalidation was requested              (late = 0, seed = 1) while it stays held, covered
                                                            or not. It names the closing ITag, or one that the
                                                            read carries when several close in the cycle
Read entered after the write                                Not affected, marked by the pass as usual
==========================================================  =====================================================

A read waits for the pass when it was held on a 4 KiB translation at an early
completion whose ITag it did not carry, and the pass has not visited its row
since. It stops waiting when the pass visits its row, or when no completed
invalidation is still marking. The last case makes two outcomes order free: a
read in a higher slot of the completion's own header cycle may be reported,
and a read that waits only because of a completion whose round has ended is
reported when another completed invalidation is still marking at the write.
A read on a row that the pass visits within a cycle of the write may be
reported by the flush even when the pass has reported it, or has found it
uncovered (order free).

9 Resets
========

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. Each is also synchronized into the other
domain for the event FIFO. The effect of each reset alone is listed below.

==============================  ===============================================================
Port or state                   While the reset is asserted, and after it
==============================  ===============================================================
**rst_core_n**
hdr_*                           Ignored from the assertion until the clearing pass ends
vd_valid, vd_code               Low from the assertion on. Headers in flight get no verdict
Core state                      Tracker, mirror, index, large table, invalidations, checker and
                                registers are cleared, registers to their reset values
Clearing pass                   Writes every mirror and index row in 256 cycles after release
ev_valid                        Low from the assertion until the FIFO clear ends
Event FIFO                      Both sides cleared, records held counted as lost
**rst_mem_n**
ev_valid, ev_data               Low from the assertion until the FIFO clear ends
Event FIFO                      Both sides cleared, records held counted as lost
hdr_*, vd_*, core state         Unchanged. Records made during the clear are dropped and counted
==============================  ===============================================================

The core reset is released by its synchronizer at the second clk_core edge
at which rst_core_n is high. Let edge A be the first such edge. The clearing
pass then writes rows 0 to 255 at edges A + 2 to A + 257, and the first
header accepted is one sampled at edge A + 258 (on the port in the cycle
that ends at that edge). A header sampled at edge A + 257 is ignored. The
pass ends with E_CLEARED (cause 0).

A reset of either domain clears both sides of the event FIFO. The write side
holds off until the read side confirms its clear, and ev_valid stays low
until then. With both clocks running the FIFO takes records again within 32
clk_mem cycles after the release. Records lost to the clear are counted into
the next E_LOST record, and so is the count of an E_LOST record that the
clear discards. The count can differ from the records actually lost by up to
four, because the pointers cross the clock domains through synchronizers.
Both reset pins low at the same time also clear the count, so records lost to
that reset are not counted. At power-up both are asserted together.

No port takes a transfer while the logic behind it is in reset. ev_valid and
vd_valid are forced low asynchronously by their domain's reset, so a reset
asserted just before an edge never completes a transfer at that edge. ev_ready
is ignored while ev_valid is low, and ev_valid falls without a transfer only
at a reset. While ev_valid is low, ev_data holds the last record offered, and
it is zero from the first clk_mem edge in reset on.

10 Idle Behaviour and Test
==========================

After 64 cycles without a header every unit that has drained stops its
clock. The port registers stay clocked, so the first header after an idle
spell of any length is accepted and gets its verdict at the usual latency.
Invalidation passes and event records still in progress finish while the
header port is idle.

In shift mode scan_en shifts the 16 chains from scan_in to scan_out on
scan_clk. Clock gates are transparent while scan_mode is 1 and the reset
synchronizers are held released. scan_out is low whenever scan_mode is 0.
