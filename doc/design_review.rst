.. ============================================================================
.. design_review.rst    Findings of the plan reviews and their cover
.. ============================================================================

==========================================
msd Design Review Record
==========================================

1 Scope
=======

The plan was reviewed twice against the requirements, independently of its writing.
Each finding below was shown with a failing case. The tables give the case, its
severity, the fix now in the Specification (or the reason for none) and the bench run
or flow run that covers it. Bench runs are named by their plusargs in the
testbench, and their status is in the Verification report.

2 First review
==============

.. list-table:: First review findings
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With a beat every cycle, overlapped blocks take 3.5 samples per cycle at four lanes against 4 arriving, so the store overflows a few microseconds into a track, while a lane counter would still read 1.0.
     - high
     - Blocks as long as the store allows (864 new samples at four lanes, 3.72 per cycle), prefetch across block boundaries, overflow defined (lost words, discarded blocks, sticky bit). Both rates are reported. The stream rate against 4.5 GS/s stays open.
     - ``test=workload`` prints ``lane_rate`` and ``input_rate``; ``test=overflow`` checks the overflow bit and the discarded blocks
   * - R2
     - A 10-bit burst across a block end is counted by two lanes as two 4-to-7 events and no burst.
     - high
     - Lanes send leading and trailing clusters as fragments, which the stitch joins in block order before classifying.
     - ``test=detect``
   * - R3
     - A best-state index delayed by the tree's latency reads the survivor of that state at a later time; after a dropout every decision comes out inverted.
     - high
     - The bit-31 column of all rows is delayed with the tree and selected by the delayed index; the margins likewise.
     - ``test=detect`` (dropout after alternating bits); model unit test against a traceback detector
   * - R4
     - A forking or joining region gives two records, each with the first track's errors.
     - medium
     - Every region and span that chain through overlaps form one record, held in flops until nothing more can join it.
     - ``test=regions``
   * - R5
     - A defect on the last two tracks is never closed, so the flush misses it.
     - high
     - END_SCAN closes the track, drains every unit and sweeps against an empty track; FLUSH is refused until that is done.
     - ``test=detect`` (last two tracks, flush with random ``dl_ready``); ``test=regport`` (refused flush)
   * - R6
     - A dense defect queues more spans than a lane's queue holds before the earlier block finishes.
     - medium
     - Spans merged in the lane, one block's queue per lane, spans dropped at a full queue with a sticky bit, fragments never dropped.
     - ``test=span_queue``
   * - R7
     - A short spurious track lets the next-but- one sync clear a bank while late records of the full track still arrive.
     - medium
     - Per-bank outstanding block counts; a bank is readable at zero, released by the host, and held for its next track until drained; an unreleased bank is taken with a sticky bit.
     - ``test=banks``
   * - R8
     - 128 regions on one track and 129 live regions on the next: the last extended region vanishes.
     - medium
     - A record that continues a region but cannot be written is closed with the truncated flag; only new regions are dropped, and counted.
     - ``test=table_full``
   * - R9
     - A core reset between the core's acknowledge and the port's capture returns zero, and a reset pulse zeroes sector words in the pass-through.
     - medium
     - The read-data hold register and the pass-through flops have no reset; the outcome of an access in flight at either reset is specified.
     - ``test=resets``
   * - R10
     - Growth from synthesis to placement was underestimated (hold buffers at SRAM inputs and scan flops).
     - medium
     - Growth budgeted at about 7,500 cells; write masks tied high; SRAM clock pins on the register tree; LANES set against the placed count.
     - flow run records in ``runs/``
   * - R11
     - The SS logic budget is about 700 ps, not 780; a valid-bit lookup inside the histogram loop would reach 825 ps.
     - low
     - Budget restated; the histogram valid bit is looked up one cycle ahead.
     - loop report at SS (``make loops``)
   * - R12
     - Updates to one wedge of both banks in consecutive cycles forward one bank's sum into the other.
     - low
     - Forwarding compares bank and wedge.
     - ``test=detect`` (records of both banks back to back at a track change); histogram unit test
   * - R13
     - A wedge shorter than 32 samples puts two changes into one word.
     - low
     - A wedge lasts at least 64 samples; a shorter one sets WEDGE_SHORT and its outcome is specified.
     - ``test=detect`` (a 20-sample wedge)

3 Second review
===============


The second review read the plan and the requirements only. Each case that held for
the plan is listed with the change that it caused.

.. list-table:: Second review findings
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A registered ``dl_ready`` cannot tell the output flops whether the word at the port was taken, so a word is sent twice or lost.
     - high
     - ``dl_ready`` drives the hold-or-advance select of the output flops directly, within about 300 ps after its input delay.
     - ``test=dlist`` (random and long back-pressure, exactly-once check); bucket unit test
   * - S2
     - Start and end positions of a real track (about 35 million samples) and track numbers do not fit the 64-bit record.
     - high
     - Record fields fixed: start and length in 128-sample units, 20-bit first track, 6-bit track count, 8-bit error count, flag.
     - ``test=regions``, ``test=table_full``; model unit test of the encoding
   * - S3
     - A margin delayed only with the survivor column is attached to the bit 28 samples earlier, and can land in the previous wedge.
     - medium
     - The near-failure flag is delayed by 28 more decided bits, so it belongs to the bit that its comparison decides.
     - ``test=detect`` (an isolated weak bit just after a wedge change)
   * - S4
     - A beat dropped at store overflow can carry the track sync, so the next track runs on with the wrong pattern and bank.
     - high
     - Sync, wedge, position and pattern are stepped on every beat; words are lost, track boundaries are not.
     - ``test=overflow`` (sync while the store is full, next track exact)
   * - S5
     - New tracks after end of scan close regions into the bucket store during a flush.
     - medium
     - Samples are ignored from END_SCAN until the next START, and START is refused from FLUSH until the end-of-list word has transferred.
     - ``test=regport``

4 Closure findings
==================

The first full sign-off run and the bench left four findings on the design and the
flow. Each is listed with what now covers it.

.. list-table:: Closure findings
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The dispatcher's entry queue of 16 entries has no guard, so a run of tracks of a few words each, arriving faster than the lanes drain them, overflows it.
     - high
     - A block that arrives while more than 12 entries are held is queued as discarded, counted in DISCARDED_BLOCKS and sets DISPATCH_QUEUE_FULL; discarded one-block tracks share an entry (Specification section 4.4). A long unbroken run of one-word tracks at the full bus rate can still outrun the bank turnover, and stays open.
     - ``test=short_tracks``; model tests of the queue (one expected failure for the open case)
   * - C2
     - The workload's input rate (3.003) is measured before the store overflows, so it shows burst acceptance and not the rate that the block sustains.
     - medium
     - A run holds a beat on every cycle well past the store's slack and prints ``FIGURE stream_rate``. Under the first store sizing (``LANES * W + 19 <= 128``) it measured 2.801 new samples per cycle against the interface's 3 and that plan's 2.842: every block carries a 64-sample overlap, and that sizing left less than one block of backlog, so each block discarded at overflow left the lanes idle for 64 to 128 cycles. The store now holds one spare block (``(LANES + 1) * W + 3 <= 128``, 31 words a block, Specification section 4.4): ``make bench`` and the release sign-off of run 09 give 2.8232 against the plan's 2.8182. The interface's 3 is not reached, because of the overlap.
     - ``test=stream``; ``scripts/project_checks.py``
   * - C3
     - The requirements' 48,000 placed cells is an estimate; the netlist at three lanes is 2.3 times larger, and nothing caught growth during closure.
     - low
     - The measured size (111,547 synthesized, 123,350 placed cells) is the planned size, with a band of 10% (Specification section 10.1).
     - ``scripts/project_checks.py`` (placed standard cells)
   * - C4
     - Detailed routing at 14 threads peaked at 41.7 GB of the machine's 48 GB, so a run killed for memory would lose hours.
     - medium
     - Detailed routing is pinned at 12 threads and its peak memory is logged into the route summary. Run 06 peaked at 41.3 GB (42.3 GB resident) run 08 at 41.75 GB and run 09 at 42.04 GB resident, no lower than at 14 threads, so the thread count is not the lever. The ECO's route grew to the same size (41.2 GB in run 08's tries), and a CI run started beside it in run 06 had it killed for memory. The ECO now routes nothing by default (Vt swaps only), so only the main route needs the machine to itself. The margin of about 6 GB to the machine stays open.
     - ``build/flow/reports/7_droute_summary.txt`` of runs 06, 08 and 09; records of runs 06, 08 and 09
