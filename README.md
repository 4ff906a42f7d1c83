# msd: media surface defect scanner

`msd` is the media surface defect scanner of a hard-disk-drive controller SoC, built as
one flat hard macro in the ASAP7 kit with a core clock of 889 ps (1.125 GHz) at SS,
0.63 V, 100 C. During the factory surface scan it re-detects the read channel's
equalized samples in three EPR4 Viterbi lanes, compares the decisions with the
written pseudo-random pattern, counts bit errors, error events, bursts and
near-failures per wedge, joins defective spans on adjacent tracks into regions, and
emits the regions sorted by severity. Nine SRAM macros hold the sample store, the
histogram banks, the region tables and the bucket store.

![Routed layout of msd, run 08](runs/msd_layout.png)

The picture shows the routed layout of run 08 after its ECO (255.312 x 159.570 um),
written by `make picture` (`flow/scripts/gds_picture.py`): the sample RAMs on the
west edge, the histogram macros at the north-east, the region tables and the bucket
store at the south-east.

Run 08, the closure run, gives **SIGNOFF PASS** for `msd`: every check of the sign-off
command that applies passes (28), in the modes `func` and `shift` at SS, TT and FF,
on the ECO's final database (record `runs/08_closure.rst`). The project's own checks
pass in the same run: scan shift through all 16 chains, the X check (netlist only), the project checks (placed cells, die aspect, SLVT share, stream rate) with their bad-input tests, and the loop report, where every lane and the histogram loop meet the core clock at SS and FF. The stages of run 08 were built from an empty build folder, but the ECO
and the sign-off were run again at later commits that changed only the ECO's scripts,
the committed views and the documents, so the sign-off is not yet shown by one
`make signoff` from a clean checkout. Release 1.0 is made from this commit: one
`make signoff` with `signoff run --release --record`, and `make views`, from a clean
checkout of it with an empty build folder. That run's record, `runs/09_release.rst`,
comes in the commit after it, since a record cannot be inside the commit that it
records; until then the figures below are those of run 08.

Open items, none of them a sign-off miss: the interface's 3 samples a cycle is not
sustained (2.8232, because every block carries a 64-sample overlap; the plan is
2.8182); the Liberty models' earliest clock-to-output comes up to 21.2 ps later than the block's own (`make liberty-check` fails; the top keeps 22 ps of hold margin at block outputs); the ECO makes Vt
swaps only, since its route over the whole die stopped on pins without an access
point; the smallest hold slack is +1.7 ps at an SRAM address, on the SRAMs'
typical-only views. The integration notes (section 12) list each with its figure.

## Outline

The die is 255.312 x 159.570 um (40,740 um2), an aspect of 1.6000, with a core of
253.152 x 157.410 um (4,688 sites by 583 rows) and a margin of 1.08 um. The first
frozen outline (die 254.016 x 160.380 um) took the aspect at the core and then
rounded the core to keep its area, which left the die at 1.584. The outline was
solved again for the die aspect at the same core area, so utilization did not
change (Specification section 10).

## Targets and results

Each figure names the run that gave it. Run 08 is the closure run (record
`runs/08_closure.rst`): its stages up to the finish stage ran from an empty build
folder at commit `01c2a52`, its ECO at `51199dd`, and its sign-off at `c50bbff`, which
differ from `01c2a52` only in the ECO scripts, the committed views and the
documents.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS | 889 ps, setup slack not negative in both modes | +19.3 ps worst over SS, TT and FF, both modes (SS, into `u_stitch.record[6]`) | run 08 sign-off (extracted, SS/TT/FF) |
| Hold | slack not negative in both modes at every corner | +1.7 ps worst (FF, a histogram macro address); +7.6 ps at TT, +15.6 ps at SS | run 08 sign-off |
| Lane metric loops at SS | met | +36.7, +27.3, +37.1 ps (lanes 0, 1, 2) | run 08, `make loops` |
| Lane metric loops at FF | met | +411.3, +414.7, +428.5 ps; hold +8.4 ps or more | run 08, `make loops` |
| Histogram loop | met | +34.4 ps at SS, +263.8 ps at FF; hold +1.7 ps at FF | run 08, `make loops` |
| Port register skew | within 5% of the period (44.45 ps) of the mean | 15.3 ps worst (SS), every port register of both clocks within | run 08 sign-off (clocks) |
| Slew | at most 320 ps | 319.1 ps worst (SS), no pin over | run 08 sign-off (electrical) |
| Register comparison with the RTL | every register has its partner | 7 of 7 items pass; 19 of 20,343 registers rest on 20,000 random cycles, not a proof | run 08 sign-off (rtl) |
| DRC, LVS | clean | pass (258 rules on 84 of 416 windows), pass (metal traced, no devices: the kit has no LVS deck) | run 08 sign-off |
| Detailed route | no marker | 0 router violations, 109 min, 41.75 GB peak at 12 threads | run 08 |
| Global route overflow | none | 0 | run 08 |
| Static IR drop | 2% per rail | VDD 0.89%, VSS 0.75% (estimates: typical-only SRAM views) | run 08 sign-off |
| Gate simulation | every run passes | 24 of 24 | run 08 sign-off |
| Die | aspect 1.6, at most 40,741 um2 | 255.312 x 159.570 um, 1.6000, 40,740 um2 | run 08 |
| Lane rate (workload) | at least 0.995 samples per lane per cycle | 1.0000 | run 08 sign-off (bench) |
| Sustained stream rate | interface 3 samples per cycle; plan 2.8182 less 1% | 2.8232 (plan 2.8182); the interface's 3 is not reached, because every block carries a 64-sample overlap | run 08 sign-off (bench `+test=stream`), `scripts/project_checks.py` |
| Lanes | 3 to 6 | 3 | run 01 |
| Placed cells | planned 123,350 within 10% | 123,826 = 1.004 x plan | run 08, `scripts/project_checks.py` |
| Synthesized cells | at most 1.5 x 96,000 (locked limit) | 111,371 | run 08 |
| SLVT share | at most 35% of cells | 5.3% | run 08, `scripts/project_checks.py` |
| Utilization at the first netlist | 54% | 54.0% | `make floorplan` on the first netlist |
| Bench | every run passes | 12 of 12 runs (16 of 16 items) | run 08 sign-off |
| Coverage | 90% lines and branches | 98.4% and 96.2% | run 08 sign-off |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 20 of 20; two survivors that no output can show | run 08 sign-off |
| Power | estimate | 67.27 mW at TT on the workload run (estimate: SRAM power from the specification) | run 08 sign-off |
| Liberty models against the block's own timing | within 5 ps or 2% | setup, hold and latest clock-to-output within 0.3 ps at the worst port of each interface; earliest clock-to-output up to 21.2 ps later in the model, `smp_valid` setup 40 ps pessimistic (open) | run 08, `make liberty-check` |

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
`signoff run --early` on the placed database. CI took 37 minutes on a clean clone of `a209351`, beside the sign-off run of run 08, and 24 minutes alone on `9f69d71`. The whole flow to GDS,
the hand-off views, the sign-off run and the project's own checks are

    make signoff THREADS=14

which takes about four hours: 2 h 43 min to the finish stage in run 08,
then the ECO, views and sign-off. Detailed routing runs at 12 threads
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
