# msd: media surface defect scanner

`msd` is the media surface defect scanner of a hard-disk-drive controller SoC, built as
one flat hard macro in the ASAP7 kit with a core clock of 889 ps (1.125 GHz) at SS,
0.63 V, 100 C. During the factory surface scan it re-detects the read channel's
equalized samples in three EPR4 Viterbi lanes, compares the decisions with the
written pseudo-random pattern, counts bit errors, error events, bursts and
near-failures per wedge, joins defective spans on adjacent tracks into regions, and
emits the regions sorted by severity. Nine SRAM macros hold the sample store, the
histogram banks, the region tables and the bucket store.

![Routed layout of msd, run 06](runs/msd_layout.png)

The picture shows the routed layout of run 06 after its ECO (255.312 x 159.570 um),
written by `make picture` (`flow/scripts/gds_picture.py`): the sample RAMs on the
west edge, the histogram macros at the north-east, the region tables and the bucket
store at the south-east.

The design is **not signed off**. Run 06, the closure run, gives **SIGNOFF OPEN**:
every sign-off check passes except the electrical check, whose nine slew pins (up to
421 ps against 320 ps, on the tails of scan chains 0 to 2) stand in `signoff/pending`.
The scripted ECO that buffers them (`make eco`) stopped in its route on a scan input
without an access point, so run 06 signs the finish stage's database. The project's
own checks list one more miss, the sustained stream rate (2.8011 new samples a cycle
against the plan's 2.8421 less 1%), whose cause is the store sizing rule of the
specification (section 4.4). Setup and hold at SS, TT and FF in both modes, port
register skew, the register-by-register comparison with the RTL, gate simulation,
power, IR drop, DRC and LVS all pass in the same run. Release 1.0 is not made.

Since run 06, the store of the specification (section 4.4) keeps one spare block,
which lifts the sustained stream rate to 2.8232 in `make bench` (plan 2.8182), the
flow repairs slew and capacitance 20% inside their limits before routing, and the
ECO repairs only what the extracted wires miss. Run 07 is the closure run of this
RTL; its pending list holds only the committed views, which are run 06's until run
07 rebuilds them. Until its figures are in, the table gives run 06's.

## Outline

The die is 255.312 x 159.570 um (40,740 um2), an aspect of 1.6000, with a core of
253.152 x 157.410 um (4,688 sites by 583 rows) and a margin of 1.08 um. The first
frozen outline (die 254.016 x 160.380 um) took the aspect at the core and then
rounded the core to keep its area, which left the die at 1.584. The outline was
solved again for the die aspect at the same core area, so utilization did not
change (Specification section 10).

## Targets and results

Each figure names the run that gave it. Run 06 is the closure run at commit
`4ac66b7` (`make signoff`, record `runs/06_closure.rst`); the flow stages ran from an
empty flow folder on the same RTL and flow scripts.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS | 889 ps, setup slack not negative in both modes | +11.1 ps worst over SS, TT and FF, both modes | run 06 sign-off (extracted, SS/TT/FF) |
| Hold | slack not negative in both modes at every corner | +2.9 ps worst | run 06 sign-off |
| Lane metric loops at SS | met | +68.2, +53.5, +61.5 ps (lanes 0, 1, 2) | run 06, `make loops` |
| Lane metric loops at FF | met | +418.0, +417.8, +429.9 ps; hold +10.1 ps or more | run 06, `make loops` |
| Histogram loop | met | +11.1 ps at SS, +245.0 ps at FF; hold +2.9 ps at FF | run 06, `make loops` |
| Port register skew | within 5% of the period (44.45 ps) of the mean | 26.1 ps worst (SS), every port register within | run 06 sign-off (clocks) |
| Slew | at most 320 ps | 421 ps on nine pins (open, `signoff/pending`) | run 06 sign-off (electrical) |
| Register comparison with the RTL | every register has its partner | 7 of 7 items pass | run 06 sign-off (rtl) |
| DRC, LVS | clean | pass, pass | run 06 sign-off |
| Detailed route | no marker | 0 router violations, 95 min, 41.3 GB peak at 12 threads | run 06 |
| Global route overflow | none | 0 | run 06 |
| Static IR drop | 2% per rail | VDD 0.78%, VSS 0.70% (estimates: typical-only SRAM views) | run 06 sign-off |
| Gate simulation | every run passes | 24 of 24 | run 06 sign-off |
| Die | aspect 1.6, at most 40,741 um2 | 255.312 x 159.570 um, 1.6000, 40,740 um2 | run 06 |
| Lane rate (workload) | at least 0.995 samples per lane per cycle | 1.0000 | run 06 sign-off (bench) |
| Sustained stream rate | interface 3 samples per cycle; plan 2.8421 less 1% | 2.8011 (open, `signoff/pending`) | run 06 sign-off (bench `+test=stream`), `scripts/project_checks.py` |
| Lanes | 3 to 6 | 3 | run 01 |
| Placed cells | planned 123,350 within 10% | 125,453 = 1.017 x plan | run 06, `scripts/project_checks.py` |
| Synthesized cells | at most 1.5 x 96,000 (locked limit) | 112,703 | run 06 |
| SLVT share | at most 35% of cells | 7.9% | run 06, `scripts/project_checks.py` |
| Utilization at the first netlist | 54% | 54.0% | `make floorplan` on the first netlist |
| Bench | every run passes | 12 of 12 runs (16 of 16 items) | run 06 sign-off |
| Coverage | 90% lines and branches | 98.3% and 96.0% | run 06 sign-off |
| Mutants | 26 of 30 and 14 of 20 | pass, 2 survivors that no output can show | run 06 sign-off |
| Liberty models against the block's own timing | within 5 ps or 2% | setup, hold, latest clock-to-output within 0.3 ps; earliest clock-to-output up to 18.8 ps off (open) | run 06, `make liberty-check` |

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
`signoff run --early` on the placed database. CI took 45 minutes on a clean clone
beside the sign-off run of run 06. The whole flow to the finish stage, the hand-off
views, the sign-off run and the project's own checks are

    make signoff THREADS=14

which took about four hours in run 06. Detailed routing runs at 12 threads
(`ROUTE_THREADS`) and peaks at 41.3 GB, so nothing large should run beside it.
`make eco` runs the scripted ECO on the routed database, whose own route peaks at
45 GB and at present stops on a scan input without an access point (run 06 record).
`make views` writes the hand-off views and `make loops` the loop report, both from
the final database.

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
