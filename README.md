# msd: media surface defect scanner

`msd` is the media surface defect scanner of a hard-disk-drive controller SoC, built as
one flat hard macro in the ASAP7 kit with a core clock of 889 ps (1.125 GHz) at SS,
0.63 V, 100 C. During the factory surface scan it re-detects the read channel's
equalized samples in three EPR4 Viterbi lanes, compares the decisions with the
written pseudo-random pattern, counts bit errors, error events, bursts and
near-failures per wedge, joins defective spans on adjacent tracks into regions, and
emits the regions sorted by severity. Nine SRAM macros hold the sample store, the
histogram banks, the region tables and the bucket store.

![Routed layout of msd, release 1.0 (run 09)](runs/msd_layout.png)

The picture shows the routed layout of release 1.0 (run 09) after its ECO (255.312 x
159.570 um), written by `make picture` (`flow/scripts/gds_picture.py`): the sample
RAMs on the west edge, the histogram macros at the north-east, the region tables
and the bucket store at the south-east.

## Release 1.0

Release 1.0 is commit `be8e3a0`, tagged `v1.0`, and is **signed off**: run 09, from a
clean checkout of that commit with an empty build folder, built every stage from
synthesis through the ECO to the GDS and the hand-off views in one `make signoff`,
and `signoff run signoff/msd.toml --release` on that build gave

    SIGNOFF PASS msd: 30 passed; not applicable: frozen, antenna, levels, faults

in the modes `func` and `shift` at SS, TT and FF, with the lock and the record
checks passing and nothing open (record `runs/09_release.rst`). The project's own
checks passed in the same target: scan shift through all 16 chains, the X check
(netlist only), the project checks (placed cells, die aspect, SLVT share,
utilization, stream rate) with their bad-input tests, and the loop report, where
every lane and the histogram loop meet the core clock at SS and FF.

The target was started with `SIGNOFF_ARGS="--release --record"`, which the command
refuses ("CI and releases compare figures with the record; write it in a run of
your own"), so its first pass ended with an error at its sign-off line after the own
checks had passed. The release and the record were then run as two sign-off runs of
their own on the same build; the record run wrote `runs/signoff.csv`, equal byte for
byte to run 08's. A second pass of the target, `make signoff THREADS=14
SIGNOFF_ARGS=--release` on that build, remade nothing, gave the same verdict and
passed its own checks, and ended without an error. Every report of run 09, from synthesis to the final database,
the picture and the three committed views equal run 08's, so the figures of runs 08
and 09 are the same. The tag `v1.0` is on `be8e3a0`; the commits after it add run 09's
record and these documents, and change no file that the build reads.

Open items, none of them a sign-off miss: the interface's 3 samples a cycle is not
sustained (2.8232, because every block carries a 64-sample overlap; the plan is
2.8182); the Liberty models' earliest clock-to-output comes up to 21.2 ps later
than the block's own (`make liberty-check` fails; the top keeps 22 ps of hold margin
at block outputs); the ECO makes Vt swaps only, since its route over the whole die
stopped on pins without an access point; the smallest hold slack is +1.7 ps at an
SRAM address, on the SRAMs' typical-only views. The integration notes (section 12)
list each with its figure.

## Outline

The die is 255.312 x 159.570 um (40,740 um2), an aspect of 1.6000, with a core of
253.152 x 157.410 um (4,688 sites by 583 rows) and a margin of 1.08 um. The first
frozen outline (die 254.016 x 160.380 um) took the aspect at the core and then
rounded the core to keep its area, which left the die at 1.584. The outline was
solved again for the die aspect at the same core area, so utilization did not
change (Specification section 10).

## Targets and results

Each figure names the run that gave it. Run 09 is the release run of 1.0 at commit
`be8e3a0` (record `runs/09_release.rst`); its figures equal those of run 08, the
closure run (record `runs/08_closure.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS | 889 ps, setup slack not negative in both modes | +19.3 ps worst over SS, TT and FF, both modes (SS, into `u_stitch.record[6]`) | run 09 sign-off (extracted, SS/TT/FF) |
| Hold | slack not negative in both modes at every corner | +1.7 ps worst (FF, a histogram macro address); +7.6 ps at TT, +15.6 ps at SS | run 09 sign-off |
| Lane metric loops at SS | met | +36.7, +27.3, +37.1 ps (lanes 0, 1, 2) | run 09, `make loops` |
| Lane metric loops at FF | met | +411.3, +414.7, +428.5 ps; hold +8.4 ps or more | run 09, `make loops` |
| Histogram loop | met | +34.4 ps at SS, +263.8 ps at FF; hold +1.7 ps at FF | run 09, `make loops` |
| Port register skew | within 5% of the period (44.45 ps) of the mean | 15.3 ps worst (SS), every port register of both clocks within | run 09 sign-off (clocks) |
| Slew | at most 320 ps | 319.1 ps worst (SS), no pin over | run 09 sign-off (electrical) |
| Register comparison with the RTL | every register has its partner | 7 of 7 items pass; 19 of 20,343 registers rest on 20,000 random cycles, not a proof | run 09 sign-off (rtl) |
| DRC, LVS | clean | pass (258 rules on 84 of 416 windows), pass (metal traced, no devices: the kit has no LVS deck) | run 09 sign-off |
| Detailed route | no marker | 0 router violations, 107 min, 42.04 GB peak at 12 threads | run 09 |
| Global route overflow | none | 0 | run 09 |
| Static IR drop | 2% per rail | VDD 0.89%, VSS 0.75% (estimates: typical-only SRAM views) | run 09 sign-off |
| Gate simulation | every run passes | 24 of 24 | run 09 sign-off |
| Die | aspect 1.6, at most 40,741 um2 | 255.312 x 159.570 um, 1.6000, 40,740 um2 | run 09 |
| Lane rate (workload) | at least 0.995 samples per lane per cycle | 1.0000 | run 09 sign-off (bench) |
| Sustained stream rate | interface 3 samples per cycle; plan 2.8182 less 1% | 2.8232 (plan 2.8182); the interface's 3 is not reached, because every block carries a 64-sample overlap | run 09 sign-off (bench `+test=stream`), `scripts/project_checks.py` |
| Lanes | 3 to 6 | 3 | run 01 |
| Placed cells | planned 123,350 within 10% | 123,826 = 1.004 x plan | run 09, `scripts/project_checks.py` |
| Synthesized cells | at most 1.5 x 96,000 (locked limit) | 111,371 | run 09 |
| SLVT share | at most 35% of cells | 5.3% | run 09, `scripts/project_checks.py` |
| Utilization at the first netlist | 54% | 54.0% | `make floorplan` on the first netlist |
| Bench | every run passes | 12 of 12 runs (16 of 16 items) | run 09 sign-off |
| Coverage | 90% lines and branches | 98.4% and 96.2% | run 09 sign-off |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 20 of 20; two survivors that no output can show | run 09 sign-off |
| Power | estimate | 67.27 mW at TT on the workload run (estimate: SRAM power from the specification) | run 09 sign-off |
| Liberty models against the block's own timing | within 5 ps or 2% | setup, hold and latest clock-to-output within 0.3 ps at the worst port of each interface; earliest clock-to-output up to 21.2 ps later in the model, `smp_valid` setup 40 ps pessimistic (open) | run 09, `make liberty-check` |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and Yosys
(with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with
pytest. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`
(`/opt/orfs/flow` by default).

## Use

The test command, which CI runs, is

    make ci

It runs the reference model's unit tests, `signoff run --only lock,design,bench,coverage`
and `--only mutants`, the flow through global placement with its checks, and
`signoff run --early` on the placed database. CI took 24 minutes alone on a clean
clone of `9f69d71`, and 25 minutes on `be8e3a0`, the release commit, beside the first
stages of run 09. The whole flow to GDS, the hand-off views, the sign-off run and
the project's own checks are

    make signoff THREADS=14

which takes about four and a half hours: 3 h 00 min to the finish stage in run 09,
about 35 minutes for the ECO, GDS, picture and views, about 60 for the sign-off run
alone and 25 for the own checks. A release takes `SIGNOFF_ARGS=--release`, and the
figures' record (`runs/signoff.csv`) a run of its own with `SIGNOFF_ARGS=--record`,
since the command refuses both in one run. Detailed routing runs at 12 threads
(`ROUTE_THREADS`) and peaks near 42 GB, so nothing large should run beside it.
`make eco` runs the scripted ECO on the routed database. By default it makes only
Vt swaps, which keep every wire, and fails if its repairs need more; `ECO_ROUTE=1`
lets it insert cells and route them, a route over the whole die that stopped on
pins without an access point in run 08 (record `runs/08_closure.rst`). `make views`
writes the hand-off views, `make loops` the loop report and `make liberty-check`
the comparison of the Liberty models with the block's own timing, all from the
final database.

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
