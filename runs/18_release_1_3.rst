.. ============================================================================
.. 18_release_1_3.rst    Release run of release 1.3 at 889 ps
.. ============================================================================

Run 18: release run of release 1.3
==================================

Run 18 builds release 1.3 at 889 ps in a clean clone of the project with an empty
build folder, on the machine of run 17, and signs it off with ``--release``. It
ran in steps, so that its detailed route had the machine to itself and the ECO
fix of design review finding Q4 could land while it routed:

1. ``make groute THREADS=8`` in a clean clone of ``ca06800``, and ``make finish
   THREADS=8 ROUTE_THREADS=12`` once the second ECO trial of run 17 (run 17
   record, section 7) had left the machine.
2. ``git pull`` to ``0d57b62``, which changes only the ECO's scripts
   (``flow/scripts/eco.tcl``: setup margin 27 ps; ``flow/scripts/eco_route.tcl``: one
   route pass a session) and documents, then ``make gds picture views THREADS=8
   ROUTE_THREADS=12``. The content stamps of the stages up to the finish stage were
   unchanged by the pull, so make ran only the ECO stages and the views.
3. The five view files and the layout picture copied into ``views/`` and
   ``runs/`` and committed (``097f6a6``), ``git pull`` to it, then ``make signoff
   THREADS=8 ROUTE_THREADS=12 SIGNOFF_ARGS=--release
   SIGNOFF_PROJECT_CHECKS=own-checks``, with ``make -k -j2 liberty-check trial-top
   pin-compare leakage`` beside it. Together they are the same
   own checks that ``make signoff`` runs one after another. ``make -k -j2 margins
   loops`` had already run on the final database while the views were written.

1 Stages against run 17
-----------------------

Each database was compared with run 17's (``build/flow``) or with the ECO trial's
(``build/flow_eco27``, run 17 record section 7, try d) byte for byte with ``cmp``.

.. table:: Run 18 against run 17, stage by stage

   ================  ==================================================================
   Stage             Result
   ================  ==================================================================
   Synthesis         ``1_synth.v`` equal to run 17's
   Floorplan to      ``2_floorplan.odb``, ``3_pdn.odb``, ``4_1_gpl.odb``,
   global route      ``4_place.odb``, ``5_cts.odb`` and ``6_groute.odb`` equal to run
                     17's (clock tree -1.2 ps at SS, hold -13.5 ps at FF; global route
                     -0.1 ps, hold +7.7 ps)
   Detailed route    ``7_droute.odb`` equal to run 17's; 0 violations, 2 h 6 min 33 s,
                     46.29 GB (run 17: 2 h 12 min 23 s, 47.25 GB)
   Finish            ``8_finish.odb`` and its DEF equal to run 17's; +5.2 ps at SS, hold
                     +1.2 ps at FF
   ECO placement     ``9_eco_placed.odb`` and its net list equal to the trial's: 23
                     cells inserted, 12 resized, 83 Vt swaps, 3 kept at their size, 85
                     nets changed; 7 min 13 s, 5.21 GB
   ECO route         ``9_eco.odb`` equal to the trial's: 335 nets routed (85 changed,
                     39 over ECO cells, 211 without a wire), 118,797 held, 0 router
                     violations, 1 marker in the session's own check; 17 min 31 s,
                     35.77 GB
   ECO check rounds  87 markers on 145 nets in the first check (10 min 51 s, 7.56 GB:
                     188 corner-spacing, 154 end-of-line keep-out, 39 metal-spacing,
                     12 end-of-line spacing and 4 minimum-width items in its reports);
                     round 1 routed the 145 nets (14 min 37 s, 40.84 GB) and its check
                     found 10; round 2 routed 19 (5 min 13 s) and left 3; round 3
                     routed 5 (2 min 45 s) and its check found none. Three rounds is
                     the stage's limit (``ECO_CHECK_ROUNDS``)
   ECO final         +24.2 ps at SS, hold +1.4 ps at FF, as the trial's routed
                     database before its check rounds
   ================  ==================================================================

2 Final database
----------------

.. table:: Run 18's final database against run 17's first ECO

   ==================================  ==============  ==============
   Item                                Run 18          Run 17
   ==================================  ==============  ==============
   Setup at SS (flow, finish script)   +24.2 ps        +14.7 ps
   Setup at SS (sign-off)              +27.0 ps        +14.7 ps
   Hold at FF (flow; sign-off)         +1.4; +2.7 ps   +1.4; +2.5 ps
   Placed cells                        119,874         119,874
                                       (0.972 x plan)  (0.972 x plan)
   SLVT share                          6.5%            6.4%
   Registers' mean arrival, SS         447.7 ps        447.7 ps
   Port registers of clk from it, SS   36.9 ps         36.8 ps
   Workload power at TT (sign-off)     48.415 mW       48.414 mW
   Leakage at TT, SS (make leakage)    1.31, 2.39 mW   1.31, 2.38 mW
   ==================================  ==============  ==============

The ECO's margin of 27 ps cost 1.2 uW of workload power and 0.2 um2 of cell area;
the 83 Vt swaps moved the SLVT share from 6.44% to 6.49%. The finish script's own
report reads setup 2.8 ps under sign-off and ``make margins``; the difference was
not traced.

3 Sign-off
----------

``signoff run signoff/msd.toml -D final=9_eco_final --release`` (39 min, from the
``make signoff`` line) gave ``SIGNOFF PASS msd: 30 passed; not applicable: lock,
antenna, levels, faults``. Lock is not applicable there because the clone lies
outside the project's own folder, where the locked files are not at hand; ``signoff
lock`` in the project passes (83 locked files). Among the groups: rebuilt 5 of 5
(the committed views equal the built ones), frozen 5 of 5 against
``7_droute.odb`` with no except list, bench 16 of 16, coverage 3 of 3 (98.4% of
lines, 95.7% of branches), mutants 2 of 2 (28 of 30, 20 of 20 in control logic),
crossings 9 of 9, lvs 7 of 7, slack 42 of 42 (setup +27.0 ps, hold +2.7 ps), gatesim
24 of 24, power 4 of 4 (48.415 mW against the goal of 60.5 mW), drc 3 of 3, ir 2 of
2 (0.69%), rtl 7 of 7, clocks 16 of 16 (port skew 34.8 ps), sdc 21 of 21, routing 6 of
6, goals 3 of 3 and record 25 of 25 against ``runs/signoff.csv`` (run 17's figures,
within 2%).

``make power-table`` on this sign-off gives the lanes 14.40 mW, the stitch 1.37 mW
and the clock tree's dummy loads 1.33 mW of the 48.42 mW (README, release 1.3).

4 Own checks
------------

.. table:: Own checks on run 18's final database

   =================  ======  =========================================================
   Check              Result  Figures
   =================  ======  =========================================================
   ``make margins``   pass    setup +27.0 ps at SS in func against the floor of 18.9
                              ps; slew 302.7 ps (limit 304.0); SRAM input hold +12.2
                              ps at FF, +36.3 ps at TT; every corner and mode passes
   ``make loops``     pass    histogram +42.9 ps, lanes +34.5, +40.0 and +38.3 ps at
                              SS; hold at FF at least +7.7 ps
   liberty-check      pass    largest difference -0.3 ps, enable arcs within 0.0 ps
   trial-top          pass    0 router violations, 24 supply pin shapes
   pin-compare        pass    489 pins equal to release 1.1's abstract
   leakage            pass    1.31 mW at TT, 2.39 mW at SS, SLVT 6.49%
   scan shift         pass    16 chains (397 s)
   X check            pass    18 s, synthesized netlist
   project checks     pass    119,874 placed cells (0.972 x plan), SLVT 6.5%, die
                              aspect 1.6000, stream rate 2.8232
   =================  ======  =========================================================

The bad-input tests of margins, liberty-check, trial-top, pin-compare, scan shift (a
cut chain and a stuck enable), X check and project checks ran after their checks
and each caught its bad input; ``make loops`` and ``make leakage`` run none of their
own. ``make signoff`` ended without a failed part.

5 Record
--------

``runs/signoff.csv`` held run 17's figures when run 18 signed off, and the record
check found run 18's main figures within 2% of them (25 of 25; setup +27.0 against
+14.7 ps is within 2% of the period, 17.8 ps).

The record run on run 18's build in the same clone, with no other sign-off run
beside it (``signoff run signoff/msd.toml --record -D final=9_eco_final --out
build/signoff_record``, 43 min, beside a CI run), gave ``SIGNOFF PASS msd: 29
passed; not applicable: lock, antenna, levels, faults, record`` and wrote 23
figures to ``runs/signoff.csv``. Five moved against run 17's: setup +27.0 ps (was
+14.7), hold +2.7 ps (+2.5), power 48.4153 mW (48.4141), cell area 16,575.7 um2
(16,575.5) and wire length 657,196 um (657,153).
