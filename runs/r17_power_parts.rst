.. ===========================================================================
.. r17_power_parts.rst : parts of the workload power of release 1.0
.. ===========================================================================

=========================================
Run 17: Parts of the Release 1.0 Power
=========================================

``signoff run signoff/ats_tracer.toml --only power`` ran on the release 1.0
layout, built again from commit ``4371772`` with the flow's rules, to split
the workload power of run 15 into its parts. It took 14 min 45 s and gave
the same total as run 15, 155.23 mW at TT on the workload run, with 100% of
707,483 pins annotated.

1 Result
========

The report's figures and the sums over ``power/instances.tsv`` are listed
below, in mW.

======================================  ========  =========  =======  ======
Part                                    Internal  Switching  Leakage  Total
======================================  ========  =========  =======  ======
Standard cells                          34.29     14.36      0.21     48.86
Macros, own Liberty power               61.41     0.14       1.80     63.36
Macros, specification's figures         -         -          -        43.00
Block                                   -         -          -        155.23
======================================  ========  =========  =======  ======

By kind of cell the standard cells split into 13.66 mW in the clock network,
26.73 mW in registers and 8.47 mW in combinational logic. Sign-off adds the
specification's per-instance figures of the macros (2 mW for each of the
nine 128x64 two-port files and 5 mW for each of the five 256x128 RAMs, 43 mW
in all) to the macros' own Liberty power, so the macros count 106.36 mW.

2 Against the Estimate
======================

The specification's estimate of 68 mW holds 25 mW of cells and 43 mW of
macros. The cells take 48.9 mW, about twice their share, 40.4 mW of it in the
registers and the clock network.
The macros count twice in the sign-off figure: with their Liberty power
alone the block would read 112.2 mW, and with the specification's figures
alone 91.9 mW. The static IR analysis takes the full 155.2 mW, which is the
pessimistic side.
