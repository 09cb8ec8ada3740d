.. ===========================================================================
.. r02_early_constraints.rst : first early constraint check on the stitched design
.. ===========================================================================

=============================================
Run 02: Early Constraint Check of Three Modes
=============================================

The sign-off command's early check ran on the stitched DEF of commit ``5147219``
(116,413 placed cells), in live, replay and shift, at every corner with ideal
clocks. It took 13.5 minutes, most of it in the constraint audit of each mode
at the slow corner.

1 Findings
==========

Lock, placement (taps), sdc and exceptions passed. The constrained check failed
in the two functional modes::

    FAIL  constrained  24 of 26 items passed, 770 s
            fail input_delay/live: 16 inputs have no set_input_delay: scan_in[0], ...
            fail input_delay/replay: 16 inputs have no set_input_delay: scan_in[0], ...
            note: timed by set_max_delay alone, with no port budget: rst_core_n, rst_mem_n

2 Cause and Fix
===============

In live and replay the scan inputs reach only the scan muxes, which scan_en
holds on their functional side, so they had neither a budget nor a constant.
Both functional SDCs now hold scan_in low by case analysis, with the reason
beside it, and the integration notes require the test controller to hold
scan_in and scan_en low outside shift. The resets are bounded by a 1.0 ns
maximum delay with hold cut, as the specification requires, which the note
confirms.

=====================  ======  =====
Item                   Before  After
=====================  ======  =====
input_delay/live       fail    pass
input_delay/replay     fail    pass
=====================  ======  =====

The figures after the fix come from the CI gate and the early check of run 03.
A CI gate stage was added at the same time, so that the flow itself stops on a
query that matches nothing or an unconstrained endpoint.
