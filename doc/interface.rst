.. ============================================================================
.. interface.rst    Ports, registers and reset behaviour of msd
.. ============================================================================

==========================================
msd Interface Specification
==========================================

1 Ports
=======

The ports below are grouped by interface. Widths follow the parameter ``LANES``
(built with 3). Budgets are port delays in the functional mode, counted from the
mean clock arrival at the registers. Every input is driven by
``BUFx2_ASAP7_75t_L`` and every output drives 5 fF.

.. table:: Ports

   ==============  ===  =========  ========  =====  =======================
   Port            Dir  Width      Clock     Edge   Budget
   ==============  ===  =========  ========  =====  =======================
   clk             in   1                    west
   rst_n           in   1          clk       west   asynchronous
   smp_valid       in   1          clk       west   input 400 ps
   smp_data        in   6*LANES    clk       west   input 400 ps
   smp_wedge       in   8          clk       west   input 400 ps
   smp_sync        in   1          clk       west   input 400 ps
   dl_valid        out  1          clk       east   output 485 ps
   dl_data         out  64         clk       east   output 485 ps
   dl_ready        in   1          clk       east   input 485 ps
   pt_in           in   136        clk       north  input 445 ps
   pt_out          out  136        clk       south  output 445 ps
   rp_clk          in   1                    east
   rp_rst_n        in   1          rp_clk    east   asynchronous
   rp_req          in   1          rp_clk    east   input 2.0 ns
   rp_we           in   1          rp_clk    east   input 2.0 ns
   rp_addr         in   16         rp_clk    east   input 2.0 ns
   rp_wdata        in   32         rp_clk    east   input 2.0 ns
   rp_rdata        out  32         rp_clk    east   output 2.0 ns
   rp_ack          out  1          rp_clk    east   output 2.0 ns
   scan_en         in   1                    west   shift: 50% of period
   test_mode       in   1                    west   static
   scan_in         in   16                   west   shift: 50% of period
   scan_out        out  16                   east   shift: 50% of period
   ==============  ===  =========  ========  =====  =======================

Every interface is registered at its edge, with no logic between a port and its
first or last flop, except ``dl_ready``, which drives the hold-or-advance select of
the ``dl_valid`` and ``dl_data`` output flops.

2 Sample bus
============

A beat is a cycle with ``smp_valid`` high. It carries ``LANES`` samples in
``smp_data``, sample ``i`` in bits 6i+5:6i and sample 0 first in time, the wedge
number of all of them in ``smp_wedge``, and in ``smp_sync`` the start of a new track
at sample 0. The bus has no back-pressure. Beats are taken only in the SCANNING
state, and ``smp_wedge`` and ``smp_sync`` are ignored when ``smp_valid`` is low. The
bus may carry a beat every cycle. The lanes sustain ``LANES * L / (L + 64)`` samples
per cycle (2.82 at three lanes), and the store absorbs bursts at the full rate
within its spare block. Beyond that, words are lost as the Specification,
section "Store overflow", describes.

3 Defect list
=============

``dl_valid`` and ``dl_data`` come from flops. A word transfers on a rising edge of
``clk`` at which ``dl_valid`` and ``dl_ready`` are both high. While ``dl_valid`` is
high and ``dl_ready`` is low, ``dl_valid`` and ``dl_data`` hold. ``dl_valid`` never
falls without a transfer. The word format is the region record of the
Specification, and the list ends with the word 0.

4 Pass-through bus
==================

``pt_out`` equals ``pt_in`` two ``clk`` cycles earlier. The two flop stages have no
reset and no enable, so sector data keeps flowing through a core reset. After
power-up ``pt_out`` is unknown for two cycles.

5 Register port
===============

5.1 Handshake
-------------

The register port uses a four-phase handshake on ``rp_clk``.

1. The host drives ``rp_we``, ``rp_addr`` and, for a write, ``rp_wdata``, and raises
   ``rp_req``. It holds all of them until ``rp_ack`` is high.
2. The block performs the access in the core clock domain and raises ``rp_ack``.
   For a read, ``rp_rdata`` is valid while ``rp_ack`` is high.
3. The host lowers ``rp_req``.
4. The block lowers ``rp_ack``. The host may raise ``rp_req`` again from the next
   cycle on.

Addresses are word addresses. Each access reads or writes one 32-bit register.
Unmapped addresses read 0 and ignore writes. Bits not listed read 0. Accesses are
carried out one at a time in the order that the host issues them, so two accesses
never meet on one register.

The table below gives the longest time from the ``rp_clk`` edge on which the host
raises ``rp_req`` to the edge on which ``rp_ack`` rises. The bound counts the
register stages of the handshake in both domains. Each of its two synchronizers can
take one more cycle of its own clock, which the last column includes at the rated
clocks (``clk`` 889 ps, ``rp_clk`` 5 ns). A histogram read can also wait for the
merge (section 5.4).

.. table:: Access times

   ==============================  ========================  ===================
   Access                          Bound                     At the rated clocks
   ==============================  ========================  ===================
   CONTROL write, n commands set   5 rp_clk + (6 + n) clk    40.7 ns (n = 5)
   Histogram read                  5 rp_clk + 9 clk          38.9 ns
   Any other read or write         5 rp_clk + 5 clk          35.3 ns
   ==============================  ========================  ===================

``rp_ack`` falls on the second ``rp_clk`` edge after the edge on which the host
lowers ``rp_req`` (10 ns at the rated clock), because the release passes no
synchronizer.

5.2 Register map
----------------

Type RO is read-only, RW read-write, W1C write one to clear and WO write-only
(reads 0). The configuration registers must be written only in IDLE or DONE. A
write while scanning takes effect at an unspecified sample.

.. table:: Registers

   ========  ==================  ====  =========  ==============================================
   Address   Name                Type  Reset      Content
   ========  ==================  ====  =========  ==============================================
   0x0000    CAPABILITY          RO    see text   7:0 LANES, 15:8 W, 31:16 0x4D53
   0x0001    CONTROL             WO    0          0 START, 1 END_SCAN, 2 FLUSH,
                                                  4 RELEASE_BANK0, 5 RELEASE_BANK1
   0x0002    STATUS              RO    0          2:0 scan state, 4 bank 0 READY,
                                                  5 bank 1 READY, 6 bank 0 ACTIVE,
                                                  7 bank 1 ACTIVE
   0x0003    STICKY              W1C   0          see the sticky bit table
   0x0004    SEED                RW    0x0001     14:0 pattern seed
   0x0005    DETECT              RW    0x0408     6:0 NF_THRESHOLD, 11:8 GAP
   0x0006    PAD_ALONG           RW    64         25:0 along-track padding, samples
   0x0007    PAD_CROSS           RW    128        25:0 cross-track padding, samples
   0x0008    SEV_ERR             RW    0x802008   7:0 SEV_ERR1, 15:8 SEV_ERR2,
                                                  23:16 SEV_ERR3
   0x0009    SEV_SIZE            RW    0x200802   7:0 SEV_SIZE1, 15:8 SEV_SIZE2,
                                                  23:16 SEV_SIZE3
   0x0010    TRACK               RO    0          19:0 number of the last track begun
   0x0011    BANK0_TRACK         RO    0          19:0 track held by bank 0
   0x0012    BANK1_TRACK         RO    0          19:0 track held by bank 1
   0x0020+i  LANE_SAMPLES[i]     RO    0          samples processed by lane i (warm-up,
                                                  new and tail), wrapping
   0x0028    ACCEPTED_SAMPLES    RO    0          samples written to the store, wrapping
   0x0029    LOST_WORDS          RO    0          words lost to store overflow
   0x002A    DISCARDED_BLOCKS    RO    0          blocks discarded for a lost word or
                                                  at a full dispatch queue
   0x002B    DROPPED_SPANS       RO    0          spans dropped at a full span queue
   0x002C    DROPPED_REGIONS     RO    0          new regions dropped at a full table
   0x002D    TRUNCATED_REGIONS   RO    0          regions closed with the truncated flag
   0x002E    BUCKET_DROPS        RO    0          records dropped or replaced in the store
   0x0030    CLASS_1             RO    0          error events of 1 bit
   0x0031    CLASS_2             RO    0          error events of 2 bits
   0x0032    CLASS_3             RO    0          error events of 3 bits
   0x0033    CLASS_4             RO    0          error events of 4 to 7 bits
   0x0034    CLASS_8             RO    0          error events of 8 bits or more
   0x1000+   HIST window         RO    -          see section 5.4
   ========  ==================  ====  =========  ==============================================

CAPABILITY reads ``LANES`` in bits 7:0, the block length in words ``W`` in bits
15:8 (31 at three lanes, 17 at six) and 0x4D53 in bits 31:16. Counters at 0x0029 to
0x0034 are 32 bits, saturate at 0xFFFFFFFF and are cleared by an accepted ``START``.
The lane sample counters and ``ACCEPTED_SAMPLES`` are cleared only by ``rst_n``, so that a
rate is measured from the difference of two reads.

5.3 Commands and sticky bits
----------------------------

A write to CONTROL issues every command whose bit is set. ``START``, ``END_SCAN``
and ``FLUSH`` act as the Specification, section "Scan states", describes.
``RELEASE_BANK0`` and ``RELEASE_BANK1`` make a READY bank FREE and are ignored in
any other bank state. Several bits in one write act in the order START, END_SCAN,
FLUSH, RELEASE_BANK0, RELEASE_BANK1. A release in the same write as ``END_SCAN``
acts before the last block of the ended track takes its bank, so
``BANK_OVERRUN`` is not set.

.. table:: Sticky bits

   ===  ===================  ===================================================
   Bit  Name                 Set when
   ===  ===================  ===================================================
   0    STORE_OVERFLOW       a completed word found no free slot in the store
   1    SPAN_QUEUE_FULL      a span was dropped at a full span queue
   2    BANK_OVERRUN         a READY bank was taken before the host released it
   3    REGION_TABLE_FULL    a record was truncated or dropped at a full table
   4    BUCKET_FULL          a record was dropped or replaced in a full store
   5    FLUSH_REFUSED        FLUSH was written outside DONE
   6    START_REFUSED        START was written in SCANNING, ENDING or FLUSHING
   7    WEDGE_SHORT          a wedge change came within 64 samples of the last
   8    HIST_SATURATED       a histogram counter saturated
   9    DISPATCH_QUEUE_FULL  a block was discarded at a full dispatch queue
   ===  ===================  ===================================================

A sticky bit that is set in the same cycle as a write of 1 to it stays set.
Sticky bits are cleared by ``rst_n``, not by ``START``.

5.4 Histogram window
--------------------

Address ``0x1000 + 512*bank + 2*wedge + half`` reads two counters of one wedge, so
the window covers 0x1000 to 0x13FF. LANE_SAMPLES registers of lanes that are not
built, and every address from 0x1400 up, are unmapped.
Half 0 holds bit errors in bits 15:0 and error events in 31:16. Half 1 holds bursts
in bits 15:0 and near-failures in 31:16. The read returns the bank's current
content in any bank state, and 0 for an entry not written since the bank was taken.
A histogram read waits while the merge takes count records for the same bank and
wedge parity (the same macro, Specification section 6.1), one ``clk`` cycle for
each record. A read of a READY or FREE bank never waits, because the merge holds no
record of it. A read of an ACTIVE bank waits at most 62 ``clk`` cycles more than
section 5.1 gives, provided that wedges last at least 64 samples (Specification
section 4.2).

6 Resets
========

6.1 Core reset
--------------

``rst_n`` is asserted asynchronously and released synchronously to ``clk`` by a
two-flop reset synchronizer. While it is asserted and for two ``clk`` cycles after
its release, the core domain is in reset. Then:

* the scan state is IDLE, every unit is empty, and all core registers hold their
  reset values, so configuration must be written again;
* beats on the sample bus are ignored;
* ``dl_valid`` is low, and a word being offered is withdrawn without transfer;
* the register port does not acknowledge a request. A request that is pending when
  the core leaves reset is carried out then, once, and acknowledged;
* the pass-through continues, because its flops have no reset.

The core raises its acknowledge after it has carried out an access. If that
acknowledge has reached the register port domain when ``rst_n`` asserts, the access
completes with the data that the core read, because the read-data hold register has
no reset. Otherwise the request is still pending, and the access is carried out
again after the core leaves reset. At the ports, a read whose ``rp_ack`` is still
low when ``rst_n`` asserts therefore returns the value from before or from after
the reset, and a write takes effect before the reset, after it, or both.

6.2 Register port reset
-----------------------

``rp_rst_n`` is asserted asynchronously and released synchronously to ``rp_clk`` by
a two-flop reset synchronizer, so the domain stays in reset for two ``rp_clk`` cycles
after the release. While the register port domain is in reset, ``rp_ack`` is low and requests are
ignored. An access in flight is abandoned: a write may or may not have taken effect
in the core, and the host must issue it again. A request held high through a
register port reset is carried out after the reset as a new access, so a write may
take effect twice. The core domain, the sample path and the defect list keep
running.

6.3 First access after a reset
------------------------------

The first cycle after a reset ends may carry a transfer on any port. A beat in that
cycle is ignored, because the scan state is IDLE until ``START``. ``dl_ready`` in
that cycle has no effect, because ``dl_valid`` is low. A register request raised in
that cycle, or held through the reset, is carried out normally.
