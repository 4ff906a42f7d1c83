.. ============================================================================
.. integration.rst    Notes for the chip-level integration of msd
.. ============================================================================

==========================================
msd Integration Notes
==========================================

1 Deliverables
==============

The block is handed to the chip top as one flat hard macro. ``make views`` writes
the views below from the final database into ``build/views/``.

.. table:: Hand-off views

   ======================  ==================================================
   View                    Content
   ======================  ==================================================
   ``msd.gds``             layout, streamed with the platform's layer map;
                           the SRAM macros are referenced as black boxes
   ``msd.lef``             abstract with pins, obstructions on M1 to M7 and
                           the power pins on M9
   ``msd.v``               final netlist with scan chains
   ``msd_slow.lib``        timing model at SS, 0.63 V, 100 C
   ``msd_fast.lib``        timing model at FF, 0.77 V, 0 C
   ``msd_slow.spef``       parasitics at the slow corner
   ``msd_fast.spef``       parasitics at the fast corner
   ``msd_func.sdc``        functional-mode constraints
   ``msd_shift.sdc``       scan-shift constraints
   ======================  ==================================================

Each Liberty model is written in an OpenROAD session that has only its own corner
loaded, because a session with both corners gives the fast view the slow
clock-to-output and hides hold misses at the top.

2 Clocks and resets
===================

``clk`` is the 889 ps core clock and ``rp_clk`` the 5 ns register port clock. The two
are asynchronous, and the block crosses between them only through the register
port's handshake. The chip top must not time paths between them. Both resets are
asserted asynchronously and released inside the block by two-flop synchronizers, so
the top needs no reset synchronizer of its own for them. In test mode the raw reset
ports reach the flops directly.

3 Port timing
=============

Port budgets are input and output delays counted from the mean clock arrival at the
block's port registers, as the Interface specification lists them. The top's clock
tree must deliver ``clk`` to the block's clock pin with the latency that the Liberty
model states, and the top owns the skew between its own registers and the block's.

``dl_ready`` is the only input with logic behind it inside the block. It reaches the
select of the 65 defect list output flops, so its 485 ps input delay must hold at
the top.

4 Power
=======

The block's supplies ``VDD`` and ``VSS`` have pins on M9. The top's straps on M8 and
M9 connect to them, and the block routes no signal above M7. The static drop inside
the block is counted against the 2% budget of each rail, so the top's own drop adds
to it.

5 Test
======

Scan is full, in 16 chains. Chains 0 to 14 run on ``clk`` and chain 15 on
``rp_clk``. In shift mode ``scan_en`` and ``test_mode`` are held at 1, both clocks run
at 10 ns, and the resets are held inactive. The ASAP7 scan flop has only an
inverting output, so data is inverted at every flop of a chain. The project's scan
shift check gives each chain's length and polarity.
