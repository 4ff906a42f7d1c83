.. ============================================================================
.. 11_release.rst    Release run of msd 1.1
.. ============================================================================

Run 11: release 1.1
===================

Run 11 is the release run of ``msd`` 1.1, on a new machine whose build folder started
empty, since run 10's was lost with its machine. It has two parts. Run 11a is ``make
signoff THREADS=14 SIGNOFF_ARGS=--release`` in a clean clone of ``b0e394b``: it
built every stage from synthesis through the ECO to the GDS, the picture and the
views, and its sign-off failed on the ECO's routing. Run 11b is the ECO route in
passes (``152b686``) on run 11a's build, from the ECO's placement on. Runs 11c and 11d
route the pairs of the markers that the router's rule checker still found
(``230fff6``, ``4b63e7f``) on the same build; run 11d is the release sign-off.
Every figure below names its part.

1 Run 11a: build from an empty folder
-------------------------------------

``make signoff THREADS=14 SIGNOFF_ARGS=--release`` started at 14:03 in a clean clone
of ``b0e394b`` with an empty build folder and ended at 16:41 (2 h 38 min), with an
error, since its sign-off line failed (section 2). ``.ci/run`` on a second clean clone
of ``b0e394b`` (``env -i``, empty HOME) ran beside its first stages and passed in
7 min 39 s: ``ci: 5 passed, 0 failed``.

.. table:: Stages of run 11a

   ==============  =========  =========  ========  ========  ==========
   Stage           Setup WNS  Hold WNS   Overflow  Routing   Time
                   SS (ps)    FF (ps)              markers   (min)
   ==============  =========  =========  ========  ========  ==========
   synthesis       -          -          -         -         2
   floorplan to    -          -          -         -         8
   placement
   clock tree      +0.2       +0.5       -         -         5
   global route    -1.0       +1.0       0         -         13
   detailed route  -          -          -         0         37
   finish          -3.0       -5.6       -         -         1
   ECO placement   +19.3      +2.0       -         -         4
   ECO route       -          -          -         0         5
   ECO, extracted  +19.3      -5.6       -         -         1
   GDS, picture,   -          -          -         -         3
   views
   ==============  =========  =========  ========  ========  ==========

The stage figures equal run 10's and run 09's (the finish stage's SS -3.0 ps and FF
-5.6 ps, the ECO's +19.3 ps); this machine is faster, so the times are shorter.
Detailed routing at 12 threads took 37 min 12 s to 0 router violations and peaked at
41.44 GB. The FF hold figures of the flow's stages time the flow's SDC, whose input
hold carries a 20 ps allowance, so they are not sign-off's.

The ECO (``build/flow/reports/9_eco_placed_summary.txt`` and ``9_eco_route.txt``):

.. table:: ECO of run 11a

   ===========================  =========================================
   Quantity                     Value
   ===========================  =========================================
   cells inserted               49 (47 hold buffers, 2 slew buffers)
   cells resized                0 (none kept its size for want of room)
   Vt swaps                     1
   nets changed by the ECO      98
   nets routed again            165 (98 changed, 67 with wires over an
                                ECO cell)
   nets held                    122,881
   router violations            0
   ECO placement                3 min 32 s, 5.17 GB peak
   ECO route                    4 min 58 s, 12.93 GB peak
   ===========================  =========================================

The committed views of ``94358b2`` (the four Liberty models and the abstract LEF) and
the committed picture equal those that run 11a built, byte for byte.

2 Run 11a: sign-off
-------------------

The target's sign-off line, ``signoff run signoff/msd.toml -D final=9_eco_final
--release``, gave::

    SIGNOFF FAIL msd (not signed off): 29 passed; failed: routing, drc; not applicable: antenna, levels, faults

The frozen check passed (5 of 5: logic, placement, pins, pin order and outline
against ``7_droute.odb``, the ECO's ``eco_*`` cells counted as allowed logic), and so
did slack (42 of 42; setup +19.3 ps, hold +3.6 ps), electrical (13 of 13), clocks,
rtl, equivalence, gate simulation (24 of 24), LVS, bench, coverage, mutants, power,
IR, goals, rebuilt (5 of 5) and the record (25 of 25 against run 08's figures). The
routing check failed on 34 markers, and the DRC deck on 12 corner-to-corner markers
at the same places::

    fail rules/Corner_Spacing/M2: 6 ...
    fail rules/Corner_Spacing/M3: 22 ...
    fail rules/Corner_Spacing/M4: 2 ...
    fail rules/Lef58EolKeepOut/M5: 3 ...
    fail rules/Lef58SpacingEndOfLine/M5: 1 ...
    fail rule/M2.S.6: 3 of 'Min. corner-to-corner spacing between two M2 : 20nm'
    fail rule/M3.S.6: 9 of 'Min. corner-to-corner spacing between two M3 : 20nm'

Of the 34 markers, 32 pair a net that the ECO routed with a net that it held (a
comparison of each net's wiring in ``8_finish.def`` and ``9_eco_final.def``). The
ECO's router had reported 0 violations: it keeps the held wiring as fixed special
shapes, but does not check corner spacing and end-of-line rules against them, so its
new wires ran too close to held ones. The other two markers pair
``u_hist.stage3_sum[42]`` with ``net13856`` and ``net13989`` on M3; neither net was
touched, so they come from the main route, and release 1.0's layout has them too. Run
09's sign-off, an earlier version of the command, had passed its routing check with 6
items; this version judges 10.

The record run (``--record``, from a second clean clone of ``b0e394b`` on the same
build, 38 min 38 s, 17.4 GB peak) failed the same two checks and wrote its figures;
that ``runs/signoff.csv`` was not kept, since its build did not pass.

3 Run 11a: the project's own checks
-----------------------------------

The target ran the own checks after its sign-off line, and every one passed: scan
shift (16 chains, 20,101 flops, 381 s), the X check, the project checks (123,875
placed cells, 1.004 times the plan; SLVT 5.3%), the loop report, the margins, the
Liberty check and the trial top, each with its bad-input test caught.

The margins were also checked on the finish database, before the ECO (``make margins
FINAL_STAGE=8_finish``), which is release 1.0's routed layout without its one Vt
swap. Worst over both modes:

.. table:: Block margins before and after the ECO (run 11a)

   ==========================  =====================  ===================  ==========
   Margin (Specification       Before the ECO         After the ECO        Bar
   section 9.1)                (``8_finish``)         (``9_eco_final``)
   ==========================  =====================  ===================  ==========
   SRAM input hold, FF         +1.7 ps; 21 of 1,034   +12.0 ps; 0 under    +10 ps
                               timed pins under       (``u_sample_ram0``
                               10 ps                  ``wd_in[227]``)
   SRAM input hold, TT         +28.2 ps               +34.8 ps             +10 ps
   Slew, SS                    319.1 ps; 4 pins       291.3 ps; 0 over     304 ps
                               over 304 ps
   Setup, SS                   -3.0 ps (flow SDC)     +19.3 ps             18.9 ps
   Lane loops, SS              +36.7, +27.3, +37.1    +36.7, +27.3, +37.1  26.8 ps
   Histogram loop, SS          +34.4 ps               +34.0 ps             33.7 ps
   ==========================  =====================  ===================  ==========

The bars of setup and the loops are release 1.0's figures less the record's 2%.
The histogram loop lost 0.4 ps to the ECO and stays above its bar. The smallest hold
slack of the block at FF is +3.6 ps, on a path that ends at no SRAM.

``make liberty-check`` passed: every port's setup, hold and earliest and latest
clock-to-output at SS and FF is within 0.3 ps of the block's own timing with the
block's derates (largest difference -0.3 ps, ``pt_out[0]``, latest clock-to-output at
SS). ``make trial-top`` passed: 487 signal nets routed from top ports to the
abstract's pins with 0 violations and 0 open nets (4,122.9 um), and all 24 M9 supply
pin shapes under a top strap of their own net, ``check_power_grid`` passing on
``VDD`` and ``VSS``.

4 The ECO route corrected
-------------------------

A route with every other net ordinary and no held wiring, on run 11a's ECO placement,
stopped 40% into its first iteration with the failure of release 1.0's ECO::

    [ERROR DRT-1231] Pin u_stitch.g_queue\[0\].u_queue.entry\[22\]\[33\]$_DFFE_PP_/SE does not have access point

although the pin access catalog had been cleared, so held wiring stays. The router's
own rule checker (``drt::check_drc``) on the ECO's final database, over two regions
round the ECO's nets, found the sign-off's corner-spacing markers of those regions;
over the whole die it ran out of the machine's 48 GB.

``152b686`` routes in passes. After each pass the routed nets' regions, each net's
wiring 2 um larger and merged where they overlap, are checked with every net
ordinary; both nets of each marker between two nets that touches a routed net are
routed again in the next pass, with the rest held and the held nets' guides put back
for them. At most three passes run, and markers left are reported, not hidden: the
sign-off's routing check judges the layout. The nets that the sign-off named in run
11a (``flow/eco_route_nets.txt``, written by ``scripts/eco_nets_from_signoff.py``,
which fails on a line that it cannot parse) are routed in the first pass too, which
takes in the main route's two markers.

5 Run 11b: the route in passes
------------------------------

``make picture views THREADS=14`` at ``152b686`` in run 11a's clone remade the ECO
route, the final database, the GDS, the picture and the views. The route took one
pass (7 min 55 s, 18.6 GB peak): 197 nets routed (98 changed, 46 named by the
sign-off, 53 over ECO cells), 122,851 held, 0 router violations, and its check after
the pass found no marker in four regions. The final stage gave setup +19.3 ps at SS.
The four Liberty models changed with the new wires and were committed with the
picture as ``5a266de``; the abstract LEF did not change.

The release sign-off at ``5a266de`` and a record run were started side by side on
that build at 19:25. The release run was killed at 531 s (``Killed``, signal 9,
after frozen 5 of 5 and mutants had passed), and the target went on to its own
checks, which were stopped. The record run passed every check that it reached to
``sdc`` but the DRC deck, which failed on 2 corner-to-corner markers on M3, at
(32.17, 76.94) and (40.20, 74.19) um, and was stopped before its routing check.

The check inside the ECO's session had found none of them. ``drt::check_drc`` in a
session of its own over the regions of the 162 nets whose wiring differs from the
finish stage's found four corner-spacing markers between pairs of them, the two above
among them. Inside the ECO's session the checker seems to read the router's own copy
of the design, in which the held nets are still special, so it is blind in the same
way as the route; this was not examined further. The pass check therefore stands in
the script but did not catch a marker in any run.

6 Runs 11c and 11d
------------------

Run 11c (``230fff6``) added the nets of those four markers to the first pass: 201
nets routed, 0 router violations. The checker in a session of its own, over the
regions of the 160 nets whose wiring differs from the finish stage's, then found one
corner-spacing marker, between ``_003115_`` and ``_018372_``; its views were not
finished. Run 11d (``4b63e7f``) adds ``_018372_``.

Run 11d's route: 202 nets routed (98 changed, 52 from the list, 52 over ECO cells),
122,846 held, 0 router violations, 7 min 35 s at 19.48 GB peak; setup +19.3 ps at SS
in the final stage. The checker in a session of its own over the regions of the 159
nets whose wiring differs from the finish stage's found no marker between two of
them. The four Liberty models and the picture that run 11d wrote were committed as
``edd8ecd`` (the abstract LEF is unchanged), and ``make signoff THREADS=14
SIGNOFF_ARGS=--release`` at ``edd8ecd`` started at 20:35 on that build, alone on the
machine, since two sign-off runs side by side had lost one to the kernel in run 11b.
No record run was made on this build, so ``runs/signoff.csv`` stays run 08's.

The sign-off line, ``signoff run signoff/msd.toml -D final=9_eco_final --release``,
gave after 1,642 s::

    SIGNOFF PASS msd: 31 passed; not applicable: antenna, levels, faults

with rebuilt (5 of 5), frozen (5 of 5), routing (6 of 6), DRC (3 of 3), slack (42 of
42), electrical, clocks, gate simulation (24 of 24), rtl, equivalence, LVS, bench,
coverage, mutants, power, IR, goals and the record (25 of 25) passing. The target
then ran the own checks; they were still running when this record was written, and
their figures above are run 11a's.
