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
under its name, a key without a colon.

The layout checks read the database of ``CHECK_STAGE`` (finish unless set)
in the router's Tcl shell, with the SPEF of the finish stage or, before
routing, parasitics estimated from the placement. The simulations run the
stage's netlist four-state from X, with the kit's cell models and their LVT
and SLVT twins, the testbench's macro models and no specify blocks. Only
``tools/`` names the simulator.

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
clock_trees_live    clk_core and clk_mem skew at most 80 ps,   both trees in live mode at the slow and the fast
                    insertion at most 350 ps from the mux      corner. Skew is the spread of the late arrivals
                    inputs (section 17)                        at every register and macro clock pin of a
                                                               tree, insertion the latest arrival less that
                                                               at the mux input
clock_trees_replay  the same in replay (section 17)            as above, with clk_mem through the core tree
slvt_share          at most 28% of the cells SLVT, clock       SLVT cells over the standard cells, without
                    cells included (section 17)                fill, decap, taps and macros
outline             starting utilization 54%, core 1.4 times   synthesized cells and macros over the core, the
                    taller than wide (section 15.1), and the   core's aspect, and its size against
                    frozen core once it is set                 ``frozen_core``
idle_power          standard-cell power 64 cycles after the    the workload on the netlist. The windows come
                    last header at most 15% of full load       from its FIGURE lines, and power is taken at the
                    (section 13)                               typical corner in live mode
reset_unknowns      no control output unknown after reset      vd_valid, ev_valid and scan_out at every edge of
                    (section 12)                               both clocks, from late in reset to 600 cycles
                                                               after it, in live and replay, with the header
                                                               records unknown
clock_switch        no clk_core phase under 500 ps, live to    the clock switch testbench on the netlist's
                    replay and back (section 11.2)             clk_mux cells and every cell in front of them
scan_shift          16 chains, every scan flop shifted         a random stream through each chain. The chain
                    (section 14)                               lengths must add up to the netlist's scan flops
==================  =========================================  ===============================================

The clock trees are found by walking the clock network down from the mux, so
that clones of the test muxes made by repair are followed too. The idle
window is judged only when it opens at least 64 cycles after the full-load
window, in which the last header arrives, and no hdr_valid rises in it.

3 Failure on a Bad Input
========================

Each check was seen to fail once on a bad input, as listed below. The inputs
were made by hand from the clock tree database and netlist of one build and
are not kept.

==================  ===============================================  ==============================================
Check               Bad input                                        Result
==================  ===============================================  ==============================================
clock_trees_live    core root buffer clkbuf_0__020642_ swapped       core skew 175.4 ps, insertion 417.6 ps, FAIL
                    from BUFx24 SLVT to BUFx2 RVT
slvt_share          every RVT cell of the DEF renamed to its SLVT    87.32%, FAIL
                    twin
outline             the DEF without its rows above y = 130 um        aspect 0.696, starting utilization 108.53%,
                                                                     FAIL
idle_power          enables of seven root gates tied to 1 in the     50.7% (21.2 of 41.8 mW), FAIL
                    netlist
reset_unknowns      the gate that drives vd_valid[0] fed from an     every one of 1,097 samples unknown, FAIL
                    undriven net
clock_switch        B input of u_clk_mux.u_link_gate tied to 1       640 phases under 500 ps, shortest 130 ps,
                                                                     FAIL
scan_shift          SI of u_engine.range_q[1169] tied to 0           chain 15 broken, 18,117 of 19,398 flops
                                                                     shifted, FAIL
==================  ===============================================  ==============================================

A missing database also fails every layout check (``no layout database``),
and a database read as DEF fails the clock trees differently from its own
database, because the clock wires are estimated otherwise. The clock checks
therefore read the database.

4 Figures
=========

The figures below come from the routed database of the back-end flow at
commit e52e1e6, with its SPEF, all at the slow corner where a corner applies.

==================  ====================================================================
Check               Figure
==================  ====================================================================
clock_trees_live    core skew 55.6 ps, insertion 321.5 ps. Memory skew 72.8 ps,
                    insertion 119.7 ps. PASS
clock_trees_replay  core skew 55.7 ps, insertion 322.1 ps. Memory as in live. PASS
slvt_share          6,161 of 137,123 cells, 4.49%. PASS
outline             core 183.82 um by 257.31 um, aspect 1.400, starting utilization
                    53.98%. PASS
idle_power          1.26 mW idle against 42.8 mW at full load, 2.9%. PASS
reset_unknowns      1,097 samples in each mode, none unknown. PASS
clock_switch        3,063 clk_core phases, shortest 0.500 ns. PASS
scan_shift          16 chains, 19,398 flops. PASS
==================  ====================================================================
