.. ============================================================================
.. spec.rst    Media surface defect scanner specification
.. ============================================================================

==========================================
msd: Media Surface Defect Scanner
==========================================

1 Overview
==========

The media surface defect scanner (``msd``) is a block of the hard-disk-drive
controller SoC that is used during the factory surface scan. The drive writes a
known pseudo-random pattern on every track. While the track is read back, the read
channel sends its equalized 6-bit samples to this block, which detects the bits
again, compares them with the regenerated pattern, counts bit errors, error events,
bursts and near-failures into per-wedge histograms, joins defective spans on
adjacent tracks into regions, and emits the list of regions sorted by severity.

The block is one flat hard macro in the ASAP7 kit. Its core clock ``clk`` runs at
1.125 GHz (889 ps) at the slow corner (SS, 0.63 V, 100 C). A register port on its
own clock ``rp_clk`` (200 MHz) configures the block and reads its results.

Detection runs in ``LANES`` parallel detector lanes (3 to 6). Each lane processes one
sample per core cycle, so the detector throughput is ``LANES`` x 1.125 GS/s. The block
is built with three lanes (3.375 GS/s), the smallest count that the requirements
accept, because the first synthesis at four lanes gave 128,097 cells against the
requirements' estimate of 48,000 (section 10.1).

2 Data flow
===========

The units are listed below in data-flow order. Samples enter on the west edge and
results leave on the east edge.

.. table:: Units

   ==================  =======================  ==================================================
   Unit                Module                   Function
   ==================  =======================  ==================================================
   Sample input        ``msd_sample_in``        registers the sample bus, steps the pattern
                                                generator, packs 32 samples and a tag per word
   Sample store        ``msd_sample_store``     two 64x256 macros as one circular store of 128
                                                words, write priority, lane reads round-robin
   Block dispatcher    ``msd_dispatch``         cuts each track into blocks and hands each block
                                                to a free lane
   Detector lane       ``msd_lane``             feed, branch metrics, add-compare-select,
                                                survivor, best state, margin, error-event decoder
   Block stitch        ``msd_stitch``           joins clusters and spans across block boundaries
   Histogram merge     ``msd_hist``             read-modify-write of the per-wedge counters
   Region builder      ``msd_region``           joins spans of adjacent tracks into regions
   Bucket sort         ``msd_bucket``           keeps closed regions sorted by severity and emits
                                                the defect list
   Register file       ``msd_regs``             register port, clock-domain crossing, control
                                                state, configuration, status and counters
   Pass-through        ``msd_passthru``         136-bit bus through two flop stages
   ==================  =======================  ==================================================

SRAMs, clock gates, synchronizers and reset synchronizers are instantiated through
the wrappers ``msd_sram_*``, ``msd_clock_gate``, ``msd_sync`` and
``msd_reset_sync``.

3 Arithmetic and detection
==========================

3.1 Channel target
------------------

The written bit of track position ``n`` is ``a[n]``, and its symbol is
``x[n] = 2*a[n] - 1``. The channel is equalized to the EPR4 target 1+D-D^2-D^3, and
the ideal sample is ``6 * (x[n] + x[n-1] - x[n-2] - x[n-3])``, one of the five levels
-24, -12, 0, 12 and 24. Samples are 6-bit two's complement (-32 to 31).

3.2 Trellis
-----------

The detector has eight states. State ``s`` after sample ``n`` holds the three most
recent bits, ``s = 4*a[n] + 2*a[n-1] + a[n-2]``. State ``t`` has the two
predecessors ``p0 = 2*(t mod 4)`` and ``p1 = p0 + 1``, which differ in ``a[n-3]``.
The branch from predecessor ``pb`` (``b`` = 0 or 1) into ``t`` has the level

``level(t, b) = 6 * (x(t[2]) + x(t[1]) - x(t[0]) - x(b))``, with ``x(a) = 2*a - 1``.

3.3 Branch metrics
------------------

For sample ``y`` the branch metric of a level is the squared error divided by four,
saturated to 7 bits unsigned:

``bm = min(127, floor((y - level)^2 / 4))``

3.4 Add-compare-select
----------------------

Path metrics are 10-bit values that wrap modulo 1024. At the first sample that a
lane processes in a block all eight metrics are zero. For each sample and state
``t`` the two candidates are

``c0 = (PM[p0] + bm(t, 0)) mod 1024`` and ``c1 = (PM[p1] + bm(t, 1)) mod 1024``.

The decision ``d[t]`` is 1 when ``c1`` is smaller than ``c0`` in modulo comparison,
that is when ``(c1 - c0) mod 1024`` is 512 or more. A tie selects ``p0``. The new
metric is the selected candidate.

Each state keeps both candidates in registers and, in the cycle that compares them,
adds the next branch metrics to both, so that the metric loop is one 10-bit compare
in parallel with one 10-bit add, followed by a 2:1 select. This reordering follows
*Implementation of high speed Viterbi detectors* (T. Conway), section "Parallel
architecture", and gives results identical to the plain form above.

With 7-bit branch metrics and a trellis memory of three, the spread of the eight
metrics stays below 3 x 127 = 381, so two compared candidates differ by at most
381 + 127 = 508. The 10-bit modulo comparison resolves any difference below 512.

3.5 Survivor
------------

Survivors are kept by register exchange in eight rows of 32 bits. After sample
``k`` of a block, bit ``j`` of row ``t`` is the bit ``a[k-j]`` on the survivor path
into ``t``. The update copies row ``p`` of the selected predecessor shifted by one
and puts ``t[2]`` in bit 0. Rows are zero at the start of a block. Each decision
selects a whole row, so the decision net of a state has a fanout of 32 and is
buffered as a tree.

3.6 Best state and decided bit
------------------------------

The best state ``b[k]`` after sample ``k`` is the state with the smallest metric by
modulo comparison. It is found by the fixed tree ((0,1),(2,3)),((4,5),(6,7)), in
which the right operand wins only when it is strictly smaller, so ties go to the
lower state number. The tree is pipelined. The column of bit 31 of all eight rows
after sample ``k`` is delayed by the tree's latency and then selected by ``b[k]``.
The decided bit at step ``k`` is therefore ``R[b[k]][31]``, the estimate of the bit
processed 31 samples earlier. Reading a row at a later depth instead would read
the survivor of ``b[k]`` at a later time, which differs from the best path until
the survivors merge.

3.7 Margin and near-failure
---------------------------

The margin at step ``k`` is the magnitude of the 10-bit modulo difference
``c1 - c0`` at the best state ``b[k]``, saturated to 127. The comparison at step
``k`` chooses between paths that differ in the bit processed three samples earlier,
so the margin belongs to that bit. A bit is a near-failure when its margin is below
``NF_THRESHOLD`` (a threshold of 0 disables near-failures). The flag is delayed by
28 further decided bits, so that it is reported with the decision of the bit that it
belongs to.

3.8 Pattern
-----------

The pattern is PRBS15 with the polynomial x^15 + x^14 + 1. The generator state
``s[14:0]`` is loaded from ``SEED`` at the first sample of every track (a zero seed
is replaced by 0x7FFF). The pattern bit of a sample is ``s[14]``, after which the
state advances to ``{s[13:0], s[14] ^ s[13]}``.

4 Tracks, words and blocks
==========================

4.1 Tracks and positions
------------------------

A beat of the sample bus carries ``LANES`` samples, sample 0 first in time, and one
wedge number for all of them. Beats are taken only while the block is scanning
(section 7). A beat with ``smp_sync`` set starts a new track at its sample 0 and
ends the previous track. Beats before the first sync of a scan belong to no track
and are ignored. Tracks are numbered from 0 at the first sync of a scan, modulo
2^20. The position of a sample is its index from the start of its track, modulo
2^26.

4.2 Wedges
----------

The wedge of a sample is ``smp_wedge`` of its beat. A wedge change is a beat whose
wedge differs from the previous beat of the same track. Wedges must last at least
64 samples. A change that comes fewer than 64 samples after the previous change of
the same track sets the sticky bit ``WEDGE_SHORT``. A word records at most one
change after its first sample, whose wedge is in the tag's wedge field. A second
change inside the same word is ignored until the next word, whose first sample
carries the wedge of its own beat.

4.3 Words
---------

The sample input packs the samples of a track into 256-bit words of 32 samples and
a 64-bit tag. The last word of a track can hold fewer samples.

.. table:: Word format

   ===========  =======  ==================================================
   Bits         Name     Content
   ===========  =======  ==================================================
   191:0        samples  sample ``i`` of the word in bits 6i+5:6i
   206:192      prbs     pattern generator state at the word's first sample
   214:207      wedge    wedge of the word's first sample
   215          wchg     a wedge change lies inside the word
   220:216      woff     offset of the first sample of the new wedge (1 to 31)
   228:221      wnew     the new wedge
   234:229      count    samples in the word, 1 to 32
   255:235      index    word index within the track (position / 32)
   ===========  =======  ==================================================

4.4 Blocks
----------

Each track is cut into blocks of ``L`` new samples, ``W = L/32`` words. ``L`` is the
largest multiple of 32 for which ``(LANES + 1) * W + 3 <= 128``, so that the store
holds ``LANES`` blocks in flight, one further complete block, their shared overlap
words and the word being filled.

.. table:: Block length by lane count

   =====  =====  ====  =======================  ==========================
   LANES  L      W     Stream rate (samples     At 1.125 GHz
                       per cycle)
   =====  =====  ====  =======================  ==========================
   3      992    31    2.82                     3.17 GS/s
   4      800    25    3.70                     4.17 GS/s
   5      640    20    4.55                     5.11 GS/s
   6      544    17    5.37                     6.04 GS/s
   =====  =====  ====  =======================  ==========================

Block ``b`` of a track holds the new samples at positions ``b*L`` to ``(b+1)*L - 1``,
or up to the end of the track. A lane processes the block's warm-up word (the last
word of block ``b-1``), its new words, and its tail word (the first word of block
``b+1``). The first block of a track has no warm-up and the last has no tail. The
stream rate that the lanes sustain is ``LANES * L / (L + 64)`` samples per cycle,
which is below the bus's full rate of ``LANES`` per cycle because of the overlap.

A block is dispatched when its warm-up word and all of its new words are in the
store, and its tail word is either in the store or known to be absent. Each lane
can hold one further block while it processes one, and fetches the next block's
first word during its current tail, so a lane that always has a block processes one
sample per cycle without a gap. A lane has a block whenever the store holds a
backlog of complete blocks, which is the case while the bus runs faster than the
lanes. The store is released in slot order, so while the oldest lane reads its tail
word, the words that the next lane has already processed are still held. The spare
block in the store sizing is what keeps a complete block waiting at that point, so
that a block discarded at overflow (section 4.6) does not leave the lanes without
one. At the start of a track, lanes that have finished the previous track wait
until the first block of the new track is complete, up to ``L / LANES`` cycles at
the full bus rate. Over a track of millions of samples this costs well under 0.1%
of the lane rate.

Blocks wait for their lane in an entry queue of 16 entries. A first block waits at
the head until its bank has finished the older track, and a run of short tracks at
the full bus rate can arrive faster than the banks turn over. A block that arrives
while more than 12 entries are held is therefore discarded, counted in
``DISCARDED_BLOCKS`` and sets ``DISPATCH_QUEUE_FULL``. It folds into the discarded
entry at the tail of the queue, or opens one where the tail holds a block that is
processed. An entry so holds any number of discarded blocks and up to 2^20 tracks,
the queue takes at most one entry more while it stays above 12, and it never holds
more than 16 entries for any input. A folded entry is issued one track at a time,
each track taking its bank in turn, so that every track end and bank is still
issued in order. A track that is still open after one of its blocks has folded is
discarded to its end, because the folded blocks' positions are no longer counted.
The track count of an entry wraps modulo 2^20, as the track number does, so a run
of more than 2^20 tracks folded behind one waiting block, more than a million
cycles of one-beat tracks, issues 2^20 track ends fewer with the same track numbers.

4.5 Decided bits
----------------

A bit of a block's new samples is decided when the lane processes at least 31
samples after it in that block. The last 31 bits of a track are therefore never
decided, and neither are bits whose following samples were lost. An undecided bit
has neither an error nor a near-failure.

4.6 Store overflow
------------------

A completed word is written only if the store has a free slot. Otherwise it is lost,
``STORE_OVERFLOW`` is set and ``LOST_WORDS`` is incremented. Once a new word of a
block is lost, the remaining new words of that block are not written either and
count as lost, because the block is discarded anyway and the space serves the next
block. The sample input still
steps the pattern, positions, wedges and track boundaries on every beat, so a sync
is never lost. A block with a lost new word is discarded without being processed,
and ``DISCARDED_BLOCKS`` is incremented. A block whose warm-up word is lost starts
without warm-up, and a block whose tail word is lost ends without a tail. The
positions of a discarded block are undecided.

5 Error events, bursts and spans
================================

5.1 Clusters
------------

For every decided bit at position ``p``, ``err[p]`` is the decision XOR the pattern
bit, and ``nf[p]`` is its near-failure flag. A cluster of a flag sequence is a
maximal set of flagged positions in which consecutive flagged positions are at most
``GAP`` apart (``GAP`` = 1 to 15; 0 is taken as 1). Its length is
``last - first + 1``. Clusters are formed over the whole track, across block
boundaries, so that an event that crosses a boundary is counted once.

* An error event is a cluster of ``err``. Events are classified by length into
  1, 2, 3, 4 to 7, and 8 or more bits.
* A defect cluster is a cluster of ``w = err | nf``. A defect cluster of length 8 or
  more is a burst, which covers both a long error event and a run of near-failures.
* Every burst is a span ``[first, last]`` whose error count is the number of
  ``err`` bits in it, saturated at 255.

A bit can be both an error and a near-failure, and then counts as both.

5.2 Counts
----------

Counts are made per track and per wedge.

.. table:: Histogram counters

   ================  ===================================================
   Counter           Increment
   ================  ===================================================
   bit errors        each ``err`` bit, in the wedge of its position
   error events      each error event, in the wedge of its last bit
   bursts            each burst, in the wedge of its last bit
   near-failures     each ``nf`` bit, in the wedge of its position
   ================  ===================================================

The five event classes are also counted over the whole scan in the registers
``CLASS_1`` to ``CLASS_8``.

5.3 Spans along the track
-------------------------

Spans of a track are taken in position order. A span whose first position is at
most ``PAD_ALONG`` after the last position of the span before it is merged into it
(union of extent, error counts summed with saturation at 255).

Lanes merge their own spans and the block stitch merges across block boundaries.
Each lane has a span queue of 32 entries in the stitch, which takes blocks in
track order. A span that finds fewer than 10 free entries is dropped, and
``SPAN_QUEUE_FULL`` and ``DROPPED_SPANS`` record it. A dropped span is still
counted in the histograms, and only its region is lost. Cluster fragments at block
edges are never dropped.

6 Histograms, regions and the defect list
=========================================

6.1 Histogram banks
-------------------

The four 16-bit counters of a wedge saturate at 65535. An update whose sum would
exceed 65535 sets ``HIST_SATURATED``. Each bank holds one track: track ``T`` uses bank ``T mod 2``. Bank
``b`` is stored in two macros, wedge ``w`` in macro ``w[0]`` at address ``w[7:1]``.
Each entry is one 64-bit word, bit errors in bits 15:0, error events in 31:16,
bursts in 47:32 and near-failures in 63:48.

A bank is cleared lazily. Each bank has 256 valid bits that are cleared when the
bank is taken for a track, and an entry whose valid bit is clear reads as zero. The
read-modify-write reads the macro in the first cycle of an update and writes in the
third. A second update to the same bank and wedge within that window uses the
forwarded sum, and the comparison includes the bank.

.. table:: Bank states

   ========  ===========================================================
   State     Meaning
   ========  ===========================================================
   FREE      released by the host, or never used since the scan started
   ACTIVE    taken by a track, counting
   READY     its track has ended and every block of it has merged
   ========  ===========================================================

A bank is taken when the first block of its track is dispatched. The dispatcher
holds the first block of track ``T`` while bank ``T mod 2`` is still ACTIVE for
track ``T - 2``. A READY bank that the host has not released by then is taken anyway
and ``BANK_OVERRUN`` is set. A bank becomes READY when its track has ended, every
dispatched block of it has been stitched and no count record is left in the merge.
The host reads a READY bank through the histogram window and releases it with
``RELEASE_BANK``.

6.2 Region records
------------------

Regions, region table entries, bucket store records and defect list words share one
64-bit format. Positions are held in units of 128 samples, rounded outward.

.. table:: Region record

   ======  ===========  =====================================================
   Bits    Field        Content
   ======  ===========  =====================================================
   63:45   start        first position / 128
   44:35   length       last position / 128 - first position / 128,
                        saturated at 1023
   34:15   first_track  track number of the region's first track
   14:9    tracks       number of tracks, saturated at 63
   8:1     errors       bit errors, saturated at 255
   0       truncated    the region could not be kept in the region table
   ======  ===========  =====================================================

A record read back from a region table covers positions ``start*128`` to
``(start + length)*128 + 127``.

6.3 Region builder
------------------

Two region tables of 128 records hold the live regions of the previous track and
those being written for the current track. When track ``T`` ends, its merged spans
(each with first track ``T``, one track and its error count) and the previous
track's live regions are swept together in order of first position. A region read
from the table comes before a span with the same first position. The sweep keeps
one open record, whose extent is held in 128-sample units rounded outward. An item
joins it when the item's first position is at most ``PAD_CROSS`` after the last
position of the record's last unit. Otherwise the record closes and the item opens
a new one. The record takes the union of extents, the smallest first
track, the largest track count of its regions and the sum of the error counts,
saturated at 255.

When a record closes:

* If it holds a span of track ``T``, it is a live region of ``T``. Its track count is
  ``T - first_track + 1``, saturated at 63, and it is written to the current table.
  If the table already holds 128 records, a record that continues a previous region
  is closed into the bucket sort with the truncated flag and ``REGION_TABLE_FULL``
  set, and a record of spans alone is dropped and counted in ``DROPPED_REGIONS``.
* Otherwise the region has ended and is closed into the bucket sort.

Then the tables swap. So a region that forks (one region, two spans under it) or
joins (two regions under one span) gives one record with the summed error count.

The sweep runs while the spans arrive, and its result is the same as above.

6.4 Severity and bucket sort
----------------------------

The severity of a closed region is a 4-bit class:

``severity = 4 * e + s``, where ``e`` is the number of the thresholds ``SEV_ERR1``,
``SEV_ERR2`` and ``SEV_ERR3`` that the error count reaches (``>=``), and ``s`` the
number of ``SEV_SIZE1``, ``SEV_SIZE2`` and ``SEV_SIZE3`` that
``min(255, length + tracks)`` reaches.

The bucket store holds 128 records as two 32-bit words each (low word first) in 16
linked lists, one per severity, with head, tail and next pointers in flops. A new
record is appended at the tail of its list. When the store is full, a new record
whose severity is above the lowest non-empty list replaces the head (the oldest) of
that list and is appended at the tail of its own list. Otherwise the new record is dropped. Either way ``BUCKET_FULL`` is set
and ``BUCKET_DROPS`` is incremented.

6.5 Defect list
---------------

A flush emits every stored record, from severity 15 down to 0 and oldest first within
a severity, one word each, then the end-of-list word 0, which no record can equal
because ``tracks`` is at least 1. The store is then empty. A word transfers on a rising
edge of ``clk`` with ``dl_valid`` and ``dl_ready`` both high, and every word transfers
exactly once, however long ``dl_ready`` is held low.

7 Control
=========

7.1 Scan states
---------------

.. table:: Scan states

   =========  =====  ===========================================================
   State      Code   Behaviour
   =========  =====  ===========================================================
   IDLE       0      after reset and after a flush; beats are ignored
   SCANNING   1      beats are taken
   ENDING     2      beats are ignored; the last track is closed and drained
   DONE       3      every open region is in the bucket sort
   FLUSHING   4      the defect list is being emitted
   =========  =====  ===========================================================

``START`` is accepted in IDLE and DONE. It clears the track counter, the region
tables, the bucket store, the bank states and the scan counters, and enters
SCANNING. In any other state it is refused and ``START_REFUSED`` is set.

``END_SCAN`` is accepted in SCANNING and ignored elsewhere. It ends the current
track as a sync would, dispatches its last block without a tail, drains the lanes,
the stitch and the histogram merge, sweeps the last track, and then sweeps once
more against an empty track so that every live region is closed into the bucket
sort. The state then becomes DONE.

``FLUSH`` is accepted only in DONE, so no region can close during the walk. In any
other state it is refused and ``FLUSH_REFUSED`` is set. The state returns to IDLE
when the end-of-list word has transferred. Samples are ignored from the end of scan
until the next accepted ``START``.

7.2 Resets
----------

``rst_n`` resets the core clock domain and ``rp_rst_n`` the register port domain.
Each acts on its own domain only. The pass-through flops and the register port's
read-data hold register have no reset. Interface details, including the outcome of
an access in flight at either reset, are in the Interface specification.

8 Clocks, modes and test
========================

.. table:: Clocks and modes

   ====================  ==========  ==================  ==========
   Item                  Port        func                shift
   ====================  ==========  ==================  ==========
   Core clock            clk         889 ps              10 ns
   Register port clock   rp_clk      5 ns, asynchronous  10 ns
   Scan enable           scan_en     0                   1
   Test mode             test_mode   0                   1
   ====================  ==========  ==================  ==========

``rp_clk`` may have any period of 5 ns or more, and may stop while no access is in
flight, between ``rp_ack`` falling and the next rise of ``rp_req``.

Every clock has 27 ps of setup and 8 ps of hold uncertainty in both modes, and
on-chip variation is 5% early and late. The SRAM macros have typical-only timing
views and carry a 10% derate, so figures that rest on them are estimates. Logic
other than the reset synchronizers uses synchronous reset, because no ASAP7 scan
flop has an asynchronous reset.

Scan is full. Every flop outside the reset synchronizers is a scan flop, in 16
chains: chains 0 to 14 on ``clk`` and chain 15 on ``rp_clk``, so no chain mixes
clocks. No chain ends on a synchronizer's first stage. In test mode the reset
synchronizers are bypassed by the reset ports. Clock gates (``ICGx1``) cover the
lanes, the histogram merge, the region builder and the bucket sort while they are
idle, and 161 register banks while they do not load (section 12), each with its
test enable on ``scan_en``.

9 Timing budget
===============

At SS the core period leaves about 700 ps of logic after 27 ps of uncertainty, the
5% derate, a scan flop's clock-to-output (67 ps), setup (29 ps) and about 25 ps of
skew.

.. table:: Paths that cannot be pipelined

   ==========================  ===========================================  ==========
   Path                        Plan                                         Estimate
   ==========================  ===========================================  ==========
   Lane metric loop            compare in parallel with add, 2:1 select     < 400 ps
   Decision to survivor rows   buffered fanout of 32                        < 300 ps
   Histogram loop              SRAM clock-to-output (240 ps with derate),   < 600 ps
                               forward select, 16-bit saturating add
   Pass-through stage          flops at the north and south edges, wire     < 250 ps
                               across the core on M5 and M7
   ``dl_ready`` to output      485 ps input delay, select of the output     < 300 ps
                               flops
   ==========================  ===========================================  ==========

The valid bit of a histogram entry is looked up one cycle ahead of the SRAM data, so
it is not in the histogram loop. The loop ends at ``stage3_sum`` alone, and the four
histogram wrappers take their write data, address and enable from the stage-3
registers.

.. table:: Loop slack on the final database (run 09, the release, extracted, ``make loops``)

   ==========  ==============  ==============  =============  =============
   Loop        Setup SS (ps)   Setup FF (ps)   Hold SS (ps)   Hold FF (ps)
   ==========  ==============  ==============  =============  =============
   Lane 0      +36.7           +411.3          +31.1          +8.4
   Lane 1      +27.3           +414.7          +32.2          +10.4
   Lane 2      +37.1           +428.5          +33.4          +11.4
   Histogram   +34.4           +263.8          +29.2          +1.7
   ==========  ==============  ==============  =============  =============

Every lane meets the core clock, and so does the histogram loop. The histogram
figures rest on the SRAMs' typical-only views and are estimates.

9.1 Block margins
-----------------

Beyond the sign-off bars, the block keeps margins of its own where the final
database of release 1.0 had none. They are checked on the final database by
``make margins`` (``scripts/margin_check.tcl``), one corner and mode a session, and
are not part of the locked limits.

.. table:: Block margins

   ==========================  ===========================================  ===========
   Item                        Margin                                       Corners
   ==========================  ===========================================  ===========
   Hold at SRAM inputs         slack at least +10 ps, after the 8 ps hold   FF, TT
                               uncertainty
   Slew                        at most 304 ps on every pin, 5% under the    SS, TT, FF
                               320 ps limit
   Setup                       no worse than release 1.0 (+19.3 ps) less    SS
                               the record's 2%
   ==========================  ===========================================  ===========

The SRAM views are typical only, so their hold time does not follow the corner;
the 10 ps cover that. The ECO sets the extra hold as clock uncertainty on the
macros' clock pins, so that only the SRAM input checks carry it. The loop slacks
of the table above are held to release 1.0's figures (lane 1 +27.3 ps, histogram
+34.4 ps at SS) by the loop report.

10 Floorplan and power
======================

The die is a rectangle 1.6 times as wide as it is tall, because the die is the
outline in the abstract that the top level places. Utilization is the area of all
standard cells and macros over the core area, as OpenROAD's ``initialize_floorplan``
counts it, and is 54% for the first synthesized netlist. The outline is then fixed,
and later netlists are placed in the same outline.

The first netlist with all nine macros (four lanes, 128,106 cells, 16,191 um2 of
cells and 5,309 um2 of macros) gave the core area, which was frozen with the RTL at
commit ``ca66bbe``. The core has a margin of 1.08 um to the die on every side, and its
width is a multiple of 0.432 um (eight sites, on the M5 track grid) and its height a
whole number of 0.27 um rows. The first frozen outline took the aspect at the core and
then rounded the core to keep its area, which left the die at an aspect of 1.584
(254.016 x 160.380 um). The outline below solves for the die aspect on that grid at
the same core area, so utilization is unchanged.

.. table:: Frozen outline

   ======  ===========  ===========  ==========  ======
   Item    Width (um)   Height (um)  Area (um2)  Aspect
   ======  ===========  ===========  ==========  ======
   Core    253.152      157.410      39,849      1.608
   Die     255.312      159.570      40,740      1.600
   ======  ===========  ===========  ==========  ======

The core holds 4,688 sites by 583 rows. The floorplan check holds the die aspect to
1.6 within one site in width and one row in height.

10.1 Size
---------

The requirements estimate about 48,000 placed cells. The three-lane netlist is 111,547
synthesized and 123,350 placed cells (runs 01 and 04), and this is the planned size.
The estimate allowed about 7,500 flops, and the netlist has 20,341, by unit as below
(run 01). A lane holds about 2.7 times the flops that the estimate allowed, and the
stitch unit's span queues alone hold about 5,000. ASAP7 maps about 5.5 cells to a flop.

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

The placed count of a later run must stay within 10% of 123,350 placed cells
(111,015 to 135,685), so that growth during timing closure is caught. The project's
own checks hold it there.

10.2 Macros and regions
-----------------------

The nine macros take about 5,300 um2.

.. table:: Macro areas

   ======================  =====  ================  ==========
   Macro                   Count  Size (um)         Area (um2)
   ======================  =====  ================  ==========
   fakeram7_64x256         2      33.25 x 46.80     3,112
   fakeregfile_128x64      4      8.36 x 33.60      1,124
   fakeram7_128x64         2      16.72 x 21.60     722
   fakeram7_256x32         1      8.36 x 42.00      351
   ======================  =====  ================  ==========

The floorplan follows the data flow from west to east.

* West. The two sample RAMs are stacked flush with the west edge, one in each corner,
  mirrored so that their pins face east. The sample pins and input flops sit in the
  channel between them.
* Centre. The lanes are placed as horizontal stripes stacked north to south, each
  flowing west to east.
* Pass-through. The first flop stage sits in a band at the centre of the north edge,
  the second at the centre of the south edge, and the 136 wires between them run on
  M5 and M7 over the lanes.
* East. The four histogram macros stand along the north part of the east third, and
  the two region tables and the bucket store along the south part, all with their
  pins facing the logic between them. The east edge itself stays free for the
  defect list and register port pins and their flops.

Macros stay in orientations N, FN, S or FS with room for about five hold buffers per
pin, because the macros need about 50 ps of hold at every corner. Their clock pins
are taken off the macro tree and joined to the register tree after it is built, so
that the macros are clocked with their registers.

10.3 Routing and power
----------------------

Signals use M2 to M7. The power grid has M1 and M2 rails and straps on M5 to M9, with
the power pins on M9, and M8 and M9 carry power only. Static IR drop is at most 2% of
the supply on each rail at 2 mW per SRAM macro.

11 Speed grade of 1.2 GHz
=========================

Release 1.2 is a faster grade of the same block: ``clk`` at 833 ps (1.2 GHz) at SS,
0.63 V, 100 C. It is built from release 1.1's RTL and testbench, in release 1.1's
outline with the same pins and M9 supply pins, so that a top can place either grade
in the same floorplan. Every other figure of sections 8 and 9 stays as it is: 27 ps
of setup and 8 ps of hold uncertainty, 5% OCV and 10% on the SRAMs, the port budgets
as absolute times from the top, scan shift at 100 MHz, SLVT on at most 35% of cells,
2% static IR drop per rail and signals on M2 to M7.

11.1 What the period changes
----------------------------

The table gives the figures that follow from the period. The samples per cycle are
those of the workload (2.8232, section 4.4), so the rates scale with the clock. The
port budgets count from the top, so each port path inside the block loses the
whole 56 ps.

.. table:: Figures of the two grades

   ================================  ============  ============
   Item                              889 ps        833 ps
   ================================  ============  ============
   Core clock                        1.125 GHz     1.200 GHz
   Lane rate                         1.125 GS/s    1.200 GS/s
   Sustained stream (2.8232/cycle)   3.176 GS/s    3.389 GS/s
   Interface (3 samples a cycle)     3.375 GS/s    3.600 GS/s
   Sample inputs, left after 400 ps  489 ps        433 ps
   Defect list, left after 485 ps    404 ps        348 ps
   Pass-through, left after 445 ps   444 ps        388 ps
   Register port (``rp_clk``)        5 ns          5 ns
   Reset and crossing bound          889 ps        833 ps
   ================================  ============  ============

Dynamic power grows with the clock at the same activity per cycle, by 889/833 =
1.067, so the 67.3 mW of release 1.1 at TT on the workload becomes about 71.7 mW
before the leakage of the cells that the grade moves to SLVT. The integration notes
give the measured breakdown of both grades.

11.2 Closure plan
-----------------

The plan is derived from release 1.1's final layout (run 12) timed at 833 ps at SS
with its extracted parasitics, by ``scripts/grade_plan.tcl``. At 833 ps that layout
misses on 1,210 endpoints. The table gives each class of endpoint with its worst
path. The data path is split into cell and wire delay, and the rest of the period
goes to the clock (skew and derates), the uncertainty and the setup time.

.. table:: Release 1.1's layout at 833 ps, SS, by class of endpoint

   ===============  =========  ==========  ======  ========  ========  ========
   Class            Endpoints  Worst (ps)  Stages  Cell      Wire      Rest
   ===============  =========  ==========  ======  ========  ========  ========
   Lane 0 ACS loop  20         -19.3       20      679.5     10.6      162.1
   Lane 1 ACS loop  24         -28.7       20      691.0     16.4      154.3
   Lane 2 ACS loop  5          -18.9       19      663.6     21.8      166.6
   Lanes, other     296        -35.4       16-17   494-693   18-28     141-355
   Histogram loop   40         -21.7       17      690.3     37.2      127.3
   Stitch           274        -36.7       13      636.2     42.1      191.4
   Bucket sort      289        -29.1       31      681.3     49.3      131.4
   Region builder   98         -26.6       21      665.6     61.6      132.5
   Sample input     91         -30.4       17      649.8     54.2      159.4
   Dispatcher       20         -34.9       22      719.0     19.7      129.2
   Register file    52         -14.1       27      666.9     21.0      159.2
   Sample store     1          -10.1       17      623.5     19.5      200.0
   ===============  =========  ==========  ======  ========  ========  ========

Wire is at most 62 ps of any worst path, so placement has little to give, and the
cells carry the miss. Of the cells on the worst paths, a third or more are RVT or
LVT (the lane 1 loop has 13 SLVT, 1 LVT and 6 RVT stages), so Vt is the first
means. Moving every RVT and LVT cell of each missing path to SLVT, in three rounds
on the same layout, leaves no endpoint missing, as the next table shows. It takes
2,569 cells, and SLVT grows from 5.3% to 7.4% of cells, far under 35%.

.. table:: Worst slack at 833 ps, before and after the Vt change (ps)

   ===============  ======  =====  ====================================
   Class            Before  After  Gain from
   ===============  ======  =====  ====================================
   Lane 0 ACS loop  -19.3   +40.3  Vt on the loop's cells
   Lane 1 ACS loop  -28.7   +61.1  Vt on the loop's cells
   Lane 2 ACS loop  -18.9   +62.7  Vt on the loop's cells
   Histogram loop   -21.7   +69.4  Vt on the loop's cells
   Stitch           -36.7   +72.4  Vt
   Bucket sort      -29.1   +1.8   Vt, three rounds (new paths in 2)
   Lanes, other     -35.4   +5.3   Vt; clock-gate enable of lane 2
   ===============  ======  =====  ====================================

The flow reaches that state by its own repair, which swaps Vt before it sizes or
buffers. Sizing and buffering cover what the Vt change leaves, such as the lane
clock-gate enable, whose gate is clocked about 200 ps ahead of the lane's flops. The
synthesized netlist is release 1.1's: the mapping script maps for least delay with
no delay target, so the grade's target leaves the netlist unchanged.

11.3 Margins of the grade
-------------------------

The grade keeps the block margins of section 9.1 where they do not depend on
release 1.0. SRAM input hold is at least +10 ps at FF and TT, slew at most 304 ps
at SS, TT and FF, and setup not negative in both modes at SS, TT and FF. Every lane
loop and the histogram loop meets 833 ps at SS and FF.

12 Clock gating per register bank
=================================

Release 1.3 is ``msd`` at 889 ps with the clock of each register bank gated while
the bank does not load. At TT on the workload release 1.1 draws 67.27 mW (run 12),
and the clock network and the registers take 37.56 mW of it, although the average
flop loads in only 14.2% of the workload's cycles. The unit gates of section 8 stop
the histogram merge, the region builder and the bucket sort for all but a fraction
of a percent of the cycles, but the lanes run half the time, and the stitch, the
dispatcher, the sample input and store and the register file are clocked on every
cycle. Release 1.3 must draw at most 60.5 mW, 10% less, with the outline, pins,
timing, margins and function of release 1.1 unchanged.

12.1 Where the power goes
-------------------------

The table gives sign-off's power of release 1.1 by group. The split by unit is
summed from sign-off's power of each instance by ``scripts/power_table.py`` and is
given in the integration notes (section 14).

.. table:: Power of release 1.1 at TT on the workload, 0.889 ns (run 12)

   ======================  =========
   Group                   mW
   ======================  =========
   Clock network           17.95
   Registers               19.61
   Combinational logic     4.30
   SRAM macros             25.41
   Total                   67.27
   ======================  =========

Of the SRAM figure, 18.0 mW is the fixed 2 mW a macro of section 10.3, which no
change of the logic recovers. By unit (run 15, release 1.1 rebuilt at its commit),
the stitch draws 12.24 mW, nearly all of it in its clock network and registers,
close to the three lanes together (14.51 mW), the sample store 2.82 mW beside its SRAMs, the
dispatcher 2.06 mW and the register file 1.97 mW. The tree builder's 1,928 dummy
loads, which balance leaf capacitance, draw 3.00 mW.

12.2 Load share of the register banks
-------------------------------------

The load share of a bank is the share of the workload's core cycles in which any
of its flops is assigned, counting every load, clear and synchronous reset. It is
measured on release 1.1's RTL by ``tb/power/bank_activity.sh``, which binds a
counter to each of the 512 banks (20,413 flops) and runs the workload of the
testbench. A bank that changes in a cycle in which its counted condition is false
fails the run, so a condition that misses a case is caught. The workload has no
defects, so the stitch, region and bucket paths are near idle in it.

.. table:: Flops by unit and load share on the workload (release 1.1)

   =============  ======  =========  =====  ======  =========  =========
   Unit           Flops   No enable  Mean   < 1%    Gated now  Gate open
   =============  ======  =========  =====  ======  =========  =========
   Stitch         4,863   9          0.002  4,850   0
   Each lane      2,641   379        0.20   1,471   2,641      49 to 51%
   Bucket sort    1,752   60         0.005  1,744   1,417      0.03%
   Sample store   1,194   153        0.148  0       0
   Region         1,083   156        0.002  1,081   1,080      0.07%
   Histogram      1,003   368        0.021  984     938        0.4%
   Register file  899     568        0.645  129     0
   Dispatcher     824     76         0.118  664     0
   Sample input   596     33         0.250  35      0
   Pass-through   272     272        1.000  0       0
   Total          20,413  2,836      0.142  13,900  11,358
   =============  ======  =========  =====  ======  =========  =========

A flop receives a clock edge without loading in 49.4% of the flop-cycles, about
10,080 flops' worth on every cycle. Nearly half of that is the stitch, 3,744 flops
of it in its three record queues (32 entries of 39 bits each), whose entries load
only on a push.

12.3 Gated banks
----------------

Every bank below gets a gate of its own when it has at least 16 flops, loads in
under a quarter of the cycles and is clocked by the free-running clock. A queue
gets one gate per entry, because an entry loads only when the write pointer is on
it. The enable of every gate is the OR of every condition that assigns a flop of
its bank: its load, each clear and ``start``, and the synchronous reset. Where that
enable equals the bank's load condition, the flops take their data without a hold
multiplexer.

.. table:: Clock gates of release 1.3

   =============  ====================================  =====  ===============  ==========
   Unit           Bank                                  Gates  Flops each       Load share
   =============  ====================================  =====  ===============  ==========
   Stitch         Record queue entries (3 queues)       96     39               0.0000
   Stitch         Pipeline and state registers          17     26 to 118        0.0002
   Dispatcher     Queue entries                         16     35               0.0001
   Dispatcher     Open, wait and issue registers        4      21 to 40         0.002
   Sample store   SRAM write data and read data         4      256              0.022
   Sample input   Event word, tag and track             3      20 to 256        0.043
   Register file  Event counters, configuration,        15     32 to 126        0.0001
                  access, read data, accepted count
   Bucket sort    Defect-list queue entries             4      65               0.0001
   Histogram      Bank track numbers                    2      20               0.0002
   =============  ====================================  =====  ===============  ==========

The table adds 161 gates to the 6 unit gates. Left clocked on every cycle are the
pass-through (it loads every cycle), the lanes' datapath (it loads on every edge of
the lane gate), the lane sample counters, the reset and clock-domain synchronizers,
every flop on ``rp_clk`` and every port register. The defect list's output flops
keep their hold multiplexer on the free clock, because a gate would move their
clock arrival away from the mean of the registers, to which the port budgets and
the port skew limit refer.

No gate is placed below a unit gate. The tree builder builds the gates' clock pins
as one tree and the free flops as another, and delays the second to match the
deepest gated branch. A first set of 252 gates, 77 of them below the lane, bucket,
histogram and region gates, made it insert 11 delay buffers (about 272 ps) ahead of
the register tree. The registers' mean arrival at SS rose from 394 to 580 ps, while
the lane gates stayed near the root, and their enables missed by up to 383 ps at the
tree stage. The banks behind the lane gate (the feed buffers and the info, tag and
count FIFOs, 2,544 flops) would have saved about 3.6 mW, and those behind the
bucket, histogram and region gates nothing on the workload, since those units' gates
are open in under 0.4% of its cycles.

12.4 Clock tree and enable timing
---------------------------------

Each gate is a sink of the gates' tree, and the tree builder builds a subtree below
it for its bank. Banks of up to about 40 flops are driven by the gate and at most
one buffer, the 256-flop banks by two levels of ``BUFx4`` to ``BUFx8``. Since the
gate and its flops share one net, the placer puts the gate beside its bank. A gate
is therefore clocked about 50 to 80 ps ahead of its flops at SS, less than the
200 ps of the lane gates, which sit above whole lanes (section 11.2). Each enable
is decoded from registered state (a write pointer and a push, or a state and a
valid bit), so the enable path has most of the period. The synchronous reset
reaches the enables of 18 gates.

12.5 Expected power
-------------------

Sign-off's registers and clock network figures divide into about 12,970 clocked
flop-cycles a cycle, 1.51 uW of register power and 1.38 uW of clock network power
for each flop clocked on every cycle. The Liberty view gives an idle ``SDFHx1``
1.27 fJ a cycle at TT, 1.43 uW at 1.125 GHz, close to the first figure. The gates
of section 12.3 take away about 7,470 flop-cycles a cycle (the sum over their banks
of flops times the share of cycles without a load). With the register power and the
leaf part of the clock network (about 60% of it, the rest being the trunk, which
still runs) falling in proportion, and about 3 uW for each of the 161 gates, the
estimate is below.

.. table:: Estimated power of release 1.3 at TT on the workload

   ======================  ========  ====================
   Group                   mW        Change
   ======================  ========  ====================
   Clock network           12.2      -5.7 (with gates)
   Registers               8.3       -11.3
   Combinational logic     4.0       -0.3 (hold multiplexers)
   SRAM macros             25.4      0
   Total                   49.9      -17.4
   ======================  ========  ====================

The estimate rests on power proportional to clocked flops, which overstates the
saving where a flop's data also switches and understates it where the tree above
the gates shrinks. It leaves about 10 mW under the bar of 60.5 mW. No other change
is planned. In reserve are the tree's dummy loads (3.00 mW, which the tree builder
leaves out on request at some cost in skew), the combinational logic (4.3 mW) and
the SRAMs' dynamic part (about 7.4 mW), of which holding the macros' address and
data still between accesses could save a part.

12.6 Function and test
----------------------

The gates change no cycle of any output. A differential simulation
(``tb/diff/diff_run.sh``) runs release 1.1's RTL beside the new RTL from one
stimulus and compares every output on every edge: the bench cases, random register
port traffic, and each reset alone in mid-traffic. It fails when one gate's enable
loses its clear. The test enable of every gate is ``scan_en``, so every flop shifts
in shift mode whatever its enable, and scan capture sees the gates as in function.
A register port write reaches a configuration register through the gate of the
configuration registers, whose enable is any write.
