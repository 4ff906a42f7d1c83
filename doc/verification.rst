.. ============================================================================
.. verification.rst    Verification plan and status of msd
.. ============================================================================

==========================================
msd Verification Report
==========================================

1 Approach
==========

The Specification and a Python reference model came before the RTL. The model
(``model/msd_model``) follows the Specification to the bit and is transaction level:
it takes the register writes, the beats and the commands, and gives every track's
histogram, the counters and the defect list. Its generator (``model/make_cases.py``)
writes the bench cases in ``tests/cases/`` with fixed seeds, and a model test fails
when the committed cases differ from what the generator writes.

The self-checking top-level testbench (``tb/msd_tb.sv``) was written from the
Specification and the Interface specification by an engineer who did not write the
RTL. It drives the case files, reads the histograms over the register port as the
banks become READY, checks the registers and the defect list, and runs a
pass-through scoreboard and a defect list monitor in every run.

2 Bench runs
============

The runs below are the bench of the sign-off command, in the order of
``design.json``. Outputs that depend on timing (store overflow, span queue drops,
dispatch queue discards, late bank release) are checked against bounds, and every
other output is compared exactly with the model. The sign-off command takes at most
twelve runs, so a run can name several tests joined by ``+``, which follow one
another after one power-up reset.

.. table:: Bench runs

   ============================  ============================================================
   Run                           Content
   ============================  ============================================================
   ``test=workload``             one clean track at the full bus rate; prints ``FIGURE
                                 lane_rate`` and ``FIGURE input_rate``; gives the activity
                                 for power
   ``test=detect``               a 10-bit burst and two errors within GAP across block
                                 boundaries (one event each), a dropout of 40 zero samples
                                 after alternating bits, a weak bit after a wedge change, a
                                 20-sample wedge, records of both banks at a track change,
                                 a defect on the last two tracks, flush with random
                                 ``dl_ready``
   ``test=regions+table_full``   Y- and V-shaped defects, a region over three tracks,
                                 severity order; then 128 regions on one track and 130 live
                                 records on the next
   ``test=bucket_full+long``     136 closed regions, with replacement and dropping; then a
                                 region beyond position 65,536, spans merged along the
                                 track across block boundaries, short last blocks queued
                                 behind busy lanes
   ``test=overflow``             store overflow, a sync while the store is full, an exact
                                 next track
   ``test=span_queue``           dense bursts that fill a lane's span queue
   ``test=banks``                tracks of ten, two and ten blocks; a late host release
                                 that must set BANK_OVERRUN
   ``test=resets``               each reset alone in mid-traffic, an access in the first
                                 cycle after each reset, the core reset swept across the
                                 register handshake, a reset right after an acknowledge
   ``test=regport``              reset values and access types of every register, command
                                 acceptance and refusal, samples ignored after END_SCAN
   ``test=dlist``                the defect list under random and long ``dl_ready``
                                 back-pressure, START refused during a flush
   ``test=short_tracks``         96 clean tracks of one to three words at the full bus rate
                                 with no bus hold for bank releases, between two tracks
                                 with defects; defect list, class counters and TRACK
                                 exact, LOST_WORDS bounded, DISPATCH_QUEUE_FULL set,
                                 DISCARDED_BLOCKS from 1 to the number of one-block tracks,
                                 lane samples short by that many one-block tracks,
                                 BANK_OVERRUN allowed; histograms of the tracks whose bank
                                 is still READY after the read, the last track required
   ``test=stream``               one clean track with a beat on every cycle until the store
                                 overflows and well beyond; prints ``FIGURE stream_rate``,
                                 the new samples of completed blocks per cycle between one
                                 discarded block and the third after it, with the plan's
                                 ``LANES * L / (L + 64)`` as ``stream_rate_plan``; zero
                                 counts, an empty list and bounded overflow counters at
                                 DONE
   ``+queue_records``            entry queue (Specification section 4.4): 18 tracks of 45
                                 to 4,665 samples back to back at the full bus rate, each
                                 even track with a run of 8 + t/2 flipped bits, so that a
                                 record's error count names its track; every record
                                 exact, tracks 4 to 12 under their own numbers; then the
                                 same traffic and two clean tracks, whose bank numbers and
                                 wedge counts are exact
   ``+queue_word_tracks``        a 1,293-sample track, then 163 and then 300 one-word
                                 tracks back to back, then the two clean tracks: bank
                                 numbers and counts exact, DISCARDED_BLOCKS at most the
                                 blocks sent
   ``+queue_banks``              the two-block, sixteen one-block and four-block tracks
                                 of section 4.4's bank case, then the two clean tracks
   ``+queue_drain``              22 tracks of 48 to 2,688 samples back to back, then a
                                 short track and END_SCAN: DONE with both banks READY
   ``+flush_end_word``           a CONTROL write of START, then of both releases, while
                                 the end-of-list word is held; ``dl_ready`` rises 0 to 19
                                 core cycles after ``rp_req`` at two register-clock
                                 phases; the state must leave FLUSHING and a later START
                                 must be accepted; the sweep must show the end word
                                 transferring both before and after the command
   ``+queue_two_entries``        twice a nine-block track, fourteen one-beat tracks and
                                 tracks of W + 1 or 2W + 1 words (993 and 1,986 samples at
                                 three lanes), whose last word tails a waiting block and
                                 ends the track while more than 12 entries are held, so
                                 that two entries are queued in one cycle; then the two
                                 clean tracks: bank numbers, counts, classes and TRACK
                                 exact, DISCARDED_BLOCKS at most the blocks sent
   ============================  ============================================================

The last seven runs follow ``test=stream`` in the last entry of ``design.json``,
because the sign-off command takes at most twelve runs. On release 1.3's RTL before
the entry queue and FLUSHING mends (Specification sections 4.4 and 7.1),
``+queue_records``, ``+queue_word_tracks`` and ``+flush_end_word`` fail: a record of
track 4 under track 3, BANK0_TRACK 258 where 164 is expected with 248 discarded
blocks of 167 sent, and STATUS held at 0x34 (FLUSHING) with every later START
refused. ``+queue_banks`` and ``+queue_drain`` pass at three lanes on that RTL and
fail at six. ``+queue_two_entries`` drives the one case that the others leave out,
two entries queued in one cycle above the guard: with the second entry written
instead of folded, its track end is issued twice and BANK1_TRACK reads 41 where 37 is
expected. It checks that case only through the bank numbers, because the track
numbers move by an even amount and DISCARDED_BLOCKS is bounded, and it cannot see
from the ports that the case still falls above the guard if the lanes' timing
changes. ``tests/six_lane_bench.sh`` builds the testbench with the design at six
lanes and runs ``queue_banks``, ``queue_drain``, ``flush_end_word`` and
``queue_two_entries``. On the old RTL the first three fail (bank 0 holding track
19's counts with BANK1_TRACK 17, STATUS 0x92 in ENDING 40,000 cycles after
END_SCAN, STATUS 0x34), and on the mended RTL all four pass.

The stream rate is the bus rate less the samples of the blocks discarded in the
window, so it counts exactly the new samples that reach a lane. The lane sample
counters over the same window give the lanes' own rate (``FIGURE stream_lane_rate``
per lane), and the samples that they process beyond the new ones must come to
between 0 and 64 for each completed block (warm-up and tail).

In ``signoff run signoff/msd.toml --only design,bench`` every run passes, in about
9.6 s of simulation together, most of it in the last run (261,391 cycles).

The stream rate is judged against the plan by the project checks
(``scripts/project_checks.py``), which read the figure from the sign-off's bench log,
because a failing bench run would also stop coverage, mutants and the gate
simulations that are built on the bench. Under the first store sizing of
specification section 4.4 (``LANES * W + 19 <= 128`` words, 36 words a block) the run
measured 2.801 samples per cycle against at least 2.814 (that plan's 2.842 less 1%),
and the lanes were busy for 98.3% of the window. A trace of the run showed no stall
in the dispatcher, the lane feed or the store: after each block discarded at
overflow (one in 15 blocks, every 5,760 cycles) no complete block existed for 64 to
128 cycles a lane, because slots are freed in order from the oldest hold and that
sizing leaves less than one whole block of backlog. The sizing is now
``(LANES + 1) * W + 3 <= 128`` (31 words a block at three lanes), which keeps one
spare block in the store. ``make bench`` on that RTL gives 2.8232 against its plan of
2.8182, with every run passing, and the release sign-off of run 09 gives the same
2.8232 (plan 2.8182).

In ``test=short_tracks`` the store overflows during the run of short tracks (26 lost
words, 74 blocks discarded), because blocks queued as discarded keep their words in
the store until their entry leaves the queue. The reference model does not follow the
store's occupancy cycle by cycle, so LOST_WORDS is bounded in this case and not exact,
like DISCARDED_BLOCKS. The first track's bank is taken by track 2 as soon as it is
READY, so its histogram cannot be read; the histograms of tracks 94 to 97 are read.

3 Coverage and mutants
======================

The release sign-off of run 09 gives 98.4% of lines (2,090 of 2,124) and 96.2% of
branches (911 of 947), and its mutants check caught 28 of 30 drawn mutants and 20 of
20 in control logic, with the two survivors below. The first
``signoff run --only mutants`` passed both bars with seven survivors. Four of them fail
a test added for them (a region start above position 65,536, the core reset released
one cycle early, a short last block's word count, span merging across a block
boundary). The third, a survivor row bit at the start of a block, went with the
constant row bits that the RTL no longer holds. ``make mutants`` now leaves two
survivors, none of which can change any output:

* the reset of the histogram readout's response flag, which the register file's own
  reset masks in the same cycle;
* a lane's clock-gate enable held at 1, which only adds clock edges while every
  valid bit is 0.

4 Unit tests
============

Each unit has its own testbench under ``tb/unit/``, most of them driven by vectors
from the model: the lane (six cases of decisions, flags, counts and records), the
stitch (three cases of whole tracks), the histogram merge (forwarding, saturation,
bank states), the region builder (nine cases), the bucket sort (five cases with four
``dl_ready`` patterns), the front end (sixteen cases at three to six lanes), the
register file, and a top-level smoke run. They are run by their own scripts and are
not part of CI.

5 The project's own checks
==========================

.. table:: Own checks

   ============================  ===============================================  =====================================
   Script                        Check                                            Shown failing on
   ============================  ===============================================  =====================================
   ``scripts/scan_shift.py``     traces the 16 chains from the netlist and        a cut chain, a scan enable tied low
                                 shifts a pattern through each (Icarus)           (``tests/scan_shift_bad_chain.sh``)
   ``scripts/xcheck.py``         four-state simulation: no control output         a removed reset on ``dl_valid``
                                 unknown after either reset                       (``tests/xcheck_bad_reset.sh``)
   ``scripts/project_checks``    SLVT share, placed cells against the estimate,   an all-SLVT copy, a small estimate
                                 outline, utilization, flatness                   (``tests/project_checks_bad_input.sh``)
   ``scripts/check_floorplan``   pin sides, macro places and orientations,        a wrong pin side
                                 keep-outs, chains, routing layers                (``tests/floorplan_bad_input.sh``)
   ``scripts/loop_report``       worst slack of each lane's metric loop and of    not a pass/fail check
                                 the histogram loop, both corners
   ============================  ===============================================  =====================================

The design is flat, so there is no hierarchy to time across.

6 Clock gating of release 1.3
=============================

Release 1.3 adds 161 clock gates to release 1.1's RTL (Specification section 12)
and must not change any output in any cycle. The locked bench passes every run
with the gates (``make function``: lock, design, bench and coverage, 98.4% of lines
and 95.6% of branches; lane rate 1.0 and stream rate 2.8232, as before), and the
mutants check passes (28 of 30 and 19 of 20 caught).

A differential simulation (``tb/diff/diff_run.sh``, ``make diff-sim``) builds
release 1.1's RTL from its commit with every module renamed, runs it beside the
current RTL from one stimulus, and compares every output on every edge of its
clock. Its 33 runs cover each bench case from zero and from random flop and memory
contents, random register port traffic over every address (writes in every scan
state, reads of every counter while scanning), each reset alone in mid-traffic with
an access in the first cycle after it, a counter driven into saturation and flushes
with bank releases. On the gated RTL 31 runs pass with no output difference.

.. table:: Function checks of release 1.3

   ========================  ==========================================  =================================
   Check                     Result                                      Shown failing on
   ========================  ==========================================  =================================
   Bench (12 runs)           pass, 16 of 16 items                        (bench)
   Coverage                  98.4% lines (2,142 of 2,176), 95.7%         (sign-off)
                             branches (910 of 951)
   Mutants                   28 of 30, 20 of 20 in control logic         (sign-off)
   Differential simulation   29 of 33 runs pass, four differ where       the class counters' gate enable
                             release 1.1 has the mended faults           without ``start``
   ========================  ==========================================  =================================

With the entry queue and FLUSHING mends (Specification sections 4.4 and 7.1), 29 of
the 33 runs pass with no output difference and four differ, each where release
1.1 has the fault that the mend removes. In ``case=short_tracks``, from zero and from
random contents, the STATUS bank fields read during the scan differ from cycle 6,103
and 4,486 on, because release 1.1 writes queue entries beyond the sixteenth over the
oldest ones, so its banks turn over early. In ``flush_release`` and
``regs,seed=26,random_state`` release 1.1 stays in FLUSHING (STATUS 0x04 and 0x24)
after a CONTROL write that is carried out in the cycle of the end-of-list transfer,
and the current RTL returns to IDLE (0x00 and 0x20). Before the mends those two runs
failed in both revisions with equal outputs.

The two mutants that survive cannot change an output within a bench run, and both
are release 1.1's (section 3). A third, drawn in the dispatcher with the entry queue
mend, held ``merge_second`` at 0 where it decides ``write_second``, so that the
one-word last block queued in the same cycle as its track's last full block above
the guard took an entry of its own and its track end was issued twice. It survived
until ``+queue_two_entries`` was added, which catches it. The counters' saturation
was checked by the register file's unit test, which no longer builds (below).

The unit testbenches of the register file, the front end and the stitch no longer
build, because their locked file lists lack ``rtl/msd_clock_gate.sv`` and a model
of the gate cell and they leave the new ``scan_en`` inputs open. They stay as they
are and are listed misses. The lane, histogram, region and bucket testbenches pass.
Each changed unit was also compared with its release 1.1 copy under random traffic
with mid-traffic resets and clears, 200,000 to 2,000,000 cycles a unit, with no
difference; those comparisons were run outside the repository and are not kept.

7 Not verified
==============

* Counter saturation at 0xFFFFFFFF and histogram saturation at 65535 are checked in
  the unit tests only, and the register file's unit test no longer builds
  (section 6).
* Track number and position wrap are not simulated, nor is the wrap of a folded
  queue entry's 20-bit track count after 2^20 tracks behind one waiting block.
* The bound of Interface specification section 5.4 on a histogram read's wait behind
  the merge (62 ``clk`` cycles beyond section 5.1's bound, with wedges of at least 64
  samples) is reasoned from the merge's rate of one record a cycle. No bench assertion
  measures the wait and no proof covers it.
* Lane counts other than three are run in the unit tests of the front end only.
* The reference model estimates when dispatch queue entries leave, so it is not
  cycle exact for the queue guard: DISCARDED_BLOCKS and LOST_WORDS of
  ``test=short_tracks`` are bounded, not compared exactly.
* The X check (``scripts/xcheck.py --skip-rtl``, as ``make own-checks`` runs it)
  simulates the synthesized netlist only. Icarus 12 does not read the RTL: named
  assignment patterns of structs (``msd_decoder.sv``, ``msd_region.sv``), an enum
  assigned from a conditional and variable indices into arrays of packed vectors
  (``msd_lane_feed.sv``, ``msd_sample_store.sv``, ``msd_dispatch.sv``), where it also
  stops on an internal assertion. So the RTL is not checked for unknown outputs after
  reset. Without ``--skip-rtl`` the check fails on this.
* Verilator's lint of the whole RTL with all warnings (``tb/unit/top_lint.sh``)
  exits with 13 warnings: twelve unused signals or bits (among them ``order_count``,
  ``merge_done``, ``tag_count``, ``info_count``, ``blk_start_pos``, the top bits of the
  lane's read data) and one width expansion of ``order_count`` onto a 4-bit port in
  ``msd_stitch.sv``. None of them is read by logic that the bench checks; they stay
  until the next RTL change.
