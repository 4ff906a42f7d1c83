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

5 Release 1.1 findings
======================

Release 1.0 was signed off, but its hand-off and its ECO had the faults below, each
with the case that shows it. Release 1.1 fixes them on the same netlist, placement
and routing: the RTL, the outline, the macro placement, the pins and the testbench
are as released.

.. list-table:: Release 1.1 findings
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The Liberty models hold one clock-to-output arc per edge, from the latest path, so the earliest output arrives up to 21.2 ps (SS, ``scan_out[6]``) and 11.7 ps (FF) sooner than the model says, which is optimistic for hold at the top.
     - high
     - An early model per corner holds the earliest clock-to-output, and the top reads the pair with ``read_liberty -min`` and ``-max`` (Integration notes section 11).
     - ``make liberty-check`` (earliest and latest clock-to-output of every output at SS and FF)
   * - H2
     - The models hold no derate, and the notes told the top to derate their arcs by 5%, which moves a setup arc by about 5 ps where the block's own 5% on its capture tree and input path moves it by 25 to 30 ps.
     - high
     - The models are written with the block's own derates inside (5% on cells and nets, 10% on the SRAMs), and the top applies none to them (Integration notes section 11).
     - ``make liberty-check``, which times the block with the same derates
   * - H3
     - The slow model's ``smp_valid`` setup (-142.4 ps rise, -139.6 ps fall) disagreed with the notes (-99.6 ps).
     - medium
     - The model was right: its arcs equal the block's own timing of ``smp_valid`` without derate, and the -99.6 ps in the notes was the bad-model test's lengthened arc. ``smp_valid`` has the shortest input path of the sample inputs (two hold buffers, the input buffer and the reset's AND2), so it may change latest and must hold longest. The notes now give the model's figures (Integration notes section 11.3).
     - ``make liberty-check`` (setup and hold of every input)
   * - H4
     - ``make liberty-check`` failed on release 1.0 and was not among the checks of ``make signoff``, so a release could pass with it failing.
     - medium
     - ``make signoff`` runs it among the project's own checks; it compares every port's setup, hold and earliest and latest clock-to-output at SS and FF within 5 ps or 2%.
     - ``make signoff``; ``tests/liberty_check_bad_lib.sh``
   * - H5
     - The abstract's obstruction on M4 and M5 was the whole die, so every signal pin lay under an obstruction on its own layer, where a top's router may find no access point (DRT-0073).
     - high
     - Each signal pin is cut out of the obstruction on its layer with a clearance around it, and M9 holds only the supply pins (Integration notes sections 2.3 and 10).
     - ``scripts/views_check.py`` with ``tests/views_check_bad_lef.sh``; ``make trial-top`` with ``tests/trial_top_bad_lef.sh``
   * - H6
     - ``make eco`` could make Vt swaps only, because its detailed route over the whole die stopped with DRT-1231 on scan-enable pins of flops that it had not touched.
     - high
     - The ECO inserts and sizes cells in place and routes only the nets that it changed, with every other net held as fixed wiring, on a pin access catalog computed afresh. Sign-off's frozen check judges what it kept.
     - sign-off ``frozen`` of run 12 (5 of 5); ``build/flow/reports/9_eco_placed_summary.txt`` and ``9_eco_route.txt`` of runs 11a, 11b and 12
   * - H7
     - The smallest hold slack was +1.7 ps at FF, at an SRAM read address, on an SRAM view that is typical only.
     - medium
     - Every SRAM input keeps at least +10 ps of hold beyond the 8 ps uncertainty at FF and TT (Specification section 9.1); the ECO repairs to it.
     - ``make margins``; ``tests/margin_check_bad_input.sh``
   * - H8
     - The worst slew was 319.1 ps against the 320 ps limit, at SS, on an SRAM address register's D pin.
     - medium
     - Every pin stays at or under 304 ps, 5% under the limit (Specification section 9.1); the ECO repairs to it.
     - ``make margins``
   * - H9
     - The README called release 1.0 tagged, while a clone of the main branch carries no tags, and the layout picture's macro labels printed over each other.
     - low
     - Releases are named by their commit. The picture labels each macro once, inside its outline.
     - ``runs/msd_layout.png``, written by ``make picture``
   * - H10
     - The inserting ECO's route kept the held wiring as fixed special shapes, against which the router checks no corner spacing or end-of-line rule: its route was clean, and the sign-off found 32 such markers between routed and held nets, with two more from the main route (run 11a).
     - high
     - The ECO routes in passes; after each, the routed nets' regions are checked with the router's rule checker on ordinary nets, and both nets of each marker are routed again. The nets that the sign-off's routing check named are routed too (``flow/eco_route_nets.txt``). The check inside the ECO's session found none of the markers that the same checker found in a session of its own (runs 11b and 11c), because it reads the router's own copy of the design, so release 1.1 keeps the hand list that its layout was routed with. The ECO stage now checks its route in a session of its own and routes the markers' nets again, at most three rounds, and fails when markers are left (``flow/scripts/eco_converge.sh``, ``tests/eco_check_bad_route.sh``); the 833 ps grade has no hand list. In runs 13b and 14 the check found 18 markers on 28 nets of the grade's ECO route, one round routed them again, and the sign-off's routing and DRC checks passed.
     - sign-off ``routing`` and ``drc`` of runs 11a, 11b and 11d (failing, failing, passing) and of run 12, from an empty build folder (passing); ``build/flow/reports/9_eco_route.txt``; the check on run 12's ECO database (0 markers) and its bad-input test (run 13); the grade's ECO, check and release sign-off (runs 13b and 14, passing)

6 Release 1.2 findings
======================

Release 1.1's landed record (run 12, README, sign-off configuration, integration
notes, layout picture) was reviewed for release 1.2 without running a flow. Release
1.2 fixes the findings below.

.. list-table:: Release 1.2 findings
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - J1
     - The ECO route passed the sign-off's routing and DRC checks only because ``flow/eco_route_nets.txt`` listed 52 nets that earlier sign-off runs had named. The router's check inside its own session misses corner-spacing and end-of-line markers against held wiring, so an ECO of another layout would have no list and fail sign-off after a clean route.
     - high
     - The ECO stage checks its route in a session of its own, routes the nets of every marker again, at most three rounds, and fails when markers are left (``flow/scripts/eco_converge.sh``, ``flow/scripts/eco_check.tcl``). Release 1.1 keeps its hand list; the 833 ps grade has none (row H10).
     - the grade's ECO from an empty build folder with no list (run 14): 18 markers found, one round, sign-off ``routing`` and ``drc`` passing; ``tests/eco_check_bad_route.sh``
   * - J2
     - Run 12's ECO routed 202 nets while the frozen check counted 158 nets with changed wiring, and the difference was not accounted for.
     - low
     - The difference is accounted for net by net in the grade's ECO: 172 routed nets are 46 new, 110 changed, 9 router patches and 7 routed back exactly, and the frozen check's 167 are those plus 2 removed nets (Integration notes section 12).
     - ``scripts/eco_wire_diff.py`` on run 13b's ECO; run 13 record
   * - J3
     - The hand-off gave one power figure (67.27 mW at TT on the workload) with no split into clock network, registers, logic, macros and leakage, and no leakage at the hot corner.
     - medium
     - The integration notes give the breakdown at TT on the workload and the leakage at TT and SS by group for each grade (Integration notes section 13).
     - sign-off ``power`` of runs 12 and 14; ``make leakage``

7 Release 1.3 findings
======================

Release 1.2's landed record (runs 13 and 14, README, the grade's sign-off
configuration and constraints, integration notes, layout picture) was reviewed for
release 1.3 without running a flow.

.. list-table:: Release 1.3 findings
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The grade's ECO moved chain 14's tail after routing, because its end flop was clocked 43.3 ps off the mean arrival, and the frozen check passed only with an except list of five hand-written names, two of them nets that the tool named.
     - medium
     - The chain ends are chosen in the clock-tree stage, once the arrivals are known and before repair and routing (``flow/scripts/5_cts.tcl``). The ECO changes no scan connection and only reports an end that has drifted (``flow/scripts/eco.tcl``).
     - sign-off ``frozen`` of release 1.3's layout with no except list (open until that run)
   * - K2
     - Two runs of the clock-tree stage from one database flipped 11 to 12 hold buffers differently (``optimize_mirroring``); the routed layout repeated only because global routing legalizes again.
     - medium
     - The clock-tree stage no longer calls ``optimize_mirroring``.
     - two runs of the clock-tree stage from one input with equal DEF (release 1.3 record)
   * - K3
     - The grade's histogram loop has +4.3 ps at SS through an SRAM read whose SS timing is the typical view plus 10%, and the integration notes did not name it as the grade's first risk.
     - medium
     - The integration notes state the loop's slack, what it rests on and how much SRAM clock-to-output the grade absorbs (Integration notes section 13).
     - ``make loops GRADE=833`` (run 14)
   * - K4
     - At TT on the workload the clock network and the registers take 37.6 of 67.3 mW, while the unit gates stop the lanes only when idle, which they never are on the workload, and the stitch's record queues, the register file and the other enable registers are clocked on every cycle.
     - medium
     - Clock gates per register bank where the workload shows the bank idle, each enable covering every load, clear and synchronous reset of its bank (Specification section 12).
     - sign-off ``power`` with a goal of 60.5 mW; the power table by unit and group before and after (``scripts/power_table.py``); the differential simulation (``tb/diff/diff_run.sh``)
   * - K5
     - The grade's ECO route left 18 markers on 28 nets that only the check in a session of its own found, and their stated cause, held nets' router patches missing from the held wiring, was not confirmed.
     - low
     - Cause confirmed on release 1.1's routed layout rebuilt at its commit: the path iterator that copies a held net's wiring skips the router's patches (``RECT`` in the DEF), and that layout has 195,698 of them on 76,217 nets, mostly M2 end extensions beside vias, so none of them was held. The ECO now reads the patches from the wire's own codes and holds them with the rest (``flow/scripts/eco_util.tcl``); the check in a session of its own stays as the guard.
     - the decoded patches equal the DEF's on that layout (count and boxes). Release 1.3's first ECO check (run 16b) still found 44 markers, 40 of them corner spacing on M2 and M3 between routed and held wires, so the patches were not the whole cause; one check round routed their 70 nets again and the next check found none. The cause of the corner-spacing markers stays open.

8 Review of the power recovery plan
===================================

The plan of release 1.3 (Specification section 12) and its first RTL were reviewed
against the requirements by a reviewer with no part in them, who worked each case
through the RTL, the workload's bank measurement and the first build's clock tree.
No case was found in which a gated bank misses a load, clear, ``start`` or reset, in
which a register port access takes effect in another cycle, or in which a gate breaks
scan shift or capture.

.. list-table:: Power recovery plan findings
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Removing the hold multiplexers takes two cells from each of about 9,000 flops: synthesis falls from 111,371 to 90,732 cells, and with release 1.1's growth to global route the placed count lands near 103,700, 0.84 times the planned 123,350 and under the 10% band (111,015).
     - high
     - None in the design: no logic is added to reach a size. The hold repair of the clock-tree stage added 10,813 buffers, most of them on scan inputs between gated and free branches, and the count stayed inside the band: 116,631 (0.946 x plan) after the clock tree and 117,403 (0.952 x plan) at global route.
     - ``scripts/project_checks.py`` on the global-route database (run 16b, passing) and on the final database (open until that run)
   * - P2
     - With 77 of the first 252 gates below a unit gate, the tree builder delayed the register tree by 11 buffers (about 272 ps) to match the deepest gated branch; the registers' mean arrival at SS rose from 394 to 580 ps while the lane gates stayed near the root, and the lane gate enables missed by 320 to 383 ps at the tree stage.
     - high
     - No gate below a unit gate: the 77 nested gates were removed (161 remain, all on the free clock), at a cost of about 3.6 mW of the estimate (Specification section 12.3).
     - the tree stage of run 16b: no delay buffers, register mean 460.6 ps at SS
   * - P3
     - Four chain tails of the first build sat on flops behind nested gates, 47 to 58 ps off the mean arrival, with no member within the reorder window of 40 nearer, and the ECO no longer moves chain ends.
     - medium
     - The nested gates are gone, and the clock-tree stage searches 200 members for a nearer end.
     - ``build/flow/reports/5_cts_scan_ends.txt`` of run 16b (no end over 30 ps); the sign-off's port skew check
   * - P4
     - The estimate of section 12.5 counted the 2,544 flops behind the lane gates at the full clock rather than at the gate's 49%, 1,270 flop-cycles too many.
     - low
     - The estimate counts each bank at its own clock share; with the nested gates removed it covers 7,470 flop-cycles and gives 49.9 mW.
     - sign-off power of release 1.3 and ``scripts/power_table.py``
   * - P5
     - The locked unit testbenches of the register file, the front end and the stitch no longer build, because their file lists lack the gate wrapper and the gate cell's model, and the register counters' saturation was checked only there.
     - medium
     - None: the testbenches are locked. They are listed misses (Verification report section 6); the differential simulation compares the counters' outputs with release 1.1's, up to one counter driven into saturation.
     - ``tb/diff/diff_run.sh`` (``saturate``)
   * - P6
     - Two runs of the differential simulation fail in both revisions: a CONTROL write carried out in the same cycle as the end-of-list transfer leaves the block in FLUSHING, because the command's branch takes priority over the one-cycle ``flush_done``.
     - low
     - A fault of release 1.1, kept at first so that the function was unchanged, and mended since (finding Q2).
     - ``flush_release`` and ``regs,seed=26,random_state``, which now differ from release 1.1 only where it stays in FLUSHING
   * - P7
     - The plan said that the reset reaches about 250 gate enables (it reaches 18), and pointed to a per-unit power split that the integration notes did not hold.
     - low
     - Corrected in Specification section 12; the split by unit is in the run 15 record and Integration notes section 14.
     - Specification section 12

9 Defects of release 1.3
========================

Release 1.3's RTL and constraints, as built in run 16b, were worked through with
inputs that the Specification and the Interface specification allow. Each finding
below was shown failing in simulation or in the constraints as read.

.. list-table:: Release 1.3 defects
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - The dispatcher's entry queue wrote a seventeenth entry over the oldest: at six lanes, a two-block track, sixteen one-block tracks and a four-block track back to back left BANK1_TRACK at 17 with bank 1 holding track 18's counts, every later track counting into the other bank; other inputs left the block in ENDING for good, or reported records under the track before. The guard above 12 entries only marked blocks discarded, and each still took an entry while a first block waited for its bank.
     - high
     - A block that arrives above the guard folds into the discarded entry at the tail, which counts its tracks and is issued one track at a time, so the queue never holds more than 16 entries; a track still open after a fold is discarded to its end (Specification section 4.4).
     - ``+queue_records``, ``+queue_word_tracks``, ``+queue_banks`` and ``+queue_drain`` in the last bench run; ``tests/six_lane_bench.sh``; the model's ``test_queue_holds_one_word_tracks``
   * - Q2
     - A CONTROL write carried out in the core cycle of the end-of-list transfer left the block in FLUSHING until a core reset, because the command's branch took priority over the one-cycle end of the flush.
     - high
     - The end of the flush is held until FLUSHING is left, so the state returns to IDLE after any command of that cycle (Specification section 7.1).
     - ``+flush_end_word`` in the last bench run and at six lanes; ``make diff-sim`` (``flush_release``, ``regs,seed=26,random_state``)
   * - Q3
     - ``scan_en`` and ``test_mode`` were held by case analysis in both sign-off modes, so no path from either was timed in sign-off, and the Liberty views gave them no arc although ``scan_en`` drives about 20,000 scan enables and every clock gate's test enable.
     - medium
     - The shift mode leaves both free under its port budget of half the shift period, and the hand-off Liberty views carry their arcs (Integration notes section 9).
     - sign-off ``slack`` and ``sdc`` in the shift mode and ``make liberty-check`` on run 17's final database (its record run: slack 42 of 42; liberty-check within 0.0 ps on the enable arcs)
   * - Q4
     - Run 17's ECO repaired setup to +21.2 ps with estimated wires on the nets it changed and ended at +14.7 ps once they were routed and extracted, under the block margin of +18.9 ps (Specification section 9.1); with a 27 ps margin the ECO's route stopped on DRT-0218 in its second pass.
     - medium
     - The ECO repairs with a 27 ps margin at 889 ps, and its route runs one pass a session and leaves the markers' nets to the check rounds, each a session of its own, since a second detailed route in one session found no access points on pins that the first had reached (run 17 record, section 7).
     - ``make margins`` on the release run's final database: setup +27.0 ps against +18.9 ps (run 18 record)

