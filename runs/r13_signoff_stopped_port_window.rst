.. ===========================================================================
.. r13_signoff_stopped_port_window.rst : stopped sign-off of d65586e
.. ===========================================================================

===================================================
Run 13: Whole Sign-off of d65586e, Stopped
===================================================

``make signoff SIGNOFF_FLAGS=--record`` started at 08:53 on a clean checkout
of commit ``d65586e`` (the 16-entry answer queue) with an empty build folder.
Its flow took 13 minutes and the sign-off started at 09:06. The run was
stopped at 09:41, before its clock check, because a timing session on the
same layout showed that the event port would miss the port window in
replay. It has no verdict and wrote no record.

1 Checks That Ended
===================

Sixteen checks had ended when the run was stopped, and none had failed::

    PASS  design       14 of 14 items passed, 74 s
    PASS  equiv        6 of 6 items passed, 246 s
    PASS  bench        17 of 17 items passed, 272 s
    PASS  lvs          7 of 7 items passed, 529 s
    PASS  coverage     3 of 3 items passed, 865 s
    PASS  gatesim      24 of 24 items passed, 873 s
    PASS  drc          3 of 3 items passed, 998 s
    PASS  mutants      2 of 2 items passed, 1219 s

Lock, size, structure, grid and rtl passed as well, and frozen, rebuilt and
antenna were not applicable. The mutant survivors were 20, 29, 92 and 93,
as in run 12.

2 Port Window of clk_mem in Replay
==================================

In replay the registers on clk_mem's port paths are the header and verdict
registers on the core tree and the event port's registers on the memory
tree. Sign-off holds each of them within 5% of the period (62.5 ps) of their
mean arrival. The memory tree's delay chain had stopped at four buffers,
because the count was rounded down::

    Memory tree latency 294.4 ps, 4 delay buffers, 207.8 ps at the start, target 315.0 ps

A session on the routed layout with the replay constraints and the SPEF,
using the sign-off's own mean, read at SS:

======================================  ==============
Figure                                  d65586e
======================================  ==============
Mean arrival, clk_mem port registers    349.6 ps
Event port registers                    284.7 to 287.3 ps
Earliest register before the mean       64.9 ps
Core-tree registers from the port       366.6 to 391.4 ps
======================================  ==============

The event port registers lay 64.9 ps before the mean, 2.4 ps outside the
window. Run 12's layout had not been judged by the clock check either.

3 Fix
=====

Commit 53147ab rounds the count of delay buffers to the nearest. The chain
then has five buffers (316.2 ps at the tree), and on the routed layout of
the same flow:

======================================  ==============  ==============
Figure                                  d65586e         53147ab
======================================  ==============  ==============
Delay buffers                           4               5
Event port registers, SS                284.7 to 287.3  306.4 to 308.9
Mean arrival in replay, SS              349.6 ps        348.3 ps
Earliest register before the mean       64.9 ps         41.9 ps
FIFO macro from the clk_mem port        307.6 ps        329.2 ps
Setup, finish report, live / replay     +40.3 / +149.8  +31.4 / +83.0
Hold at FF, finish report               +9.27 ps        +9.57 ps
======================================  ==============  ==============

The FIFO macro stays below the 350 ps insertion limit, and all eight own
checks pass on that build. Run 14 signs off commit 53147ab.

4 Unchecked
===========

The clock check, the timing audits, slack, electrical, power, IR, routing,
goals and record did not run on d65586e. The port window figures above come
from a session of the project's own, not from the sign-off's clock check.
