.. ============================================================================
.. 06_closure.rst    Closure run on the corrected outline
.. ============================================================================

Run 06: closure run on the corrected outline
============================================

Run 06 is ``make signoff THREADS=14 SIGNOFF_ARGS=--record`` from an empty flow
folder: synthesis, the flow to the finish stage, the scripted ECO, GDS and the
sign-off run, then the project's own checks. The ECO failed (section 3), so the
views, GDS and sign-off were made from the finish stage by ``make -j3 signoff
FINAL_STAGE=8_finish`` at commit ``4ac66b7``. Detailed routing ran at the pinned 12
threads. It carries every fix that the misses of run 05 called for.

1 Changes and their causes
--------------------------

.. table:: Fixes in run 06

   ==================  ====================================  =============================================
   Miss of run 05      Cause read from the reports           Fix
   ==================  ====================================  =============================================
   Outline             The aspect was taken at the core,     ``derive_outline.tcl`` solves for the die
                       then the core was rounded: die        aspect on the site and row grid at the
                       aspect 1.584                          frozen core area (die 255.312 x 159.570 um)
   Setup, histogram    ``stage2_sum`` fanned out to          The wrappers take their write port from the
   loop (-2.1 ps)      ``stage3_sum`` and the write data     stage-3 registers, so the loop ends at
                       registers of all four wrappers,       ``stage3_sum`` only (4 x 72 registers fewer)
                       one beside each macro
   Hold at             Routing took 17.8 ps of hold slack    The flow repairs input hold against
   ``scan_in[0]``      from the input path after the         arrivals 20 ps ahead of the budget; the ECO
   (-5.3 ps)           global-route repair (+10.0 ps to      repairs hold again on extracted parasitics
                       -7.8 ps at the finish stage)
   Port register       Chain 14 ended on an SRAM wrapper     No chain starts or ends on an SRAM wrapper
   skew (53 ps)        register on a late leaf beside a      register; the ECO moves an end that the
                       histogram macro                       tree leaves over 30 ps off the mean
   Slew (5.0 ns)       Synthesis leaves one tie cell of      ``repair_tie_fanout`` gives each constant pin
                       each kind, whose net crossed the      its own tie cell beside it (264 ties)
                       die to the reset synchroniser
   Register            Synthesis merged duplicate and        ``-nofsm``, and RTL without constant or
   comparison          constant registers and re-encoded     duplicate registers (region builder, lane
   (304 registers)     the lane feed's state                 feed, survivor rows, decoder)
   ==================  ====================================  =============================================

The trial ``signoff run --only rtl -D final=2_floorplan`` on this run's floorplan
netlist passed every item of the register comparison in 1,137 s.

2 Stages
--------

.. table:: Stages of run 06

   ==============  =========  =========  =========  ========  ========  ==========
   Stage           Setup WNS  Setup TNS  Hold WNS   Overflow  Routing   Time
                   SS (ps)    SS (ns)    FF (ps)              markers   (min)
   ==============  =========  =========  =========  ========  ========  ==========
   synthesis       -          -          -          -         -         3
   placement       -55.8      -4.18      -20.7      -         -         16
   clock tree      +0.6       0          -0.1       -         -         13
   global route    -3.0       -0.023     +9.7       0         -         34
   ==============  =========  =========  =========  ========  ========  ==========

Synthesis gave 112,703 cells and 20,408 flops. The placement stage runs no timing
repair. Its worst loop is the histogram loop at -15.6 ps, against -107.2 ps in run
04, and the lane metric loops are at +85.2 ps or better. The clock tree stage
inserted 1,336 hold buffers and global route 455 more.

The built tree spreads the registers of ``clk`` from 359.5 to 422.9 ps at SS (mean
390.8 ps) after the clock tree stage, against 367.0 to 464.5 ps in run 04, because
the write registers beside the histogram macros are gone. The own clock report
(``5_cts_clocks.txt``) puts every port register within 28.8 ps of the register mean
at SS and 13.9 ps at FF, against 74.2 ps at SS in run 04.

The worst path after global route is in the bucket sort (``u_bucket.list_valid`` to
``u_bucket.list_head``, -3.0 ps), a priority select with a fanout tree.
Detailed routing at 12 threads took 95 minutes and eight iterations to 0 router
violations, and peaked at 41.3 GB by the router's count (42.3 GB resident by
``/usr/bin/time``), as much as run 04 at 14 threads::

    [INFO DRT-0199]   Number of violations = 31398.    (iteration 0)
    [INFO DRT-0199]   Number of violations = 3646.     (iteration 1)
    [INFO DRT-0199]   Number of violations = 2373.     (iteration 2)
    [INFO DRT-0199]   Number of violations = 0.        (last iteration)

The finish stage, with extracted parasitics, met setup at SS by +11.1 ps and hold
at FF by +2.9 ps in the flow's own constraints, and every port register was within
29.3 ps of its clock's register mean. Its electrical report showed six pins over the
320 ps slew limit, on the tails of chains 0 to 2 (``u_bucket.u_dl.dl_data``), whose
outputs drive both their defect list port buffer and now the scan output's, for
example::

    output14291/A                         320.00  421.00 -101.00 (VIOLATED)
    u_bucket.u_dl.dl_data[18]$_DFFE_PP_/QN  320.00  390.16  -70.16 (VIOLATED)

3 ECO
-----

The ECO stage had only timing repair, so the first ECO was stopped and
``repair_design`` added ahead of it, on the extracted wires. The second ECO was
killed for memory (``Out of memory: Killed process ... openroad.bin``, 43.4 GB
resident) in the first iteration of its route, because a CI run had been started
beside it. The ECO's route of a few hundred nets grows to the size of the full
route, so the ECO was run a third time alone.

The third ECO found no chain end over 30 ps from the mean and moved none. It buffered
the three nets over the slew limit (5 buffers), found no setup violation and
inserted 191 hold buffers, so 196 cells were new or moved and 389 nets were to be
routed again. Its route took two iterations of 15 minutes each over the whole die
(398, then 122 violations) and peaked at 45.0 GB of the machine's 47 GB. The third
iteration stopped on a scan input that a new cell had left without an access point::

    [ERROR DRT-1231] Pin g_lane\[2\].u_lane.u_feed.queued_sum\[9\]$_DFFE_PP_/SI
        does not have access point
    Error: eco.tcl, 118 DRT-1231

There was no time for a fourth ECO inside the run, so the sign-off of run 06 reads
the finish stage (``signoff/msd.toml``, ``final = "8_finish"``), and the six slew
pins of the finish stage stand in ``signoff/pending``. The ECO stays in the flow as
``make eco``. It needs the new cells kept clear of the pins of their neighbours (a
placement padding or blockage around the pins of the cells that it does not move)
and a route limited to the changed nets, which would also bring its memory down.

4 Sign-off
----------

``signoff run signoff/msd.toml -D final=8_finish --record`` (from ``make -j3 signoff
FINAL_STAGE=8_finish``, after the views) ran on the finish stage's database and GDS
in both modes at SS, TT and FF, in 61 minutes::

    SIGNOFF OPEN msd (not signed off): 27 passed; open: electrical; not applicable:
    frozen, antenna, rebuilt, levels, faults, record

It wrote 23 figures to ``runs/signoff.csv``. The only open check is the slew of nine
pins (up to 421 ps against 320 ps, ``output14291/A``) on the chain tails, listed in
``signoff/pending``.

.. table:: Misses of run 05 against run 06

   ======================  ==============================  ==================================
   Check                   Run 05                          Run 06
   ======================  ==============================  ==================================
   slack                   -2.1 ps setup, -5.3 ps hold     42 of 42; +11.1 ps setup, +2.9 ps
                                                           hold
   clocks                  port skew 53 ps (44.45 ps)      16 of 16; port skew 26.1 ps at SS
   electrical              5.0 ns on the reset tie pins    9 pins up to 421 ps (open)
   rtl                     304 registers                   7 of 7
   gatesim                 failed (bench race)             24 of 24
   power                   failed (bench race)             4 of 4; 68.75 mW at TT (estimate)
   ir                      failed (bench race)             VDD 0.78%, VSS 0.70% (estimates)
   ======================  ==============================  ==================================

Every other check passed as in run 05: lock, design (14 of 14), bench (16 of 16),
coverage (98.3% lines, 96.0% branches), mutants (two survivors), size, structure,
crossings, equiv, placement, macros, grid, corners, parasitics, sdc, constrained,
exceptions, drc (258 rules on 84 windows), lvs, routing (671,868 um of signal wire)
and goals (lane rate 1.0000, die 40,740 um2). The views of the finish stage were then
committed, and ``signoff run --only rebuilt`` passed 3 of 3.

5 The project's own checks
--------------------------

.. table:: Own checks of run 06

   ========================  ======  ==============================================
   Check                     Result  Figures
   ========================  ======  ==============================================
   project checks            fail    placed 125,453 cells, 1.017 times the plan;
                                     SLVT 7.9%; die aspect 1.6000; flat; stream
                                     rate 2.8011 against at least 2.8137 (open)
   loop report, SS           -       lanes +68.2, +53.5, +61.5 ps; histogram
                                     +11.1 ps
   loop report, FF           -       lanes +418.0, +417.8, +429.9 ps; histogram
                                     +245.0 ps; every hold slack positive
   Liberty check             fail    earliest clock-to-output up to 18.8 ps later
                                     in the model; ``smp_valid`` setup 40 ps
                                     pessimistic (open)
   views check               pass    LEF 255.312 x 159.570 um, pins on their edges
   scan shift                pass    16 chains, 20,404 scan flops, each shifted in
                                     Icarus (742 s)
   X check                   pass    dl_valid, rp_ack, rp_rdata known after reset,
                                     on the synthesized netlist
   ========================  ======  ==============================================

The X check simulated the synthesized netlist only. Its RTL simulation did not
compile in Icarus, which does not read the named assignment pattern of a struct in
``msd_decoder.sv`` (line 468), so the RTL was not checked for unknowns. The
project checks stopped ``make own-checks``, so its bad-input tests did not run there.
``tests/project_checks_bad_input.sh`` was then run by hand on the same database and
caught all three faults (every cell in SLVT, a die 2.592 um wider at aspect 1.6162,
a plan of a tenth of the size). The bad-input tests of the scan shift and the X
check were not run on run 06.
