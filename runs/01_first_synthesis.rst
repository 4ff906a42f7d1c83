.. ============================================================================
.. 01_first_synthesis.rst    First synthesis and the lane count
.. ============================================================================

Run 01: first synthesis and the lane count
==========================================

The first full synthesis (``make synth``, Yosys 0.69, LVT flops, RVT and SLVT
logic, delay target 889 ps) was run at the planned four lanes and again at three.

.. table:: Synthesized netlists

   =====  =======  ======  ============  ==============================
   LANES  Cells    Flops   Area (um2)    Source
   =====  =======  ======  ============  ==============================
   4      128,097  23,836  21,359        ``1_synth_summary.txt``
   3      111,547  20,341  19,210        ``1_synth_summary.txt``
   =====  =======  ======  ============  ==============================

The area includes the nine macros (5,309 um2). The requirement estimates about
48,000 placed cells, and the plan about 43,000 synthesized cells with 7,500 flops.
The flops of the three-lane netlist, counted by instance name, explain most of the
difference.

.. table:: Flops by unit at three lanes

   ====================  =====
   Unit                  Flops
   ====================  =====
   Stitch                4,996
   Each lane             2,659
   Bucket sort           1,752
   Sample store          1,104
   Region builder        1,016
   Histogram merge       1,003
   Register file           879
   Dispatcher              703
   Sample input            596
   Pass-through            272
   ====================  =====

A lane holds two 192-bit staging registers, sixteen 10-bit candidates and eight
metrics, 256 survivor bits, the pipelined best-state tree with the delayed column
and margins, the 28-bit near-failure delay, and the decoder's queues, about 2.7
times the plan's allowance. The stitch holds one 32-entry queue of 41-bit records
per lane, sized so that a block's spans and fragments fit at the default padding.
The ASAP7 mapping gives about 5.5 cells per flop.

Decision: ``LANES`` is 3, the smallest count that the requirements accept and the one
whose placed count comes nearest the estimate. The span queues keep 32 entries. A
trial with 16 entries saved about 1,900 flops, but dropped spans in the stitch unit
test with the default padding, so the function was kept. The placed count remains
about twice the estimate, and the project's own check lists it as a miss.
