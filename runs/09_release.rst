.. ============================================================================
.. 09_release.rst    Release run of msd 1.0
.. ============================================================================

Run 09: release 1.0
===================

Run 09 is the release run of ``msd`` 1.0. It is one ``make signoff THREADS=14
SIGNOFF_ARGS="--release --record"`` in a clean clone of commit ``be8e3a0``, with an
empty build folder, started at 18:52. The target built every stage from synthesis
through the ECO to the GDS, the picture and the views, which is ``make views``, in
one pass. The RTL, constraints, settings and scripts are those of run 08's ECO and
sign-off; ``be8e3a0`` differs from ``c50bbff`` only in documents, run records, the
figures of ``runs/signoff.csv`` written by run 08, and the CI script.

1 Stages
--------

.. table:: Stages of run 09

   ==============  =========  =========  =========  ========  ========  ==========
   Stage           Setup WNS  Setup TNS  Hold WNS   Overflow  Routing   Time
                   SS (ps)    SS (ns)    FF (ps)              markers   (min)
   ==============  =========  =========  =========  ========  ========  ==========
   synthesis       -          -          -          -         -         5
   floorplan to    -90.1      -21.52     -20.7      -         -         21
   placement
   clock tree      +0.2       0          +0.5       -         -         12
   global route    -1.0       -0.001     +1.0       0         -         34
   detailed route  -          -          -          -         0         107
   finish          -3.0       -0.003     -5.6       -         -         2
   ECO, extracted  +19.3      0          -5.6       -         -         15
   GDS, picture,   -          -          -          -         -         19
   views
   ==============  =========  =========  =========  ========  ========  ==========

Times are wall minutes between the databases' dates. The first 25 minutes of the
run shared the machine with ``.ci/run`` on a clean clone of ``be8e3a0``, which
passed in 25 minutes (5 passed, 0 failed, with ``env -i`` and an empty HOME).
Synthesis gave 111,371 cells and 20,105 flops with 10.6% SLVT. Detailed routing at
12 threads took 1 h 47 min to 0 router violations and peaked at 42.04 GB resident
(``/usr/bin/time``), 0.29 GB above run 08 and 5.9 GB under the machine's 48 GB::

    [INFO DRT-0199]   Number of violations = 30328.    (iteration 0)
    [INFO DRT-0199]   Number of violations = 3483.     (iteration 1)
    [INFO DRT-0199]   Number of violations = 0.        (last iteration)

The ECO wrote the same single Vt swap as run 08, ``_136381_`` from
``AO21x1_ASAP7_75t_R`` to ``AO21x1_ASAP7_75t_SL`` (``9_eco_swaps.txt``), and kept
every wire. Every report of the stages, from synthesis to the ECO's final stage,
equals run 08's byte for byte (``cmp`` on each ``*_timing.txt``, the clock, skew,
latency, cell, electrical and path reports), and so do the picture and the three
committed views (``views/msd.lef``, ``views/msd_slow.lib``, ``views/msd_fast.lib``)
against the built ones. Only the router's time and memory differ.

2 Sign-off
----------

The target's sign-off line was ``signoff run signoff/msd.toml -D final=9_eco_final
--release --record``, and the command refused it before it checked anything::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The target then ran the own checks (section 3) and ended with an error, since its
sign-off line had failed. The sign-off command was run twice more on the same build
folder, side by side, each as a run of its own: the release, ``signoff run
signoff/msd.toml -D final=9_eco_final --release``, into ``build/signoff/msd``; and the
record, the same line with ``--record`` in place of ``--release``, from a second clean
clone of ``be8e3a0`` whose build folder was the same link, into
``build/signoff_record``. Each took 79 minutes, about 20 more than run 08's, since
the two shared the machine. The clone sits beside the project's locked files, so the
lock check ran. The release gave::

    SIGNOFF PASS msd: 30 passed; not applicable: frozen, antenna, levels, faults

The record check compared 25 figures with ``runs/signoff.csv`` as run 08 wrote it,
and passed. The record run also passed (29 checks; the record itself not
applicable) and wrote 23 figures to ``runs/signoff.csv``, a file equal byte for byte
to run 08's. Every check's items in the release's ``report.json`` equal run 08's, but
for folder names and times.

.. table:: Sign-off figures of run 09, the release

   =====================  ======================================================
   Check                  Figure
   =====================  ======================================================
   lock                   2 of 2
   slack                  42 of 42; setup +19.3 ps (SS, ``u_stitch.record[6]``);
                          hold +1.7 ps (FF, ``u_hist.u_hist_ram1b`` read address
                          6), +7.6 ps at TT, +15.6 ps at SS
   clocks                 16 of 16; port register skew 15.3 ps at SS (limit
                          44.45 ps)
   electrical             13 of 13; worst slew 319.1 ps at SS (limit 320 ps)
   rtl                    7 of 7; 20,324 of 20,343 registers proved, 19 by
                          20,000 random cycles, not a proof
   equiv                  6 of 6; 234 of 234 outputs, 20,108 of 20,108
                          registers
   gatesim                24 of 24
   power                  67.27 mW at TT on the workload run (estimate)
   ir                     VDD 0.89%, VSS 0.75% (estimates)
   drc, lvs               pass; 258 rules on 84 of the 416 windows, 52,262
                          markers in 17 rules that the command does not judge
   routing                6 of 6; 0 opens, 0 shorts, 0 violations; 661,878 um
                          of wire
   bench                  16 of 16; lane rate 1.0000; stream rate 2.8232 (plan
                          2.8182)
   coverage               98.4% lines (2,090 of 2,124), 96.2% branches (911 of
                          947)
   mutants                28 of 30 and 20 of 20; survivors 2 and 17, as in runs
                          06 and 08
   goals                  2 of 2; lane rate 1.0000; die 40,740 um2 (at most
                          40,741)
   rebuilt                3 of 3; the LEF and both Liberty models equal the
                          committed ones
   record                 25 of 25 against run 08's figures
   =====================  ======================================================

``make signoff THREADS=14 SIGNOFF_ARGS=--release`` then ran once more in the first
clone, to show the target whole with the flags that a release takes. It rebuilt
nothing, since every stage's inputs kept their content, and ran the sign-off and the
own checks again (section 5).

3 The project's own checks
--------------------------

Every own check passed, in the target, on the final database; the figures equal run
08's.

.. table:: Own checks of run 09

   ========================  ======  ==============================================
   Check                     Result  Figures
   ========================  ======  ==============================================
   scan shift                pass    16 chains, 20,101 scan flops, each shifted in
                                     Icarus (983 s, beside the sign-off runs)
   X check                   pass    on the netlist only (``--skip-rtl``: Icarus
                                     does not read the RTL)
   project checks            pass    placed 123,826 cells, 1.004 times the plan;
                                     SLVT 5.3%; die aspect 1.6000; flat;
                                     utilization 55.7%; stream rate 2.8232
                                     against at least 2.7900
   bad-input tests           pass    a cut chain and a stuck scan enable, a reset
                                     tied to its released value, every cell in
                                     SLVT, a die 2.592 um wider, a tenth of the
                                     plan: each caught
   loop report, SS           pass    lanes +36.7, +27.3, +37.1 ps; histogram
                                     +34.4 ps
   loop report, FF           pass    lanes +411.3, +414.7, +428.5 ps; histogram
                                     +263.8 ps; hold +1.7 ps at least
   Liberty check             fail    as run 08: earliest clock-to-output up to
                                     21.2 ps later in the model (``scan_out[6]``,
                                     SS); ``smp_valid`` setup 40 ps pessimistic
   ========================  ======  ==============================================

The loop report names each loop's worst path (``9_eco_final_loops.txt``)::

    loop       corner  setup_ps   hold_ps  stages  worst setup path
    hist rmw   slow        34.4      29.2      17  u_hist.stage2_select_macro[1]$_DFF_P_/QN -> u_hist.stage3_sum[54]$_SDFF_PP1_/D
    lane0 acs  slow        36.7      31.1      20  g_lane[0].u_lane.u_acs.candidate1[0]$_DFFE_PP_/QN -> g_lane[0].u_lane.u_acs.candidate0[8]$_SDFFCE_PP0P_/D
    lane1 acs  slow        27.3      32.2      20  g_lane[1].u_lane.u_acs.candidate0[60]$_DFFE_PP_/QN -> g_lane[1].u_lane.u_acs.candidate0[79]$_SDFFCE_PP0P_/D
    lane2 acs  slow        37.1      33.4      19  g_lane[2].u_lane.u_acs.candidate1[4]$_DFFE_PP_/QN -> g_lane[2].u_lane.u_acs.candidate0[9]$_SDFFCE_PP0P_/D
    hist rmw   fast       263.8       1.7      17  u_hist.u_hist_ram1a.u_macro/rdata_out[1] -> u_hist.stage3_sum[0]$_SDFF_PP1_/D
    lane0 acs  fast       411.3       8.4      20  g_lane[0].u_lane.u_acs.candidate1[50]$_DFFE_PP_/QN -> g_lane[0].u_lane.u_acs.candidate1[69]$_SDFFCE_PP0P_/D
    lane1 acs  fast       414.7      10.4      20  g_lane[1].u_lane.u_acs.candidate1[70]$_DFFE_PP_/QN -> g_lane[1].u_lane.u_acs.candidate1[39]$_SDFFCE_PP0P_/D
    lane2 acs  fast       428.5      11.4      20  g_lane[2].u_lane.u_acs.candidate0[70]$_DFFE_PP_/QN -> g_lane[2].u_lane.u_acs.candidate1[39]$_SDFFCE_PP0P_/D

``make liberty-check`` ran after the target on the same database (4 minutes) and
failed as in run 08, with a report equal to run 08's byte for byte. The model's
clock-to-output has one arc for each edge, from the latest path, so the earliest
output at the top reads late; the integration notes (section 12) give the margin
that the top keeps.

4 Views built
-------------

``make signoff`` builds the views before the sign-off run, which compares the
committed ones with them. Run 09 built these in ``build/flow/views``:

.. table:: Views of run 09

   ====================  ======  =================================================
   File                  Corner  Contents
   ====================  ======  =================================================
   ``msd.gds``           -       the block's GDS, SRAMs as the kit's abstracts
   ``msd.lef``           -       abstract: die 255.312 x 159.570 um, pins, supply
                                 pins, obstructions (equal to ``views/msd.lef``)
   ``msd_slow.lib``      SS      timing model, written with only SS loaded (equal
                                 to ``views/msd_slow.lib``)
   ``msd_fast.lib``      FF      timing model, written with only FF loaded (equal
                                 to ``views/msd_fast.lib``)
   ``msd.v``             -       netlist without the physical-only cells
   ``msd_physical.v``    -       netlist with them
   ``msd_func.sdc``      -       mode ``func`` as the sign-off read it
   ``msd_shift.sdc``     -       mode ``shift`` as the sign-off read it
   ``msd_slow.spef``     SS      parasitics of the final database
   ``msd_fast.spef``     FF      parasitics of the final database
   ====================  ======  =================================================

``views_check`` passed on them (pins and outline of the LEF against the database).


5 The target again, with the release flags
------------------------------------------

The second pass, ``make signoff THREADS=14 SIGNOFF_ARGS=--release`` in the first
clone, started at 23:48, after the first release run's ``report.json`` had been kept
apart. It remade no stage and no view: the views check ran again and passed, and
the target went straight to its sign-off line. The sign-off run took 56 minutes,
the first 25 of them beside ``.ci/run`` on ``04691a6``, and gave the same verdict::

    SIGNOFF PASS msd: 30 passed; not applicable: frozen, antenna, levels, faults

with the record check at 25 of 25. The own checks then passed again (scan shift in
642 s, the X check, the project checks, every bad-input test caught, the loop report
with the figures of section 3), and the target ended at 01:20 without an error. So
``make signoff`` with the release's flags passes whole on the build that run 09
made from an empty folder.

6 What run 09 does not show
---------------------------

* The target's first pass ended with an error at its sign-off line, whose flags the
  command refused. The release verdict comes from the sign-off command on the build
  that this pass made, and from the target's second pass (section 5), which rebuilt
  nothing; no single pass both built from an empty folder and ended without error.
* The release and record runs shared the machine with each other and with the own
  checks, so their times (79 minutes each) and the scan shift's (983 s) are not those
  of a quiet machine.
* The DRC deck ran on 84 of the die's 416 windows, as the command draws them.
* Paths into and out of the SRAMs, the power and the IR drop rest on the SRAMs'
  typical-only views and are estimates.
* 19 registers of the comparison with the RTL rest on 20,000 random cycles.
* The X check simulates the netlist only.
* The Liberty models fail the project's Liberty check on the earliest
  clock-to-output (section 3).
