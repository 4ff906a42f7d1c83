.. ============================================================================
.. 12_release.rst    Release 1.1 rebuilt from an empty build folder
.. ============================================================================

Run 12: release 1.1 from an empty build folder
==============================================

Run 12 rebuilt release 1.1 in one pass, from synthesis through the ECO to the GDS, the
picture, the views, the sign-off and the project's own checks, in a clean checkout of
``ec11190`` with an empty build folder, on a machine whose earlier build folders were
gone. ``ec11190`` differs from ``edd8ecd``, the commit of run 11d, only in documents
(README, integration notes, design review record and run records), so every file
that the build and the sign-off read is run 11d's. Run 11 (record
``11_release.rst``) reached a passing sign-off only after routing the ECO three times
more on run 11a's build; run 12 shows that the committed flow reaches it from an
empty folder without help. A record run of its own on the same build then wrote
``runs/signoff.csv``.

1 Build
-------

``make signoff THREADS=14 SIGNOFF_ARGS=--release`` started at 21:46 and ended at
02:50 (5 h 04 min; ``time`` gave 303 min 58 s, and the target exited without error).
This machine took about twice run 11a's time in most stages (detailed routing 73
minutes against 37), though synthesis took the same 2 minutes.

.. table:: Stages of run 12

   ==============  =========  =========  ========  ========  ==========
   Stage           Setup WNS  Hold WNS   Overflow  Routing   Time
                   SS (ps)    FF (ps)              markers   (min)
   ==============  =========  =========  ========  ========  ==========
   synthesis       -          -          -         -         2
   floorplan to    -          -          -         -         14
   placement
   clock tree      +0.2       +0.5       -         -         12
   global route    -1.0       +1.0       0         -         33
   detailed route  -          -          -         0         73
   finish          -3.0       -5.6       -         -         7
   ECO placement   +19.3      -          -         -         8
   ECO route       -          -          -         0         15
   ECO, extracted  +19.3      -5.6       -         -         5
   GDS, picture,   -          -          -         -         16
   views
   ==============  =========  =========  ========  ========  ==========

Every stage figure equals run 11a's up to the finish stage and run 11d's after it.
Detailed routing at 12 threads took 1 h 13 min 13 s to 0 router violations and peaked
at 41.57 GB. The FF hold figures of the flow's stages time the flow's SDC, whose
input hold carries a 20 ps allowance, so they are not sign-off's.

The ECO (``build/flow/reports/9_eco_placed_summary.txt`` and ``9_eco_route.txt``):

.. table:: ECO of run 12

   ===========================  =========================================
   Quantity                     Value
   ===========================  =========================================
   cells inserted               49 (47 hold buffers, 2 slew buffers)
   cells resized                0
   Vt swaps                     1
   nets changed by the ECO      98
   nets routed                  202 (98 changed, 52 from
                                ``flow/eco_route_nets.txt``, 52 with
                                wires over an ECO cell)
   nets held                    122,846
   router violations            0
   passes                       1 (the check after it: 4 regions, 0
                                markers)
   ECO placement                8 min 25 s, 5.17 GB peak
   ECO route                    15 min 29 s, 19.40 GB peak
   ===========================  =========================================

The four Liberty models, the abstract LEF and the layout picture that run 12 wrote
equal the committed ones (``views/``, ``runs/msd_layout.png``) byte for byte, and
so they equal run 11d's.

2 Sign-off
----------

The target's sign-off line, ``signoff run signoff/msd.toml -D final=9_eco_final
--release``, gave after 2,922 s (48 min 42 s)::

    SIGNOFF PASS msd: 31 passed; not applicable: antenna, levels, faults

Every check of the configuration passed; none is pending. From its report
(``build/signoff/msd/report.json``):

.. table:: Sign-off of run 12

   ===========  ========  ==========================================================
   Check        Items     Figures
   ===========  ========  ==========================================================
   rebuilt      5 of 5    the committed abstract LEF and four Liberty models equal
                          those that the build wrote
   frozen       5 of 5    logic, placement, pins, pin order and outline unchanged
                          against ``7_droute.odb``: 49 cells added (the ECO's
                          ``eco_*`` cells), 0 removed, 1 resized (the Vt swap), 0
                          moved, 158 nets with changed wiring
   routing      6 of 6    0 violations, 0 shorts, 0 of 123,112 signal nets open;
                          661,904 um of wire
   drc          3 of 3    258 rules on 84 of the die's 416 windows, 0 judged
                          markers; the GDS holds every wire and cell of the database
   lvs          7 of 7    metal traced, 0 shorts, 0 of 123,114 nets open (the kit has
                          no LVS deck)
   slack        42 of 42  setup +19.3 ps (SS, ``func``, into ``u_stitch.record[6]``),
                          hold +3.6 ps (FF, into a scan input of ``u_passthru``)
   electrical   13 of 13  slew 291.3 ps worst at SS (limit 320), capacitance 12.11 fF
                          (limit 23.04)
   clocks       16 of 16  port register skew 15.0 ps at SS (limit 44.45), clock slew
                          30.3 ps
   ir           2 of 2    VDD 0.89%, VSS 0.75% (limit 2%)
   power        4 of 4    67.27 mW at TT on the workload run
   rtl          7 of 7    19 of 20,343 registers rest on 20,000 random cycles
   gatesim      24 of 24
   bench        16 of 16  lane rate 1.0000, stream rate 2.8232
   coverage     3 of 3    lines 98.4%, branches 96.2%
   mutants      2 of 2    28 of 30 and 20 of 20 caught
   record       25 of 25  against run 08's figures, the committed ``runs/signoff.csv``
                          of ``ec11190``
   ===========  ========  ==========================================================

The other checks (lock, size, structure, design, equiv, placement, grid, crossings,
parasitics, corners, macros, exceptions, constrained, sdc and goals) passed too;
antenna (the kit has no antenna rules), levels (no hardened block) and faults (none
listed) were not applicable. The frozen check counts 158 nets whose wiring differs
from ``7_droute.odb``'s, where the ECO's report counts 202 nets routed; the difference
was not examined.

3 The project's own checks
--------------------------

After its sign-off line the target ran ``make -k own-checks loops margins
liberty-check trial-top``, beside the record run (section 4). Every one passed, and
each bad-input test was caught:

.. table:: Own checks of run 12

   ==================  =========================================================
   Check               Result
   ==================  =========================================================
   scan shift          16 chains, 20,101 scan flops, every chain shifts its
                       pattern out (Icarus on the final netlist, 974 s); the
                       cut chain and the stuck enable are caught
   X check             ``dl_valid``, ``rp_ack`` and ``rp_rdata`` free of X after
                       reset (51 s); a netlist with ``dl_valid``'s reset
                       gate tied to its released value is caught
   project checks      123,875 placed cells, 1.004 times the plan; SLVT 5.3%;
                       die aspect 1.6000; stream rate 2.8232; the bad figures
                       are caught
   loops               lane loops +36.7, +27.3, +37.1 ps and the histogram loop
                       +34.3 ps at SS; hold +8.4 ps or more at FF
   margins             SRAM input hold +12.0 ps at FF (``u_sample_ram0``
                       ``wd_in[241]``) and +34.8 ps at TT, 0 pins under +10 ps;
                       slew 291.3 ps at SS, 0 pins over 304 ps; setup +19.3 ps;
                       bars that the layout cannot meet are caught
   Liberty check       every port's setup, hold and earliest and latest
                       clock-to-output within 0.3 ps at SS and FF (largest -0.3
                       ps, ``pt_out[54]``, latest at SS); the six bad models are
                       caught
   trial top           487 signal nets routed from top ports to the abstract's
                       pins with 0 violations and 0 open nets (4,122.9 um); 24 of 24 M9
                       supply pin shapes under a top strap of their own net,
                       ``check_power_grid`` passing on ``VDD`` and ``VSS``; the
                       abstract with pins cleared by one pitch is caught
                       (DRT-0073)
   ==================  =========================================================

The margins were taken in both modes at SS, TT and FF; the table gives the worst.
The histogram loop's +34.3 ps is 0.1 ps under release 1.0's +34.4 ps and above its
bar of 33.7 ps (release 1.0's figure less the record's 2%); run 11a, before the
last ECO routes, had +34.0 ps.

4 Record run
------------

When the release sign-off line had printed its verdict (01:42), ``signoff run
signoff/msd.toml -D final=9_eco_final --record --out build/signoff_record`` started on
the same build in the same checkout, beside the target's own checks but with no
other sign-off run (in run 11b two sign-off runs side by side had lost one to the
kernel). It took 49 min 57 s and gave::

    SIGNOFF PASS msd: 30 passed; not applicable: antenna, levels, faults, record

with the record not applicable, since a record run writes its figures rather than
comparing them: 23 figures went to ``runs/signoff.csv``, which is committed with this
record. Against run 08's figures, four changed: cell area 16,896.1 to 16,899.6 um2 (the
ECO's 49 cells), hold slack +1.7 to +3.6 ps, power 67.2671 to 67.267 mW and wire
length 661,878 to 661,904 um; setup slack (+19.3 ps), the bench's figures, the
synthesized cell count and the die and core areas did not.

5 CI
----

CI passed on ``ec11190`` in 567 s. After ``aa4551c`` (this record and the rewritten
``runs/signoff.csv``) was committed, ``.ci/run`` in a clean clone of it, with an empty
HOME and an otherwise empty environment, ran alone on run 12's machine and passed in
17 min 45 s: ``ci: 5 passed, 0 failed``.
