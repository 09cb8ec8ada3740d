.. ============================================================================
.. integration.rst : notes for placing ats_tracer in the analyzer chip
.. ============================================================================

==============================
ats_tracer Integration Notes
==============================

1 Block
=======

ats_tracer is a flat hard block in ASAP7. Its outline was fixed at RTL
freeze. The die is 191.538 um by 266.490 um (51,043 um2), and the core of
187.218 um by 262.170 um is inset by 2.16 um on every side. The origin is the
die's south-west corner. The abstract allows no other orientation than R0,
because the pin edges follow the data flow. The block is placed with its west
edge to the capture front end, whose header bus enters there, and its east
edge to the trigger block, which takes the verdicts, and to the trace-memory
fabric, which takes the event records. Its ports, records and registers are
specified in ats_tracer Ports, Records and Registers.

The present RTL was laid out by the present flow in run 32, at commit
1b88edd. Its netlist, placement and clock trees are new. Against run 29, its
outline and straps are unchanged, its header slot 4, its event pins, its
scan inputs and outputs, scan_en and clk_mem lie elsewhere on their edges,
the verdict pins keep their span (section 3), and scan_clk reaches the core
test mux through buffers of the same sizes (section 5.1). The pins, straps,
clock trees, port timing and scan chains of sections 3 to 5 and 8 were read
from run 32's hand-off views, its finish stage and the own clock check of
its layout, unless a row names another run. The own checks ran on a copy of
run 32's build folder at the same commit. Figures that only the sign-off of
run 32 gives come from its recorded sign-off. The known limits (section 9)
name the run of each figure. Section 10 gives what release 1.1 and the present RTL
change for the chip.

2 Hand-off Views
================

``make`` builds the views below from a clean checkout into
``build/ats_tracer/handoff/``. None of them is kept in the repository.

===========================  ==============================================================
File                         Content
===========================  ==============================================================
``ats_tracer.gds``           the routed block with the kit's cells and filler cells merged
``ats_tracer.lef``           outline, signal pins, VDD and VSS straps on M8 and M9,
                             obstructions on M1 to M7
``ats_tracer.v``             the routed netlist with the 16 scan chains stitched, without
                             filler and tap cells
``ats_tracer_SS.spef``       extracted parasitics, one file for each corner (TT, FF alike)
``ats_tracer_SS.lib``        timing view at SS (0.63 V, 100 C), likewise TT (0.70 V, 25 C)
                             and FF (0.77 V, 0 C)
``live.sdc``                 constraints of each mode (``replay.sdc`` and ``shift.sdc``
                             alike), standing alone
``header_pins.csv``          order, slot, pin, edge, offset and layer of every hdr_* pin
===========================  ==============================================================

The kit has no layout of fakeram_256x128 or fakeregfile_128x64, so both
macros are empty cells of those names in the GDS and must be filled with the
chip's macro layouts. The kit has no metal fill, so the GDS has filler cells
only. The three SPEF files are the same extraction, because the kit has a
single set of extraction rules.

Each SDC is the block's own constraint file with the shared environment
written in, and every port budget refers to a named register of the routed
netlist (section 5.2). The files source nothing and keep the written reason
of every exception. They time the netlist with the SPEF, with propagated
clocks.

The Liberty views are written from the live-mode constraints, one corner to a
session, and without a driving cell on the ports, so that the chip's own
drivers apply. Their clock pins carry the block's tree as clock-tree path
arcs, so the views must be timed with propagated clocks (with ideal clocks the
timer drops the tree, and vd_valid[0] reads 274.0 ps in place of 655.1 ps at
SS in run 32's view). No arc of the views passes through a
macro, so none rests on the macros' typical-only views, and each library's
comment says so. The views hold no power data and the LEF holds no antenna
data.

3 Pins
======

The block has 1,006 signal pins, 966 on M4 and 40 on M5. Every pin is
0.024 um wide and 0.084 um deep and lies on the edge given below. Offsets are
pin centres from the die's south-west corner, as run 32's LEF gives them.

=====  ==============================================  =====  =======================
Edge   Pins                                            Layer  Offset (um)
=====  ==============================================  =====  =======================
west   hdr_valid, hdr_meta, hdr_tlp (870)              M4     y 31.500 to 235.020
east   vd_valid, vd_code (30)                          M4     y 123.852 to 126.636
east   ev_data (64)                                    M4     y 128.748 to 154.956
east   ev_valid                                        M4     y 167.244
east   ev_ready                                        M4     y 167.436
north  scan_in (16), scan_en                           M5     x 36.204 to 37.740
north  scan_mode                                       M5     x 42.156
north  scan_out (16), scan_clk, rst_mem_n              M5     x 61.068 to 62.796
north  rst_core_n, mode_replay, clk_link               M5     x 62.892 to 63.084
north  clk_mem                                         M5     x 64.044
south  none
=====  ==============================================  =====  =======================

Only the header pins have a fixed order. The verdict, event, scan and control
pins are placed freely within their region of the edge, so their order
changes with the layout and the LEF gives each of them. On run 32's layout,
for example, the scan outputs run scan_out[0], scan_out[10] to scan_out[12],
scan_out[9], scan_out[13] to scan_out[15], scan_out[8], scan_out[1],
scan_out[2], scan_out[5], scan_out[3], scan_out[4], scan_out[6] and
scan_out[7] from the west, and every scan input lies west of them. The six
vd_valid pins lie south of the 24 vd_code pins, with vd_valid[5] the
southernmost.

The header bus must reach the west edge in slot order, since each slot's pins
sit beside the logic that reads them. The slots lie as follows, each in the
order hdr_valid[k], hdr_meta[16k] to hdr_meta[16k+15], then hdr_tlp[128k]
to hdr_tlp[128k+127], on a 0.096 um pitch. ``header_pins.csv`` gives every
pin.

====  =====================
Slot  Offset y (um)
====  =====================
0     31.500 to 45.324
1     75.180 to 89.004
2     118.860 to 132.684
3     162.540 to 176.364
4     177.516 to 191.340
5     221.196 to 235.020
====  =====================

Every row of ``header_pins.csv`` of run 32 agrees with the LEF in order,
slot, edge, offset and layer.

The abstract blocks M1 to M7 over the whole die, except for a notch at each
pin that is one spacing wider than the pin on each side and one spacing
deeper, so that the chip's router reaches each pin from outside the die.
No pin of run 32's LEF touches an obstruction.

4 Power Grid
============

The block routes its signals on M2 to M7, with M1 for the cell pins and rails,
and leaves M8 and M9 to the chip grid, which it draws at the chip's strap
pitch. Its supply pins are these M8 and M9 straps. It has no power ring. The
chip's own M8 and M9 straps must continue them on the same tracks, as listed
below (centres from the die origin). The table was read from run 32's LEF,
and the GDS holds the same straps on M8 and M9 and no other metal there.

=====  ==========  ==========  =========  ================  ===========  =========================
Layer  Direction   Width (um)  Pitch      VSS centres (um)  VDD centres  Extent (um)
=====  ==========  ==========  =========  ================  ===========  =========================
M8     horizontal  1.6         40 um      y = 7.16 + 40n,   VSS + 2.6    VSS x 2.888 to 187.032,
                                          n = 0 to 6                     VDD x 3.592 to 187.736,
                                                                         7 straps a rail
M9     vertical    1.6         40 um      x = 7.16 + 40n,   VSS + 2.6    y 2.151 to 264.339,
                                          n = 0 to 4                     5 straps a rail
=====  ==========  ==========  =========  ================  ===========  =========================

Static IR drop is judged at the typical corner at the workload's power, with
the supply taken at bump sites on M9 on a 40 um grid for each rail, each
modelled by its pad footprint. The block's limit of 3% per rail covers the
drop from those sites to the cell pins. The specification takes it from the
slow supply (3% of 0.63 V, 18.9 mV). The sign-off of run 32 reads
2.61% (18.2 mV) on VDD and 2.51% (17.5 mV) on VSS against that share. The drops
above the bump sites (the bumps, the package and the board) add to this
drop, and the chip's limit must leave room for them. The workload draws
152.3 mW at TT in the same run. Both figures rest on the macros'
typical-only views and are estimates.

5 Clocks and Port Timing
========================

5.1 Clocks
----------

The chip provides the clocks below. clk_link and clk_mem are asynchronous to
each other, and the block bounds every crossing between them itself.

=========  ==========  ===========================================================
Pin        Frequency   Use
=========  ==========  ===========================================================
clk_link   1.0 GHz     the front end's recovered clock, clk_core in live mode
clk_mem    800 MHz     the trace-memory fabric clock, clk_core in replay, and the
                       event port's clock in both modes
scan_clk   200 MHz     from the test controller, every register in shift
=========  ==========  ===========================================================

The trees inside the block start at its clock pins. clk_link and the core
branch of clk_mem meet at the clock switch, whose output, or scan_clk in
shift, drives the core tree. scan_clk reaches the core test mux at the
register centre through two clock buffers of its own, clkbuf_scan_1 (BUFx4)
at the pin and clkbuf_scan_2 (BUFx2) beside the mux, and the memory test mux
beside the pin directly.

A buffer at the clk_mem pin splits the port net into that core branch and a
memory branch, which reaches the memory test mux through a chain of nine
delay buffers (BUFx2). The chain brings the event port's registers near the
mean arrival of clk_mem in replay. The memory tree is built on its own from
the memory test mux and clocks the event FIFO's read side, its macro and the
event port. Its 201 registers sit behind four buffer levels. The FIFO
macro's read clock has its own buffer (clkbuf_macro_1), which is driven from
the second level, one level higher than the branch nearest to the macro, so
the macro is clocked about 14 ps before the earliest register and stays
inside the insertion limit.

The pins reach the mux inputs of u_clk_mux after the delays below, measured
by the own clock check of run 32's layout with the SPEF.

=========  ================================  =========  =========
Pin        Mux input                         Slow (ps)  Fast (ps)
=========  ================================  =========  =========
clk_link   core, u_link_gate/A               103.9      67.2
clk_mem    core, u_mem_gate/A                100.8      67.2
clk_mem    memory, u_mem_test_mux/A1         185.2      108.3
=========  ================================  =========  =========

In shift, plain OpenSTA sessions of run 32 put scan_clk at the core test mux
(u_core_test_mux/B1) 150.0 ps after its pin at SS and 80.3 ps at FF, and at
the memory test mux 7.1 ps after it (3.6 ps at FF), late arrivals with the
5% derate.

The arrivals at the sinks of each tree, measured from the clock pin, are
listed below. Each range runs from the earliest early arrival to the latest
late one. Skew is the spread of the late arrivals, and insertion the latest
arrival after the core mux input or, for the memory tree, after the clk_mem
pin, both at the worse corner. Both trees are held to 80 ps of skew and
350 ps of insertion in live and replay. The ranges come from the finish
stage's clock report of run 32, and the skew and insertion from the own clock
check of its layout. The 13 macros of the core tree have 22 clock pins. In
the memory tree the registers are the latest sinks, and the FIFO macro's
read clock arrives 325.0 ps after the clk_mem pin at SS (203.8 ps at FF).

======  ======  ========  =====================  ==============  ==============  =========  ==============
Mode    Tree    Clock     Sinks                  Slow (ps)       Fast (ps)       Skew (ps)  Insertion (ps)
======  ======  ========  =====================  ==============  ==============  =========  ==============
live    core    clk_link  25,604 registers,      325.4 to 432.7  212.6 to 285.1  52.1       328.8
                          13 macros
live    memory  clk_mem   201 registers,         281.8 to 343.1  178.2 to 219.5  18.1       343.1
                          1 macro
replay  core    clk_mem   as in live             319.4 to 427.7  211.4 to 284.5  52.1       326.9
replay  memory  clk_mem   as in live             281.8 to 343.1  178.2 to 219.5  18.1       343.1
shift   core    scan_clk  as in live             333.7 to 438.5  203.2 to 272.5
shift   memory  scan_clk  as in live             127.4 to 164.4  85.5 to 113.5
======  ======  ========  =====================  ==============  ==============  =========  ==============

The port budgets count from the mean clock arrival at the registers of each
clock, each register's arrival taken midway between its early and late
arrival. These means are listed below as the sign-off of run 32 gives them,
measured from the clock pin with its own extraction, and as a plain OpenSTA
session reads them from run 32's netlist, SPEF and hand-off constraints over
the registers and macros of each clock. The sign-off figure is the arrival
of the register that its timing sessions name as nearest the mean (the
reference register). Those sessions put the earliest event port register
57.3 ps before the replay mean at SS, against a window of 62.5 ps, and
237.5 ps before the shift mean, against 250 ps.

======  ========  ===============  ===============  ===============  ===============
Mode    Clock     Sign-off,        Sign-off,        OpenSTA,         OpenSTA,
                  slow (ps)        fast (ps)        slow (ps)        fast (ps)
======  ========  ===============  ===============  ===============  ===============
live    clk_link  380.3            251.1            377.8            248.2
live    clk_mem   318.1            204.5            317.5            203.5
replay  clk_mem   373.5            249.3            371.8            246.9
shift   scan_clk  388.2            240.4            not timed        not timed
======  ========  ===============  ===============  ===============  ===============

In shift the OpenSTA session clocks only the 218 registers ahead of the clock
gates (section 8), so it gives no mean there.

In replay the memory tree clocks the event port's 133 registers 291.3 to
344.5 ps after the clk_mem pin at SS (187.5 to 220.0 ps at FF), and the FIFO
macro's read clock at most 327.0 ps after it (204.7 ps at FF), as the same
OpenSTA sessions read them. Taken midway between its early and late arrival,
the earliest event port register sits 55.8 ps before the replay mean at SS
and 44.9 ps before it at FF. At SS it is the output stage of the memory
reset synchronizer (u_mem_reset.stage2, with the core reset's synchronizer
in the memory domain alike), and the earliest data register,
skid_record[7], follows within 0.2 ps. At FF skid_record[7] is the earliest.
The replay port window of clk_mem therefore keeps 6.7 ps of its 62.5 ps in
these sessions. The header registers lie within 1.7 ps before and 17.4 ps
after the mean at SS.

In run 32's SS Liberty view the clk_link tree spans 313.8 ps to 381.1 ps for
a rising edge at zero input slew. The chip must balance its own trees to
clock its registers on the header, verdict and event ports at the mean
arrival, the mean insertion after the block's clock pin.

5.2 Port budgets
----------------

Every delay below counts from the mean clock arrival at the block's registers
of the clock named. In each SDC this is the clock at one register, the one
nearest that mean on the routed layout, given as ``-reference_pin``. Every
input is driven as from a BUFx2 cell and every output sees 5 fF.

============================  ======  ===========  ===================  ============
Ports                         Mode    Clock        Input (min / max)    Output (max)
============================  ======  ===========  ===================  ============
hdr_valid, hdr_tlp, hdr_meta  live    clk_link     40 ps / 500 ps
vd_valid, vd_code             live    clk_link                          500 ps
hdr_valid, hdr_tlp, hdr_meta  replay  clk_mem      40 ps / 560 ps
vd_valid, vd_code             replay  clk_mem                           560 ps
ev_ready                      live,   clk_mem      0 ps / 560 ps
                              replay
ev_valid, ev_data             live,   clk_mem                           560 ps
                              replay
every data port               shift   scan_clk     0 ps / 2.0 ns        2.0 ns
============================  ======  ===========  ===================  ============

The reference registers in the hand-off constraints of run 32 are listed
below. The view writer picks them again from each new layout.

======  ========  =============================================================
Mode    Clock     Reference register (clock pin)
======  ========  =============================================================
live    clk_link  ``u_ingest.r2_record[733]$_DFF_P_/CLK``
live    clk_mem   ``u_event_fifo.u_write_sync.stage2[2]$_DFF_P_/CLK``
replay  clk_mem   ``u_event_fifo.lost_toggle_seen$_DFF_P_/CLK``
shift   scan_clk  ``u_event_fmt.spare_record[20]$_DFFE_PP_/CLK``
======  ========  =============================================================

Measured from the block's clock pin instead, as run 32's Liberty views give
them at zero input slew and 5 fF, the verdict outputs leave up to 670.0 ps
after clk_link at SS (vd_code[18]) and the header inputs need 215.1 ps of
hold at FF (hdr_tlp[299]). Both meet the budgets above once the chip's
registers are clocked at the mean arrival of section 5.1. The routed block
timed with its SPEF and derates gives 737.7 ps for the latest verdict output
(vd_code[18]) at SS, so the SS view reads up to 67.7 ps early on the verdict
port, because the view leaves out the clk_link driving cell and the 5% late
derate of the block's constraints. The steps below split that difference for
vd_code[18], each timed in plain OpenSTA on run 32's views.

=================================================  ================
Timing at SS                                       vd_code[18] (ps)
=================================================  ================
routed block with the hand-off constraints         737.7
the same without a driving cell on the clock pins  705.1
the same without the late derate as well           671.6
SS Liberty view                                    670.0
=================================================  ================

The clk_link driving cell accounts for 32.6 ps and the late derate for
33.5 ps, and 1.6 ps is left between the block and its view.

The hand-off constraints give each port budget a -reference_pin register.
For an output budget the router's timer and the sign-off take that
register's early clock arrival and credit the clock path that it shares with
the launching register, while a plain OpenSTA session takes its late arrival
with no such credit. On the event outputs of run 32 that the finish stage
reports, plain OpenSTA reads 5.6 to 5.7 ps more slack in live at SS (3.5 to
3.7 ps at FF, and 0.6 ps on ev_data[0]), where the reference register shares
the memory tree with the event port, and 63.9 to 64.0 ps more in replay at
SS (42.5 to 42.7 ps at FF), where the reference register sits on the core
tree. A chip team timing with plain OpenSTA must subtract the spread of the
reference register's arrival, listed below for run 32's hand-off
constraints.

======  ========  ==================  ==================
Mode    Clock     Spread, SS (ps)     Spread, FF (ps)
======  ========  ==================  ==================
live    clk_link  56.6                34.8
live    clk_mem   49.9                29.3
replay  clk_mem   57.3                35.6
======  ========  ==================  ==================

5.3 Slack
---------

The worst slack of each mode and corner is listed below, as the router's
timer reports it at the finish stage of run 32, as a plain OpenSTA session
times run 32's netlist, SPEF and hand-off constraints, and as the sign-off
times it. In the finish stage's report no path fails, so the total negative
slack is zero throughout, and the OpenSTA sessions find none either.

======  ========  ==============  ==============  ==============  ==============
Mode    Timer     Setup, SS (ps)  Setup, FF (ps)  Hold, SS (ps)   Hold, FF (ps)
======  ========  ==============  ==============  ==============  ==============
live    finish    +27.44          +255.44         +34.08          +12.69
live    OpenSTA   +31.55          +254.85         +34.06          +12.65
live    sign-off  +38.09          +252.22         +32.98          +9.61
replay  finish    +27.21          +346.34         +34.08          +12.69
replay  OpenSTA   +91.22          +388.79         +34.06          +12.65
replay  sign-off  +99.20          +392.15         +32.98          +9.61
shift   finish    +762.68         +888.93         +34.08          +12.69
shift   OpenSTA   +762.33         +888.83         +45.26          +16.61
shift   sign-off  +766.79         +890.45         +32.98          +9.61
======  ========  ==============  ==============  ==============  ==============

For both timers the worst setup path at SS ends at an event output
(ev_data[41]) in replay and in shift is a bounded crossing between the
clock switch's enable flops (u_clk_mux.mem_enable to u_clk_mux.link_meta).
In live the router's timer ends at ev_data[41] as well, while the OpenSTA
session, which reads more slack there, finds its worst path from the ingest
to the large table (u_ingest.r2_kind[7] to u_mirror.u_large.state_q[0]),
which the router's timer puts at +31.45 ps. The OpenSTA session reads more
slack on the event outputs, because it takes the late arrival of the
reference register (section 5.2), and more hold slack in shift, because it
leaves the registers behind the clock gates untimed there (section 8). At
FF the worst setup path of both timers runs from hdr_valid[5] to the ingest's
idle counter (u_ingest.idle_count[1]) in live, and ends at ev_valid, from the
memory reset synchronizer, in replay.
The sign-off's worst setup path at SS in live runs from the ingest to the
large table (u_ingest.r2_kind[7] to u_mirror.u_large.state_q[0], +38.09 ps),
and its worst hold path at FF, in every mode, is a scan shift path into
u_engine.compared_q[50], +9.61 ps.

6 Requirements on the Chip
==========================

The constraints hold the pins below constant by case analysis, or assume
their behaviour, and the chip must keep to that.

===========================  ====================================================================
Pin or condition             Requirement
===========================  ====================================================================
mode_replay                  static in every mode, 0 in live and shift, 1 in replay. It may change
                             only while the link is idle (no hdr_valid bit for the last 64 cycles
                             and none during the change)
clock switch                 clk_link and clk_mem must both run while mode_replay changes, because
                             each side of the switch lets go on edges of its own clock. Headers
                             may resume from the eighth cycle of the new clock. A block held in
                             core reset may switch with the old clock stopped
scan_mode                    0 in live and replay, 1 in shift
scan_en                      0 in live and replay, 1 in shift
scan_in                      held low in live and replay
rst_core_n, rst_mem_n        asserted together at power-up; held inactive (high) while shifting
shift                        entered with mode_replay at 0 and the switch settled on the link side
===========================  ====================================================================

Both resets are asserted asynchronously and released through the block's own
synchronizers, so their timing is bounded from the pin to the synchronizers
and no edge relation to a clock is needed.

7 Resets
========

Each reset is asserted asynchronously and released by a two-stage
synchronizer in its own domain. Every register other than the synchronizers
and the clock switch's enable flops takes its reset synchronously, so the
domain's clock must run while its reset is asserted. Either reset may be
asserted alone.

The core reset (rst_core_n) is released by its synchronizer at the second
clk_core edge at which the pin is high. Let edge A be the first such edge. A
clearing pass then writes mirror and index rows 0 to 255 at edges A + 2 to
A + 257, and the first header accepted is one sampled at edge A + 258. The
end of the pass is reported by an E_CLEARED record (cause 0).

The effect of each reset alone is listed below.

==============  ====================================================================
Reset           Effect
==============  ====================================================================
rst_core_n      hdr_* ignored from the assertion until the clearing pass ends.
                vd_valid and vd_code low from the assertion, so headers in flight
                get no verdict. Tracker, mirror, index, large table, invalidations,
                checker and registers cleared. Both sides of the event FIFO cleared,
                and the records held in it and in front of it counted as lost.
                ev_valid low until the FIFO clear ends
rst_mem_n       ev_valid and ev_data low until the FIFO clear ends. Both sides of
                the event FIFO cleared, and the records held in it and in front of
                it counted as lost. hdr_*, vd_* and the tables unchanged, so
                tracing goes on, and records made during the clear are dropped and
                counted
==============  ====================================================================

With both clocks running, the FIFO takes records again within 32 clk_mem
cycles after either release. The lost count reaches the next E_LOST record
and can differ from the records actually lost by up to four, because the
pointers cross the domains through synchronizers. The count survives a
reset of either domain alone, and only both resets at once clear it. No port takes a transfer
while the logic behind it is in reset.

8 Test
======

The block has 16 scan chains, stitched by location. The core chains are
numbered from the west, and chain 14, the memory root's, lies among the
eastern ones. A new layout stitches its chains again, so their lengths change
with the RTL. Chain k runs from scan_in[k] to scan_out[k] and stays within
one clock tree, so no chain needs a lockup latch. The lengths below were
traced in run 32's routed netlist, 25,793 scan flops in all.

==========================================  ===========  ==============
Chains                                      Flops each   Tree
==========================================  ===========  ==============
0, 2, 4, 6, 8, 10, 12                       1,706        clk_core
1, 3, 5, 7, 9, 11, 13, 15                   1,707        clk_core
14                                          195          memory root
==========================================  ===========  ==============

The chains shift on scan_clk at 200 MHz while scan_mode and scan_en are 1.
scan_mode selects scan_clk for both trees, makes every clock gate transparent
and holds the reset synchronizers released. scan_en has its own buffer tree.
scan_out is low while scan_mode is 0. Of the 25,809 registers, the 16 off
the chains are the clock switch's four enable flops and the twelve flops of
the reset synchronizers. Only shift is constrained, and capture with scan_en
at 0 and scan_mode at 1 is not timed.

Shift slack is given in section 5.3. A plain OpenSTA session passes no
rising edge through a clock gate whose test enable is held at 1, so in shift
it leaves the registers behind the gates untimed, the shift reference
register among them. On run 32's views it clocks 218 registers in shift and
reports 51,941 unconstrained endpoints, and it times none of the shift port
budgets, because their reference register has no clock arrival. The
sign-off times them.

9 Known Limits
==============

The known limits of the block are listed below, each with the run or
document that gives its figure. Own checks are those of run 32 (commit
1b88edd), and sign-off figures those of run 32 as well.

==========================  ======================================================  ====================
Limit                       Figure                                                  Source
==========================  ======================================================  ====================
Fill input loss             a fill can be dropped only at the mirror's input, when  interface,
                            three earlier fills are still draining, and is then     section 5.4
                            counted as untracked
Order-free windows          near the free of an invalidation number and for a       interface,
                            shared way, either outcome is accepted                  section 8, workload
                            (1.913% of the workload's verdicts)                     of run 32's own
                                                                                    checks
Reads held at a HASH_SEED   every read held at the write is reported at each        interface,
write                       later completion that closes an ITag, covered or not,   section 8
                            with E_ORDER bit 53 set
Event bursts                records beyond the places in front of the event FIFO    interface,
                            are dropped and counted: E_VIOLATION records once 16    sections 5.5
                            wait, the E_ORDER records of a fifth record group that  and 6.3
                            cannot join the newest, and E_CAM_REPLACED records
                            once four wait
Record groups in the        the reference model keeps no E_ORDER record groups, so  testbench,
reference model             a round with more than four closes whose groups may     fix_order_lost_count
                            not join runs non-strict and checks only the records
                            made (delivered plus counted lost)
Few leaf clock gates        leaf gates on the port registers and on four rarely     specification,
                            written register files only. Idle power 4.9% of full    section 13, own
                            load (2.13 of 43.8 mW)                                  checks of run 32
Clock switch phases         with the routed delays the shortest clk_core phase is   own clock-switch
                            0.488 ns at SS and 0.494 ns at FF against 500 ps, in    check of run 32's
                            steady state as around a switch                         layout, sign-off
                                                                                    pending
Clock-mux gating checks     not timed by sign-off, since both enables are held by   specification,
                            case analysis. With them free the router's timer gave   section 11.2,
                            on run 32's layout, +39.1 ps setup and +358.5 ps hold   run 32
                            at SS (+240.9 and +187.3 ps at FF) for the link gate
                            in live, and +159.8 and +347.4 ps at SS (+357.1 and
                            +184.3 ps at FF) for the memory gate in replay
Workload power far above    152.3 mW at TT against 68 mW                            sign-off, run 32
the estimate
Macro views typical only    derated by 10%, so paths and power through them are     every run
                            estimates
Memory tree insertion       the memory tree's registers at most 343.1 ps after the  own clock check of
                            clk_mem pin against 350 ps, the FIFO macro's read       run 32's layout
                            clock 325.0 ps after it
No clock named clk_core     the constraints time the mux output as the clock it     run 07
                            passes
Shift in plain OpenSTA      the registers behind the clock gates are left untimed,  section 8
                            and the sign-off times them
GDS incomplete              the macros are empty cells and there is no metal fill   section 2
Size                        149,885 cells after synthesis in run 32, about 3.0      synthesis, run 32
                            times the 50,000 of the requirements and 1.5 times the
                            corrected plan of 100,000 (specification, section 3)
DRC and LVS coverage        DRC on 108 of the die's 540 windows,                    sign-off, run 32
                            LVS by tracing metal to the cells' pins
==========================  ======================================================  ====================

10 Releases and the Present RTL
===============================

Release 1.1 (commit d4c26bb) changes the ordering checker's reports across a
HASH_SEED write (ats_tracer Ports, Records and Registers, section 8) as a
change on the routed layout of release 1.0. Ports, pins, pin order, outline,
clock tree and every placed cell of release 1.0 stay as they were. At commit
d4c26bb ``make`` builds the views of both releases, those of release 1.1
into ``build/ats_tracer_eco1/handoff/``, and the views of release 1.1 are the
ones handed over.

The change is seen at the ports in E_ORDER records only: bit 53 (seed) marks
a record of a read held at a HASH_SEED write, which may name an invalidation
that does not cover the read, and such reads get records at later
completions and at the write itself (rule A's late reports). A trace
reader that checks the reserved bits of E_ORDER must accept bit 53.

The change adds 90 registers (the checker's unmapped flags, a one-cycle
copy of the engine's marking bits and a flush delay) that are not on any
scan chain, so the 16 chains keep their 20,839 flops and those 90 registers
are not observed by scan. The LEF and the pin order are byte-equal to those
of release 1.0. The SDCs differ only in the register whose clock arrival
stands for each mode's mean (section 5.2), which the view writer picks
again from the changed layout. The GDS, the netlist, the SPEF and the
Liberty views are new.

The present RTL holds the change of release 1.1 in its sources, and
``make`` builds one layout from them by the ordinary flow into
``build/ats_tracer/handoff/``. Its ports and register map are those of
release 1.1. It differs at the ports only where the interface fixes the
outcome, in records and verdicts:

* Records wait in the places in front of the event FIFO and are dropped only
  as the interface, section 6.3, states, and E_VIOLATION records of one cycle
  leave in slot order.
* Every dropped record is counted, also across a reset of either domain.
* Every hit of a translated request, mirror way or large-table entry, is
  judged alone, and the mirrored write permission is the completion's W.
* A large-table entry is covered at the invalidation's acceptance, and an
  entry that a held read names is not replaced.
* An invalidation completion next to the pass's mark of a covered read
  reports that read once (design review, finding 52).

The layout figures and scan chains of sections 3 to 5 and 8 are those of
the present RTL, as run 32 read them.
