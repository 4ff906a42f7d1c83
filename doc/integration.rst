.. ============================================================================
.. integration.rst    Placing, connecting and timing msd at the chip top
.. ============================================================================

==========================================
msd Integration Notes
==========================================

1 Block
=======

msd is handed to the chip top as one flat hard macro in ASAP7. It holds nine SRAM
macros and about 123,000 placed cells, runs on the core clock ``clk`` (889 ps) and
the register port clock ``rp_clk`` (5 ns), and has one supply pair, ``VDD`` and
``VSS``. The top places the abstract, connects the pins and the supply straps, times
the block by its Liberty model and stitches its scan chains into the chip's test
access.

The figures in this document come from the routed database of run 09, the release
run of 1.0 (the ECO's final stage, ``build/flow/9_eco_final.odb``), unless a table
or an item names another run. Release 1.1 keeps run 09's layout up to the finish
stage and changes only the ECO, so the figures of the clock tree, the pins and the
supplies stand for it too; the figures that the ECO changes (the models' comparison,
the loops, the margins and the open items) name run 12, the release run of 1.1. The
make targets named in each table print them again from the final database.

2 Outline and pins
==================

2.1 Outline
-----------

The outline is a rectangle 1.6 times as wide as it is tall. The core keeps a margin
of 1.08 um to the die on every side, which holds no cell. An earlier outline of
254.016 x 160.380 um took the aspect of 1.6 at the core, which left the die at
1.584, and is replaced by the one below at the same core area.

.. table:: Outline

   ======  ===========  ===========  ==========  ======
   Item    Width (um)   Height (um)  Area (um2)  Aspect
   ======  ===========  ===========  ==========  ======
   Die     255.312      159.570      40,740      1.600
   Core    253.152      157.410      39,849      1.608
   ======  ===========  ===========  ==========  ======

The abstract is a ``CLASS BLOCK`` macro whose ``SIZE`` equals the die, with the
origin at the die's lower left corner. ``make views`` checks the size against the die
and every pin against its edge and layer (``scripts/views_check.py``).

2.2 Pins
--------

Every signal pin is a 0.24 x 0.024 um shape that touches its edge, on M4 at the west
and east edges and on M5 at the north and south edges. The pass-through pins share
the middle 34% of the north and south edges, and ``pt_in[i]`` lies straight above
``pt_out[i]``. The pin order along each edge is the abstract's.

.. table:: Pins by edge

   ======  =====  =====  ==============================================================
   Edge    Layer  Pins   Ports, from south to north or from west to east
   ======  =====  =====  ==============================================================
   west    M4     48     ``clk``, ``rst_n``, ``smp_data``, ``smp_sync``, ``smp_valid``,
                         ``smp_wedge``, ``scan_en``, ``test_mode``, ``scan_in``
   east    M4     167    ``dl_data``, ``dl_ready``, ``dl_valid``, ``rp_ack``,
                         ``rp_addr``, ``rp_clk``, ``rp_rdata``, ``rp_req``,
                         ``rp_rst_n``, ``rp_wdata``, ``rp_we``, ``scan_out``
   north   M5     136    ``pt_in``
   south   M5     136    ``pt_out``
   ======  =====  =====  ==============================================================

``rp_wdata[31:26]`` have no load inside the block, because no register has a
writable bit above bit 25. The top may tie them or leave them driven.

2.3 Pin access
--------------

The abstract's obstruction on M4 and M5 covers the die, with every signal pin cut
out of it on the pin's own layer. The cut-out keeps 72 nm of clear metal around
the pin, which is the wide-metal spacing of M4 and M5 and more than their 48 nm
track pitch, because a router spaces its wires from an obstruction as from wide
metal. A cut-out of one pitch leaves no access point for the router (DRT-0073).
``make views`` fails when a signal pin lies within that clearance of an obstruction
on its layer.

``make trial-top`` reads the built abstract into a top whose die is 8.64 um larger
than the block on every side, a whole number of every layer's track pitch and of
the row height. Each signal pin gets one top port of its size on the same track at
the facing die edge, and each net is routed by the global and detailed router.
The target fails on a routing violation, an open or unrouted net, a supply pin
shape that is not covered by a strap of its own net, a failed ``check_power_grid``
or a missing report, and writes ``build/flow/reports/trial_top.txt``.

The trial on the abstract from run 09's database gave the figures below; the abstract of release 1.1 is the same file, and the trials of runs 11a and 12 gave the same figures.

.. table:: Trial top on the abstract from run 09's database

   ======================================  ====================
   Quantity                                Value
   ======================================  ====================
   Top die                                 272.592 x 176.850 um
   Signal nets routed                      487
   Routing violations                      0
   Open or unrouted nets                   0
   Signal wire length                      4,122.9 um
   Supply pin shapes covered (M9)          24 of 24
   ``check_power_grid`` on VDD and VSS     passed
   ======================================  ====================

The release 1.0 abstract, whose obstruction covered the pins, also routed in this
top without a violation, so the clearance is kept for routers that do not carve
pins out of an obstruction themselves. The trial approaches every pin straight
along its own track. It does not try a pin from a neighbouring track or a via, and
it places no top cell. The cut-out also opens the neighbouring track on each side
of a pin for 0.312 um into the block, where the block's own wires may run, so the
top must keep other nets out of it. This is not checked against the layout.

3 Supplies
==========

The block's grid has straps on M5 to M9. ``VDD`` and ``VSS`` are pins on M9 only
(``USE POWER`` and ``USE GROUND``), as vertical stripes 1.6 um wide at a pitch of
21.6 um that run from 1.07 um above the south edge to 1.07 um below the north edge.
The abstract lists 12 stripes of each (run 09, ``VSS`` first at x = 2.28 um and
``VDD`` at x = 4.28 um).

The top connects at M9 only. Its vertical M9 straps must lie on the block's stripes,
with the same x positions and width, and cross the block, so that each stripe is
overlapped along its length. M8 is obstructed over the whole block, because the
block's own M8 straps run there, and no top strap or signal may enter it. The
abstract leaves M9 free of obstructions, because the stripes are the only shapes
there.

OpenROAD's ``pdngen`` still cuts a core grid's M9 stripes over the block, because
the block has shapes on M9, and a macro grid for the instance produced no shapes.
The trial top (section 2.3) therefore draws its straps itself. Each ``VDD`` strap
runs from an M8 bar 2 um south of the block to the block's north edge, and each
``VSS`` strap from the block's south edge to an M8 bar 2 um north of it, so that no
strap crosses the other net's bar. The bars carry the top's supply pins at both die
edges, with V8 cuts at the 0.114 um pitch of the block's own grid where they meet
the straps. On the abstract from run 09's database every one of the 24 supply
pin shapes lies wholly under a strap of its own net, and ``check_power_grid``
finds every shape of ``VDD`` and ``VSS`` connected.

The block's own static drop was 0.89% on ``VDD`` and 0.75% on ``VSS`` (run 09),
against 2% of each rail. The rest of each 2% belongs to the top's grid, measured
at the block's M9 pins. Both figures are estimates, because the SRAM power is the
2 mW a macro that the specification states.

4 Keep-outs
===========

The abstract obstructs M1 to M8 over the whole die, so the top routes no signal
across the block and places no cell inside it. The top should keep a halo of
1.08 um free of its own cells along every edge, as the block keeps around its own
macros, so that every pin can be reached on its layer. Signals
inside the block use M2 to M7, and M8 and M9 carry power only.

5 Clocks
========

``clk`` and ``rp_clk`` are asynchronous. Each has its own tree inside the block,
from its pin to every register and SRAM clock pin. The insertion delay below is
the Liberty model's ``min_clock_tree_path`` and ``max_clock_tree_path`` at the rising
edge (no input driver). These two attributes are the only figures in the models
without derate, because ``make views`` rewrites the arcs only. The arcs hold the
derated tree (section 11). The mean is the mean arrival at the registers
from the project's clock report (``build/flow/reports/STAGE_clocks.txt``), which
the port budgets count from. That report times the clock as sign-off does, with the
5% derate (late at SS, early at FF) and the SDC's input driver ahead of the pin, so
at SS its mean lies above the model's largest tree path.

.. table:: Clock insertion delay (run 09)

   ========  ======  ========  ========  ==========================
   Clock     Corner  Min (ps)  Max (ps)  Register mean, derated (ps)
   ========  ======  ========  ========  ==========================
   clk       SS      259       346       356.9
   clk       FF      167       237       190.3
   rp_clk    SS      78        87        105.0
   rp_clk    FF      48        54        53.5
   ========  ======  ========  ========  ==========================

The top must treat each clock pin as a sink whose insertion delay is the block's
mean arrival, and balance its own registers that talk to the block against that
arrival, not against the pin. Each Liberty arc already holds the block's tree, so a
top that balances to the pin instead loses the whole insertion delay from its port
budgets. The source latency up to the pin is the top's, and the models carry none.

6 Port timing
=============

Sign-off times the block against the budgets below (``constraints/msd.sdc``) in both
modes, with 27 ps of setup and 8 ps of hold uncertainty and 5% derates early and
late. Each budget is the delay outside the block, counted from the mean clock
arrival at the block's registers (section 5). An input may change from 0 ps up to
its budget after that edge. An output is valid its budget ahead of the next edge and
holds until that edge. Every input is driven by ``BUFx2_ASAP7_75t_L`` and every
output drives 5 fF.

.. table:: Port budgets in the functional mode

   ========================================  ======  ========  ========
   Ports                                     Clock   Input     Output
   ========================================  ======  ========  ========
   ``smp_valid``, ``smp_data``,              clk     400 ps
   ``smp_wedge``, ``smp_sync``
   ``dl_ready``                              clk     485 ps
   ``dl_valid``, ``dl_data``                 clk               485 ps
   ``pt_in``                                 clk     445 ps
   ``pt_out``                                clk               445 ps
   ``rp_req``, ``rp_we``, ``rp_addr``,       rp_clk  2.0 ns
   ``rp_wdata``
   ``rp_rdata``, ``rp_ack``                  rp_clk            2.0 ns
   ``scan_in[14:0]``                         clk     444.5 ps
   ``scan_out[14:0]``                        clk               444.5 ps
   ``scan_in[15]``                           rp_clk  2.5 ns
   ``scan_out[15]``                          rp_clk            2.5 ns
   ``rst_n``, ``rp_rst_n``                   none    889 ps
   ========================================  ======  ========  ========

In the shift mode every data port has 5 ns of its 10 ns clock. The resets are
bounded to 889 ps from the pin to every flop and have no hold check. ``dl_ready`` is
the only input with logic behind it (the select of the 65 defect list output flops),
so its 485 ps must hold at the top. The top times the block by its pair of Liberty
models with its own clock uncertainty, and applies no derate to the models' arcs,
because they already hold the block's own derates (section 11).

7 Resets
========

``rst_n`` resets the core domain and ``rp_rst_n`` the register port domain, and each
acts on its own domain only. Each is asserted asynchronously and released through
two flops of its own clock (``msd_reset_sync``), so the top needs no synchronizer.
The flops behind the synchronizer have synchronous reset, so a reset takes effect
only at a clock edge.

.. table:: Resets

   ============  =======  ================================================  =================
   Reset         Domain   Effect while asserted                             Hold low for
   ============  =======  ================================================  =================
   ``rst_n``     clk      scan state IDLE, every core unit empty,           2 ``clk`` cycles
                          configuration lost, ``dl_valid`` low
   ``rp_rst_n``  rp_clk   ``rp_ack`` low, requests ignored, an access in    2 ``rp_clk``
                          flight abandoned                                  cycles
   ============  =======  ================================================  =================

Each reset acts on its own domain only. The pass-through keeps running through a
core reset, and a register access pending when the core leaves reset is carried out
once. The core keeps running through a register port reset. The clock must run
while a reset is held.

The first edge after the assertion resets the flops, once the asynchronous clear of
the synchronizer has crossed the reset tree, which is bounded to one core period.
After the release the domain stays in reset for two more edges of its clock. The
Interface specification, section 6, gives the outcome of an access in flight at
either reset. In test mode the reset pins bypass the synchronizers.

8 Clock-domain crossings
========================

The block crosses between ``clk`` and ``rp_clk`` only through the register port's
four-phase handshake. The request and the acknowledge each pass two synchronizer
flops, and the address, write data and read data are held from request to
acknowledge. Each crossing is bounded to 889 ps with the clock latency ignored and
has no hold check. The top must declare the two clocks asynchronous and must not
time paths between them. No port crosses domains inside the block, and every port is
timed against the clock listed in section 6.

9 Test
======

Scan is full, in 16 chains, and every flop outside the reset synchronizers is a scan
flop. Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. The ASAP7 scan flop has
only an inverting output, so the data is inverted at every flop, and a chain of odd
length inverts what it shifts.

.. table:: Scan chains

   ======  ========  =======================================================
   Chain   Clock     Flops
   ======  ========  =======================================================
   0-14    clk       1,351 or 1,352 each, balanced to one flop
   15      rp_clk    125
   ======  ========  =======================================================

The scan stitch of the flow (``flow/scripts/scan_stitch.tcl``) writes each chain's
length and its first and last flop to ``build/flow/reports/scan_chains.txt``, and run
06's final database keeps that order. From release 1.3 on, the clock-tree stage
swaps the end of a chain with a nearby member of the same chain where the end lies
more than 30 ps from its clock's mean arrival (``flow/scripts/scan_reorder.tcl``),
and the ECO changes no scan connection; releases 1.1 and 1.2 made that swap in the
ECO. The final order is always the one in the netlist ``msd.v``. No chain begins or ends on
an SRAM wrapper's register or ends on a synchronizer's first stage. The clock gates
take their test enable from ``scan_en``.

In the shift mode both clocks run at 10 ns and the resets are held inactive.
``scan_en`` and ``test_mode`` are left free in that mode's constraints, so that shift,
capture and the reset bypass are all timed, and each has the shift budget of every
input. In the functional mode both are held at 0. The table below gives what each
enable drives and its budget in the shift mode.

.. table:: Scan and test enables in the shift mode

   =============  ==========================================  ===============================
   Port           Drives                                      Shift mode budget
   =============  ==========================================  ===============================
   ``scan_en``    scan enable of every scan flop, test        input 0 to 5 ns after the mean
                  enable of every clock gate                  arrival of ``clk`` and of
                                                              ``rp_clk``
   ``test_mode``  reset bypass of both synchronizers, and     input 0 to 5 ns after the mean
                  through it the synchronous reset of every   arrival of ``clk`` and of
                  flop                                        ``rp_clk``
   =============  ==========================================  ===============================

Both enables reach registers of both clocks, so each has its budget against both,
and the registers and clock gates of each clock have setup and hold checks against
their own clock's budget. A ``set_max_delay`` of the shift period (10 ns) from the
two ports takes the place of the handshake's bound of one core period where an
enable path crosses from one clock's budget to the other clock's registers. The
Liberty models carry setup and hold arcs of both enables against both clocks
(section 11.1).

10 Views
========

``make views`` writes every view from the final database into ``build/flow/views``.
The 833 ps grade's views (``make views GRADE=833``) go to ``build/flow_833/views``
under the names below with ``msd_833`` in place of ``msd`` (``msd_833.lef``,
``msd_833_slow.lib`` and so on); the cell in both is ``msd``.
The LEF and the four Liberty models are committed under ``views/`` by ``make
views-commit``, a plain copy, and the sign-off run checks that the committed files
equal the built ones. Each committed file begins with a comment naming the command
that writes it.

.. table:: Views

   ======================  ======  ===============================================  ==============
   File                    Corner  Content                                          Written by
   ======================  ======  ===============================================  ==============
   ``msd.gds``             -       layout, with the SRAMs referenced by the kit's   ``make gds``,
                                   names (``fakeram7_64x256`` and so on) and left   linked by
                                   undefined for the top's merge                    ``make views``
   ``msd.lef``             -       abstract with die, pins, M9 supply pins and      ``make views``
                                   obstructions on M1 to M8, with each signal pin
                                   cut out of M4 or M5 (committed)
   ``msd.v``               -       final netlist without fill, tap and decap cells  ``make views``
   ``msd_physical.v``      -       final netlist with every cell                    ``make views``
   ``msd_slow.lib``        SS      timing model at 0.63 V, 100 C, latest            ``make views``
                                   clock-to-output, read with ``-max`` (committed)
   ``msd_slow_early.lib``  SS      the same with the earliest clock-to-output,      ``make views``
                                   read with ``-min`` (committed)
   ``msd_fast.lib``        FF      timing model at 0.77 V, 0 C, latest              ``make views``
                                   clock-to-output, read with ``-max`` (committed)
   ``msd_fast_early.lib``  FF      the same with the earliest clock-to-output,      ``make views``
                                   read with ``-min`` (committed)
   ``msd_slow.spef``       SS      extracted parasitics                             ``make views``
   ``msd_fast.spef``       FF      extracted parasitics                             ``make views``
   ``msd_func.sdc``        -       functional constraints as sign-off reads them    ``make views``
   ``msd_shift.sdc``       -       shift constraints as sign-off reads them         ``make views``
   ======================  ======  ===============================================  ==============

``make views`` also checks the abstract's pin access (section 2.3), and
``tests/views_check_bad_lef.sh`` shows that check failing on an abstract with the
whole die obstructed on M4 again. ``make trial-top`` routes a top to the built
abstract, and ``tests/trial_top_bad_lef.sh`` shows it failing on an abstract whose
M4 pins are cleared by one pitch only.

ASAP7 has one set of extraction rules, so the two SPEF files hold the same
parasitics. The SDC files are written by ``write_sdc`` after the mode's SDC was read
on the extracted layout with propagated clocks. The port delays in them keep a
``-reference_pin`` on the register clock pin nearest the mean arrival, so they are
for timing the block's own netlist with its SPEF. At the top, the Liberty model
carries the same budgets in its arcs.

11 Liberty models and their check
=================================

11.1 Models
-----------

Each corner has a pair of models of the cell ``msd``, written in a session that holds
only that corner, from the functional SDC with no ``set_driving_cell``
(``msd_model_CORNER.sdc`` beside the views), with propagated clocks and no source
latency. Input arcs are setup and hold checks against the clock pin, and output arcs
are clock-to-output delays over the output load, both with the block's tree inside.
The two files of a pair hold the same checks. ``msd_CORNER.lib`` has the latest
clock-to-output and ``msd_CORNER_early.lib`` the earliest.

OpenSTA's ``write_timing_model`` sets the SDC's derates aside while it times the
block, so the arcs that it writes carry none (as in release 1.0). ``make views``
therefore times every arc again in the same session with the derates in place, 5%
early and late on cells and nets and 10% on the SRAM macros, and writes the values
into both files (``scripts/liberty_arcs.py``). A setup arc takes the late data path
against the early capture tree, a hold arc the reverse. Each clock-to-output table
keeps the output driver's load slope, scaled by the cell derate, and passes through
the derated arrival at the SDC's load of 5 fF. The models hold no uncertainty and no
port delay.

The functional SDC holds ``scan_en`` and ``test_mode`` at 0, which leaves them no arc.
``make views`` therefore writes a second model in the same session with both enables
free, as in the shift mode, and takes only the pins of the two from it, so every
other arc keeps its functional value. Each enable has setup and hold arcs against
``clk`` and against ``rp_clk``, with the same derates as the other arcs, and each
model file says in its header which mode its arcs come from. The paths of
``test_mode`` end at data pins (the synchronous reset behind the bypass), so it has
no recovery or removal arc. A top times its scan enable and test mode trees into the
block by these arcs. The reset ports keep their functional arcs, so the models hold
no path from ``rst_n`` or ``rp_rst_n`` through the bypass.

The table below gives the enable arcs of the committed views (run 18's final
database, release 1.3), the larger of the rising and falling input in each cell. The hold arcs
against ``clk`` are large because the enables reach the registers through short
trees while the clock arrives about 450 ps late at SS, so a top must hold each enable
stable that long after its clock edge at the block's pin.

.. table:: Enable arcs (run 18)

   =============  ========  ==============  =============  ==============  =============
   Port           Clock     Setup, SS (ps)  Hold, SS (ps)  Setup, FF (ps)  Hold, FF (ps)
   =============  ========  ==============  =============  ==============  =============
   ``scan_en``    clk       650.4           297.5          350.0           182.8
   ``scan_en``    rp_clk    722.1           -259.1         410.1           -165.4
   ``test_mode``  clk       484.4           244.5          256.4           156.3
   ``test_mode``  rp_clk    221.9           -123.3         118.8           -68.3
   =============  ========  ==============  =============  ==============  =============

Against release 1.0's models, which held no derate, the worst setup and hold arcs of
each interface at SS grow by 9 to 28 ps, the most on the ports of ``clk`` with its
capture tree of about 340 ps. A 5% derate on the old arcs at the top, as release
1.0's notes advised, moves such an arc by about 5 ps only.

11.2 Reading the models at the top
----------------------------------

The top reads each corner's pair with the early file for the min analysis and the
late file for the max analysis, as the table below gives.

.. table:: Model files by analysis

   ======  ============================  ======================
   Corner  ``read_liberty -min``         ``read_liberty -max``
   ======  ============================  ======================
   SS      ``msd_slow_early.lib``        ``msd_slow.lib``
   FF      ``msd_fast_early.lib``        ``msd_fast.lib``
   ======  ============================  ======================

For a top corner named ``slow`` in OpenSTA this reads::

    read_liberty -corner slow -min views/msd_slow_early.lib
    read_liberty -corner slow -max views/msd_slow.lib

A top that reads one file for both analyses times its hold checks against the latest
clock-to-output, which is up to 73.2 ps later than the earliest at SS
(``scan_out[4]``, run 09's database).

The top adds its own clock uncertainty and applies no derate to the models' arcs,
because they already hold the block's. A global ``set_timing_derate`` at the top
also reaches the block's instance, so it must be set back to 1.0 there (here for an
instance named ``u_msd``)::

    set_timing_derate -early 1.0 -cell_delay [get_cells u_msd]
    set_timing_derate -late  1.0 -cell_delay [get_cells u_msd]

The top's own nets and clock tree up to the block's pins keep the top's derates.

11.3 Setup of ``smp_valid``
---------------------------

Release 1.0's notes gave the setup arc of ``smp_valid`` at SS as 40 ps on the safe
side, with -99.6 ps in the model against -139.6 ps in the block. The model was right.
Its arc of -139.6 ps (falling input, -142.4 ps rising) equals the block's own timing
without derate in run 09's database, and the -99.6 ps is the arc that the bad-model
test of ``make liberty-check`` lengthens by 40 ps on purpose, whose failure line the
check prints.

``smp_valid`` differs from the other sample inputs because its path is the shortest.
It passes two hold buffers, the input buffer and the AND2 of the synchronous reset
of ``u_sample_in.beat_valid_q``, where ``smp_sync`` passes six buffers. It may
therefore change latest after the clock edge and must hold longest. The table below
compares three sample inputs at SS in run 09's database, with the arcs of the new
models.

.. table:: Sample inputs at SS (run 09's database)

   ===============  ===================  ==============  =============
   Port             Data path, no        Setup arc (ps)  Hold arc (ps)
                    derate (ps)
   ===============  ===================  ==============  =============
   ``smp_valid``    128.5                -118.8          197.1
   ``smp_sync``     154.9                -96.5           184.6
   ``smp_data[0]``  178.0                -74.2           168.2
   ===============  ===================  ==============  =============

The largest sample setup arc is that of ``smp_wedge[0]``, -69.0 ps, and
``smp_valid`` has the largest sample hold arc.

11.4 Check
----------

``make liberty-check`` reads each corner's pair alone as the top would (``sta``, a
one-cell top, ``-min`` and ``-max``), and times the same ports of the extracted block
at the same corner with the SDC's derates. Both sides otherwise read the same bare
constraints, with zero port delays and no uncertainty, and the resets have no hold
check, as in the SDC. Every port of the block must be a port of the model with the
same direction, except the supply pins, which the model declares as inputs. Every
setup, hold, earliest and latest clock-to-output figure that one side has, the other
must have too. ``scan_en`` and ``test_mode`` are held at 0 for the other ports'
figures and then set free, as in the models, and timed against each clock in turn.
Their figures name the port and the clock (``scan_en@rp_clk``), and the check's table
counts ``scan_en`` with the scan ports and ``test_mode`` under other. The check fails
when a difference exceeds 5 ps or 2% of the block's figure, when a port or a figure is
missing and when a line can't be read. ``tests/liberty_check_bad_lib.sh`` shows it
failing on eight bad inputs: a setup arc 40 ps long, an earliest clock-to-output
20 ps late, a latest one 20 ps early, a dropped hold arc, a dropped port, a setup arc
of ``scan_en`` 40 ps long, a dropped hold arc of ``test_mode`` and an unreadable line.

The table below gives the worst port of each interface, and the difference is the
largest one over the interface's ports. Every figure agrees within 0.3 ps at both
corners (run 12's database, as on run 11a's; 0.4 ps on run 09's). ``make liberty-check`` prints the table again into
``build/flow/reports/liberty_check.rst``.

.. table:: Liberty check (run 12's database)

   =============  ======  ===================  ============  ==========  =========
   Interface      Corner  Quantity             Liberty (ps)  Block (ps)  Diff (ps)
   =============  ======  ===================  ============  ==========  =========
   samples        slow    setup                -69.1         -69.1       0.0
   samples        slow    hold                 197.2         197.2       0.0
   defect list    slow    setup                13.9          13.9        0.0
   defect list    slow    hold                 195.2         195.2       0.0
   defect list    slow    clock to output max  500.8         500.9       -0.2
   defect list    slow    clock to output min  390.5         390.6       -0.2
   pass-through   slow    setup                -40.3         -40.3       0.0
   pass-through   slow    hold                 170.3         170.3       -0.0
   pass-through   slow    clock to output max  450.9         451.1       -0.3
   pass-through   slow    clock to output min  371.5         371.7       -0.3
   register port  slow    setup                86.9          86.9        0.0
   register port  slow    hold                 -9.2          -9.2        0.0
   register port  slow    clock to output max  284.8         285.0       -0.2
   register port  slow    clock to output min  179.2         179.4       -0.2
   scan           slow    setup                98.5          98.5        0.0
   scan           slow    hold                 236.3         236.3       0.0
   scan           slow    clock to output max  575.7         575.9       -0.2
   scan           slow    clock to output min  228.5         228.6       -0.2
   resets         slow    setup                -69.0         -69.0       0.0
   samples        fast    setup                -79.8         -79.8       0.0
   samples        fast    hold                 145.3         145.3       0.0
   defect list    fast    setup                -21.4         -21.4       0.0
   defect list    fast    hold                 142.9         142.9       0.0
   defect list    fast    clock to output max  301.7         301.9       -0.2
   defect list    fast    clock to output min  239.2         239.3       -0.2
   pass-through   fast    setup                -70.6         -70.6       -0.0
   pass-through   fast    hold                 138.8         138.8       0.0
   pass-through   fast    clock to output max  270.9         271.1       -0.3
   pass-through   fast    clock to output min  226.4         226.7       -0.3
   register port  fast    setup                31.7          31.7        -0.0
   register port  fast    hold                 11.0          11.0        0.0
   register port  fast    clock to output max  148.9         149.1       -0.2
   register port  fast    clock to output min  100.0         100.2       -0.2
   scan           fast    setup                59.5          59.5        0.0
   scan           fast    hold                 156.9         156.9       0.0
   scan           fast    clock to output max  341.4         341.6       -0.2
   scan           fast    clock to output min  127.5         127.7       -0.2
   resets         fast    setup                -43.7         -43.7       0.0
   =============  ======  ===================  ============  ==========  =========

12 Weak points and open items
=============================

The items below are known and open at hand-off.

* The mode SDC files keep a ``-reference_pin`` on a register clock pin inside the
  block. They serve the block's netlist and SPEF, not a top that sees the abstract.
* The clock-to-output tables equal the block's derated arrival at the SDC's 5 fF
  load only. At other loads they follow the output driver's own slope scaled by the
  cell derate, and the early file keeps the late file's output transitions.
* Each reset's bound in the SDC is a ``set_max_delay`` of one core period (889 ps,
  833 ps in the 833 ps grade) that ignores the clock latency. The model can't hold such a bound and has a setup arc from the
  recovery check of the reset synchronizer instead (``rst_n`` -173.3 ps and
  ``rp_rst_n`` -69.0 ps at SS, run 09's database), which counts the capture tree.
* The SRAM macros have typical-only timing views and a power figure from the
  specification. Every SS and FF figure of a path through an SRAM, the histogram
  loop below and the static drop in section 3 rest on them and are estimates.
* The histogram read-modify-write loop and the lane metric loops hold the block's
  feedback paths, at the slack below; the block's worst setup path (+19.3 ps, runs 09
  and 12)
  is elsewhere. ``make loops`` times the histogram loop and the metric loops of lanes 0 to 2 in one
  session a corner, in the functional mode, and writes the worst path of each to
  ``build/flow/reports/STAGE_loops.txt``. In run 09 the worst setup path of the
  histogram loop runs from ``u_hist.stage2_select_macro[1]`` through 17 stages to
  ``u_hist.stage3_sum[54]`` at +34.4 ps (SS), against +11.1 ps in run 06 and -2.1 ps
  in run 04. The lane metric loops came out at +27.3 to +37.1 ps at SS, below run
  06's +53.5 to +68.2 ps; lane 1's +27.3 ps is the smallest setup margin of a loop.
* The ECO on the routed database inserts and sizes cells and routes only the nets
  that it changed, those over its cells and those that a rule check named, with every
  other net held as fixed wiring (run 12: 49 cells inserted, 0 resized, 1 Vt swap,
  98 nets changed, 202 routed, 122,846 held, placement 8 min 25 s at 5.17 GB, route
  15 min 29 s at 19.40 GB). The router does not check corner spacing and end-of-line
  rules against held wiring, and its rule checker inside the route's session found
  no marker, because it reads the router's own copy of the design, in which the held
  nets are still special. Release 1.1's layout was routed with the nets of the
  markers that a check in a session of its own found in runs 11b and 11c, listed by
  hand in ``flow/eco_route_nets.txt``, which stays at release 1.1's commit. Release
  1.3 has no hand list. The ECO stage now checks
  its route in a session of its own (``flow/scripts/eco_check.tcl``) and routes the
  nets of each marker again, at most ``ECO_CHECK_ROUNDS`` (3) times, and fails when
  markers are left; on run 12's ECO database that check found 0 markers in 4 min at
  5.0 GB. The 833 ps grade has no hand list. The router's patches are not copied into
  the held wiring, so the router does not see the held nets' patches, which is a
  likely cause of those markers; release 1.1's layout was routed without them. A
  resized cell must fit where it stands, so a repair that needs a larger cell beside
  a full row is set back and left to buffering.
* Run 12's ECO routed 204 nets, the 202 that its report counts and two nets whose
  wires the Vt swap had removed, which the route took up as well. Against
  ``7_droute.odb``, 49 of them are new nets of the inserted cells, 102 have changed
  wiring, 7 only gained patches and 46 came out exactly as before (42 of the 52 hand
  listed nets, which keep their wires in the first pass, and 4 over ECO cells). The
  frozen check counts every net whose wires, vias or patches differ on any layer,
  new nets included, which gives 49 + 102 + 7 = 158; no net outside the routed set
  differs (``scripts/eco_wire_diff.py``).
* The 833 ps grade's ECO (run 14, the same layout as run 13b) routed 157 nets in its
  first pass and 28 again in one more round after its check, 172 nets in all. Against
  ``7_droute.odb``, 46 are new nets of the inserted cells, 110 have changed wiring, 9
  only gained patches and 7 came out as before. Two more nets differ without being
  routed: the ECO removed them with the two buffers that the scan chain-end move left
  without a load. The frozen check's 167 nets are 46 + 110 + 9 + 2.
* The SRAM macros' timing views are typical only. Every SRAM input keeps at least
  +10 ps of hold beyond the 8 ps uncertainty at FF and TT (Specification section
  9.1; run 12: +12.0 ps at FF, ``u_sample_ram0`` ``wd_in[241]``, and +34.8 ps at
  TT, against +1.7 ps and +28.2 ps before the ECO), which stands in for the missing
  corners.
* The GDS holds no SRAM layout. The top must merge the kit's SRAM layouts under the
  referenced names before streaming out.

The slack of each loop on the final database of run 12 is given below; the ECO
changed only the histogram loop's setup at SS (+34.4 ps in run 09, +34.0 ps in run
11a) and its hold at FF (+1.7 ps in run 09).

.. table:: Loop slack (run 12)

   ==========  ======  ==========  =========  ======
   Loop        Corner  Setup (ps)  Hold (ps)  Stages
   ==========  ======  ==========  =========  ======
   hist rmw    SS      34.3        29.2       17
   lane0 acs   SS      36.7        31.1       20
   lane1 acs   SS      27.3        32.2       20
   lane2 acs   SS      37.1        33.4       19
   hist rmw    FF      263.8       9.3        17
   lane0 acs   FF      411.3       8.4        20
   lane1 acs   FF      414.7       10.4       20
   lane2 acs   FF      428.5       11.4       20
   ==========  ======  ==========  =========  ======

13 Speed grades
===============

The block has two grades, built by one set of scripts from the same RTL, outline and
pins (Specification section 11). A top takes either with the same floorplan.

.. table:: The grades

   ======================  ==========================  ==========================
   Item                    889 ps (release 1.1)        833 ps (release 1.2)
   ======================  ==========================  ==========================
   Build                   ``make signoff``            ``make signoff GRADE=833``
   Constraints             ``msd_func.sdc``,           ``msd_833_func.sdc``,
                           ``msd_shift.sdc``           ``msd_833_shift.sdc``
   Sign-off                ``signoff/msd.toml``        ``signoff/msd_833.toml``
   Views                   ``views/msd*``              ``views/msd_833*``
   Clock tree and gates    LVT                         SLVT
   SLVT share              5.3% (run 12)               9.13% (run 14)
   Placed cells            123,875                     121,160
   Core clock latency, SS  334.0 ps                    291.9 ps
   Port skew, SS           15.0 ps                     10.7 ps
   State                   signed off (run 12)         signed off (run 14)
   ======================  ==========================  ==========================

The grades differ only in the core clock and the bounds of one core period (resets
and crossings) in their SDC, and in the Liberty models that follow from them. The
port budgets are times from the top and the same in both. ``make pin-compare``
holds each grade's abstract to release 1.1's committed one (size, every pin's
shapes and layers, the M9 supply pins), and ``tests/lef_compare_moved_pin.sh``
shows it failing on a pin moved by one track.

What a top sees differ between the grades:

* Models. Each grade has its own early and late Liberty model at SS and FF, each
  written in a session with one corner loaded. The 833 ps grade's clock arrives
  about 42 ps sooner at SS (its tree is SLVT), so its clock-to-output arcs are
  shorter and its input setup and hold arcs move with the clock. A top built for
  one grade re-times with the other grade's models; the pins and the outline stay.
* SDC. ``msd_833_func.sdc`` and ``msd_833_shift.sdc`` source the same constraints
  with ``core_period`` at 833 ps; scan shift stays at 100 MHz and the register port
  at 200 MHz.
* SLVT share. 9.13% of cells in the 833 ps grade against 5.3%, both far under the
  specification's 35%; the clock tree, the clock gates and the macro clock buffers
  are SLVT in the grade.
* Power. About 10% more at TT on the workload, most of it in the clock network
  (faster clock and SLVT tree), and a quarter more leakage at SS.
* The histogram loop. It is the grade's thinnest margin and its first risk: +4.3 ps
  of setup at SS (``make loops GRADE=833``, run 14), on a path that starts at the
  clock of a histogram SRAM and runs through its read data. The SRAMs have
  typical-only views, and the SS figure is the typical clock-to-output with the 10%
  derate of the specification (about 240 ps from a typical 218 ps). An SS
  clock-to-output more than 4.3 ps above that, 1.8% more, or 12% above the typical
  view instead of 10%, makes the loop fail at 833 ps. Release 1.1's loop has
  +34.3 ps (run 12) and absorbs about 30 ps more. A top that takes the grade must
  have the SRAM's SS timing confirmed within that margin.

Power at TT on the workload comes from each grade's sign-off run (the workload run
at the grade's period), and the leakage at SS and TT from ``make leakage`` on the
same build. The SRAMs have typical-only views and a power figure from the
specification, so their rows, and the totals that hold them, are estimates.

.. table:: Power of the two grades (mW)

   ======================  =======  =======  =======  =======  =======  =======
   Group                   TT workload       Leakage, TT       Leakage, SS
   ----------------------  ----------------  ----------------  ----------------
   Grade                   889 ps   833 ps   889 ps   833 ps   889 ps   833 ps
   ======================  =======  =======  =======  =======  =======  =======
   Clock network           17.95    22.91    0.011    0.093    0.098    0.559
   Registers               19.61    20.67    0.052    0.052    0.506    0.506
   Combinational logic     4.30     4.42     0.069    0.070    0.516    0.501
   SRAM macros             25.41    25.82    1.160    1.160    1.160    1.160
   Total                   67.27    73.81    1.290    1.370    2.280    2.730
   ======================  =======  =======  =======  =======  =======  =======

Release 1.1's figures are run 12's (sign-off and ``make leakage``); the 833 ps
grade's are run 14's (``make signoff GRADE=833 SIGNOFF_ARGS=--release``, whose
sign-off and leakage report equal run 13b's). The sign-off's TT groups hold their own leakage (1.33 mW and
1.43 mW in all). The SRAM leakage is the same at both corners because their
typical-only views give one figure.

14 Release 1.3
==============

Release 1.3 gates the clock of each register bank that the workload shows idle
(Specification section 12). Its layout is run 18, the release run (record
``runs/18_release_1_3.rst``), whose stages up to the finish stage equal run 17's,
and the committed views in ``views/`` are run 18's. Run 18 gave ``SIGNOFF PASS msd:
30 passed`` with ``--release`` and the own checks passed on it, so these are the
signed-off views of release 1.3 at 889 ps; a top that needs the 833 ps grade takes
release 1.2's from its commit.
Release 1.1's abstract also stays as ``views/msd_release_1_1.lef``, the reference of
``make pin-compare``; release 1.3's abstract is byte-equal to it.

14.1 Clock gates
----------------

The block holds 167 clock gates (``ICGx1``): the 6 unit gates of release 1.1 and
161 bank gates, all of them driven by the free core clock, none below another gate.
Every gate's test enable is ``scan_en``. What this means for a top:

* Shift. With ``scan_en`` at 1 every gate is open, and every flop shifts whatever its
  enable, as in release 1.1. The 16 chains keep their clocks (chains 0 to 14 on
  ``clk``, chain 15 on ``rp_clk``).
* Capture. With ``scan_en`` at 0 and ``test_mode`` at 1, each gate follows its
  functional enable, so a pattern generator must model the gate cell (a latch open
  while the clock is low, and an AND) and its enable logic. A bank whose gate stays
  closed in a capture cycle holds its value, as a hold multiplexer did before.
* Function. ``scan_en`` must stay at 0 in the functional mode. With it at 1 every
  gated bank loads on every cycle, because the gated banks lost their hold
  multiplexers.
* Timing. The shift mode times ``scan_en`` into the test enable of every gate with
  setup and hold at the gate's clock pin, and the Liberty models carry its arcs
  against both clocks (section 11.1), so a top times its scan enable tree into the
  gates by them.
* Clock. The gated branches lengthen the tree. On run 18's extracted final
  database the registers' mean arrival at SS is 447.7 ps (387.6 to 497.5 ps), against
  357.5 ps (318.3 to 402.4 ps) for release 1.1's, and 236.0 ps against 190.6 ps at
  FF. A top that moves from release 1.1's views to release 1.3's balances to a mean
  arrival about 90 ps later at SS. The port registers of ``clk`` lie up to 36.9 ps
  from the registers' mean (release 1.1: 19.1 ps), inside the 44.45 ps limit.

The netlist and the layout hold 166 gate cells against the 167 gate instances of
the RTL, so synthesis merged one pair (in run 16a two gates with equal inputs were
merged). Which pair it is in runs 16b, 17 and 18 was not traced.

14.2 Power by unit
------------------

The table gives release 1.1's power at TT on the workload by unit and group, from
the sign-off's power of each instance (run 15, ``make power-table``, which fails
unless its sums equal the sign-off's figures). Logic cells and buffers without a
unit in their name are counted with the unit that they drive. The SRAM rows are
estimates, from the specification's 2 mW a macro and typical-only views.

.. table:: Power of release 1.1 at TT on the workload by unit (run 15, mW)

   ======================  =============  =========  =============  ===========  ========
   Unit                    Clock network  Registers  Combinational  SRAM macros  Total
   ======================  =============  =========  =============  ===========  ========
   Lanes 0 to 2            4.67           7.00       2.83           0.00         14.51
   Stitch                  5.42           6.80       0.02           0.00         12.24
   Dispatcher              0.95           1.08       0.03           0.00         2.06
   Sample input            0.69           0.88       0.26           0.00         1.82
   Sample store            1.33           1.49       0.10           10.32        13.25
   Histogram merge         0.13           0.10       0.03           8.67         8.94
   Region builder          0.01           0.01       0.02           4.28         4.31
   Bucket sort             0.51           0.48       0.02           2.14         3.15
   Register file           0.85           1.10       0.02           0.00         1.97
   Pass-through            0.39           0.66       0.82           0.00         1.87
   Clock tree dummy loads  3.00           0.00       0.00           0.00         3.00
   Other                   0.00           0.00       0.16           0.00         0.16
   Total                   17.95          19.61      4.30           25.41        67.27
   ======================  =============  =========  =============  ===========  ========

The next table gives run 16b's power by the same method, from ``signoff run --only
power`` on its final database (not a full sign-off run). The workload draws 48.50 mW
against release 1.1's 67.27 mW, 27.9% less: the clock network falls from 17.95 to
9.35 mW and the registers from 19.61 to 9.46 mW, while the combinational logic
(4.29 mW), the SRAM macros (25.41 mW) and leakage (1.33 mW) stay as they were. The
stitch falls from 12.24 to 1.37 mW and the tree's dummy loads from 3.00 to 1.41 mW.
The lanes have no new gate and draw 14.47 mW as before.

.. table:: Power of release 1.3 at TT on the workload by unit (run 16b, mW)

   ======================  =============  =========  =============  ===========  ========
   Unit                    Clock network  Registers  Combinational  SRAM macros  Total
   ======================  =============  =========  =============  ===========  ========
   Lanes 0 to 2            4.75           6.99       2.73           0.00         14.47
   Stitch                  0.94           0.42       0.02           0.00         1.37
   Dispatcher              0.36           0.18       0.05           0.00         0.60
   Sample input            0.42           0.45       0.24           0.00         1.12
   Sample store            0.26           0.25       0.06           10.32        10.88
   Histogram merge         0.11           0.05       0.03           8.67         8.86
   Region builder          0.01           0.01       0.01           4.28         4.32
   Bucket sort             0.32           0.12       0.02           2.14         2.59
   Register file           0.36           0.28       0.02           0.00         0.67
   Pass-through            0.40           0.70       0.94           0.00         2.04
   Clock tree dummy loads  1.41           0.00       0.00           0.00         1.41
   Other                   0.00           0.00       0.18           0.00         0.18
   Total                   9.35           9.46       4.29           25.41        48.50
   ======================  =============  =========  =============  ===========  ========

Leakage at TT is 1.33 mW in both revisions, inside the totals above. ``make leakage``
on run 16b's final database gives 1.30 mW at TT and 2.33 mW at SS.
