.. ============================================================================
.. 17_queue_and_flush.rst    Release 1.3 with the queue and flush mends
.. ============================================================================

Run 17: release 1.3 with the entry queue and flush mends
========================================================

Run 17 builds release 1.3's RTL with the mends of design review findings Q1 and Q2
and the constraints of Q3 from synthesis at 889 ps, ``make groute THREADS=8`` from an
empty build folder, then ``make finish THREADS=8 ROUTE_THREADS=12``.

1 Why a new layout
------------------

The entry queue mend adds about 340 flops (the track count of each of the 16
entries widened from 4 to 20 bits, the issue's track count, the tail's fold state
and the track-discard flag) and their multiplexers to the dispatcher, and the flush mend one flop to the register
file. An ECO of run 16b's routed layout would have to place about 1,700 new cells
among 117,000 in the dispatcher's region and route them against held wiring, and
its logic change would leave the equivalence with the synthesized netlist to a
hand patch. A new run from synthesis costs about five hours on this machine and
gives a layout whose every stage rebuilds from the committed files. The shift-mode
constraints of Q3 do not enter the flow, which reads its own mode.

2 Dispatcher size
-----------------

The first version of the mend read the whole tail entry back through a 16-way
multiplexer to fold a block into it, and the dispatcher alone grew from 4,036 to
7,453 generic cells (Yosys ``synth``, ``LANES`` = 3); the whole netlist gave 100,978
cells, 3,815 more than run 16b's, and was stopped at the clock-tree stage. The fold
now keeps the tail's open flag and track count in registers beside the queue and
writes only the two changed fields of the entry, and the dispatcher gives 5,492
cells. That netlist is run 17's.

3 Stages
--------

.. table:: Run 17 against run 16b, stage by stage

   ================  =========================================  ============================
   Stage             Run 17                                     Run 16b
   ================  =========================================  ============================
   Synthesis         98,919 cells, 20,418 flops, SLVT 11.3%,    97,163 cells
                     18,172 um2 (macros included), 2 min 30 s
   Global placement  -49.1 ps at SS                             -178.5 ps
   Placement         -52.2 ps, TNS -6.1 ns, hold -20.7 ps       -137.8 ps, TNS -9.2 ns,
                                                                hold -20.7 ps
   Tree stage        before repair -132.5 ps, hold -75.5 ps     -206.4 ps, hold -102.1 ps
   Clock tree        -1.2 ps at SS (TNS -1.4 ps), hold -13.5    -0.4 ps, hold -7.3 ps;
                     ps at FF (TNS -455 ps); 119,193 cells      116,631 cells
   Global route      -0.1 ps at SS (TNS -0.1 ps), hold +7.7     -2.5 ps, hold +9.3 ps;
                     ps at FF; overflow 0; 862,012 um of wire;  overflow 0; 834,722 um;
                     register mean 503.1 ps at SS; 119,851      register mean 481.4 ps;
                     cells (0.972 x plan)                       117,403 cells
   ================  =========================================  ============================

Global route started at -75.3 ps with global-route parasitics, on the bucket's list
head updates, the histogram's stage-3 sums and the lane and dispatcher gate enables
(``u_dispatch.u_track_gate``, whose enable now depends on the folded entry's track
count), and repair ended at +0.055 ps before the final legalization. The clock-tree
stage moved one chain end (chain 11's tail, 38.3 ps off the mean, replaced by a
register 9.2 ps off). The port registers of ``clk`` lie within 30.6 ps of the
registers' mean at global route (limit 44.45 ps).

Between global route and detailed routing, the shift mode's constraints were given
the enables' budget against ``rp_clk`` as well (design review finding Q3). The flow
mode's constraints, which every stage reads, are unchanged by it, so the stages
were not run again; the release run rebuilds every stage from the committed files.

4 Detailed route and finish
---------------------------

``make finish THREADS=8 ROUTE_THREADS=12`` routed the global-route database with no
violation left after the stubborn-tiles iterations (21,126 after the first
iteration, 3,692, 2,569, 83, then 4 until the last), in 2 h 12 min 23 s at a peak of
47.25 GB, which took about 1 GB of swap beside the 48 GB of memory. It left 657,069
um of wire and 1,148,158 vias, against run 16b's 637,168 um in 2 h 55 min at 44.66
GB.

.. table:: Finish stage, extracted

   ==================================  ==============  ==============
   Item                                Run 17          Run 16b
   ==================================  ==============  ==============
   Setup at SS                         +5.2 ps         +13.5 ps
   Hold at FF                          +1.2 ps         +0.9 ps
   Registers' mean arrival, SS         447.7 ps        430.3 ps (ECO)
   Port registers of clk from it, SS   37.1 ps         32.5 ps (ECO)
   Clock gate cells                    166             166
   ==================================  ==============  ==============

The finish stage misses the specification's setup margin of section 9.1 (+5.2
against +18.9 ps), which the ECO repairs with its 20 ps margin, as for run 16b.

5 ECO
-----

``make eco THREADS=8 ROUTE_THREADS=12 -o build/flow/8_finish.odb`` (the ``-o`` keeps
make from redoing the stages for the shift-mode edit) repaired setup to +21.2 ps at
SS with 23 inserted cells, 6 resized and 21 Vt swaps, 3 cells kept at their size
where the larger one did not fit in place, and hold at FF stood at +2.0 ps. The
placement session took 8 min 5 s at 5.20 GB.

.. table:: ECO route and its checks

   =====  ======  ===========  ====  =======  ========  =======
   Round  Step    Database     Nets  Markers  Time      Peak
   =====  ======  ===========  ====  =======  ========  =======
   0      route   9_eco        166   0        15:05     24.4 GB
   0      check   9_eco        166   53       8:49      5.77 GB
   1      route   9_eco_r1     88    -        12:19     17.27 GB
   1      check   9_eco_r1     218   5        2:57      5.73 GB
   2      route   9_eco_r2     10    -        4:33      12.99 GB
   2      check   9_eco_r2     223   0        2:06      5.72 GB
   =====  ======  ===========  ====  =======  ========  =======

The route held 118,966 nets and routed 166 (66 changed by the ECO, 39 over its
cells, 61 without wire), with no router violation. All 53 markers of the first check
were corner spacing on M2 between a routed and a held wire, as in run 16b (design
review finding K5), and two check rounds cleared them.

.. table:: Final database against run 16b's

   ==================================  ==============  ==============
   Item                                Run 17          Run 16b
   ==================================  ==============  ==============
   Setup at SS                         +14.7 ps        +20.2 ps
   Hold at FF                          +1.4 ps         +2.2 ps
   Placed cells                        119,874         117,452
                                       (0.972 x plan)  (0.952 x plan)
   SLVT share                          6.4%            5.9%
   Registers' mean arrival, SS         447.7 ps        430.3 ps
   Port registers of clk from it, SS   36.8 ps         32.5 ps
   ==================================  ==============  ==============

The extracted final database lost 6.5 ps of the placement session's +21.2 ps, on
the path from ``u_sample_store.return_ram_q[2]`` through four placement buffers to
lane 1's feed buffer (``buffer_data[124]``), so the final setup slack of +14.7 ps
misses the specification's block margin of +18.9 ps (section 9.1), though it meets
sign-off's bar of 0. The ECO sizes its repair on the finish stage's extracted
parasitics with estimates for the nets that it changes, and in run 16b the two
agreed. A second repair pass on the routed ECO database, or a larger setup margin
in the first, is the next step; neither was run.

6 Views and checks on the final database
----------------------------------------

``make gds picture views`` (with the same ``-o`` flags) wrote the views. The abstract
is byte-equal to the committed one, and the four Liberty models now carry the arcs of
``scan_en`` and ``test_mode`` (Integration notes section 11.1). ``make views-commit``
copied them into ``views/``.

.. table:: Own checks on run 17's final database

   =================  ======  =========================================================
   Check              Result  Figures
   =================  ======  =========================================================
   ``make margins``   fail    setup +14.7 ps at SS in func against the floor of 18.9
                              ps; shift +50.7 ps; slew 302.7 ps (limit 304.0); SRAM
                              input hold +12.2 ps at FF; every other corner and mode
                              passes
   ``make loops``     pass    histogram +35.4 ps, lanes +33.5, +40.0 and +38.3 ps at
                              SS; hold at FF at least +7.7 ps
   liberty-check      pass    largest difference -0.3 ps, enable arcs within 0.0 ps;
                              eight bad models caught
   trial-top          pass    24 supply pin shapes; the bad abstract caught
   pin-compare        pass    489 pins equal to release 1.1's abstract
   leakage            pass    1.31 mW at TT, 2.38 mW at SS, SLVT 6.44%
   =================  ======  =========================================================

The full sign-off run (``signoff run signoff/msd.toml -D final=9_eco_final``, 40
minutes) gave ``SIGNOFF FAIL msd (not signed off): 29 passed; failed: crossings,
record``. With ``test_mode`` free in the shift mode, 3,132 paths from it to registers
of both clocks had no ``[[crossing]]`` entry. The entry now lists it in the shift
mode with its reason (``signoff/msd.common.toml``), and ``--only crossings`` on the
same database passes 9 of 9 (93 s). The record check compares with release 1.1's
figures in ``runs/signoff.csv`` and fails where this release differs on purpose:
power 48.414 mW against 67.267, 98,919 synthesized cells against 111,370, and the
exceptions of the shift mode (9 instead of 10, 77,728 excepted endpoints instead of
7,044, the longest ``set_max_delay`` 10.889 ns instead of 0.889) now that the enables
are timed there. A record run rewrites the file. Every other group passed, among
them frozen 5 of 5 against ``7_droute.odb``, routing 6 of 6, drc 3 of 3, slack 42 of
42 (setup +14.7 ps, hold +2.5 ps), clocks 16 of 16 (port skew 34.8 ps), ir, power
with its goal of 60.5 mW, gatesim 24 of 24, equiv, rtl and lvs.

7 Second ECO with a larger setup margin
---------------------------------------

The net that lost the margin is ``_002124_``, the output of
``u_sample_store.return_ram_q[2]``, which the ECO changed and routed again: its
clock-to-output grew from 127.2 ps with the estimate to 134.6 ps with the routed
wire. The ECO was run again from the same finish database in a folder of its own
(``build/flow_eco27``) with a setup margin of 27 ps (20 plus 7 for such nets). Its
placement session reached +27.3 ps at SS with 23 cells inserted, 12 resized and 83
Vt swaps (5 min 43 s). It has 335 nets to route, 211 of them without a wire, against
166 and 61 in the first ECO.

.. table:: Route sessions of the second ECO, from the same placed database

   =====  =========================================  ==============================================
   Try    Route script                               Result
   =====  =========================================  ==============================================
   a      as in the first ECO (up to three passes    pass 1 routed 335 nets with no router marker;
          in one session)                            its own check found 1 marker (``net5904``
                                                     against ``_074999_``, M3); pass 2 stopped on
                                                     ``[ERROR DRT-0218] Guide is not connected to
                                                     design for net _074999_`` after ``DRT-0215``
                                                     (pin ``_132690_/Y`` not covered by guide)
   b      guides added over each pin of the nets to  the same stop in pass 2: the guides were not
          route, one global-route cell around        the cause, since the pin had no access point
                                                     in any of them
   c      b, and in pass 2 the held wires over the   pass 2 routed 20 nets and stopped with
          cells of the nets routed again routed      ``DRT-0218`` on seven of them, each after
          too                                        ``DRT-0215`` on a pin of an unchanged cell
   d      one pass a session (``ECO_ROUTE_PASSES``   335 nets routed, no router marker, 1 check
          = 1), the markers' nets left to the check  marker (19 min 6 s, 35.84 GB)
          rounds
   =====  =========================================  ==============================================

Tries a to c show that a second detailed route in one session finds no access
point on pins that the first reached, while each check round of
``eco_converge.sh``, a session of its own, routed its nets in run 16b and in this
run's first ECO. The first ECO's route never needed a second pass. The route now runs one pass a session
(``flow/scripts/eco_route.tcl``); b and c were not kept. The finish script on try
d's routed database, before its check rounds, gave +24.2 ps at SS and +1.4 ps of
hold at FF (``9_eco_pre``, ``build/flow_eco27/reports/9_eco_pre_timing.txt``),
5.3 ps over the block margin: the routed wires took 3.1 ps of the placement
session's +27.3 ps. Its check rounds were not run in this folder, because the
release run (run 18) was routing beside it and repeats the ECO from its own
finish database with the same scripts; its record gives the final figures.

8 Record run
------------

The record run on the same final database, with the crossing entry and no other
sign-off run beside it (``signoff run signoff/msd.toml --record -D final=9_eco_final
--out build/signoff_record``, 44 min 14 s), gave ``SIGNOFF PASS msd: 30 passed; not
applicable: antenna, levels, faults, record`` and wrote 23 figures to
``runs/signoff.csv``, among them power 48.414 mW, setup +14.7 ps, hold +2.5 ps and
the shift mode's 9 exceptions over 77,728 endpoints. The layout is still not signed
off, because ``make margins`` fails on setup (section 5) and no release run from a
clean checkout exists. A later ECO that mends the margin changes these figures, and
its own record run rewrites the file.

The own checks that read a full sign-off report ran on the first full run's report:

.. table:: Own checks that read the first full run's report

   ==================  ======  ====================================================
   Check               Result  Figures
   ==================  ======  ====================================================
   scan shift          pass    20,414 scan flops on 16 chains (334 s)
   X check             pass    18 s, synthesized netlist
   project checks      pass    119,874 placed cells (0.972 x plan), SLVT 6.4%, die
                               aspect 1.6000, stream rate 2.8232
   ==================  ======  ====================================================
