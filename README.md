# Lucuma-TXF

Lucuma-TXF is the cubic texture filter of one shader core's texture unit. It
takes a footprint request for two mip levels, reads sixteen texels per level
from sixteen 256x32 SRAM banks, filters them with a separable 4x4 Catmull-Rom
or uniform B-spline kernel, blends the levels and returns four 16-bit
channels, one pixel every two cycles. It is built in ASAP7 for 1.06 GHz
(0.943 ns) as a hierarchy: the top (front end, issue, fill intake, register
ring), four placements of the row-slice partition `txf_slice` and one combine
partition `txf_combine`.

![txf_top placed](runs/txf_top_placed.png)

**Status: not signed off.** Specification, reference model, RTL, testbench,
constraints and the flow through placement are in place at every level, and
every level meets setup at the slow corner after placement (ideal clocks).
Clock trees, routing, GDS, the whole sign-off runs and both ECOs are not
done yet; the slice's first global route overflowed at its pin cluster
(run route-1). Placement figures come from commits 4a6f910 (run
place-2, partitions) and c093280 (run place-3, top); bench, coverage and
mutant figures from the landing checks of c093280.

## Targets

| target | specification's | measured | run |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | slack >= 0 | slice +232.6 ps, combine +13.5 ps, top +2.3 ps, placed after repair, ideal clocks | place-2, place-3 |
| hold, also at FF, 8 ps uncertainty | slack >= 0 | not measured: no clock tree yet | none |
| request to pixel latency | <= 22 cycles | 20 | bench workload (signoff bench) |
| rate | cycles per 1,000 pixels / (2,000 x passes per level) <= 1.0 | 2,000 / (2,000 x 1) = 1.0 | bench workload |
| issue decision | one cycle | one cycle by construction (`txf_issue`), rate above | bench workload |
| port budgets (req 425, fill 515, res 375 ps, ring 2 ns) | in the SDC | in the SDC; early sdc, constrained and exceptions pass | CI early |
| utilization, slice / combine | 48% / 54% on the final layout | 45.9% / 50.1% placed, before the tree | place-2 |
| channels between partitions | <= 10 um | 9.9 um | place-2, floorplan check |
| routing layers | M1-M5 partitions, M1-M7 top | set, and held by the floorplan check | place-2 |
| SLVT share | <= 25% at every level | slice 0.0%, combine 0.0%, top 0.0% | place-2, place-3 |
| static IR drop | 1.0% per partition, 1.5% top | not measured | none |
| size | planned 113,000 cells | 84,654 at synthesis; the plan is corrected in the specification (First synthesis) | place-2, place-3 |
| coverage | 90% lines and branches | 100% and 100% at every level | signoff coverage |
| mutants (30 all / 20 control) | 85% / 70% | top 30/30, 16/20; combine 30/30, 20/20; slice 29/30, 12/20 (miss) | signoff mutants |

## Open items

- The slice's 320 signal pins are clustered too tightly at the south end of
  its east edge: its first global route stopped with 2,697 overflows there.
- Clock tree, routing, GDS, hand-off views and a whole `signoff run` at
  every level, with flat timing, scan-shift simulation and IR drop.
- `txf_slice` catches 12 of 20 control mutants (bar 14). The survivors are
  clock-gate and bank-read enables whose extra loads no row sum uses; the
  row stands in `signoff/pending`.
- The rounding ECO of the slice and the fill-arbitration ECO of the top.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review table (reStructuredText) |
| `rtl/` | SystemVerilog, one module per file; `txf_pkg.sv` holds the sizes |
| `sim/` | simulation model of the 256x32 bank |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tb/` | top-level testbench and the slice's own bench |
| `tests/` | model tests, generated cases, the four-state simulation |
| `constraints/` | one SDC per level, modes func, shift and capture |
| `flow/` | OpenROAD-flow-scripts settings per level and the project's hooks |
| `scripts/` | scan insertion, floorplan and scan check, placed timing, four-state simulation, layout picture |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | table of runs, records and pictures |

## Tools

The project needs the installed `signoff` command (its sign-off),
OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform, Yosys with
`read_slang`, OpenROAD, Verilator 5, Icarus Verilog 13 and Python 3.11 with
pytest. `.ci/run` installs pytest.

## Use

    bash .ci/run                      # the landing checks (make ci)
    make place LEVEL=txf_slice        # synthesis to detailed placement
    make views LEVEL=txf_slice        # LEF and per-corner Liberty of a partition
    make place LEVEL=txf_top          # builds missing partition views first
    make floorplan-check LEVEL=txf_top
    make timing-report LEVEL=txf_top  # setup and hold after the post-place repair
    scripts/four_state.sh             # no unknown control output after reset (Icarus)
    make picture LEVEL=txf_top
    python3 model/gen_cases.py        # regenerate tests/cases
    signoff run signoff/txf_top.toml --only lock,design,bench

`build/` is where every run writes; it can be a link to a cache folder.
