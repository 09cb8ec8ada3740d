.. ===========================================================================
.. r23_repairs_signoff_stopped.rst : stopped sign-off of the repaired design
.. ===========================================================================

==================================================
Run 23: Sign-off of the Repaired Design, Stopped
==================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
``8178094`` with an empty build folder from 07:06. The flow reached GDS and
the hand-off views at 07:20 (setup +32.4 ps and hold +12.7 ps by the flow's
own timer, see the run table). The sign-off was stopped at 07:42, once it had
shown three failures that each needed a change of the sources, and its
record was not written. A local CI run of the same commit found the fourth.

1 Results
=========

The checks that had ended when the run was stopped::

    PASS  size         2 of 2 items passed, 43 s
    FAIL  structure    6 of 7 items passed, 104 s
          fail unread_input: 4 unread inputs not listed under [[allow]]
          what = "unread_input": hdr_tlp[195], hdr_tlp[323], hdr_tlp[451], hdr_tlp[67]
    PASS  placement    4 of 4 items passed, 120 s
    PASS  grid         7 of 7 items passed, 169 s
    ERROR rtl          0 of 1 items passed, 211 s
          error run: read_slang: these cells are in no Liberty file and no
          [[macro]]: $mem_v2
    PASS  design       14 of 14 items passed, 218 s
    PASS  bench        17 of 17 items passed, 239 s
    PASS  coverage     3 of 3 items passed, 282 s
    PASS  equiv        6 of 6 items passed, 284 s
    PASS  gatesim      24 of 24 items passed, 1269 s
    FAIL  crossings    8 of 9 items passed, 1323 s
          fail synchroniser/u_clk_mux.link_enable: u_clk_mux.link_enable:
          matches no crossing that an earlier entry has not taken

The local CI run (``.ci/run`` with an empty HOME on a clean checkout of the
same commit, 585 s) failed on mutants::

    FAIL  mutants      1 of 2 items passed, 366 s
          fail all: 83.333 % (at least 85), 25 of 30 caught

2 Causes and fixes
==================

=====================  ==============================================  ===========
Failure                Cause and fix                                   Commit
=====================  ==============================================  ===========
Unread inputs          record bit 67 of slots 0 to 3, the no-write     05568bf
                       bit of a translation request, is unread
                       since the mirrored write permission is the
                       completion's W alone; listed with its reason
RTL reader             the violation queue was an unpacked array       1ebbeda
                       whose entries each have a gated clock; the
                       RTL reader inferred a memory that it could
                       not map to registers. The queue is a packed
                       array now
Crossings              with the enables of the clock-mux gates         230beeb
                       free in live and replay (to time their
                       gating checks), the crossing from
                       link_enable into the memory side was found
                       in no mode. The enables are held by case
                       analysis again, and the gating checks are
                       left to the router's timer figures in the
                       specification, section 11.2
Mutants                survivors 3 (a slot's large-entry pick) and     fea3bcd,
                       9 (the FIFO's E_LOST mark distance) got         eaa952d
                       directed cases; a local mutants run then
                       caught 27 of 30 and 15 of 20
=====================  ==============================================  ===========

3 Not run
=========

Routing, DRC, LVS, IR, clocks, slack, electrical, power and the timing-view
checks had not ended when the run was stopped, and the own checks did not
run. Run 24 ran the whole sign-off again on the fixed sources.
