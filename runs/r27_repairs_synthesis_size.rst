.. ===========================================================================
.. r27_repairs_synthesis_size.rst : first layout run of the second repairs
.. ===========================================================================

=====================================================
Run 27: First Layout Run of the Second Repairs
=====================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=14`` was started on a
clean checkout of commit ``98dbe43`` at 19:10. The commit holds the repairs
of the E_LOST count at a reset, the checker's early-close numbers and
same-key replacement, the engine's queue of late numbers and the large
table's cover numbers (design review, findings 61 to 65). Synthesis ran at
high effort with the balanced goal.

1 Result
========

Synthesis kept its medium build, which it rated 0.4% better than the high
one::

    Note: [FLOW-047] ats_tracer: the build of effort 2 goal balanced stands;
    effort 3 goal balanced rates 0.4% worse

The netlist held 152,606 cells and 25,604 registers, so the size check
could not pass (at most 150,000 cells without buffers and ties). The same
RTL at the area goal gave 144,775 cells and 25,600 registers. The run was
stopped in the tree stage at 19:19.

==========================  ==========  ==========  ===========  ================
Synthesis                   Cells       Registers   Area (um2)   Placement WNS
==========================  ==========  ==========  ===========  ================
Run 26's RTL, balanced      142,187     23,291      -            +38.3 ps
Run 27, high, balanced      152,606     25,604      30,001.0     +39.2 ps
High, area (trial)          144,775     25,600      29,517.3     +33.9 ps
==========================  ==========  ==========  ===========  ================

The added registers are the checker's 24 x 61 early-close bits, the large
table's 8 x 61 cover bits and the engine's queue of eight records of late
numbers and four visits. The synthesis goal was set to area (commit
``53a84cf``) for the next run.

2 Not run
=========

No route and no sign-off check ran on this netlist. The bench list was run
in the simulator on the same RTL and passed, 13 runs, but the design check
allows at most 12 bench runs, which ``signoff run --only
lock,design,bench,coverage,mutants`` on main showed (design 13 of 14 items);
commit ``3b809cf`` runs repairs_order in the review run.
