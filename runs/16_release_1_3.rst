.. ============================================================================
.. 16_release_1_3.rst    First builds of release 1.3, gated register banks
.. ============================================================================

Run 16: first builds of release 1.3
===================================

Run 16 builds the RTL of release 1.3 (Specification section 12) from synthesis at
889 ps, ``make synth ... groute THREADS=8`` from an empty build folder. Run 16a had
252 bank gates, 77 of them below a unit gate, and was stopped in the clock-tree
stage. Run 16b has the 161 gates that remain and was built through global route
in one session, and through detailed route, finish, ECO and views in the next.

1 Run 16a: gates below the unit gates
-------------------------------------

Synthesis gave 90,732 cells against release 1.1's 111,371: the hold multiplexers of
the gated banks went, and 257 gates stood in the netlist (6 unit gates and 251 of
the 252 bank gates, two with equal inputs merged). The tree builder builds the gates'
clock pins as one tree and the free flops as another, and delays the second to
match the deepest gated branch. With gates below the lane, bucket, histogram and
region gates, the deepest branch held two gates and two subtrees, and the builder
put 11 delay buffers (``delaybuf_125_clk`` to ``delaybuf_135_clk``, about 272 ps)
ahead of the register tree's root buffer:

.. table:: Clock tree of run 16a against release 1.1, tree stage, SS

   ==============================  ============  ============
   Item                            Release 1.1   Run 16a
   ==============================  ============  ============
   Register mean arrival           393.8 ps      580.4 ps
   Register latest arrival         428.3 ps      664.5 ps
   Lane 2 gate enable              -236.6 ps     -383.4 ps
   Lanes 0 and 1 gate enables                    -320 ps
   Bucket and histogram enables                  -135.6, -133.0 ps
   ==============================  ============  ============

The lane gates sit near the root, so every picosecond added ahead of the registers
came off their enable paths, which start at registers. Repair was still at -40.2 ps
on 613 endpoints when the run was stopped. The nested gates would have saved about
3.6 mW (the lanes' feed buffers and FIFOs, 2,544 flops behind a gate that is open in
half the cycles) and nothing on the workload behind the other unit gates, which are
open in under 0.4% of its cycles. They were removed (design review finding P2).

2 Run 16b: 161 gates on the free clock
--------------------------------------

.. table:: Run 16b against release 1.1 (run 15), stage by stage

   ================  =========================================  ============================
   Stage             Run 16b                                    Release 1.1 (run 15)
   ================  =========================================  ============================
   Synthesis         97,163 cells, 167 gates, 17,929 um2        111,371 cells, 6 gates,
                     (macros included)                          19,136 um2
   Global placement  -178.5 ps at SS                            -116.8 ps
   Placement         -137.8 ps, TNS -9.2 ns, hold -20.7 ps      -90.1 ps, TNS -21.5 ns
   Tree stage        before repair -206.4 ps, hold -102.1 ps;   -236.6 ps, hold -80.2 ps;
                     register mean 460.6 ps, 428 to 502 ps      393.8 ps, 352 to 428 ps
   Clock tree        -0.4 ps at SS, hold -7.3 ps at FF (TNS     +0.2 ps, hold +0.5 ps
                     -27 ps); 10,813 hold buffers; 116,631
                     cells (0.946 x plan), SLVT 5.8%
   Global route      -2.5 ps at SS (TNS -3.7 ps), hold +9.3     -1.0 ps (TNS -1.4 ps), hold
                     ps at FF; overflow 0; 834,722 um of wire;  +1.0 ps; overflow 0; 853,966
                     register mean 481.4 ps; 117,403 cells      um; 123,835 cells
                     (0.952 x plan), SLVT 5.9%
   ================  =========================================  ============================

The worst paths of placement run from ``rst_n`` under the reset's 889 ps bound to the
class counters of the register file (-97.8 ps), through a chain of ``BUFx2`` that
placement's repair built, and the bucket's list updates (-49 ps); the clock-tree
stage's repair closed both. No delay buffer was put ahead of the register tree. The
registers' mean arrival is 67 ps later than release 1.1's, with the same spread,
because the tree now holds 161 more gated branches. The hold repair of the clock-tree
stage inserted 10,813 buffers. Of the 14,203 hold cells in its database, 7,302
drive a scan input directly and 244 a data input, the rest drive further hold
cells or SRAM pins: the chains sit mostly on scan paths between flops on gated and
free branches. The repair left 7.3 ps at FF on a few endpoints for the later stages. The
search for chain ends moved none: every end lies within 30 ps of its clock's mean.

The loop report on the global-route database (``scripts/loop_report.tcl`` with
estimated parasitics, one session for both corners, run for this record and for
run 15's database alike) puts the loops where release 1.1's stood at the same
stage, which closed at +27.3 ps or more after routing:

.. table:: Loop slack at global route, setup at SS and FF, hold at FF (ps)

   ==========  ================  ================  ================
   Loop        Run 16b           Release 1.1       Hold FF, 16b
   ==========  ================  ================  ================
   Histogram   +1.5, +252.9      +2.4, +239.7      +10.0
   Lane 0      +1.0, +391.5      +0.5, +401.5      +11.0
   Lane 1      +1.0, +407.5      +2.5, +396.2      +11.0
   Lane 2      +19.2, +418.7     +10.9, +416.2     +11.1
   ==========  ================  ================  ================

Two runs of the clock-tree stage from the same placement, at 8 threads
(``build/flow/5_cts.odb`` and a copy built in ``build/flow_cts2``), gave databases
equal byte for byte, now that the stage no longer calls ``optimize_mirroring``
(design review finding K2).

Global route ends 2.5 ps short at SS on a few endpoints (a bucket list head, the
register file's drop counters under the reset's bound, the stitch's classify gate
enable), against release 1.1's 1.0 ps at the same stage, with no overflow: the
state in which release 1.1 went to detailed routing. The port registers of ``clk``
lie up to 36.4 ps from the registers' mean at SS (release 1.1: 24.6 ps), inside the
44.45 ps limit. The placed count stays inside the 10% band, because hold repair
added what the removed multiplexers took away, so design review finding P1 did not
come true at this stage.

3 Power at global route
-----------------------

``make power-estimate`` simulates the workload run of the locked bench on the
netlist of a stage's database (Verilator, the whole run of 8,761 cycles at
0.889 ns, 99.5% of the pins annotated from it) and reads the activity into
``report_power`` at TT with the parasitics of that stage. On release 1.1 (run 15)
it gives 68.17 mW at global route and 67.08 mW on the extracted final database,
against the sign-off's 67.27 mW, so the estimate at global route lies about 1.3%
high. On run 16b's global route it gives 49.25 mW.

.. table:: Power estimate at global route, TT, workload (mW)

   ======================  ==============  ==============  ========
   Group                   Release 1.1     Run 16b         Change
   ======================  ==============  ==============  ========
   Clock network           18.65           9.76            -8.90
   Registers               19.48           9.48            -10.00
   Combinational logic     4.63            4.62            -0.01
   SRAM macros             25.40           25.40           0
   Total                   68.17           49.25           -18.92
   ======================  ==============  ==============  ========

The stitch's registers fall from 6.65 to 0.40 mW, the sample store's from 1.48 to
0.25 mW, the dispatcher's and the register file's from 1.06 to under 0.25 mW each;
the lanes, which have no new gate, stay at about 4.3 mW each. The tree's own buffers
fall from 12.73 to 3.67 mW. The estimate counts no glitch power, and its SRAM
figures rest on typical-only views. With the method's 1.3% at this stage, release
1.3 would sign off near 48.6 mW, 11.9 mW under the bar of 60.5 mW; the sign-off run
decides it.

4 Detailed route and finish
---------------------------

Run 16b went on from its global route with ``make route finish`` (8 threads, the
route at 12). The first iterations ran beside the 833 ps grade's placement at three
threads, which was stopped while the route's memory peaked.

.. table:: Detailed route and finish of run 16b against release 1.1 (run 15)

   ==========================  ==========================  ==========================
   Item                        Run 16b                     Release 1.1 (run 15)
   ==========================  ==========================  ==========================
   Route time, threads         2 h 55 min, 12              1 h 24 min, 14
   Route peak memory           44.66 GB                    41.53 GB
   Router violations           30,554 after the first      30,328, then 3,483 and
                               iteration, 4,351, 3,229,    2,096; 0
                               106; 0
   Wire length                 637,168 um                  661,878 um
   Finish, setup at SS         +13.5 ps                    -3.0 ps
   Finish, hold at FF          +0.9 ps                     -5.6 ps
   Registers' mean arrival     429.7 ps (389.3 to 477.6)   356.9 ps (318.0 to 397.0)
   at SS, extracted
   ==========================  ==========================  ==========================

The route met the memory bound of the flow's note with little to spare (44.66 GB of
the machine's 48), so nothing large may run beside it. The margin check on the
finish stage (``scripts/margin_check.tcl`` at SS in the functional mode) failed three
of the block margins of Specification section 9.1, which the ECO had not repaired
in release 1.1 because that layout met them after routing::

    slew_worst                320.8 ps  limit 304.0 ps, 3 pins over it
    setup_worst                13.5 ps
    loop_lane1                 31.5 ps  floor 26.8 ps
    loop_hist                  28.7 ps  floor 33.7 ps

The histogram loop runs from the read data of ``u_hist_ram0b`` through the merge's
adder to ``stage3_sum``, with a ``BUFx5`` and a ``BUFx2`` of placement's repair on a
net of 12 loads (95 ps). Twenty endpoints had less than 20 ps of setup slack, five
of them in the histogram loop.

5 ECO
-----

The ECO now repairs setup to the margins at 889 ps: a repair margin of 20 ps for the
setup floor of +18.9 ps, and setup uncertainty over the SDC's 27 ps on the capture
registers of each loop, 7 ps on the 972 ACS registers and 14 ps on the 1,007
histogram registers, so that a repair to 20 ps leaves each loop above its floor.
It resized 8 cells (3 up, 5 Vt swaps), inserted 1 slew buffer and 38 hold buffers
for the SRAM inputs' 10 ps, and one buffer that grew beyond its place was set back.
Setting it back failed on the first try (``STA-0116``: with both corners loaded the
cell's name matched two library cells) and now takes the first match.

.. table:: ECO of run 16b

   ==========================  ==============================================
   Item                        Run 16b
   ==========================  ==============================================
   Cells                       40 inserted, 2 resized, 5 Vt swaps, 1 kept
                               at its size
   Setup at SS                 +13.5 ps before, +20.2 ps after placement
   Hold at FF                  +0.9 ps before, +2.0 ps after placement
   Placement session           13 min 14 s, 5.03 GB
   Route session               175 nets routed (91 changed, 71 over ECO
                               cells, 13 without a wire), 116,462 held;
                               27 min 42 s, 35.90 GB
   Router markers left         6, between one routed net and two held ones
   First check (own session)   46 markers (44 found by the check, 2 nets of
                               the router's markers) on 175 nets, 8 min 40 s,
                               8.16 GB
   ==========================  ==============================================

The route's first pass left 6 spacing and end-of-line markers on M2 between one
routed net (``net6392``) and two held ones, which the router cannot move, and kept
them through 60 iterations. A second pass in the same session stopped with
``DRT-0218`` on a held net's restored guides, so the router's markers now go to the
check rounds, which route both nets of each marker in a session of their own, and
a pass stops at 24 iterations. Of the 44 markers that the first check found, 40 are
corner-spacing markers on M2 and M3 between routed and held wires, as in release
1.1's ECO, although the held wiring now keeps the router's patches (design review
finding K5): the patches were not the whole cause, and the check in a session of
its own remains the guard.

The ECO converged in one check round: the route of the 70 marker nets took 46 min
49 s at 15.44 GB (three passes in its session, each with 6 minutes of pin access),
and the next check found no marker on 216 nets (4 min 26 s, 5.87 GB). The final
database stands at +20.2 ps at SS and +2.2 ps of hold at FF by the flow's own
report, with 117,452 placed cells (0.952 x plan) and SLVT on 5.9% of them.

6 Power and first sign-off checks
---------------------------------

The full sign-off run (about 80 minutes) did not fit in the time left, so single
groups were run on the final database, each with its own ``--out``::

    signoff run signoff/msd.toml --only power,goals               power_mw=48.504
    signoff run signoff/msd.toml --only frozen,routing,size,macros
    PASS  size         2 of 2 items passed, 55 s
    PASS  frozen       5 of 5 items passed, 287 s
    PASS  macros       19 of 19 items passed, 347 s
    signoff run signoff/msd.toml --only ir,grid,routing,antenna,placement,rebuilt
    PASS  rebuilt      5 of 5 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 85 s
    PASS  grid         7 of 7 items passed, 281 s
    signoff run signoff/msd.toml --only slack,clocks,electrical,parasitics,corners
    PASS  electrical   13 of 13 items passed, 666 s
    PASS  parasitics   3 of 3 items passed, 672 s
    PASS  slack        42 of 42 items passed, 675 s
    PASS  corners      11 of 11 items passed, 675 s
    signoff run signoff/msd.toml --only drc,lvs                  2 passed
    (routing, in the frozen run)
    PASS  routing      6 of 6 items passed, 1551 s
    (the same run as electrical)
    PASS  clocks       16 of 16 items passed, 1936 s
    figures: period_ns=0.889 setup_slack_ns=0.020183 hold_slack_ns=0.002247
    (the same run as grid)
    PASS  ir           2 of 2 items passed, 1537 s                 ir_drop_pct=0.681

The goals group failed in the power run only because that run measured no die
area, which another goal needs. Every check not named above (lock, the function
checks, equivalence, crossings, sdc, goals and record among them) has no result for
this layout yet.

The project's margin and loop checks ran on the final database (``make margins
loops``) and passed at every corner and mode:

.. table:: Block margins and loops of run 16b at SS, functional mode (ps)

   =====================  ==========  ========  ===================
   Item                   Run 16b     Floor     Release 1.1 (11a)   
   =====================  ==========  ========  ===================
   Setup                  +20.2       +18.9     +19.3
   Lane 0, 1, 2 loops     +42.2,      +26.8     +36.7, +27.3,
                          +31.5,                +37.1
                          +49.9
   Histogram loop         +38.1       +33.7     +34.0
   Worst slew             298.6       304.0     291.3
   SRAM input hold, FF    +12.0       +10.0     +12.0
   =====================  ==========  ========  ===================

At FF the loops hold +277.6 ps (histogram) and +408.2 ps or more (lanes) of setup,
and at least +7.2 ps of hold. The pin comparison against release 1.1's abstract
passed (the abstract is byte-equal to it), and so did ``make liberty-check``,
``make trial-top`` and ``make leakage`` (1.30 mW at TT and 2.33 mW at SS, 117,443
cells counted there). The scan shift, X check and project checks of ``make
own-checks`` read a full sign-off report and were not run. The frozen check passed against the routed database
with no except list (design review finding K1). ``make power-table`` on the power
run's instances gives the table of Integration notes section 14.2.

.. table:: Power at TT on the workload by group (mW)

   ======================  ==============  ==============  ========
   Group                   Release 1.1     Run 16b         Change
   ======================  ==============  ==============  ========
   Clock network           17.95           9.35            -8.60
   Registers               19.61           9.46            -10.15
   Combinational logic     4.30            4.29            -0.01
   SRAM macros             25.41           25.41           0
   Total                   67.27           48.50           -18.77
   ======================  ==============  ==============  ========

The estimate at global route (49.25 mW) lay 1.5% above the sign-off's figure, as it
did for release 1.1. Leakage (1.33 mW) is inside the totals.

7 The 833 ps grade at global route (run 16c)
--------------------------------------------

The 833 ps grade of the same RTL was built beside run 16b with ``make groute
GRADE=833 THREADS=3`` (paused while run 16b's route peaked). Synthesis gave the same
97,163 cells. Placement stood at -114.0 ps at SS, the clock-tree stage at -1.8 ps,
and global route at -6.2 ps (TNS -146.8 ps) at SS with hold -1.7 ps (TNS -5.5 ps)
at FF. It was not routed.

8 Not done
----------

The full sign-off run of run 16b with its record run and own checks, the release
run from a clean checkout with an empty build folder, and the detailed route, ECO
and sign-off of the 833 ps grade (power goal 66.4 mW).
