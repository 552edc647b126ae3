# Lucuma-TXF

Lucuma-TXF is the cubic texture filter of one shader core's texture unit. It
takes a footprint request for two mip levels, reads sixteen texels per level
from sixteen 256x32 SRAM banks, filters them with a separable 4x4 Catmull-Rom
or uniform B-spline kernel, blends the levels and returns four 16-bit
channels, one pixel every two cycles. It is built in ASAP7 for 1.06 GHz
(0.943 ns) as a hierarchy: the top (front end, issue, fill intake, register
ring), four placements of the row-slice partition `txf_slice` and one combine
partition `txf_combine`.

![txf_top routed](runs/txf_top_routed.png)

**Status: not signed off.** Both partitions are signed off: `signoff run` gives
SIGNOFF PASS for `txf_slice` (run route-3, commit 86c6d28) and `txf_combine`
(run route-4, commit bcf7af5). The routed top (run route-8, built at commit
406085d and judged with the constraints of commit fd600af) reads SIGNOFF
OPEN: every check passes but slack and electrical, whose misses are listed
in `signoff/pending`. Setup misses by 1.1 ps on one functional path, 30
pins exceed the slew limit at SS, and in the test modes the raw reset pins
cross into the other clock domain through the reset bypass and miss
recovery and setup by up to 4.6 ns, which needs an RTL change. The RTL is
frozen at commit 3b9aff1. The rounding ECO of the slice and the
fill-arbitration ECO of the top are not built yet, and the routed-database
ECO stage crashed on its first use (run eco-1). Figures come from the runs
named in the table; the runs and their commits are in `runs/runs.rst`.

## Targets

Sign-off corners: SS 0.63 V 100 C for setup, FF and TT too for hold, 5% OCV,
30 ps setup and 8 ps hold uncertainty; the banks' only view is typical, so
every figure on a bank path is an estimate (derated 10%).

| target | specification's | measured | run |
|---|---|---|---|
| setup, func, SS | slack >= 0 | slice +185.7 ps, combine +8.2 ps, top -1.1 ps (1 endpoint, pending) | route-3, route-4, route-8 |
| setup and recovery, shift and capture | slack >= 0 | partitions pass; top -4.61 ns setup and -4.16 ns recovery on the reset pins through the bypass (pending) | route-8 |
| hold, every mode and corner | slack >= 0 | slice +7.7 ps, combine +8.3 ps, top +6.7 ps (the partitions by their views; flat: +1.7 ps inside a slice at FF) | route-3, route-4, route-8 |
| flat timing of the hierarchy (own check) | slack >= 0 | setup -1.1 ps in func (the same path) and -4.61 ns in shift and capture (the reset crossings), hold at least +1.7 ps (inside a slice at FF) | route-8, `make flat-timing` |
| slew, capacitance, fanout | Liberty's and the SDC's limits | partitions pass; top 30 pins over at SS, worst 658 ps (pending) | route-8 |
| request to pixel latency | <= 22 cycles | 20 | signoff bench |
| rate | cycles per 1,000 pixels / (2,000 x passes per level) <= 1.0 | 2,000 / (2,000 x 1) = 1.0 | signoff bench |
| issue decision | one cycle | one cycle by construction (`txf_issue`), rate above | signoff bench |
| port budgets (req 425, fill 515, res 375, others 500 ps, ring 2 ns) | in the SDC | sdc, constrained, exceptions and clocks pass at every level | route-3, route-4, route-8 |
| utilization, slice / combine | 48% / 54% on the final layout | 49.2% / 55.2% | route-3, route-4 |
| channels between partitions | <= 10 um | 9.9 um, held by the floorplan check on the routed top | route-8 |
| routing layers | M1-M5 partitions, M1-M7 top | held by the floorplan check and signoff routing | route-3, route-4, route-8 |
| SLVT share | <= 25% at every level | slice 0.2%, combine 0.3%, top 0.9% | route-3, route-4, route-8 |
| static IR drop | 1.0% per partition, 1.5% top | slice 0.32%, combine 0.21%, top 0.70% | route-3, route-4, route-8 |
| DRC, LVS, equivalence, RTL match, crossings | clean | pass at every level (at the top, signoff's deck ran on 101 of 504 windows) | route-3, route-4, route-8 |
| gate-level simulation from random starts (review R7) | bench passes | pass at every level | route-3, route-4, route-8 |
| size | planned 113,000 cells | 102,679 placed cells with every copy counted, 78,934 logic cells (signoff all_levels_cells); the plan is corrected in the specification (First synthesis) | route-3, route-4, route-8 |
| power, workload | reported | slice 21.2 mW (12.0 in the banks), combine 15.2 mW, top 114.9 mW with the partitions (each copy at its own run's power) | route-3, route-4, route-8 |
| clock latency / skew at the registers (SS) | registers at ports near the mean arrival | slice 289 / 52 ps, combine 274 / 38 ps, top 509 / 50 ps; clocks check passes | route-3, route-4, route-8 |
| skew at the partition boundaries (own check, SS) | reported | slice inputs spread over 98 ps, slice registers 62 ps before the top's; combine inputs 105 ps, combine registers 34 ps after | route-8, `make flat-timing` |
| scan chains | 4 per partition, 4 + 1 at the top, shift clean | 377-378, 744-745, 616-617 and 109 flops; every chain shifts (`scripts/scan_shift.sh`) | route-3, route-4, route-8 |
| reset | no unknown control output after reset | four-state Icarus simulation passes | `scripts/four_state.sh` at commit 3b9aff1 |
| coverage | 90% lines and branches | 100% and 100% at every level | signoff coverage |
| mutants (30 all / 20 control) | 85% / 70% | slice 30/30, 20/20; combine 30/30, 20/20; top 100%, 15/20 (75%) | signoff mutants |

## Open items

- Test-mode reset crossings (pending): with `test_mode` high the bypass
  hands each raw reset pin to the other domain's reset synchroniser. Bounded
  at the specification's 0.9 ns, with the pins' 4 ns test-mode budget, they
  miss recovery by 4.16 ns and setup by 4.61 ns; cut, they fail the
  constrained check. The fix is in the RTL: in the test modes each domain's
  synchroniser of the other's reset should take its own domain's reset pin.
- Top setup: -1.1 ps on `u_front.u_control.gates_on` to `u_front.u_level.y_read[0]`
  (pending). The flow's repair keeps 30 ps of margin, and the path lost it
  after routing.
- Top slew (pending): the BUFx12f that the floorplan inserts on `test_mode`
  is removed later by repair, so the net reaches 658 ps; eleven nets that the
  front end broadcasts to all four slices, three request ports whose
  buffers the placer left outside the port strip, and a few front-end nets
  are over too. Run route-9 moved the port buffers into the strips, kept
  the `test_mode` buffer and raised the repair margin, and stopped in the
  tree's hold repair (RSZ-0060, 4,385 buffers); its cause is not found yet.
- The routed-database ECO stage (`make eco`) crashed in detailed routing on
  its first use (run eco-1), so no build uses it; the two functional ECOs
  (rounding in the slice, fill arbitration in the top) are not built.
- Weaknesses of the benches: three control mutants survive the top bench
  (a partition gates-on bit not reset, a slice's command gate always open,
  `ready_q`'s reset value). None changes a result that the specification
  fixes at the ports: a forced-open gate changes only power, and `req_ready`
  may first rise at edge 3 or 4 after a reset. The slice's own bench catches
  the slice's gate mutants; signoff counts that bench only outside a
  release, where the slice's control score would fall to 10 of 20.
- Flat timing reads hold inside a slice 6 ps worse than the slice alone
  (+1.7 against +7.7 ps at FF).
- The scan-shift simulation has no delays, so it proves the chains'
  connections and order, not shift timing, which signoff's shift mode
  times. Capture is not simulated.
- The lock check reads N/A in a clone that has no lock folder beside it.

## RTL freeze

The RTL is frozen at commit 3b9aff1 (specification, RTL freeze). Later RTL
changes need a reason from a report, a review finding or a failing test.

| level | outline (um) | die area (um2) |
|---|---|---|
| `txf_slice` | 118.80 x 59.40 | 7,056.7 |
| `txf_combine` | 88.56 x 88.56 | 7,842.9 |
| `txf_top` | 358.38 x 133.12 | 47,707.5 |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review table (reStructuredText) |
| `rtl/` | SystemVerilog, one module per file; `txf_pkg.sv` holds the sizes |
| `sim/` | simulation model of the 256x32 bank |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tb/` | top-level testbench, the slice's own bench, the scan-shift bench |
| `tests/` | model tests, generated cases, the four-state simulation |
| `constraints/` | one SDC per level, modes func, shift and capture |
| `flow/` | OpenROAD-flow-scripts settings per level and the project's hooks |
| `scripts/` | scan insertion, floorplan and scan check, placed and flat timing, scan-shift and four-state simulation, layout picture |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | table of runs, records, pictures and sign-off figures (`signoff.csv`) |

## Tools

The project needs the installed `signoff` command (its sign-off; only
SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts (`$FLOW_HOME`)
with its ASAP7 platform, Yosys with `read_slang`, OpenROAD and OpenSTA,
Verilator 5, Icarus Verilog 13, KLayout and Python 3.11 with pytest.
`.ci/run` installs pytest.

## Use

    bash .ci/run                      # the landing checks (make ci)
    make signoff                      # every level to GDS, signoff run on each, own checks, hand-off views
    make finish LEVEL=txf_slice       # one level to GDS
    make views LEVEL=txf_slice ABSTRACT_SOURCE=6_final   # LEF and per-corner Liberty, one corner a session
    make floorplan-check LEVEL=txf_top CHECK_DB=build/txf_top/results/asap7/txf_top/base/6_final.odb
    make flat-timing                  # flat timing of the hierarchy, every mode and corner
    scripts/scan_shift.sh txf_top     # shift through all 25 chains of the routed netlists
    scripts/four_state.sh             # no unknown control output after reset (Icarus)
    make handoff                      # GDS, LEF, Liberty, netlist, SDC and SPEF per level in build/handoff
    make picture LEVEL=txf_top PICTURE_DB=...
    python3 model/gen_cases.py        # regenerate tests/cases
    signoff run signoff/txf_top.toml  # the whole sign-off of one level

`build/` is where every run writes; it can be a link to a cache folder.
`make signoff` builds the partitions first, since the top reads their views
and GDS, and each partition's whole run must pass before the top's.
