.. ============================================================================
.. release_1_1.rst : release note of ats_tracer 1.1
.. ============================================================================

=============================
ats_tracer Release 1.1 Note
=============================

1 Release
=========

Release 1.1 of ats_tracer changes how the ordering checker reports reads
across a HASH_SEED write, and is made as a logic change on the routed layout
of release 1.0 (commit bc9579d, the layout of run 15). The RTL, testbench,
scripts and database of release 1.0 stay as released, and ``make`` still
builds them. The change is a patch of the RTL and the testbench
(``eco/eco1.patch``), applied by ``make`` to a copy of the sources in
``build/ats_tracer_eco1/src/``, and a scripted stage on the routed database
(``flow/eco1.tcl``). Its sign-off configuration is
``signoff/ats_tracer_eco1.toml``. Run 18, one ``make signoff
SIGNOFF_FLAGS=--record`` on a clean checkout of commit 493a713, rebuilt both
layouts and signed them off side by side. Release 1.0 gave SIGNOFF PASS
again, and release 1.1's sign-off was stopped unfinished
(``runs/r18_release_1_1_signoff.rst``). Run 20, the recorded sign-off of
release 1.1 alone on run 18's build, gave SIGNOFF PASS with all 29 checks
(``runs/r19_release_1_1_record.rst``). Release 1.1 is commit d4c26bb: run
21, its release run (``make signoff SIGNOFF_FLAGS=--release`` on a clean
checkout of d4c26bb with an empty build folder), gave SIGNOFF PASS for both
configurations and passed all own checks on both layouts, with layouts
byte-equal to run 18's (``runs/r21_release_1_1_release_run.rst``).

2 What Changed
==============

Release 1.0 missed two ordering violations across a HASH_SEED write. An
invalidation that had completed before its pass reached a held read's
translation lost its late E_ORDER when a write came before the pass got
there, and an invalidation requested after a write could not mark a read
held across it, because the clear empties the mirror, the index and the
large table. The interface, section 8, now states the rule that release 1.1
follows:

* at the write, every read still waiting for the pass after an early
  completion gets one E_ORDER with late = 1 (the flush);
* every read held at the write gets an E_ORDER at each later completion
  that closes an ITag, covered or not;
* E_ORDER bit 53 (seed) marks every record of a read held at a write, since
  such a record may name an invalidation that does not cover the read.

The testbench holds nine directed rounds of the HASH_SEED cases and a sweep
of the write around the end of a pass round, run by ``+test=cases``, and its
reference model follows the rule. Cases (a) and (b) fail on release 1.0
(their lines are in ``runs/r18_release_1_1_signoff.rst``) and pass on 1.1.
A reviewer who had no part in the change read it against the cases before
the layout work (design review, section 5).

3 Views
=======

``make`` builds the views of release 1.1 into
``build/ats_tracer_eco1/handoff/``, with the same list as release 1.0
(release note 1.0, section 2). These are the views now handed over.

===============================  ============================================================
View                             Against release 1.0
===============================  ============================================================
LEF, ``header_pins.csv``         byte-equal
GDS                              new cells and wires; outline, pin labels and pin shapes equal
Netlist                          161,419 instances against 159,592; 90 new registers, not on
                                 a scan chain
SPEF                             new extraction of the changed layout
Liberty at SS, TT and FF         same pins and arcs; delays moved by up to about 20 ps (the
                                 clk_link pulse-width limit) and 6 ps on ev_valid
Constraints                      equal but for the register that stands for each mode's mean
                                 clock arrival
===============================  ============================================================

Each view was loaded once as the chip team would (section 6).

4 Figures
=========

The figures of the change, from the frozen check and the timing of run 18,
are listed below.

========================================  ===============  ===============
Figure                                    Release 1.0      Release 1.1
========================================  ===============  ===============
Cells added by the change                 -                2,797
Cells removed, resized, moved             -                970, 0, 0
Nets routed again                         -                7,722
Registers                                 20,851           20,941
Setup slack at SS, live                   +38.5 ps         +39.2 ps
Setup slack at SS, replay                 +140.6 ps        +137.7 ps
Setup slack at SS, shift                  +437.8 ps        +435.9 ps
Hold slack at SS, every mode              +26.4 ps         +26.4 ps
Hold slack at FF, every mode              +9.4 ps          +9.1 ps
Workload power at TT                      155.2 mW         155.6 mW
clk_mem insertion from its port           346.5 ps         346.7 ps
========================================  ===============  ===============

The release 1.0 column is run 15's and equals run 18's release 1.0 half.
Of the 2,797 cells added, 2,070 are the change list's, 90 of them
registers, and the rest repair buffers. The resized count is that of the
cells of release 1.0, none of which changed; repair resized 1,036 of the new
cells. The standard cells take 49.2 mW of the power, 0.4 mW more than in
release 1.0.

5 Known Limits
==============

The limits of release 1.0 (release note 1.0, section 4) stand, and the
change adds the ones below.

* Reads held at a HASH_SEED write are reported at every later completion
  that closes an ITag, covered or not, marked by E_ORDER bit 53. A read whose
  completion never frees its entry is reported at every completion.
* An open invalidation whose pass ends its round in the cycle before the
  write and completes in the write's own cycle misses a covered read on the
  round's last row (design review, finding 43).
* A completion within two cycles of the pass's mark of a covered read loses
  its E_ORDER in both releases (design review, finding 52), shown by the
  probe ``+test=probe_mark_close``, which fails and is outside the bench list.
* The 90 new registers are not on a scan chain.
* The memory tree keeps less margin than in release 1.0's run 15: the
  event port registers lie 52.7 ps before clk_mem's mean arrival in replay
  at SS (9.8 ps inside the 62.5 ps window, against 10.4 ps), and the FIFO
  macro 346.7 ps from the port (3.3 ps inside the 350 ps limit, against
  3.5 ps), in runs 20 and 21.
* Hold at FF is +9.1 ps at sign-off, below the flow's 10 ps margin, on a
  scan path of the engine (closed_q[20] to closed_q[18]) that is 0.3 ps
  below release 1.0's worst path; the change's repair reached +9.8 ps only on
  estimated parasitics.

6 Views Loaded
==============

Each view of the release 1.1 layout was loaded once with plain tools.

* LEF: compared with release 1.0 by a parser of its own (size, 1,008 pins
  with their layers and shapes, 1,016 obstructions): identical, and a moved
  pin was seen to be reported.
* GDS: opened with KLayout's Python module. Top cell ``ats_tracer``, box
  191.538 um by 266.490 um as in the LEF, 42 layers as in release 1.0,
  161,419 cells besides fill and taps (the netlist's count), 14 empty macro
  cells, and the 1,008 pin labels equal to release 1.0's in text, layer and
  place.
* Netlist, SS and FF SPEF, live and replay SDC in a plain OpenSTA session:
  links, one clock on each of the 20,955 register clock pins and on the 23
  macro clock pins, no check_setup warning but the three clock and reset
  inputs without input delay. Live setup at SS +26.80 ps and hold at FF
  +8.90 ps, within 0.7 ps of the flow's extracted timing. Replay setup at SS
  reads +135.49 ps against the flow's +77.72 ps, because that timer takes the
  reference register's late clock arrival for the output budget (integration
  notes, section 5.2), as on release 1.0.
* Liberty at SS: parses, 1,006 bit ports as in the LEF, the pin list and
  arcs of release 1.0; the largest delay moves are listed in section 3.
  OpenSTA's report_lib_cell stops with a crash on the view of either
  release, so that report was not read.

Not read: shift.sdc, the TT and FF Liberty views, DRC and LVS of the hand-off
GDS outside the sign-off.
