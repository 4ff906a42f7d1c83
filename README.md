# msd: media surface defect scanner

`msd` is the media surface defect scanner of a hard-disk-drive controller SoC, built as
one flat hard macro in the ASAP7 kit with a core clock of 889 ps (1.125 GHz) at SS,
0.63 V, 100 C. During the factory surface scan it re-detects the read channel's
equalized samples in three EPR4 Viterbi lanes, compares the decisions with the
written pseudo-random pattern, counts bit errors, error events, bursts and
near-failures per wedge, joins defective spans on adjacent tracks into regions, and
emits the regions sorted by severity. Nine SRAM macros hold the sample store, the
histogram banks, the region tables and the bucket store.

![Routed layout of msd, run 04](runs/msd_layout.png)

The picture shows the routed run 04 (254 x 160 um), written by `make picture`
(`flow/scripts/gds_picture.py`): the sample RAMs on the west edge, the histogram
macros at the north-east, the region tables and the bucket store at the south-east.

The RTL is frozen at commit `ca66bbe`. An RTL change after it needs a reason from a
report, a review or a failing test, named in its commit. The outline is frozen with
it: core 251.856 x 158.220 um, die 254.016 x 160.380 um (40,739 um2).

The design is **not signed off**. The first full sign-off run (run 05) passed 21 of
its checks, routing, DRC and LVS among them. It missed one setup endpoint (-2.1 ps),
one hold endpoint (-5.3 ps), one port register's clock skew, the slew of the reset
synchronizer's tie cell, and the register-by-register comparison with the RTL. Every
miss stands in `signoff/pending` with its cause. Its gate simulation, power and IR
drop failures came from a race in the bench, which is fixed (run 05 record). The scripted ECO stage (`make eco`) is the next step for the
timing, skew and slew misses.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS | 889 ps, setup slack not negative | -2.1 ps at one endpoint, extracted | run 05 (sign-off) |
| Hold | slack not negative in both modes | -5.3 ps at one endpoint (scan_in[0]) | run 05 |
| Lane metric loops at SS | met | +33.1 to +44.9 ps | run 05, `make loops` |
| Histogram loop at SS | met | -2.1 ps | run 05, `make loops` |
| Port register skew | 5% of the period (44.45 ps) | 53 ps (scan chain 14 tail) | run 05 |
| DRC, LVS | clean | pass, pass | run 05 |
| Detailed route | no marker | 0 router violations | run 04 |
| Global route overflow | none | 0 | run 04 |
| Lane rate (workload) | at least 0.995 samples per lane per cycle | 1.0004 | bench `+test=workload` |
| Lanes | 3 to 6 | 3 | run 01 |
| Placed cells | about 48,000 | 123,350 after global route (2.57 times) | run 04, `scripts/project_checks.py` |
| Synthesized cells | at most 1.5 x 96,000 (locked limit) | 111,547 | run 01 |
| SLVT share | at most 35% of cells | 5.1% after global route | run 04, `scripts/project_checks.py` |
| Utilization at the first netlist | 54% | 54.0% | `make floorplan` |
| Static IR drop | 2% per rail | VDD 0.83%, VSS 0.77% (estimate: typical-only SRAM views) | run 05, `signoff run --only power,ir` after the bench fix |
| Bench | every run passes | 12 of 12 | `make bench` |
| Coverage | 90% lines and branches | 98.0% and 95.9% | `make function` |
| Mutants | 26 of 30 and 14 of 20 | passed, 3 survivors that no output can show | `make mutants` |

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
`signoff run --early` on the placed database. The whole flow and sign-off is

    make signoff

and the hand-off views (GDS, LEF, Liberty at the slow and fast corners, netlist,
SPEF and SDC) come from `make views`.

## Contents

| Folder | Content |
|---|---|
| `doc/` | specification, interface, integration notes, design review record |
| `rtl/` | SystemVerilog RTL; `rtl/macros/` holds the SRAM models |
| `model/` | Python reference model, its tests and the case generator |
| `tb/` | top-level testbench; `tb/unit/` holds the unit testbenches |
| `tests/cases/` | bench cases written by the model's generator |
| `constraints/` | SDC of the flow and of the sign-off modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their settings |
| `scripts/` | the project's own checks: scan shift, X check, project targets, loop report |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | run table and run records |
