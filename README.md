# msd: media surface defect scanner

`msd` is the media surface defect scanner of a hard-disk-drive controller SoC, built as
one flat hard macro in the ASAP7 kit with a core clock of 889 ps (1.125 GHz) at SS,
0.63 V, 100 C. During the factory surface scan it re-detects the read channel's
equalized samples in three EPR4 Viterbi lanes, compares the decisions with the
written pseudo-random pattern, counts bit errors, error events, bursts and
near-failures per wedge, joins defective spans on adjacent tracks into regions, and
emits the regions sorted by severity. Nine SRAM macros hold the sample store, the
histogram banks, the region tables and the bucket store.

![Routed layout of msd, release 1.1 (run 12)](runs/msd_layout.png)

The picture shows the routed layout of release 1.1 (run 12) after its ECO (255.312 x
159.570 um), written by `make picture` (`flow/scripts/gds_picture.py`): the sample
RAMs on the west edge, the histogram macros at the north-east, the region tables
and the bucket store at the south-east, each labelled once.

## Release 1.3 (power recovery)

Release 1.3 is `msd` at 889 ps with a clock gate on each register bank that the
workload shows idle, to draw at most 60.5 mW at TT on the workload, 10% under
release 1.1's 67.27 mW, with release 1.1's outline, pins, timing, margins and
function (Specification section 12). It also mends the dispatcher's entry queue,
which could take a seventeenth entry, and the end of a flush, which a CONTROL write
in the cycle of the end-of-list transfer could hold in FLUSHING, and it times
`scan_en` and `test_mode` in the shift mode, with Liberty arcs for both (Design
review record section 9, findings Q1 to Q3).

Release 1.3 is **signed off** by run 18, the release run: `make signoff
THREADS=8 ROUTE_THREADS=12 SIGNOFF_ARGS=--release` gave `SIGNOFF PASS msd: 30
passed; not applicable: lock, antenna, levels, faults` (lock is not applicable in a
clone outside the project's own folder, where the locked files are not at hand;
`signoff lock` in the project passes), with workload power 48.415 mW against the
goal of 60.5 mW (-28.0% against release 1.1), setup +27.0 ps and hold +2.7 ps at
sign-off. The project's own checks passed on it: scan shift, X check and project
checks, `make margins` (setup +27.0 ps against the block margin of +18.9 ps, SRAM
input hold +12.2 ps at FF, slew 302.7 ps), `make loops`, `make liberty-check`
(largest difference -0.3 ps, the enable arcs within 0.0 ps), `make trial-top`,
`make pin-compare` (489 pins equal to release 1.1's abstract) and `make leakage`.

![Routed layout of release 1.3, run 18](runs/msd_layout_release_1_3.png)

The picture shows run 18's final database, written by `make picture`. Run 18 is
`make signoff SIGNOFF_ARGS=--release` in a clean clone with an empty build folder
(record `runs/18_release_1_3.rst`). It ran in three steps: to the finish stage at
`ca06800`, then the ECO and views after a fast-forward to the ECO fix, then the
sign-off after a fast-forward to the commit of its own views; neither pull changed
an input of a stage already built. Its
stages up to the finish stage equal run 17's byte for byte (record
`runs/17_queue_and_flush.rst`), and its ECO placement and route equal the trial of
run 17's record, section 7. The Liberty views in `views/` are run 18's, with arcs
for `scan_en` and `test_mode`; the abstract is byte-equal to release 1.1's, which
stays as `views/msd_release_1_1.lef`, the reference of `make pin-compare`.

The table compares release 1.3's final database (run 18) with release 1.1's (run
15, rebuilt at `ec11190`). Power comes from the sign-off runs, the rest from the
flow's reports and own checks on the extracted final databases.

| Item | Release 1.1 (run 15) | Release 1.3 (run 18) |
|---|---|---|
| Power at TT, workload | 67.27 mW | 48.42 mW (-28.0%) |
| Clock network, registers | 17.95, 19.61 mW | 9.27, 9.51 mW |
| Combinational, SRAM macros, leakage | 4.30, 25.41, 1.33 mW | 4.23, 25.41, 1.35 mW |
| Stitch, lanes, tree dummy loads | 12.24, 14.51, 3.00 mW | 1.37, 14.40, 1.33 mW |
| Clock gate cells | 6 | 166 |
| Registers' mean clock arrival, SS | 357.5 ps | 447.7 ps |
| Port registers from that mean, SS | 19.1 ps | 36.9 ps (limit 44.45) |
| Setup at SS, hold at FF (sign-off) | +19.3, +3.6 ps | +27.0, +2.7 ps |
| Loops at SS: lanes, histogram | +36.7, +27.3, +37.1; +34.0 ps | +34.5, +40.0, +38.3; +42.9 ps |
| Worst slew at SS | 291.3 ps | 302.7 ps (margin 304.0) |
| Placed cells, SLVT | 123,884 (1.004 x plan), 5.3% | 119,874 (0.972 x plan, 2.50 x the estimate of 48,000), 6.5% |
| Leakage at TT, SS | 1.29, 2.28 mW | 1.31, 2.39 mW |
| Detailed route | 1 h 24 min at 14 threads, 41.53 GB | 2 h 6 min at 12 threads, 46.29 GB |
| ECO | 49 cells, 1 Vt swap, 202 nets | 23 cells, 12 resized, 83 Vt swaps; 335 nets, then 145, 19 and 5 in three check rounds |

What has landed, with the run that gave each figure:

* The plan. A monitor bound into release 1.1's RTL (`make bank-activity`) measured
  the load share of all 512 register banks on the workload: the average flop loads
  in 14.2% of the cycles, and the stitch's three record queues (3,744 flops) almost
  never. Release 1.1, rebuilt at its commit (run 15), gave the sign-off power of
  67.267 mW and, through `make power-table`, its split by unit. The plan gates 161
  banks and estimates 49.9 mW.
* The RTL. 161 gates through `msd_clock_gate`, none below a unit gate; the entry
  queue folds every block that arrives above its guard into the discarded entry at
  its tail, so it never holds more than 16 entries (Specification section 4.4); the
  end of a flush is held until FLUSHING is left (section 7.1). The locked bench
  passes 16 of 16 with `+queue_records`, `+queue_word_tracks`, `+queue_banks`,
  `+queue_drain`, `+flush_end_word` and `+queue_two_entries` in its last run, three
  of which fail on the RTL before the mends; `make six-lanes` runs four of them at
  six lanes, where three fail before the mends. Coverage 98.4% of lines and 95.7%
  of branches, mutants 28 of 30 and 20 of 20. The differential simulation against
  release 1.1 (`make diff-sim`) gives 29 of 33 runs equal, and the four that differ
  do so where release 1.1 overwrote queue entries or stayed in FLUSHING
  (Verification report section 6).
* The constraints and views. The shift mode leaves `scan_en` and `test_mode` free
  under the shift budget against both clocks, and `make views` writes their setup
  and hold arcs (Integration notes section 11.1), which `make liberty-check` times.
* The flow. The clock-tree stage repeats exactly (no `optimize_mirroring`), the
  scan chain ends are chosen there, and the ECO changes no scan connection (sign-off
  `frozen` with no except list). The ECO repairs with a 27 ps setup margin, since
  run 17's first ECO, at 20 ps, lost 6.5 ps on the nets it changed once they were
  routed and ended under the block margin (+14.7 against +18.9 ps, design review
  finding Q4). Its route runs one pass a session: a second detailed route in one
  session found no access points on pins that the first had reached (DRT-0218),
  and the check rounds, each a session of its own, route the markers' nets again.
* Run 17 (record `runs/17_queue_and_flush.rst`) laid out the current RTL from
  synthesis; its first ECO's record run gave `SIGNOFF PASS` (30 passed) but missed
  the block setup margin. Run 18 rebuilt every stage in a clean clone: synthesis to
  finish equal to run 17's byte for byte, the ECO's placement and route equal to
  the trial of run 17's record section 7, then three check rounds, the views, the
  sign-off line above (39 min) and the own checks. `make power-table` on its
  sign-off gives the unit split of the table.

Listed misses and weaknesses:

* The ECO's check rounds find corner-spacing and end-of-line markers between
  routed and held wires that the router's own session does not see (design review
  finding K5, cause open). Run 18 needed all three rounds that the stage allows
  (87, 10, 3, then 0 markers); a layout that needs a fourth fails the stage.
* The locked unit testbenches of the register file, front end and stitch do not
  build, because their file lists lack the clock gate wrapper.
* The folded queue entry's 20-bit track count wraps after 2^20 tracks behind one
  waiting block, and the mended queue holds discarded blocks' store slots until
  their entry leaves, so a run of one-word tracks loses words (which Specification
  section 4.6 allows). The 62-cycle bound on a histogram read's wait behind the
  merge (Interface specification section 5.4) is reasoned, not measured or proven
  (Verification report section 7).
* The 833 ps grade has not been built on this RTL. `make signoff GRADE=833` on this
  branch is not signed off; release 1.2 at `a9e08fe` is the 833 ps release, and
  release 1.1 at `ec11190` the signed-off 889 ps release before this one.

## Release 1.2 (833 ps grade)

Release 1.2 is a 1.2 GHz grade of the same block: `msd` at 833 ps at SS, 0.63 V,
100 C, from release 1.1's RTL and testbench, in release 1.1's outline with the same
pins and M9 supply pins (Specification section 11). `make signoff GRADE=833` builds
it in `build/flow_833` from its own constraints (`constraints/msd_833*.sdc`) and
sign-off configuration (`signoff/msd_833.toml`, with a goal that holds the period to
0.833 ns); `make signoff`, with the default `GRADE=889`, builds release 1.1 as
before. Its views are `views/msd_833*` (abstract LEF and early and late Liberty at
SS and FF); the GDS, netlist, SPEF and SDC are written to
`build/flow_833/views/` by `make views GRADE=833`. The integration notes (section
13) say what differs for a top.

![Routed layout of msd, release 1.2 (833 ps grade, runs 13b and 14)](runs/msd_833_layout.png)

The picture is the grade's routed layout after its ECO, written by `make picture
GRADE=833`; run 14 wrote the same file byte for byte. The macros stand where
release 1.1 has them.

Release 1.2 is **signed off** by run 14 (record `runs/14_release_1_2.rst`): `make
signoff GRADE=833 THREADS=12 SIGNOFF_ARGS=--release` in a clean clone of `a9e08fe`
with an empty build folder built every stage from synthesis to the views in 3 h 52
min, and its sign-off line gave

    SIGNOFF PASS msd_833: 31 passed; not applicable: antenna, levels, faults

with the goal `period_ns` at most 0.833, the frozen check against the grade's own
routed database, the rebuilt views and the record check (25 of 25 against run 13b's
figures, which the record run of run 13b wrote to `runs/signoff.csv`) passing. Run
14 repeats run 13b's routed and final layout line for line. Its own checks then passed, each with its bad-input test
caught: scan shift, the X check, the project checks, the loop report at SS and FF,
the margins, the Liberty check, the trial top, the pin comparison against release
1.1's abstract (`make pin-compare`) and the leakage report. Release 1.1 stays
signed off by run 12 and was shown unchanged on the current scripts (section Use).

Its closure plan comes from release 1.1's layout timed at 833 ps (`make
grade-plan`): 1,210 endpoints miss, by up to 36.7 ps, and moving the RVT and LVT
cells of the missing paths to SLVT closes all of them with SLVT at 7.4% of cells.
Run 13 (record `runs/13_grade_833.rst`) built the grade twice. With the period
alone (run 13a) the lane clock-gate enables stayed at -46.8 ps at global route,
because each gate is clocked about 217 ps ahead of the flops that start its enable
path. Run 13b reweights the critical nets five times in placement and builds the
clock tree and gates in SLVT. It reached global route at -3.4 ps with no overflow,
routed to 0 violations, and its ECO (46 cells, 2 Vt swaps) ended at +0.9 ps of
setup, with SLVT on 9.13% of 121,160 cells. The ECO's check in a session of its own
found 18 markers against held wiring that the route had not seen, and one more
round routed their 28 nets clean, with no hand list.

| Item | Release 1.1 (run 12, 889 ps) | Release 1.2 (run 14, 833 ps) |
|---|---|---|
| Setup, worst over SS, TT, FF and both modes (sign-off) | +19.3 ps (SS) | +0.9 ps (SS) |
| Hold, worst over corners and modes (sign-off) | +3.6 ps (FF) | +3.3 ps (FF) |
| Lane loops, setup at SS | +36.7, +27.3, +37.1 ps | +25.4, +21.8, +25.2 ps |
| Histogram loop, setup at SS | +34.3 ps | +4.3 ps (estimate: typical-only SRAM view) |
| Lane loops, setup at FF | +411.3, +414.7, +428.5 ps | +381.9, +372.9, +376.6 ps |
| Histogram loop, setup at FF | +263.8 ps | +221.9 ps |
| Loops, hold at FF | +8.4 ps or more | +8.3 ps or more |
| SRAM input hold, FF and TT | +12.0 and +34.8 ps | +12.3 and +33.7 ps |
| Worst slew at SS (limit 304 ps) | 291.3 ps | 297.7 ps |
| Clock latency and port skew at SS | 334.0 ps, 15.0 ps | 291.9 ps, 10.7 ps |
| SLVT share (limit 35%) | 5.3% | 9.13% |
| Placed cells | 123,875 | 121,160 |
| Cell area, utilization | 16,900 um2, 56.0% | 16,600 um2, 55.3% |
| Power at TT on the workload (estimate) | 67.27 mW at 0.889 ns | 73.81 mW at 0.833 ns |
| Leakage at TT and SS (`make leakage`) | 1.29 and 2.28 mW | 1.37 and 2.73 mW |
| Static IR drop, VDD and VSS (estimate) | 0.89%, 0.75% | 0.93%, 0.81% |
| Global route | -1.0 ps, overflow 0 | -3.4 ps, overflow 0 |
| Detailed route | 1 h 13 min, 41.57 GB, 0 violations | 1 h 16 min, 41.27 GB, 0 violations (run 13b: 1 h 24 min, 41.29 GB) |
| ECO | 49 cells, 1 Vt swap; 202 nets routed (52 hand listed), 15 min 29 s, 19.40 GB; frozen: 158 nets changed | 46 cells, 2 Vt swaps; 157 nets routed, 15 min 25 s, 25.19 GB; check: 18 markers on 28 nets, routed in one more round (8 min 56 s, 10.52 GB); frozen: 167 nets, 46 cells added, 2 removed, 2 resized (the Vt swaps) |
| Sign-off | SIGNOFF PASS msd: 31 passed (run 12) | SIGNOFF PASS msd_833: 31 passed (run 14) |

Power, IR drop and the SRAM-bounded loop figures rest on typical-only SRAM views and
are estimates. Release 1.1's column is run 12's sign-off and own checks; the
grade's is run 14's sign-off and own checks, equal to run 13b's (runs 13b and 14 are the same layout).

Closed: the grade's constraints, sign-off configuration with its period goal, views
under the grade's names, the ECO stage that checks its own route in a session of its
own with no hand list, the pin comparison, CI checks of the grade's constraints, the
release run from an empty build folder and its own checks, and the record of the
grade's figures. Open: release 1.1's detailed route and finish were not run again on
the current scripts (their input was shown equal to run 12's); the clock-tree
stage's `optimize_mirroring` does not repeat exactly, which the global-route stage
hides but does not cure; the held nets' router patches are not copied into the held
wiring during the ECO route (integration notes, section 12).

## Release 1.1

Release 1.1 is commit `ec11190` and is **signed off** by run 12 (record
`runs/12_release.rst`). `ec11190` differs from `edd8ecd`, the commit that run 11
signed off, only in documents. Release 1.1 keeps release 1.0's RTL, netlist, outline,
macro and pin placement, placement and routing up to the finish stage, and changes
the ECO, the hand-off views and the project's own checks.

Run 12 is `make signoff THREADS=14 SIGNOFF_ARGS=--release` in a checkout of
`ec11190` with an empty build folder. It built every stage from synthesis through the
ECO to the GDS, the picture and the views in 3 h 08 min, and its sign-off line gave

    SIGNOFF PASS msd: 31 passed; not applicable: antenna, levels, faults

with the frozen check (5 of 5 against `7_droute.odb`), routing (6 of 6), DRC (3 of 3)
and the record check (25 of 25 against run 08's figures) passing. Every own check
then passed: scan shift, the X check, the project checks, the loop report, the
margins, the Liberty check and the trial top, each with its bad-input test caught.
The views and the picture that it wrote equal the committed ones byte for byte. A
record run of its own on the same build (`SIGNOFF PASS msd: 30 passed`, the record
not applicable) wrote `runs/signoff.csv`.

Run 11 (record `runs/11_release.rst`) came before on another machine of the same
kind. Its first build (run 11a, at `b0e394b`) failed the sign-off's routing and DRC
checks on 34 corner-spacing and end-of-line markers, 32 of them between wires that
the ECO routed and wires that it held, which its router does not check. Runs 11b to
11d routed the ECO again on that build with the nets that the sign-off and the
router's rule checker had named (`flow/eco_route_nets.txt`), and run 11d's sign-off
passed at `edd8ecd`. Run 12 shows that the committed flow reaches that layout
from nothing.

The table compares the two releases. Release 1.1's figures are run 12's: the sign-off's
and those of the own checks (`make margins`, `make loops`, `make liberty-check`,
`make trial-top`) that `make signoff` ran. Release 1.0's margins come from `make
margins` on run 11a's finish database, release 1.0's routed layout without its one Vt
swap; run 12's finish database is the same layout.

| Item | Release 1.0 (run 09, `be8e3a0`) | Release 1.1 (run 12, `ec11190`) |
|---|---|---|
| ECO | one Vt swap; a route over the whole die stopped on pins without an access point (DRT-1231) | 49 cells inserted (47 hold, 2 slew buffers), 0 resized, 1 Vt swap; 202 nets routed (98 changed, 52 from `flow/eco_route_nets.txt`, 52 over ECO cells), 122,846 held, 0 router violations in one pass; placement 8 min 25 s at 5.17 GB, route 15 min 29 s at 19.40 GB (on run 11's machine 3 min 32 s and 7 min 35 s) |
| Hold at SRAM inputs, FF | +1.7 ps worst, 21 of 1,034 timed pins under +10 ps | +12.0 ps worst, 0 pins under +10 ps |
| Hold at SRAM inputs, TT | +28.2 ps | +34.8 ps |
| Worst slew, SS | 319.1 ps, 4 pins over 304 ps | 291.3 ps, 0 pins over 304 ps |
| Setup, worst over corners and modes | +19.3 ps | +19.3 ps (sign-off) |
| Hold, worst over corners and modes | +1.7 ps (FF) | +3.6 ps (FF, sign-off), on a path that ends at no SRAM |
| Lane metric loops, SS | +36.7, +27.3, +37.1 ps | +36.7, +27.3, +37.1 ps |
| Histogram loop, SS | +34.4 ps | +34.3 ps, above its bar of 33.7 ps (run 11a, before the last ECO routes: +34.0 ps) |
| Liberty models | latest clock-to-output only, no derate; `make liberty-check` failed (earliest output up to 21.2 ps sooner than the model) | early and late model per corner with the block's derates inside; `make liberty-check` passes within 0.3 ps at SS and FF |
| Abstract LEF | M4 and M5 obstructed over the whole die, every signal pin under it | each signal pin cut out with 72 nm around it; M9 holds only the supply pins; trial top (`make trial-top`): 487 nets routed with 0 violations, 24 of 24 supply pin shapes under a top strap |

## Release 1.0

Release 1.0 is commit `be8e3a0`, signed off by run 09 (record `runs/09_release.rst`):
`signoff run signoff/msd.toml --release` gave SIGNOFF PASS (30 passed) in a clean
clone of that commit with an empty build folder, and the project's own checks
passed. Its hand-off had the faults that release 1.1 removes (Design review record
section 5).

Open items, none of them a sign-off miss: the interface's 3 samples a cycle is not
sustained (2.8232, because every block carries a 64-sample overlap; the plan is
2.8182); release 1.1 adds: the ECO's rule check inside its own session found none of the markers that a check in a session of its own found, so the nets of those markers were listed by hand (`flow/eco_route_nets.txt`), and the ECO route is clean for this layout only; the SRAMs' timing views are typical only, and the SRAM inputs' hold margin stands in for the missing corners. The integration notes (section 12) list each with its figure.

## Outline

The die is 255.312 x 159.570 um (40,740 um2), an aspect of 1.6000, with a core of
253.152 x 157.410 um (4,688 sites by 583 rows) and a margin of 1.08 um. The first
frozen outline (die 254.016 x 160.380 um) took the aspect at the core and then
rounded the core to keep its area, which left the die at 1.584. The outline was
solved again for the die aspect at the same core area, so utilization did not
change (Specification section 10).

## Targets and results

Each figure names the run that gave it. Run 12 is the release run of 1.1 at commit
`ec11190` (record `runs/12_release.rst`): `make signoff THREADS=14
SIGNOFF_ARGS=--release` from an empty build folder, whose sign-off report
(`build/signoff/msd/report.json`) and own checks give the figures below. Rows that
name run 09, the release run of 1.0 at `be8e3a0` (record `runs/09_release.rst`), come
from stages that release 1.1 did not change; run 12's stages up to the finish stage
gave the same figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS | 889 ps, setup slack not negative in both modes | +19.3 ps worst over SS, TT and FF, both modes (SS, into `u_stitch.record[6]`) | run 12 sign-off (extracted, SS/TT/FF) |
| Hold | slack not negative in both modes at every corner | +3.6 ps worst (FF), into a scan input of `u_passthru`, at no SRAM; release 1.0: +1.7 ps at a histogram macro address | run 12 sign-off; run 09 sign-off |
| Lane metric loops at SS | met | +36.7, +27.3, +37.1 ps (lanes 0, 1, 2) | run 12, `make loops` |
| Lane metric loops at FF | met | +411.3, +414.7, +428.5 ps; hold +8.4 ps or more | run 12, `make loops` |
| Histogram loop | met | +34.3 ps at SS, +263.8 ps at FF; hold +9.3 ps at FF (release 1.0: +34.4 ps and +1.7 ps) | run 12, `make loops` |
| Port register skew | within 5% of the period (44.45 ps) of the mean | 15.0 ps worst (SS), every port register of both clocks within | run 12 sign-off (clocks) |
| Slew | at most 320 ps | 291.3 ps worst (SS), no pin over 304 ps; release 1.0: 319.1 ps | run 12 sign-off and `make margins`; run 09 sign-off |
| Block margins (Specification section 9.1) | SRAM input hold +10 ps at FF and TT, slew 304 ps, setup and loops not below release 1.0's less 2% | SRAM hold +12.0 ps (FF) and +34.8 ps (TT); slew 291.3 ps; setup +19.3 ps; loops +36.7, +27.3, +37.1 and +34.3 ps | run 12, `make margins` |
| Register comparison with the RTL | every register has its partner | 7 of 7 items pass; 19 of 20,343 registers rest on 20,000 random cycles, not a proof | run 12 sign-off (rtl) |
| DRC, LVS | clean | pass (258 rules on 84 of 416 windows), pass (metal traced, no devices: the kit has no LVS deck) | run 12 sign-off |
| Detailed route | no marker | 0 router violations, 1 h 13 min, 41.57 GB peak at 12 threads (37 min in run 11a on a faster machine); ECO route 0 router violations, sign-off's routing check 0 violations | run 12 |
| Global route overflow | none | 0 | run 12 |
| Static IR drop | 2% per rail | VDD 0.89%, VSS 0.75% (estimates: typical-only SRAM views) | run 12 sign-off |
| Gate simulation | every run passes | 24 of 24 | run 12 sign-off |
| Die | aspect 1.6, at most 40,741 um2 | 255.312 x 159.570 um, 1.6000, 40,740 um2 | run 12 |
| Lane rate (workload) | at least 0.995 samples per lane per cycle | 1.0000 | run 12 sign-off (bench) |
| Sustained stream rate | interface 3 samples per cycle; plan 2.8182 less 1% | 2.8232 (plan 2.8182); the interface's 3 is not reached, because every block carries a 64-sample overlap | run 12 sign-off (bench `+test=stream`), `scripts/project_checks.py` |
| Lanes | 3 to 6 | 3 | run 01 |
| Placed cells | about 48,000 (estimate), and the plan's 123,350 within 10% | 123,875, missed at 2.58 x the estimate, because the three-lane netlist has 20,341 flops (run 01) where the estimate allowed about 7,500 (Specification section 10.1). 1.004 x plan. Release 1.3: 119,874, 2.50 x the estimate, 0.972 x plan | run 12 and run 18, `scripts/project_checks.py` |
| Synthesized cells | at most 1.5 x 96,000 (locked limit) | 111,371 | run 12 |
| SLVT share | at most 35% of cells | 5.3% | run 12, `scripts/project_checks.py` |
| Utilization at the first netlist | 54% | 54.0% | `make floorplan` on the first netlist |
| Bench | every run passes | 12 of 12 runs (16 of 16 items) | run 12 sign-off |
| Coverage | 90% lines and branches | 98.4% and 96.2% | run 12 sign-off |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 20 of 20; two survivors that no output can show | run 12 sign-off |
| Power | estimate | 67.27 mW at TT on the workload run (estimate: SRAM power from the specification) | run 12 sign-off |
| Liberty models against the block's own timing | within 5 ps or 2% | every port's setup, hold and earliest and latest clock-to-output within 0.3 ps at SS and FF, with the block's derates in the models (release 1.0 failed on the earliest clock-to-output) | run 12, `make liberty-check` |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and Yosys
(with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with
pytest. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`
(`/opt/orfs/flow` by default).

## Use

The test command, which CI runs, is

    make ci

It runs the reference model's unit tests, `signoff run --only lock,design,bench,coverage`
and `--only mutants`, the entry queue and flush runs of the bench with the design at
six lanes (`make six-lanes`, `tests/six_lane_bench.sh`), the flow through global
placement with its checks,
`signoff run --early` on the placed database, and the 833 ps grade's constraint
checks and early sign-off on that same database (`make ci-grade`), which holds the
grade's netlist. CI does not place the 833 ps grade. `.ci/run` with an empty HOME
passed on a clean clone of `457cdf9` (run 18's record) in 17 min 17 s (7 passed),
beside run 18's record run, and on a clean clone of `a798998` (run 17's record) in 15 min 5 s (7 passed), and
of `daefe81` (the entry queue and flush mends) in 17 min 7 s, beside run 17's ECO
placement and route, and on a clean clone of `cec83f5` (run 16b's views) in 33 min 4 s, beside
sign-off groups of run 16b, and on a clean clone of `df66950` (release 1.3's gated RTL) in 21 min 45 s (6
passed), beside simulation jobs, and on a clean clone of `4814d28` in 23 min 16 s,
beside run 13b's views on the same machine. `.ci/run` with an empty HOME took 17 min
45 s on a clean clone of `aa4551c` on run 12's machine, alone on it; CI took 9 min
27 s on `ec11190`, 7 min 39 s on `b0e394b` beside the first stages of run 11a, and 24 to
33 minutes on the slower machine of runs 09 and 10. The whole flow to GDS, the hand-off views, the sign-off run and
the project's own checks are

    make signoff THREADS=14

which took 5 h 04 min in run 12: 2 h 22 min to the finish stage (1 h 13 min of it in
detailed routing), 29 minutes for the ECO (placement, route and extraction), 16 for the
GDS, picture and views, 49 for the sign-off run and 67 for the own checks, which
ran beside the record run. Run 11a took 2 h 38 min on a faster machine of the same kind. A
release takes `SIGNOFF_ARGS=--release`, and the figures' record (`runs/signoff.csv`)
a run of its own with `SIGNOFF_ARGS=--record`, since the command refuses both in
one run. Detailed routing runs at 12 threads (`ROUTE_THREADS`) and peaks near 42 GB,
so nothing large should run beside it.

Each grade is built by the same command with one variable: `make signoff
THREADS=14 SIGNOFF_ARGS=--release` builds the 889 ps grade in `build/flow`, and
`make signoff GRADE=833 THREADS=12 SIGNOFF_ARGS=--release` builds the 833 ps grade
in `build/flow_833`, with `signoff/msd_833.toml`, `constraints/msd_833*.sdc` and
views named `msd_833*`. On this branch both build release 1.3's RTL: the 889 ps
grade is signed off by run 18 (`make signoff THREADS=8 ROUTE_THREADS=12
SIGNOFF_ARGS=--release`, 2 h 6 min of detailed routing, about 1 h 12 min of ECO with
its three check rounds, 39 min of sign-off), and the 833 ps grade has not been built
on it. Release 1.3 is rebuilt from this branch the same way, at 8 threads, with 12
for the routes, the thread counts at which runs 17 and 18 repeat byte for byte. The
earlier signed-off releases are built from their commits, in a clone of their own
with an empty build folder: `git checkout ec11190` and `make signoff
THREADS=14 SIGNOFF_ARGS=--release` for release 1.1 (run 15 rebuilt it so through its
ECO and its sign-off power, with run 12's figures), and `git checkout a9e08fe` and
`make signoff GRADE=833 THREADS=12 SIGNOFF_ARGS=--release` for release 1.2 (run
14). Run 14 built the grade that way in 4 h 45 min to its sign-off
line; the own checks then ran as `make -k -j4 GRADE=833 own-checks loops margins
liberty-check trial-top pin-compare leakage`, the same targets that `make signoff`
runs one after another.

The 833 ps grade changed files that every stage of release 1.1 reads
(`constraints/msd.sdc` takes the period as `core_period`, `flow/settings.tcl` and
several scripts take the grade), with release 1.1's values unchanged, so `make
signoff` rebuilds release 1.1 from synthesis. Runs 13r and 14r (record
`runs/14_release_1_2.rst`) rebuilt release 1.1 on the current scripts: synthesis,
floorplan and placement equal run 12's byte for byte, the global route's DEF and
guides equal run 12's, and the ECO stages, with the new check, on run 12's finish
database give a final DEF equal to run 12's, views equal to the committed ones, and
`SIGNOFF PASS msd: 31 passed` with `--release`. Its detailed route was not run again
(its input is equal to run 12's). The clock-tree stage's `optimize_mirroring` does
not repeat exactly (a few hold buffers on the core's edge flip one way or the other
from run to run); the global-route stage legalizes them back, so the routed layout
repeats.

`make eco` runs the scripted ECO on the routed database in two stages. The first
(`flow/scripts/eco.tcl`) repairs slew, setup and hold on the extracted parasitics,
with the SRAM inputs held to 10 ps of extra hold, lets an existing cell change size
only where the larger cell fits in place, and places the new cells (named
`eco_*`) while every other cell stays locked. The second
(`flow/scripts/eco_route.tcl`) routes only the nets that the first changed, the
nets whose wires cross a new cell and any nets of a file named by `ECO_EXTRA_NETS`
(none by default), while every other net is held as fixed wiring and keeps its
wires and the router's patches exactly. The router does not check every rule against held wiring,
and its rule checker sees no marker inside the route's session, so a third stage
(`flow/scripts/eco_converge.sh`) checks the routed nets' regions in a session of
its own and routes both nets of each marker again, at most `ECO_CHECK_ROUNDS` (3)
times, and fails if markers are left. Release 1.1's layout was routed with a hand
list of nets, which stays at its commit. `make margins` checks the block margins of
the specification's timing section, `make views` writes the hand-off views, `make loops`
the loop report, `make liberty-check` compares the Liberty models with the block's
own timing and `make trial-top` routes a top of one abstract, all from the final
database.

## Contents

| Folder | Content |
|---|---|
| `doc/` | specification, interface, integration notes, verification report, design review record |
| `rtl/` | SystemVerilog RTL; `rtl/macros/` holds the SRAM models |
| `model/` | Python reference model, its tests and the case generator |
| `tb/` | top-level testbench; `tb/unit/` holds the unit testbenches |
| `tests/` | bench cases written by the model's generator, and the bad-input tests of the own checks |
| `constraints/` | SDC of the flow and of the sign-off modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their settings |
| `scripts/` | the project's own checks: scan shift, X check, project targets, loop report, Liberty check |
| `views/` | the committed abstract LEF and Liberty models, generated by `make views` |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | run table and run records |
