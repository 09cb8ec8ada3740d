.. ============================================================================
.. checks.rst : the project's own checks beside the sign-off
.. ============================================================================

==========================
ats_tracer Own Checks
==========================

1 Design
========

The sign-off command judges the testbench, timing, power and the layout, but
several targets of the specification are not among its checks. The scripts
in ``scripts/`` measure those. Each check is a make target (``check-NAME``),
and ``OWN_CHECKS`` lists them for ``make signoff``. ``make own-checks`` runs
them all and fails on a failing check that signoff/pending does not list
under its name, a key without a colon. ``make eco-own-checks`` runs the same
checks on the layout of release 1.1, with the patched testbench for the
netlist runs, and ``make signoff`` runs both sets.

The layout checks read the database of ``CHECK_STAGE`` (finish unless set)
in the router's Tcl shell, with the SPEF of the finish stage or, before
routing, parasitics estimated from the placement. The simulations run the
stage's netlist four-state from X, with the kit's cell models and their LVT
and SLVT twins, the testbench's macro models and no specify blocks. The clock
switch check is the exception, because it runs with routed delays (section
2.1). Only ``tools/`` names the simulator.

Each log in ``build/ats_tracer/checks/`` ends in one line, ``PASS NAME
FIGURE`` or ``FAIL NAME FIGURE``. A missing file, a report line that cannot
be read, a crash or a time-out (``CHECK_TIMEOUT``, one hour) fails the check.

2 Checks
========

The checks and the targets that they hold are listed below. Sections are
those of the ats_tracer Specification.

==================  =========================================  ===============================================
Check               Target                                     Measured
==================  =========================================  ===============================================
clock_trees_live    clk_core skew at most 80 ps, insertion at  both trees in live mode at the slow and the fast
                    most 350 ps from the mux input, clk_mem    corner. Skew is the spread of the late arrivals
                    skew at most 80 ps, insertion at most      at every register and macro clock pin of a
                    350 ps from the clk_mem port (section 17)  tree, insertion the latest arrival less that
                                                               at the core mux input, or at the clk_mem port
                                                               for the memory tree
clock_trees_replay  the same in replay (section 17)            as above, with clk_mem through the core tree
slvt_share          at most 28% of the cells SLVT, clock       SLVT cells over the standard cells, without
                    cells included (section 17)                fill, decap, taps and macros
outline             starting utilization 54%, core 1.4 times   synthesized cells and macros over the core, the
                    taller than wide (section 15.1), and the   core's aspect, and its size against
                    frozen core once it is set                 ``frozen_core``. Once the core is frozen, the
                                                               start is that of the frozen netlist
                                                               (``frozen_area``, 26,494.4 um2), and the current
                                                               netlist's share is printed. The CI floorplan check
                                                               holds the same rule
idle_power          standard-cell power 64 cycles after the    the workload on the netlist. The windows come
                    last header at most 15% of full load       from its FIGURE lines, and power is taken at the
                    (section 13)                               typical corner in live mode
reset_unknowns      no control output unknown after reset      vd_valid, ev_valid and scan_out at every edge of
                    (section 12)                               both clocks, from late in reset to 600 cycles
                                                               after it, in live and replay, with the header
                                                               records unknown
clock_switch        no clk_core phase under 500 ps, live to    the clock switch testbench on the netlist's
                    replay and back (section 11.2)             clk_mux cells and every cell in front of them,
                                                               with the routed delays of the slow and the fast
                                                               corner (section 2.1)
scan_shift          16 chains, every scan flop shifted         a random stream through each chain. The chain
                    (section 14)                               lengths must add up to the netlist's scan flops
==================  =========================================  ===============================================

The clock trees are found by walking the clock network down from the core
mux and from the clk_mem port, so that clones of the test muxes made by
repair are followed too. Each clock check also prints the delay from the
clk_link and clk_mem ports to their core mux inputs, and from clk_mem to the
memory test mux, as ``info:`` lines that are not judged. The limits can be
tightened with ``CLOCK_SKEW_LIMIT`` and ``CLOCK_INSERTION_LIMIT`` (ps), and a
limit above the target fails the check. The idle
window is judged only when it opens at least 64 cycles after the full-load
window, in which the last header arrives, and no hdr_valid rises in it.

2.1 Clock Switch with Routed Delays
-----------------------------------

The router writes one SDF for each corner from the stage's database and the
finish SPEF (``flow/sdf.tcl``, one session for each corner, with the drivers,
loads and derates of the environment constraints and no mode's case
analysis). The clear arcs of the enable flops are timed too, because the
testbench switches under reset. The check keeps the entries of the
extracted cells and the wires between them, and runs the testbench once
with the late values of SS and once with the early values of FF, with the
specify paths on and the timing checks off.

Each run must apply every cell, path and wire of the kept SDF, so an SDF that
is missing, that cannot be written or that the simulator applies only in part
fails the check. Every change of clk_core at the mux output ends a phase,
and every phase must last at least 500 ps. The testbench prints the shortest
phase in steady state (more than 10 ns after the last change of
mode_replay, rst_core_n, scan_mode or a clock's run) apart from the shortest
around a switch. A runt pulse of the switch therefore shows apart from the
duty cycle of the delayed clock path. The clock tree after the mux is not
simulated, so the phases at the registers are not measured.

3 Failure on a Bad Input
========================

Each check was seen to fail once on a bad input, as listed below. The inputs
were made by hand from the database or netlist of the build named and are
not kept. A row that names no build sets a limit or the frozen area, so its
result is the same on every build at the frozen outline.

==================  ===============================================  ==============================================
Check               Bad input                                        Result
==================  ===============================================  ==============================================
clock_trees_live    core root buffer clkbuf_0__020642_ swapped       core skew 175.4 ps, insertion 417.6 ps, FAIL
                    from BUFx24 SLVT to BUFx2 RVT, on the clock
                    tree database of e52e1e6
clock_trees_live    the routed layout of 013a2c0, whose memory       memory insertion from the port 371.3 ps,
                    tree was balanced against the core tree          FAIL
clock_trees_live    ``CLOCK_INSERTION_LIMIT=200`` on the clock tree  core insertion 315.9 ps, memory 220.7 ps,
                    database of 76f8cda                              FAIL
clock_trees_live    ``CLOCK_INSERTION_LIMIT=400``                    limits exceed the targets, FAIL before the
                                                                     layout is read
slvt_share          every RVT cell of the DEF of e52e1e6 renamed     87.32%, FAIL
                    to its SLVT twin
outline             the DEF of e52e1e6 without its rows above        aspect 0.696, starting utilization 108.53%,
                    y = 130 um                                       FAIL
outline             frozen netlist's area given as 28,000 um2        starting utilization 57.05%, FAIL
                    (``CHECK_FROZEN_AREA``)
idle_power          enables of seven root gates tied to 1 in the     50.7% (21.2 of 41.8 mW), FAIL
                    netlist of e52e1e6
reset_unknowns      the gate that drives vd_valid[0] fed from an     every one of 1,097 samples unknown, FAIL
                    undriven net in the netlist of e52e1e6
clock_switch        B input of u_clk_mux.u_link_gate tied to 1 in    1,543 phases under 500 ps at each corner,
                    the netlist of 354f425                           shortest 112 ps at SS and 122 ps at FF, FAIL
clock_switch        path A to Y of u_clk_mux.u_link_gate renamed     SS SDF not annotated in full (paths 170 of
                    C to Y in the SS SDF of 354f425                  171), FAIL
clock_switch        ``CHECK_SPEF`` naming a missing file             no SDF of corner SS, FAIL
scan_shift          SI of u_engine.range_q[1169] tied to 0 in the    chain 15 broken, 18,117 of 19,398 flops
                    netlist of e52e1e6                               shifted, FAIL
equiv-ci            a 5 s budget for the equivalence at d65586e      INCONCLUSIVE (budget exhausted), FAIL
                                                                     (make exits 2)
==================  ===============================================  ==============================================

A missing database also fails every layout check (``no layout database``),
and a database read as DEF fails the clock trees differently from its own
database, because the clock wires are estimated otherwise. The clock checks
therefore read the database.

4 Figures
=========

The figures below are the own checks of run 32 (commit 1b88edd), which
``make own-checks`` ran on a copy of that run's build folder while its
sign-off ran, all at the slow corner where a corner applies.

==================  ====================================================================
Check               Figure
==================  ====================================================================
clock_trees_live    core skew 52.1 ps, insertion 328.8 ps. Memory skew 18.1 ps,
                    insertion from the port 343.1 ps. PASS
clock_trees_replay  core skew 52.1 ps, insertion 326.9 ps. Memory as in live. PASS
slvt_share          23,716 of 181,270 cells, 13.08%. PASS
outline             core 187.22 um by 262.17 um, aspect 1.400, starting utilization
                    53.98% from the frozen netlist (61.66% from the current one). PASS
idle_power          2.13 mW idle against 43.8 mW at full load, 4.9%. PASS
reset_unknowns      1,097 samples in each mode, none unknown. PASS
clock_switch        with the routed delays, shortest clk_core phase 0.488 ns at SS and
                    0.494 ns at FF (section 4.1). FAIL, listed in signoff/pending
scan_shift          16 chains, 25,793 flops. PASS
==================  ====================================================================

The clock checks' information lines of that run give the port-to-mux delays
below. The memory mux input lies behind the delay chain of nine buffers.

=========  =============================  ========  ========
Clock      Mux input                      Slow      Fast
=========  =============================  ========  ========
clk_link   core (u_link_gate/A)           103.9 ps  67.2 ps
clk_mem    core (u_mem_gate/A)            100.8 ps  67.2 ps
clk_mem    memory (u_mem_test_mux/A1)     185.2 ps  108.3 ps
=========  =============================  ========  ========

4.1 Clock Switch Phases
-----------------------

On the routed layout of run 32 the clock switch check gives the figures
below. Every low phase of clk_core is short, in steady state as well as
around a switch, so the miss is set by the duty cycle of the clock path and
not by the switch.

======  ======  ================  ================  ===================
Corner  Phases  Shortest, steady  Shortest, switch  Phases under 500 ps
======  ======  ================  ================  ===================
SS      3,044   0.488 ns          0.488 ns          766
FF      3,072   0.494 ns          0.494 ns          778
======  ======  ================  ================  ===================

Every cell and wire from the clk_link pin to the mux output passes the
falling edge later than the rising one, and the low phase loses the sum of
the differences. The late SS values along that path, from the check's SDF,
are listed below.

=================================  ========  ========
Stage                              Rise      Fall
=================================  ========  ========
clk_link pin to clkbuf_0_clk_link  22.80 ps  19.41 ps
clkbuf_0_clk_link (BUFx24)         30.13 ps  32.22 ps
wire to clkbuf_leaf_0_clk_link     17.02 ps  16.96 ps
clkbuf_leaf_0_clk_link (BUFx8)     28.93 ps  33.35 ps
u_link_gate, A to Y (AND2x2)       17.89 ps  20.98 ps
u_func_or, A to Y (OR2x6)          19.11 ps  23.48 ps
u_core_test_mux, A1 to Y (AO22x2)  23.56 ps  27.79 ps
=================================  ========  ========

The fall is 14.8 ps later than the rise in all (174.2 against 159.4 ps,
short wires aside), while the simulated shortest phase of 488 ps shows a loss
of about 12 ps. The gap between the two figures was not traced. The miss
stands in signoff/pending.

5 Netlist Runs
==============

The tests that the requirements ask for on the design's behaviour run on the
RTL and on a netlist, as listed below. The sign-off command's gatesim check
runs every testbench run on the synthesized netlist
(``build/ats_tracer/synth.v``) and on the final netlist that it reads from
``finish.def``, two-state from three random starts and from all ones. The own
simulations run the finish stage's netlist (``build/ats_tracer/finish.v``,
the one handed off) four-state from X.

=============================  ===============================  ==============================================
Test                           RTL run                          Netlist run
=============================  ===============================  ==============================================
Each reset alone in            testbench runs ``reset_core``    gatesim, synthesized and final netlists
mid-traffic, with an access    and ``reset_mem``
in the first cycle after it
ends
Clock switch live to replay    ``tests/clk_switch/run.sh`` on   clock_switch, on the clk_mux cells of
and back, and under reset      the clk_mux RTL, by hand         finish.v and every cell in front of them,
with clk_link stopped                                           with the SS and FF delays of finish.odb
                                                                and finish.spef
Scan shift through every       none, the RTL has no chains      scan_shift, finish.v
chain
Four-state run after reset     none                             reset_unknowns, finish.v, live and replay
Idle-power window              testbench run ``workload``       idle_power, the workload on finish.v with
                                                                finish.spef, and gatesim on both netlists
=============================  ===============================  ==============================================

Every one of them therefore has a netlist run, and none runs on the RTL
alone.
