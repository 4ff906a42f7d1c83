.. ============================================================================
.. verification.rst    Verification plan and status of msd
.. ============================================================================

==========================================
msd Verification Report
==========================================

1 Approach
==========

The Specification and a Python reference model came before the RTL. The model
(``model/msd_model``) follows the Specification to the bit and is transaction level:
it takes the register writes, the beats and the commands, and gives every track's
histogram, the counters and the defect list. Its generator (``model/make_cases.py``)
writes the bench cases in ``tests/cases/`` with fixed seeds, and a model test fails
when the committed cases differ from what the generator writes.

The self-checking top-level testbench (``tb/msd_tb.sv``) was written from the
Specification and the Interface specification by an engineer who did not write the
RTL. It drives the case files, reads the histograms over the register port as the
banks become READY, checks the registers and the defect list, and runs a
pass-through scoreboard and a defect list monitor in every run.

2 Bench runs
============

The runs below are the bench of the sign-off command, in the order of
``design.json``. Outputs that depend on timing (store overflow, span queue drops,
late bank release) are checked against bounds, and every other output is compared
exactly with the model.

.. table:: Bench runs

   =======================  ============================================================
   Run                      Content
   =======================  ============================================================
   ``test=workload``        one clean track at the full bus rate; prints ``FIGURE
                            lane_rate`` and ``FIGURE input_rate``; gives the activity
                            for power
   ``test=detect``          a 10-bit burst and two errors within GAP across block
                            boundaries (one event each), a dropout of 40 zero samples
                            after alternating bits, a weak bit after a wedge change, a
                            20-sample wedge, records of both banks at a track change,
                            a defect on the last two tracks, flush with random
                            ``dl_ready``
   ``test=regions``         Y- and V-shaped defects, a region over three tracks,
                            severity order
   ``test=table_full``      128 regions on one track and 130 live records on the next
   ``test=bucket_full``     136 closed regions, with replacement and dropping
   ``test=overflow``        store overflow, a sync while the store is full, an exact
                            next track
   ``test=span_queue``      dense bursts that fill a lane's span queue
   ``test=banks``           tracks of ten, two and ten blocks; a late host release
                            that must set BANK_OVERRUN
   ``test=resets``          each reset alone in mid-traffic, an access in the first
                            cycle after each reset, the core reset swept across the
                            register handshake, a reset right after an acknowledge
   ``test=regport``         reset values and access types of every register, command
                            acceptance and refusal, samples ignored after END_SCAN
   ``test=dlist``           the defect list under random and long ``dl_ready``
                            back-pressure, START refused during a flush
   ``test=long``            a region beyond position 65,536, spans merged along the
                            track across block boundaries, short last blocks queued
                            behind busy lanes
   =======================  ============================================================

All twelve runs pass in ``signoff run signoff/msd.toml --only lock,design,bench``
(build ``build/signoff_bench``), in about 3 s of simulation together.

3 Coverage and mutants
======================

``make function`` (``signoff run --only lock,design,bench,coverage``) gives 98.0% of
lines and 95.9% of branches. The first ``signoff run --only mutants`` passed both bars
with seven survivors. Four of them fail a test added for them (a region start above
position 65,536, the core reset released one cycle early, a short last block's word
count, span merging across a block boundary), and ``make mutants`` now leaves three
survivors, none of which can change any output:

* the reset of the histogram readout's response flag, which the register file's own
  reset masks in the same cycle;
* a lane's clock-gate enable held at 1, which only adds clock edges while every
  valid bit is 0;
* a survivor row bit at the start of a block, which reaches bit 31 only at step 21,
  before the first decided bit.

4 Unit tests
============

Each unit has its own testbench under ``tb/unit/``, most of them driven by vectors
from the model: the lane (six cases of decisions, flags, counts and records), the
stitch (three cases of whole tracks), the histogram merge (forwarding, saturation,
bank states), the region builder (nine cases), the bucket sort (five cases with four
``dl_ready`` patterns), the front end (sixteen cases at three to six lanes), the
register file, and a top-level smoke run. They are run by their own scripts and are
not part of CI.

5 The project's own checks
==========================

.. table:: Own checks

   ============================  ===============================================  =====================================
   Script                        Check                                            Shown failing on
   ============================  ===============================================  =====================================
   ``scripts/scan_shift.py``     traces the 16 chains from the netlist and        a cut chain, a scan enable tied low
                                 shifts a pattern through each (Icarus)           (``tests/scan_shift_bad_chain.sh``)
   ``scripts/xcheck.py``         four-state simulation: no control output         a removed reset on ``dl_valid``
                                 unknown after either reset                       (``tests/xcheck_bad_reset.sh``)
   ``scripts/project_checks``    SLVT share, placed cells against the estimate,   an all-SLVT copy, a small estimate
                                 outline, utilization, flatness                   (``tests/project_checks_bad_input.sh``)
   ``scripts/check_floorplan``   pin sides, macro places and orientations,        a wrong pin side
                                 keep-outs, chains, routing layers                (``tests/floorplan_bad_input.sh``)
   ``scripts/loop_report``       worst slack of each lane's metric loop and of    not a pass/fail check
                                 the histogram loop, both corners
   ============================  ===============================================  =====================================

The design is flat, so there is no hierarchy to time across.

6 Not verified
==============

* Counter saturation at 0xFFFFFFFF and histogram saturation at 65535 are checked in
  the unit tests only.
* Track number and position wrap are not simulated.
* Lane counts other than three are run in the unit tests of the front end only.
* The gate-level simulation of all twelve runs passes on the synthesized and the
  final netlist (``signoff run --only gatesim`` on the layout of run 04), after the
  bench was changed to drive its inputs 50 ps after the clock edge. The
  register-by-register comparison of the final netlist with the RTL fails on
  registers that synthesis merged or re-encoded (run 05 record).
* Power, IR drop and the router's check of the final layout did not finish in the
  first full sign-off run.
