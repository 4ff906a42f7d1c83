.. ============================================================================
.. 05_first_signoff.rst    First full sign-off run on the routed layout
.. ============================================================================

Run 05: first full sign-off run
===============================

``signoff run signoff/msd.toml --record`` ran on the routed database and GDS of run
04 (``build/flow/8_finish.odb`` and ``.gds``), in both modes and at the SS, TT and FF
corners, in 58 minutes. Its verdict::

    SIGNOFF FAIL msd (not signed off): 21 passed; failed: gatesim, rtl, power, ir,
    slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels,
    faults, record

It wrote its 17 main figures to ``runs/signoff.csv``.

.. table:: Checks of run 05

   ===========  ======  ========================================================
   Check        Result  Figures and notes
   ===========  ======  ========================================================
   lock         pass
   design       pass    14 of 14
   bench        pass    16 of 16, twelve runs
   coverage     pass    98.0% lines, 95.9% branches
   mutants      pass    three survivors, none visible at an output
   size         pass    111,547 synthesized cells
   structure    pass    7 of 7
   crossings    pass    6 of 6
   equiv        pass    final netlist against the synthesized one
   rtl          fail    304 of 21,303 registers differ or have no partner
   gatesim      fail    12 of 24: every run on the final netlist (see below)
   placement    pass    4 of 4
   macros       pass    19 of 19
   grid         pass    7 of 7
   corners      pass    11 of 11
   parasitics   pass    3 of 3
   slack        fail    35 of 42: -2.1 ps setup at one endpoint, -5.3 ps hold
                        at one endpoint
   clocks       fail    15 of 16: port skew 53 ps against 44.45 ps
   electrical   fail    7 of 13: 5.0 ns slew on the reset synchronizer's ties
   sdc          pass    21 of 21
   constrained  pass    19 of 19
   exceptions   pass    3 of 3
   drc          pass    3 of 3, on 89 of 442 windows; 51,070 markers in rules
                        that stock blocks break are not judged
   lvs          pass    7 of 7
   routing      pass    6 of 6; 660,806 um of signal wire
   goals        pass    lane rate 1.0004 against at least 0.995
   power, ir    error   the workload failed on the final netlist, as gatesim
   ===========  ======  ========================================================

The gate simulation of the final netlist failed every run, for example::

    BENCH FAIL: regions: TRACK read 18 while tracks 0 to 0 had started

while the synthesized netlist passed every run. The power and IR drop checks
simulate the same workload on the final netlist, so they could not run either. The bench drove its inputs with
non-blocking assignments at the clock edge. In a zero-delay simulation of the routed
netlist, the flops sit behind clock buffers that switch later in the same time step,
so they took the new input values one cycle early, and the sample input counted a
track on most beats. The bench now delays every input by 50 ps after its launching
edge. ``signoff run --only gatesim`` then passed 24 of 24 on the same layout
(``build/signoff_gatesim``), and the RTL bench still passes.

With the fixed bench, ``signoff run --only power,ir`` on the same layout
(``build/signoff_power``) passed every power item and measured a static drop of
0.83% on VDD and 0.77% on VSS, against 2%. Both figures are estimates, because the
SRAM macros have typical-only views and their power is the 2 mW a macro that the
specification states. That run also flagged the pending row for power, which had
been listed before the fix, and the row is gone.

The rtl check compares the final netlist with the RTL register by register. Its
differences lie in registers that synthesis merged, removed or re-encoded (the region
builder's prefetch queue, constant bits of the survivor rows, the lane feed's
counters) and in the registers whose next state reads them. The gate simulations
and the equivalence of the final netlist with the synthesized one both pass, so the
next step is a synthesis that keeps these registers as the RTL has them.

The remaining misses are single endpoints: the histogram loop at -2.1 ps, the hold of
the first flop of scan chain 0 behind ``scan_in[0]`` at -5.3 ps, the tail register
of scan chain 14 on a late clock leaf beside a histogram macro (53 ps from the mean
of the port registers), and the tie cell that holds both pins of the core reset
synchronizer's flops. Each is listed in ``signoff/pending`` with the fix planned for
the scripted ECO stage (``make eco``).

The project's own checks on the same database:

.. table:: Own checks of run 05

   ========================  ======  ==============================================
   Check                     Result  Figures
   ========================  ======  ==============================================
   X check                   pass    dl_valid, rp_ack, rp_rdata known after reset
   scan shift                pass    16 chains, 20,337 scan flops, each chain
                                     shifted in Icarus (713 s)
   project checks            fail    123,350 placed cells, 2.57 times the estimate;
                                     SLVT 5.1%; aspect 1.592; flat
   loop report, SS           -       lanes +44.9, +33.1, +36.6 ps; histogram -2.1 ps
   loop report, FF           -       lanes +425.5, +421.7, +424.1 ps; histogram
                                     +274.1 ps; every hold slack positive
   ========================  ======  ==============================================
