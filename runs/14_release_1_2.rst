.. ============================================================================
.. 14_release_1_2.rst    Release run of the 833 ps grade, release 1.1 on the current scripts
.. ============================================================================

Run 14: release run of the 833 ps grade
=======================================

Run 14 is ``make signoff GRADE=833 THREADS=12 SIGNOFF_ARGS=--release`` in a clean
clone of ``a9e08fe`` with an empty build folder, on the machine of runs 12 and 13.
Run 14r shows release 1.1 on the same scripts against run 12. Both ran side by
side, with nothing large beside either detailed route.

1 Stages of run 14 against run 13b
----------------------------------

Run 13b was built from run 13a's floorplan with placement at 4 threads and the
later stages at 12, on the scripts of ``a9e08fe``. Run 14 built every stage at 12
threads from nothing. Each stage's database was compared with run 13b's, byte for
byte (``cmp``) and, where that differed, by its DEF and its global-route guides
(one line a net, in name order, written by OpenROAD from each database).

.. table:: Run 14 against run 13b, stage by stage

   ================  ==================================================================
   Stage             Result
   ================  ==================================================================
   Synthesis         ``1_synth.v`` equal to run 12's (and so to 13b's)
   Floorplan, grid   ``.odb`` equal to run 13b's and run 12's
   Placement         ``4_1_gpl.odb`` and ``4_place.odb`` equal to run 13b's: placement
                     at 12 threads repeats the one at 4
   Clock tree        ``.odb`` differs; the DEF differs only in the orientation of 12
                     hold buffers on the core's edge (``S`` for ``FS``, ``N`` for
                     ``FN``); timing report equal
   Global route      DEF and guides equal to run 13b's; timing equal (-3.4 ps, TNS
                     -26 ps, hold +9.9 ps at FF)
   Detailed route    DEF equal to run 13b's line for line (wires and vias included); 0
                     violations, 1 h 16 min 26 s, 41.27 GB (run 13b: 1 h 23 min 59 s,
                     41.29 GB)
   Finish            -4.6 ps at SS, TNS -5 ps, hold +3.3 ps at FF, as in run 13b
   ECO placement     46 cells inserted, 0 resized, 2 Vt swaps, 92 nets changed; 7 min
                     3 s, 5.13 GB
   ECO route         157 nets routed (92 changed, 60 over ECO cells, 5 without wire),
                     120,193 held, 0 router violations; 18 min 52 s, 25.20 GB
   ECO check         18 markers on 28 nets (4 min 57 s, 6.01 GB); round 1 routed the
                     28 nets (8 min 49 s, 10.48 GB); its check found 0 (1 min 56 s)
   ECO final         DEF equal to run 13b's line for line; +0.9 ps at SS, hold +3.3 ps
                     at FF
   Picture, views    picture equal to ``runs/msd_833_layout.png``; GDS equal but for
                     its date stamp
   ================  ==================================================================

The clock-tree stage ends with ``detailed_placement`` and ``optimize_mirroring``.
The flips are that command's: with the same input database and script, it turned
12 hold buffers one way in run 13b and the other way in run 14, and 11 between run
12 and run 14r (section 2). The hold buffers stand in chains on nets between the
edge SRAM pins and their registers, so the order in which it tries them can decide
the flip. The global-route stage legalizes again with ``detailed_placement`` alone,
which returns each cell to its row's orientation, so the flips do not reach the
routed layout: the global-route DEF and guides are equal in both comparisons.
This is a weakness of the flow (section 4).

The stages took 2 h 50 min from the empty folder to the finish stage (1 h 16 min
of it in detailed routing), 47 minutes for the ECO with its check and one more
round, and 14 for the GDS, the picture and the views; run 14r's jobs ran beside
them, never beside a detailed route. The sign-off run gave, 4 h 45 min after the
start:

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed
   PASS  frozen       6 of 6 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       25 of 25 items passed
   SIGNOFF PASS msd_833: 31 passed; not applicable: antenna, levels, faults

The frozen check found 0 changes in logic, placement, pins, pin order and outline
beyond its ``except`` list, and every name on that list matched a change: the
ECO's scan chain-end move of run 13b repeated name for name. The views rebuilt
equal the committed ``views/msd_833*`` (the abstract byte for byte, 0 Liberty
entries differing). Every one of the sign-off's 123 figures equals that of run
13b's release sign-off but the RTL simulation's run time, and the record check
held all 25 recorded figures.

``make signoff`` then began the own checks one after another; that make was stopped
four minutes into the scan shift, and the same targets ran in parallel instead,
``make -k -j4 GRADE=833 -o build/flow_833/9_eco_final.odb own-checks loops margins
liberty-check trial-top pin-compare leakage`` (the ``-o`` keeps make from
rebuilding the final database), in 55 min 45 s. Every one passed, and each bad-input test was
caught: scan shift (20,101 flops on 16 chains, 976 s), the X check, the project
checks, the loops (report equal to run 13b's), the margins (SRAM hold +12.3 ps at
FF and +33.7 ps at TT, slew 297.7 ps at SS; reports equal to run 13b's), the
Liberty check, the trial top, the pin comparison against release 1.1's abstract,
and the leakage (2.73 mW at SS, 1.37 mW at TT, equal to run 13b's). The stopped
scan-shift simulator was ended as the new one started; the new run compiled and
simulated its own netlist from the start.


2 Run 14r: release 1.1 on the current scripts
---------------------------------------------

The grade changed files that every stage of release 1.1 reads, with release 1.1's
values kept: ``GRADE`` in the synthesis stamp, the period as ``core_period`` in
``constraints/msd.sdc``, the grade's settings in ``flow/settings.tcl``, the clock
tree's flavour in ``5_cts.tcl`` and ``5_clock_util.tcl``, and the ECO's new check
stage. Run 13r rebuilt release 1.1 to placement in a scratch folder at run 12's
thread counts; run 14r carried it through the clock tree and global route, and ran
the ECO stages, the views and the sign-off on run 12's finish database.

.. table:: Release 1.1 on the current scripts against run 12

   ======================  ==================================================================
   Stage                   Result
   ======================  ==================================================================
   Synthesis               ``1_synth.v`` equal (run 13r)
   Floorplan to placement  ``.odb`` equal, byte for byte (run 13r)
   Clock tree              DEF differs only in the orientation of 11 hold buffers (section
                           1); timing report equal (setup +0.2 ps, hold +0.5 ps at FF)
   Global route            DEF and guides equal; timing report equal (-1.0 ps, TNS -1.4
                           ps, hold +1.0 ps at FF), 47 min 46 s for both stages
   Detailed route, finish  not run: their input (placement, guides) is equal to run 12's,
                           and their scripts did not change; run 12's ``7_droute.odb`` and
                           ``8_finish.odb`` serve
   ECO placement           ``9_eco_placed.odb`` equal, byte for byte: 49 cells inserted, 0
                           resized, 1 Vt swap, 98 nets changed; 8 min 49 s, 5.17 GB
   ECO route               204 nets routed (98 changed, 52 from the hand list, 52 over ECO
                           cells, 2 without wire), 122,846 held, 0 router violations;
                           20 min 23 s, 21.01 GB
   ECO check (new)         0 markers on the 204 routed nets in 2 min 44 s (6.02 GB); no
                           further round
   ECO final               DEF equal to run 12's line for line; setup +19.3 ps at SS, hold
                           -5.6 ps at FF on the flow's SDC, as in run 12
   Views                   abstract LEF and the four Liberty models equal to the committed
                           ``views/msd*`` byte for byte
   Sign-off                ``signoff run signoff/msd.toml -D final=9_eco_final --release`` in
                           a clone of ``a9e08fe`` whose ``build/flow`` links to run 14r's
                           folder: ``SIGNOFF PASS msd: 31 passed``, record 25 of 25, in
                           59 min 39 s; the own checks (``make -k -j2`` of the same
                           targets) passed with their bad-input tests
   ======================  ==================================================================

Release 1.1's detailed route was not rerun on the current scripts: it needs 42 GB,
and run 14's route had the machine. The new check stage found nothing on release
1.1's ECO route, as expected from its hand list (``flow/eco_route_nets.txt``).

3 Figures of the grade
----------------------

Release 1.1 (run 12) against the 833 ps grade (run 14, whose figures equal run
13b's). Timing is sign-off's, on extracted parasitics; loops, SRAM hold and slew
come from ``make loops`` and ``make margins``; power from the sign-off at TT on
the workload, each grade at its own period; leakage from ``make leakage``. Figures
that rest on the typical-only SRAM views (power, IR drop, the histogram loop) are
estimates.

.. table:: Release 1.1 and the 833 ps grade

   ====================================  ========================  ========================
   Item                                  Release 1.1, 889 ps       Grade, 833 ps
   ====================================  ========================  ========================
   Setup, worst (SS)                     +19.3 ps                  +0.9 ps
   Hold, worst (FF)                      +3.6 ps                   +3.3 ps
   Lane loops, setup SS                  +36.7, +27.3, +37.1 ps    +25.4, +21.8, +25.2 ps
   Histogram loop, setup SS              +34.3 ps                  +4.3 ps
   Lane loops, setup FF                  +411.3, +414.7, +428.5    +381.9, +372.9, +376.6
   Histogram loop, setup FF              +263.8 ps                 +221.9 ps
   Loops, hold FF                        +8.4 ps or more           +8.3 ps or more
   SRAM input hold, FF and TT            +12.0, +34.8 ps           +12.3, +33.7 ps
   Worst slew, SS                        291.3 ps                  297.7 ps
   Clock latency, port skew, SS          334.0, 15.0 ps            291.9, 10.7 ps
   SLVT share                            5.3%                      9.13%
   Placed cells                          123,875                   121,160
   Power, TT workload                    67.27 mW                  73.81 mW
   Leakage, TT and SS                    1.29, 2.28 mW             1.37, 2.73 mW
   IR drop, VDD and VSS                  0.89%, 0.75%              0.93%, 0.81%
   Detailed route                        1 h 13 min, 41.57 GB      1 h 16 min, 41.27 GB
   ECO route                             15 min 29 s, 19.40 GB     18 min 52 s, 25.20 GB
                                                                   + round 8 min 49 s,
                                                                   10.48 GB
   ====================================  ========================  ========================


4 Weaknesses found
------------------

* ``optimize_mirroring`` of the installed OpenROAD does not repeat on hold-buffer
  chains (section 1). The routed layout repeats only because the global-route stage
  legalizes again without it. A deterministic mirroring pass of the project's own,
  or dropping the call in the clock-tree stage, would remove the doubt; either
  changes both grades' layouts, so neither was made.
* The content stamps hash each input's path as well as its content, so the same
  build folder reached under another path (a link, or an absolute ``FLOW_BUILD``)
  builds its stages again. A make run in a second clone whose ``build/flow`` linked
  to run 14r's folder started the ECO again; it was stopped in the ECO route, and
  the ECO placement that it wrote again equals run 12's byte for byte.
