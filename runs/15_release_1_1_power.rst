.. ============================================================================
.. 15_release_1_1_power.rst    Release 1.1 rebuilt at its commit, power by unit
.. ============================================================================

Run 15: release 1.1 rebuilt and its power by unit
=================================================

Run 15 is ``make eco THREADS=14`` in a clean clone of ``ec11190`` (release 1.1)
with an empty build folder, on a new machine, followed by ``signoff run
signoff/msd.toml --only power`` on its final database. It gives the power of each
instance from which the plan of release 1.3 (Specification section 12) starts, and
shows that release 1.1 still builds from its commit. Its detailed route ran beside
simulation jobs, so its run time is longer than run 12's.

1 Stages
--------

.. table:: Run 15 against run 12

   ================  ==========================================  ==========================
   Stage             Run 15                                      Run 12
   ================  ==========================================  ==========================
   Synthesis         111,371 cells                               111,371 cells
   Placement         -90.1 ps at SS                              -90.1 ps
   Clock tree        +0.2 ps at SS, hold +0.5 ps at FF           +0.2 ps, +0.5 ps
   Global route      -1.0 ps, TNS -1.4 ps, overflow 0            -1.0 ps, overflow 0
   Detailed route    0 violations, 1 h 35 min, 41.53 GB          0, 1 h 13 min, 41.57 GB
   Finish            -3.0 ps at SS                               -3.0 ps
   ECO               49 cells, 1 Vt swap, 202 nets routed, 0     the same
                     markers; route 22 min 14 s, 19.48 GB
   ECO final         +19.3 ps at SS                              +19.3 ps
   Sign-off power    67.267 mW (4 of 4 items)                    67.27 mW
   ================  ==========================================  ==========================

2 Power by unit
---------------

``scripts/power_table.py`` sums the sign-off's power of each instance
(``power/instances.tsv``) into units and groups, with each instance's group taken
from the sign-off's own grouping. Flat synthesis names the logic cells without a
unit, and the tree builder and repair name their buffers alike, so such a cell
joins the unit of the nearest named cell that it drives, by majority where it
drives several. The sums equal the sign-off's figures within 0.01 mW, and
``tests/power_table_bad_input.sh`` shows the script failing on a list with one
instance left out.

.. table:: Power of release 1.1 at TT on the workload by unit (run 15, mW)

   ======================  =============  =========  =============  ===========  ========  ========
   Unit                    Clock network  Registers  Combinational  SRAM macros  Total     Leakage
   ======================  =============  =========  =============  ===========  ========  ========
   Lane 0                  1.58           2.39       0.98           0.00         4.95      0.02
   Lane 1                  1.55           2.31       0.98           0.00         4.84      0.02
   Lane 2                  1.54           2.30       0.87           0.00         4.72      0.02
   Stitch                  5.42           6.80       0.02           0.00         12.24     0.02
   Dispatcher              0.95           1.08       0.03           0.00         2.06      0.01
   Sample input            0.69           0.88       0.26           0.00         1.82      0.00
   Sample store            1.33           1.49       0.10           10.32        13.25     0.26
   Histogram merge         0.13           0.10       0.03           8.67         8.94      0.52
   Region builder          0.01           0.01       0.02           4.28         4.31      0.27
   Bucket sort             0.51           0.48       0.02           2.14         3.15      0.15
   Register file           0.85           1.10       0.02           0.00         1.97      0.01
   Pass-through            0.39           0.66       0.82           0.00         1.87      0.00
   Clock tree dummy loads  3.00           0.00       0.00           0.00         3.00      0.00
   Top                     0.00           0.00       0.14           0.00         0.14      0.00
   Unassigned              0.00           0.00       0.02           0.00         0.02      0.00
   Total                   17.95          19.61      4.30           25.41        67.27     1.33
   ======================  =============  =========  =============  ===========  ========  ========

SRAM macros include the fixed 18.0 mW of the specification. The stitch draws 12.24
mW, more than the three lanes together, although its flops load in 0.2% of the
workload's cycles. The tree builder's 1,928 dummy loads (``clkload*``, ``BUFx8``
cells that balance leaf capacitance) draw 3.00 mW, which the plan did not count.
The lanes' clock network is small against their registers because the lane gates
are open in half of the cycles. The histogram, region and bucket units draw almost
nothing but their SRAMs, because their unit gates are open in under 0.4% of the
cycles. ``Top`` holds the reset synchronizers and the input buffers; ``Unassigned``
is logic whose loads reach no named cell (tie cells).

3 Not checked
-------------

The final DEF was not compared with run 12's, which this machine no longer holds;
the stage figures and the sign-off power equal run 12's. Only the power check of
the sign-off was run.
