.. ============================================================================
.. 04_full_flow.rst    First full flow to a routed, extracted database
.. ============================================================================

Run 04: first full flow to a routed database
============================================

The flow ran from the floorplan to the finish stage with the macros on the M4 track
grid and the scan enables bounded by the shift period (``make finish``; 8 threads
to global route, 14 for detailed routing and finish).

.. table:: Stages of run 04

   ==============  =========  =========  =========  ========  ========  ==========
   Stage           Setup WNS  Setup TNS  Hold WNS   Overflow  Routing   Time
                   SS (ps)    SS (ns)    FF (ps)              markers   (min)
   ==============  =========  =========  =========  ========  ========  ==========
   placement       -107.2     -7.3       -11.0      -         -         18
   clock tree      -1.5       -0.006     +8.5       -         -         22
   global route    -1.0       -0.004     +10.0      0         -         24
   detailed route  -          -          -          -         0         73
   finish          -2.1       -0.002     -7.8       -         -         5
   ==============  =========  =========  =========  ========  ========  ==========

The placement stage runs no timing repair, so its slack shows the RTL's paths with
unsized fanout buffers. Its worst loop was the histogram read-modify-write at
-107.2 ps (``4_place_loops.txt``), against +31.7 ps for the worst lane metric loop.
The clock tree stage repaired both, and inserted 6,501 hold buffers.

Detailed routing took five optimization iterations and six tiles iterations::

    [INFO DRT-0199]   Number of violations = 31088.    (iteration 0)
    [INFO DRT-0199]   Number of violations = 3583.     (iteration 1)
    [INFO DRT-0199]   Number of violations = 2164.     (iteration 2)
    [INFO DRT-0199]   Number of violations = 0.        (last tiles iteration)

Its peak memory was 41.7 GB of the machine's 48, so no other large job can run
beside it at this size.

At the finish stage, with extracted parasitics, one setup endpoint misses by 2.1 ps
at SS, and one hold endpoint by 7.8 ps at FF, the first flop of scan chain 0 behind
``scan_in[0]``. The register clock arrival at SS is 332 to 415 ps with a mean of
358 ps. The port registers are 63.5 ps from their mean at SS, because the tail of
scan chain 14 sits beside a histogram macro on a late leaf. The two flops of each
reset synchronizer have constant pins on a tie cell whose Liberty slew is 5 ns.

Placed standard cells were 123,350 after global route, 2.57 times the estimate of
48,000 (``scripts/project_checks.py``), with 5.1% SLVT.
