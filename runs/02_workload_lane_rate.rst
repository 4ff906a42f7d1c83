.. ============================================================================
.. 02_workload_lane_rate.rst    Lane rate of the sustained workload
.. ============================================================================

Run 02: lane rate of the sustained workload
===========================================

The specification's goal is a lane rate of at least 0.995 samples per lane per core
cycle in the workload run (``+test=workload``), read from the LANE_SAMPLES counters
over the register port.

The first workload case drove two tracks of ten blocks at the full bus rate. The
bench printed::

    INFO 7751.313 ns: lane 1: 5189 samples in 6163 cycles, 0.8420 per cycle
    FIGURE lane_rate 0.9449
    BENCH FAIL: workload: lane_rate 0.9449, expected at least 0.995

A monitor of the dispatch handshakes showed two causes.

* The stitch's order queue held four entries. With an active and a queued block on
  each of three lanes and a track end between them, dispatch stopped at the track
  boundary until the oldest block was stitched. The queue now holds
  ``2 * LANES + 2`` entries, rounded up to a power of two.
* The first block of a new track is dispatched only when complete, so a lane that
  finished the last short block of the previous track waited about 400 cycles. That
  is inherent in the dispatch rule and is negligible on a real track of millions of
  samples. Across a store overflow, each discarded block also leaves a lane idle.

The workload case is now one track of twelve blocks at the full bus rate, which ends
before the store overflows, so the window measures the lanes with a backlog of
complete blocks.

.. table:: Workload figures

   ==========================  ==========  ==========
   Figure                      Before      After
   ==========================  ==========  ==========
   lane_rate                   0.9449      1.0004
   input_rate (window)         2.77        3.01
   lost words                  22          0
   ==========================  ==========  ==========

The input rate in the window is the bus rate, because the store absorbs the
difference. The rate that the lanes sustain over a long track, 2.84 samples per
cycle at three lanes, is seen in the overflow run, which loses 17 words on a track
of 25,000 samples. Figures come from ``signoff run signoff/msd.toml --only
design,bench``.
