.. ============================================================================
.. 08_closure.rst    Closure run of the spare-block store, with a Vt-only ECO
.. ============================================================================

Run 08: closure run of the spare-block store, with a Vt-only ECO
================================================================

Run 08 repeats run 07, whose build folder was lost. It is ``make signoff THREADS=14
SIGNOFF_ARGS=--record`` in a clean clone of commit ``01c2a52`` with an empty build
folder. Synthesis to the finish stage ran once from that commit. The ECO stage
failed six times (section 2). After each failure but one, which the stage retried
by itself, the ECO's scripts changed, the clone was brought to the new commit, and
``make signoff`` started again, which remade only the ECO stage and what follows it, because every earlier stage's inputs kept their
content. The RTL, constraints and settings are those of run 07.

1 Stages
--------

.. table:: Stages of run 08

   ==============  =========  =========  =========  ========  ========  ==========
   Stage           Setup WNS  Setup TNS  Hold WNS   Overflow  Routing   Time
                   SS (ps)    SS (ns)    FF (ps)              markers   (min)
   ==============  =========  =========  =========  ========  ========  ==========
   synthesis       -          -          -          -         -         3
   floorplan to    -90.1      -21.52     -20.7      -         -         10
   placement
   clock tree      +0.2       0          +0.5       -         -         11
   global route    -1.0       -0.001     +1.0       0         -         26
   detailed route  -          -          -          -         0         109
   finish          -3.0       -0.003     -5.6       -         -         2
   ==============  =========  =========  =========  ========  ========  ==========

Times are wall minutes from the databases' dates. Every figure up to the ECO equals
run 07's: synthesis gave 111,371 cells and 20,105 flops with 10.6% SLVT, the placed
loops were +29.8 ps (histogram) and +66.2, +30.0 and +70.5 ps (lanes 0 to 2), and
``repair_design`` with the 20% margins inserted 38 buffers in 18 nets at placement.
The clock tree stage inserted 5,769 hold buffers, and global route 335 more, after
repairing 8 nets for slew and capacitance. Global route began at -53.6 ps and ended
at -1.0 ps with no overflow; its busiest layer was M2 at 44.2% of its tracks.

Detailed routing at 12 threads took 1 h 49 min and seven iterations to 0 router
violations, and peaked at 41.75 GB resident (``/usr/bin/time``)::

    [INFO DRT-0199]   Number of violations = 30328.    (iteration 0)
    [INFO DRT-0199]   Number of violations = 3483.     (iteration 1)
    [INFO DRT-0199]   Number of violations = 0.        (last iteration)

The finish stage, extracted, read -3.0 ps of setup at SS into ``u_regs.rdata_q[6]``
and -5.6 ps of hold at FF from ``scan_in[14]`` into ``u_passthru.stage1_q[0]``, under
the flow's input allowance of 20 ps; the next hold endpoint was an address of a
histogram macro at +1.7 ps. Its electrical report was empty, and every port register
of ``clk`` was within 19.1 ps of the register mean at SS (``8_finish_clocks.txt``),
against the limit of 44.45 ps.

2 ECO
-----

.. table:: Tries of the ECO stage

   ===  =========================================  ============================================  ===========
   Try  ECO                                        Result                                        Change after
   ===  =========================================  ============================================  ===========
   1    1 Vt swap, 2 hold buffers (2 ps margin     route stopped after 9 min: DRT-1231 on        ``45a6ba4``,
        on the flow's constraints), 9 nets         ``u_stitch.g_queue[0]...entry[22][33]/SE``    ``dcc2c70``
   2    as 1, plus the 4 signal nets of that       route stopped: DRT-1231 on two more           (retry)
        pin's flop (13 nets)                       scan-enable pins, on other nets
   3    as 2, 21 nets                              route stopped: DRT-1231 on a fourth           ``e90b1f7``
                                                   scan-enable pin; stopped by hand
   4    hold against sign-off's budgets with no    ``ODB-0232``: the four nets of the            ``54d26c5``
        margin: 1 Vt swap, no hold buffer          swapped cell lost their wires
   5    as 4, without the incremental global       signal 11 in the global router's              ``730330e``
        route                                      callback of the Vt swap
   6    as 4, global route opened, never ended     ``ODB-0232`` again: the swap itself takes     ``51199dd``
                                                   the wires
   7    the Vt swap made by odb in a session of    see below                                     -
        its own (``eco_apply.tcl``)
   ===  =========================================  ============================================  ===========

Each DRT-1231 named a scan-enable pin (``SE``) of a flop whose nets the ECO had not
touched, at x = 31, 175 and 211 um, far from the changed cells: the route of the
ECO passes over the whole die and finds the pin access of untouched cells anew.
Three tries did not converge, so the ECO was changed at its cause instead. The
flow's hold allowance of 20 ps at the inputs covers the change from estimated to
routed wires; on extracted wires the ECO now times the budget that sign-off times,
where ``scan_in[14]`` reads +14.4 ps. The hold margin of the ECO is 0, since each
inserted cell costs a route over the whole die, so the histogram address at +1.7 ps
keeps its slack. What remains is one Vt swap, and the kit's three Vt flavours of a
cell have the same pins and obstructions (their LEF macros differ only in the
implant layers), so the swap needs no route. The route of the ECO is kept for
``ECO_ROUTE=1``.

The seventh try changed ``_136381_`` from ``AO21x1_ASAP7_75t_R`` to
``AO21x1_ASAP7_75t_SL`` and kept every wire. The ECO's final stage, extracted again,
read +19.3 ps of setup at SS, and -5.6 ps of hold at FF in the flow's own constraints,
the ``scan_in[14]`` path that sign-off's budget puts at +14.4 ps. Its electrical
report was empty.

3 Sign-off
----------

``make signoff`` built the GDS, the picture and the views of the ECO's final stage,
and its sign-off run read them at commit ``51199dd``, where the views of run 06 stood
in ``views/``. Its rebuilt check therefore failed as pending on both Liberty models
(the LEF was equal), and the run was stopped. The views of run 08 were committed
with the pending row removed (``c50bbff``), the clone was brought to that commit, and
``make signoff THREADS=14 SIGNOFF_ARGS=--record`` ran again, which remade nothing
before the sign-off run. That run took about 60 minutes in both modes at SS, TT and FF::

    SIGNOFF PASS msd: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The lock check is not applicable in the clone, which has no locked files beside it;
``make ci`` runs it in the project. The run wrote 23 figures to ``runs/signoff.csv``.

.. table:: Sign-off figures of run 08

   =====================  ======================================================
   Check                  Figure
   =====================  ======================================================
   slack                  42 of 42; setup +19.3 ps (SS, ``u_stitch.record[6]``);
                          hold +1.7 ps (FF, ``u_hist.u_hist_ram1b`` read address
                          6), +7.6 ps at TT, +15.6 ps at SS
   clocks                 16 of 16; port register skew 15.3 ps at SS (limit
                          44.45 ps); clock slew 30.3 ps at TT
   electrical             13 of 13; worst slew 319.1 ps at SS (limit 320 ps), on
                          ``u_hist.u_hist_ram1a.rd_addr_q[4]/D``
   rtl                    7 of 7; 19 of 20,343 registers by 20,000 random cycles
   equiv                  234 of 234 outputs, 20,108 of 20,108 registers
   gatesim                24 of 24
   power                  67.27 mW at TT on the workload run (estimate)
   ir                     VDD 0.89%, VSS 0.75% (estimates)
   drc, lvs               pass; 258 rules on 84 of the 416 windows
   routing                0 opens, 0 shorts, 0 violations; 661,878 um of wire
   bench                  12 of 12 runs; lane rate 1.0000; stream rate 2.8232
                          (plan 2.8182)
   coverage               98.4% lines, 96.2% branches
   mutants                28 of 30 and 20 of 20; two survivors, as in run 06
   goals                  lane rate 1.0000; die 40,740 um2 (at most 40,741)
   rebuilt                3 of 3
   =====================  ======================================================

The worst slew of the run sits 0.9 ps under the limit at SS, at the data pin of a
histogram macro's address register; the path behind it was not read.

4 The project's own checks
--------------------------

``make signoff`` ran the own checks and the loop report after the sign-off run, on
the same database, and every one passed; the target ended without a failure.

.. table:: Own checks of run 08

   ========================  ======  ==============================================
   Check                     Result  Figures
   ========================  ======  ==============================================
   scan shift                pass    16 chains, 20,101 scan flops, each shifted in
                                     Icarus (695 s)
   X check                   pass    on the netlist only (``--skip-rtl``: Icarus
                                     does not read the RTL)
   project checks            pass    placed 123,826 cells, 1.004 times the plan;
                                     SLVT 5.3%; die aspect 1.6000; flat; stream
                                     rate 2.8232 against at least 2.7900
   bad-input tests           pass    a cut chain and a stuck scan enable, a reset
                                     tied to its released value, every cell in
                                     SLVT, a die 2.592 um wider, a tenth of the
                                     plan: each caught
   loop report, SS           pass    lanes +36.7, +27.3, +37.1 ps; histogram
                                     +34.4 ps
   loop report, FF           pass    lanes +411.3, +414.7, +428.5 ps; histogram
                                     +263.8 ps; every hold slack positive (+1.7 ps
                                     at least)
   Liberty check             fail    earliest clock-to-output up to 21.2 ps later
                                     in the model (``scan_out[6]``, SS);
                                     ``smp_valid`` setup 40 ps pessimistic (open)
   ========================  ======  ==============================================

The Liberty check ran after the target, as ``make liberty-check``. The lane metric
loops closed with less margin than in run 06 (+27.3 to +37.1 ps at SS, against +53.5
to +68.2 ps); the requirement asks only that they meet the core clock. CI
(``.ci/run`` with ``env -i`` and an empty HOME) passed on a clean clone of
``a209351`` in 37 minutes, beside the sign-off run.

5 What run 08 does not show
---------------------------

Synthesis to the finish stage ran from an empty build folder; the ECO ran at
``51199dd`` and the sign-off at ``c50bbff``, on the same earlier stages. A single
``make signoff`` from a clean checkout of one commit, with an empty build folder,
has not yet given this verdict. The stages are content-stamped and ran at a pinned
thread count, and every stage of run 08 up to the ECO repeated run 07's figures, so
such a run is expected to repeat run 08; it is the release run that is still to
come.
