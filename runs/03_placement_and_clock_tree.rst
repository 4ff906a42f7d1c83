.. ============================================================================
.. 03_placement_and_clock_tree.rst    Scan enable budget, macro pins on tracks
.. ============================================================================

Run 03: placement, the scan enable and the first clock tree
===========================================================

The first detailed placement of the three-lane netlist (``make place``) gave::

    4_place  slow  setup_wns    -189.6 setup_tns    -58700.0 hold_wns      10.3
    4_place  fast  setup_wns     181.4 setup_tns         0.0 hold_wns     -10.8

Every one of the worst paths started at ``scan_en``. The flow constraints leave
``scan_en`` and ``test_mode`` free, so that shift paths are repaired too, and had
given them an input delay on the 889 ps core clock. Their nets reach 20,000 scan
flops, and repair had first strung the ``scan_en`` net into a chain of about sixty
buffers (-2,850 ps). A full-cycle budget brought it to -190 ps. Both enables are
static in functional operation, and the shift mode times them at its 10 ns clocks,
so the flow constraints now bound them with ``set_max_delay 10000``. Functional
timing of the same placement, read in mode ``func``, was -228 ps at SS before any
timing repair, with the bucket sort's list heads, the histogram loop and the sample
input's wide enables as the worst endpoints. Most of those paths ran through
fanout buffers that repair had not yet sized.

A trial clock tree stage on that placement, with the 10 ns bound, repaired setup
from -296 ps to +2.1 ps and hold with 5,611 buffers (2.1% of area):

.. table:: Trial clock tree stage (``5_cts.tcl`` on the first placement)

   ======  =========  =========  ========
   Corner  Setup WNS  Setup TNS  Hold WNS
   ======  =========  =========  ========
   SS      +2.1 ps    0          +21.8 ps
   FF      +173.4 ps  0          +7.6 ps
   ======  =========  =========  ========

Clock latency at SS was 368 to 425 ps at the registers, and the port registers
stayed within 12.7 ps of their mean. Global routing of the trial had no overflow
(M2 44%, M3 38%, M4 26%).

The detailed router then could not reach the SRAM pins. The floorplan had put the
macros on the row and site grid, which leaves their M4 pin stubs between the M4
tracks (pitch 0.048 um, offset 0.012 um). Pin access reported ``DRT-0418`` for every
macro pin on a trial. The floorplan now moves each macro by up to 0.047 um so that
its pins lie on the tracks, and stops if any of the 2,233 macro pins is still off
them. The trial stages were not committed as results, and the flow was run again
from the floorplan.
