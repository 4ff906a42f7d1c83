.. ============================================================================
.. 07_closure.rst    Closure run of the spare-block store, cut off in its ECO
.. ============================================================================

Run 07: closure run of the spare-block store, cut off in its ECO
=================================================================

Run 07 is ``make signoff THREADS=14 SIGNOFF_ARGS=--record`` in a clean clone of
commit ``a68b668`` with an empty build folder. It reached the ECO's detailed route,
and the machine was shut down in the route's first iteration. Its build folder was
lost with the machine, so it has no sign-off, no views and no loop report. The
figures below were read from its stage reports while it ran. Run 08 repeats it from
a clean clone of the same flow and RTL.

1 Changes and their causes
--------------------------

.. table:: Changes since run 06

   ==========================  ========================================  =============================================
   Miss of run 06              Cause read from the reports               Change
   ==========================  ========================================  =============================================
   Slew on chain tails         The chain tails of chains 0 to 2 drive    ``repair_design`` before routing (placement
   (421 ps, nine pins)         a defect list port buffer and a scan      and global route) works 20% inside the slew
                               output buffer 120 um apart: 296 ps on     and capacitance limits
                               estimated wires, 421 ps extracted
   ECO route stopped on        191 hold buffers, most where sign-off's   The ECO repairs hold with a 2 ps margin, gives
   DRT-1231                    hold already passed (10 ps margin),       new and resized cells one free site each
                               one of them beside a scan input that      side, reroutes the signal nets of the cells
                               then had no access point                  beside its changes, and skips the route when
                                                                         nothing changed
   Sustained stream rate       The store sized its blocks without a      Specification section 4.4: (LANES + 1) x W +
   (2.8011, plan 2.8421)       spare, so a block in decode held the      3 <= 128, 31 words a block at three lanes;
                               input back                                ``make bench`` then gave 2.8232 (plan 2.8182)
   ==========================  ========================================  =============================================

2 Stages
--------

.. table:: Stages of run 07

   ==============  =========  =========  =========  ========  ==========
   Stage           Setup WNS  Setup TNS  Hold WNS   Routing   Time
                   SS (ps)    SS (ns)    FF (ps)    markers   (min)
   ==============  =========  =========  =========  ========  ==========
   synthesis       -          -          -          -         4
   placement       -90.1      -21.5      -          -         20
   clock tree      +0.2       0          +0.5       -         19
   global route    -1.0       -          +1.0       -         32
   detailed route  -          -          -          0         99
   finish          -3.0       -          -5.6       -         -
   ==============  =========  =========  =========  ========  ==========

Times are wall minutes; the placement row's runs from the start of the floorplan.
Synthesis gave 111,371 cells and 20,105 flops with 10.6% SLVT. The worst placed path
ran from ``u_dispatch.read_pointer_q`` to ``issue_track_q``; the placed loops were
+29.8 ps for the histogram and +66.2, +30.0 and +70.5 ps for the lanes. The first
``repair_design`` with the 20% margins inserted 38 buffers at placement and repaired
9 slew nets at global route. The clock tree's hold repair grew the area by 2.4%, as
in run 06. Global route started at -53.6 ps and ended at -1.0 ps, with the worst hold
at FF on a path from ``u_hist`` ``stage3_sum`` into a histogram macro (+1.0 ps).
Detailed routing at 12 threads took 1 h 39 min to 0 router violations and peaked at
41.37 GB.

The finish stage read -3.0 ps of setup at SS (``u_regs.access_addr_q[1]`` to
``rdata_q[6]``) and -5.6 ps of hold at FF at ``scan_in[14]`` into
``u_passthru.stage1_q[0]``, under the flow's input minimum of -20 ps, which is 20 ps
harder than sign-off's budget. Its electrical report was empty: the slew repair
before routing removed the misses of run 06 at their cause. Every port register
was within 18.3 ps of its clock's mean after the tree (limit 44.45 ps).

3 ECO
-----

The ECO resized one cell for setup and inserted two hold buffers::

    eco: 3 cells new, moved or resized, 9 nets to reroute (1 of them on the cells beside those)

Its detailed route had started its first iteration when the machine was shut down.
Nothing later in the run took place.
