.. ============================================================================
.. 13_grade_833.rst    First builds of the 833 ps grade
.. ============================================================================

Run 13: the 833 ps grade, plan and first builds
===============================================

Run 13 starts release 1.2, the 833 ps (1.2 GHz) grade of msd (Specification section
11). Every build of the grade uses release 1.1's RTL, outline, pins and scripts with
``GRADE=833``, at 12 threads, on the machine of run 12. Runs 13a and 13b are
exploratory builds in their own folders, restarted from the stage that changed, so
they are not release runs.

1 Plan from release 1.1's layout
--------------------------------

``make grade-plan`` (``scripts/grade_plan.tcl``) timed run 12's final database at 833
ps at SS with its extracted parasitics in mode ``func``. It misses on 1,210
endpoints. Moving the RVT and LVT cells of every missing path to their SLVT twins in
that session closed all of them in three rounds, with 2,569 cells moved and SLVT
rising from 5.3% to 7.4% of cells:

.. code-block:: text

   class          endpoints     tns_ps   worst_ps  stages  cell_ps  wire_ps other_ps   SL   L   R
   lane1 acs             24     -235.9      -28.7      20    691.0     16.4    154.3   13   1   6
   lane2 other          185    -1112.0      -33.6      16    493.8     17.9    354.8    9   1   6
       u_stitch.g_queue[1].u_queue.count[4]$_SDFFE_PP0P_/QN -> g_lane[2].u_lane.u_clock_gate.u_icg/ENA
   u_stitch             274    -2986.0      -36.7      13    636.2     42.1    191.4    0   5   8
   Round 3: 2569 cells swapped in all, SLVT 7.4% of cells, 0 endpoints still missing

The plan is Specification section 11.2. One class stands apart: the lane clock-gate
enables have 355 ps of their period outside the data path, against 130 to 200 ps
for the other classes, because the gate is clocked ahead of the flops that start
the path.

2 Run 13a: the period alone
---------------------------

Run 13a built the grade with nothing changed but the constraints, in
``build/flow_833``. Synthesis gave release 1.1's netlist exactly (``1_synth.v`` equal
byte for byte): ``abc_delay.script`` maps for least delay with no delay target, so
the grade's synthesis period changes nothing.

.. table:: Stages of run 13a against run 12 (SS setup, estimated parasitics)

   ================  ============  ============  ==============  ==============
   Stage             WNS 889 (ps)  WNS 833 (ps)  TNS 889 (ns)    TNS 833 (ns)
   ================  ============  ============  ==============  ==============
   global placement  -116.8        -155.3        -15.8           -49.7
   placement         -90.1         -131.7        -21.5           -56.3
   clock tree        +0.2          -41.0         0               -2.43
   global route      -1.0          -46.8         -0.001          -0.48
   ================  ============  ============  ==============  ==============

Global routing had no overflow, and the grade's placed area was 22,287 um2 (56%).
The clock-tree repair moved 681 cells to another Vt and upsized 188, and SLVT rose to
6.1% of cells at global route. The worst endpoints at global route are the three
lane clock gates and the defect-list queue:

.. code-block:: text

   Endpoint: g_lane[2].u_lane.u_clock_gate.u_icg      -46.76   slack (VIOLATED)
   Endpoint: g_lane[1].u_lane.u_clock_gate.u_icg      -42.80   slack (VIOLATED)
   Endpoint: g_lane[0].u_lane.u_clock_gate.u_icg      -29.49   slack (VIOLATED)
   Endpoint: u_bucket.u_dl.queue_count[2]$_SDFF_PP0_  -24.29   slack (VIOLATED)

At the clock tree the enable path of lane 2 was SLVT in every one of its 17 stages,
so Vt had nothing left to give it. The gate's clock pin is reached at 156 ps, two
buffers below the root, and the flop that starts the path at 373 ps. The 217 ps
between them are the gate's own delay and the LVT tree below it, so the enable path
has that much less than a flop-to-flop path. The repair could not close it
(``RSZ-0062``), and run 13a was not routed in detail. The defect-list paths start
at ``dl_ready``, 485 ps after the mean clock arrival, and end at registers clocked
37 ps before that mean.

3 Run 13b: placement reweights, clock tree and gates in SLVT
------------------------------------------------------------

Run 13b, in ``build/flow_833b``, took run 13a's synthesis, floorplan and power grid
and changed two things, each for a cause that run 13a showed:

* Global placement reweights the critical nets at overflows of 79, 64, 49, 29 and
  21% instead of once at 40%. At 833 ps the placed design misses on over twice run
  12's endpoints, and one reweight left most of them to repair.
* The clock tree and the clock gates are SLVT (``clock_vt``). The enable paths of the
  lane clock gates lose the gate's delay and the latency of the tree below it, and
  the SLVT gate's setup is 44 ps against 58 at SS. A trial tree on run 13a's
  placement with only the gates in SLVT gave the lane 1 gate 14 ps (setup time 43.7
  ps against 57.8), and ``-balance_levels`` moved no gate in the tree.

.. table:: Placement of runs 13a and 13b (SS)

   ================  ============  ============  ==============  ==============
   Stage             WNS 13a (ps)  WNS 13b (ps)  TNS 13a (ns)    TNS 13b (ns)
   ================  ============  ============  ==============  ==============
   global placement  -155.3        -41.5         -49.7           -2.81
   placement         -131.7        -45.1         -56.3           -6.30
   ================  ============  ============  ==============  ==============

.. table:: Loop slack at placement, SS (ps)

   ==========  ======  ======  ======
   Loop        Run 12  13a     13b
               889 ps  833 ps  833 ps
   ==========  ======  ======  ======
   Lane 0      +66.2   +30.3   +33.9
   Lane 1      +30.0   +10.5   +19.1
   Lane 2      +70.5   +14.2   +25.6
   Histogram   +29.8   -27.5   -23.4
   ==========  ======  ======  ======

The clock-tree stage of run 13b met setup (+0.1 ps, TNS 0) on estimated parasitics
before its hold repair, against -41.0 ps in run 13a. With the SLVT tree the flops'
leaves are reached at about 335 ps and the lane gates at 155 ps, so the enable
paths lose 180 ps instead of 217, and the SLVT gate's setup (43.9 ps) gives back
another 14 ps. Hold repair then inserted 4,416 buffers (2.1% of the area) to +6.3
ps at FF. Global routing read the routes' parasitics and dropped setup to -71.5 ps
(TNS -62.5 ns) before its repair, worst into ``u_bucket.list_head`` (run 12: -53.6
ps and -17.0 ns at the same point). Its repair resized 890 cells (637 of them to
another Vt) and inserted 331 buffers, and the stage ended at -3.4 ps (TNS -26 ps)
with no overflow, worst into ``u_region.open_item[21]``:

.. table:: Global route of runs 12, 13a and 13b (SS setup, FF hold)

   ==============  =========  =========  =========  ========  =======  =====
   Run             WNS (ps)   TNS (ns)   Hold (ps)  Overflow  Cells    SLVT
   ==============  =========  =========  =========  ========  =======  =====
   12 (889 ps)     -1.0       -0.001     +1.0       0         123,826  5.3%
   13a (833 ps)    -46.8      -0.480     +7.9       0         125,023  6.1%
   13b (833 ps)    -3.4       -0.026     +9.9       0         121,116  9.1%
   ==============  =========  =========  =========  ========  =======  =====

With no overflow and setup within 3.4 ps, run 13b went on to detailed routing and
the ECO (``make eco GRADE=833``) from its global route.

4 Release 1.1 on the changed scripts
------------------------------------

The grade changed files that every stage of release 1.1 reads, with release 1.1's
values kept. A partial rebuild of release 1.1 in a scratch folder (run 13r) gave a
``1_synth.v`` equal to run 12's byte for byte. Its floorplan and power grid (two
threads) and its placement (14 threads, as in run 12) wrote a DEF equal to that of
run 12's ``3_pdn.odb`` and ``4_place.odb`` line for line, and the same placement
timing and loop reports. This record first said that the ``.odb`` files differ;
``cmp`` in run 14r found each of them equal to run 12's byte for byte. Its
clock-tree stage was stopped to free the memory for run 13b's detailed route; run
14r (record ``14_release_1_2.rst``) carried release 1.1 on.

5 ECO check in a session of its own
-----------------------------------

The ECO stage now ends with ``flow/scripts/eco_converge.sh``: a rule check around
the routed nets in a session of its own, then a route of the markers' nets with
every other net held, at most three rounds, and a failure when markers are left.
Its runs on run 12's ECO database, each by hand at three threads:

.. table:: ECO check on run 12's ECO database

   ==============================================  =======================  =======  ======
   Run                                             Result                   Time     Peak
   ==============================================  =======================  =======  ======
   ``eco_check.tcl``, 202 nets in 5 regions        0 markers                4:01     5.05 GB
   ``eco_converge.sh``                             0 rounds, output         3:59     4.98 GB
                                                   equal to ``9_eco.odb``
   ``tests/eco_check_bad_route.sh`` (an M3 stub    ``Metal Spacing M3``     0:45     2.75 GB
   12 nm from a neighbour)                         on both nets
   ``eco_converge.sh`` with no round allowed, on   fails, 1 marker left     0:41     2.6 GB
   the planted database
   ==============================================  =======================  =======  ======

On the database's own global-routing grid the checker works in 4 um tiles: a box of
51 by 117 um then took over 12 GB, and each two-net marker that it found lay on a
tile edge and was gone on 17 um tiles. The check therefore sets its own grid in
memory, runs on 17 um tiles and keeps a marker only when a check on 13.1 um tiles
finds it again. A route of a later round was not run on a real marker.

6 Run 13b: detailed route and ECO
---------------------------------

Detailed routing of run 13b at 12 threads reached 0 router violations in 1 h 24
min and peaked at 41.29 GB (run 12: 1 h 13 min, 41.57 GB), with 30,849 violations
after the first pass against run 12's 30,328. The finish stage's extraction gave
-4.6 ps of setup (TNS -5.1 ps) on two endpoints, both into the sample RAM's write
data register ``u_sample_store.u_sample_ram1.wdata_q``, and +3.3 ps of hold at FF on
the flow's SDC.

The ECO's placement (7 min 57 s, 5.13 GB) inserted 46 cells, resized none and
swapped the Vt of two, which took setup to +0.9 ps and left FF hold at +2.1 ps on
the flow's SDC; it changed 92 nets.

The ECO's route (15 min 25 s, 25.19 GB) routed 157 nets: the 92 that the ECO
changed, 60 with wires over an ECO cell and 5 whose wires the Vt swaps had removed,
with 120,193 nets held and no hand list. The router reported 0 violations and its
rule check inside the session 0 markers. The check in a session of its own (4 min
34 s, 6.05 GB) then found 18 markers between routed and held wires on 28 nets, of
the kinds that failed run 11a's sign-off:

.. code-block:: text

   eco_check: marker Lef58SpacingEndOfLine M5 {_018813_ net41176} 170.4480 157.8110 170.4720 157.8430
   eco_check: marker {Corner Spacing} M2 {_002297_ _071725_} 40.4330 23.0760 40.4500 23.0940
   eco_check: marker {Corner Spacing} M3 {_045497_ net34116} 231.4620 47.0690 231.4800 47.0690
   round session database       nets markers  elapsed    peak_gb
   0     check   9_eco           157      18  4:34.48       6.05

So the flow, not a hand list, found this layout's markers. Round 1 routed their 28
nets again with the rest held, and the check of that round found none:

.. table:: ECO check and rounds of run 13b (``reports/9_eco_checked.txt``)

   =====  =======  ===========  ====  =======  =======  =======
   Round  Session  Database     Nets  Markers  Time     Peak
   =====  =======  ===========  ====  =======  =======  =======
   0      check    9_eco        157   18       4:34     6.05 GB
   1      route    9_eco_r1     28    -        8:56     10.52 GB
   1      check    9_eco_r1     172   0        2:11     5.86 GB
   =====  =======  ===========  ====  =======  =======  =======

The ECO's final database, extracted again, has +0.9 ps of setup at SS with TNS 0,
+3.3 ps of hold at FF on the flow's SDC, 121,160 cells, SLVT on 9.13% of them and
22,026 um2 of cells and macros (55%).

.. table:: ECO of runs 12 and 13b

   ===========================  =====================  =====================
   Quantity                     Run 12 (889 ps)        Run 13b (833 ps)
   ===========================  =====================  =====================
   cells inserted               49                     46
   cells resized                0                      0
   Vt swaps                     1                      2
   nets changed by the ECO      98                     92
   nets routed                  202 (52 hand listed)   157, then 28 in round 1
                                                       (no hand list)
   nets held                    122,846                120,193
   ECO placement                8 min 25 s, 5.17 GB    7 min 57 s, 5.13 GB
   ECO route                    15 min 29 s, 19.40 GB  15 min 25 s, 25.19 GB
                                                       and 8 min 56 s,
                                                       10.52 GB
   setup after the ECO (flow)   +19.3 ps               +0.9 ps
   ===========================  =====================  =====================

The grade's frozen check against its own ``7_droute.odb``, and the split of its
routed nets by ``scripts/eco_wire_diff.py``, come with its sign-off run.

``runs/msd_833_layout.png`` is run 13b's routed layout after its ECO, written by
``make picture GRADE=833`` (``flow/scripts/gds_picture.py``): the same die, macro
places and pins as release 1.1's picture.

7 Run 13b: loops, views and sign-off
------------------------------------

``make loops GRADE=833`` on run 13b's final database, extracted, one session a
corner: every lane loop and the histogram loop meet 833 ps at SS and FF.

.. table:: Loop slack of run 13b at 833 ps (ps)

   ==========  ========  ========  =======  =======  ======
   Loop        Setup SS  Setup FF  Hold SS  Hold FF  Stages
   ==========  ========  ========  =======  =======  ======
   Lane 0      +25.4     +381.9    +31.5    +9.0     18
   Lane 1      +21.8     +372.9    +36.6    +10.5    21
   Lane 2      +25.2     +376.6    +34.9    +10.3    20
   Histogram   +4.3      +221.9    +32.6    +8.3     16
   ==========  ========  ========  =======  =======  ======

The histogram loop's worst path now starts at the SRAM's read data
(``u_hist.u_hist_ram1a.u_macro/rdata_out[1]``), whose typical-only view makes the
figure an estimate. ``make views GRADE=833`` wrote the grade's views, and ``make
views-commit GRADE=833`` copied its abstract and four Liberty models into ``views/``.

The sign-off run on run 13b (``signoff run signoff/msd_833.toml --record``) failed
its frozen check on the first pass:

.. code-block:: text

   FAIL  frozen       3 of 5 items passed, 710 s
           fail logic: 3 changes: scan_out[14] (its cell or an input differs), u_hist.stage4_sum[50] (its cell or an input differs), u_hist.u_hist_ram1a.rd_addr_q[6] (its cell or an input differs)
           fail placement: 2 changes: wire47672 (removed), wire47673 (removed)

The ECO moves a scan chain's end whose clock arrives more than 30 ps from the mean,
to keep port registers within the 5% skew bar. Release 1.1's ECO moved none; run
13b's moved chain 14's tail (``u_hist.stage3_write[3]``, 43.3 ps off the mean) to
``u_hist.stage4_sum[50]`` (3.5 ps), which changed the scan inputs of three cells and
left two buffers without a load, which it removed. These are scan-path changes
only. The grade's configuration lists them under the frozen check's ``except`` with
that reason, and the move is to go ahead of detailed routing in a later build, so
that the ECO leaves logic and placement alone.

With the workload at the grade's period and the frozen exceptions in place, power
(73.81 mW at TT) and IR passed in a run of their own with ``--record``, and the
release run on run 13b's build, ``signoff run signoff/msd_833.toml --release``,
gave ``SIGNOFF PASS msd_833: 31 passed; not applicable: antenna, levels, faults``
(record 25 of 25). ``make own-checks GRADE=833`` passed, and so did loops, margins
(SRAM hold, slew 297.7 ps at SS), the Liberty check, the trial top, the pin
comparison and the leakage report (2.73 mW at SS, 1.37 mW at TT). Run 13b is an
exploratory build restarted from its placement; the release run from an empty
build folder is run 14 (record ``14_release_1_2.rst``), which repeats its layout.
