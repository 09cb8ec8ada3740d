.. ===========================================================================
.. README.rst : run table of ats_tracer
.. ===========================================================================

==========
Run Table
==========

Each run that decided something has a record in this folder. The table gives
the figures of every stage that was run, at the slow corner in live mode
unless the record says otherwise. A dash means the stage does not give that
figure.

====  =========  ===================  ========  ========  =========  ========  =====  =========
Run   Commit     Stage                WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC    Area um2
====  =========  ===================  ========  ========  =========  ========  =====  =========
01    babdf52    synthesis            -574      not read  -         -         -      not read
02    5147219    early check, placed  -         -         -         -         -      -
03    120cf1e    synthesis            -264      -414,888  -         -         -      25,337
03    120cf1e    global placement     -119      not read  -         -         -      -
03    120cf1e    placement, repair    +46.7     0         -         -         -      28,201
====  =========  ===================  ========  ========  =========  ========  =====  =========

Records:

* ``r01_first_synthesis.rst``: cell count by unit, ``CAM_DEPTH``, planned size
* ``r02_early_constraints.rst``: scan inputs held in the functional modes
* ``r03_trial_placement.rst``: trial netlist placed and timed
