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

**Status: not signed off; release 1.0 is not declared yet.** Both partitions are signed off:
`signoff run` gives SIGNOFF PASS for `txf_slice` (run route-3, rerun at
commit 18a595f with its own port-level bench) and `txf_combine` (run
route-4, rerun at commit bcf7af5's database against the outline goal). The
routed top (run route-10, built at commits af8fcdd and a5110b3) reads
SIGNOFF OPEN: setup, hold, DRC, LVS, equivalence, crossings and every other
check pass, and two checks stay open with their misses in
`signoff/pending`: four data pins over the slew limit at SS (worst 372 ps
against 320) and one clock pin at TT (63.5 ps against 60). Flat timing of
the hierarchy misses by 1.5 ps on one functional path. `signoff run
--release` was not run: a release counts only the main bench, and the
slice's own bench alone caught 12 of 20 control mutants (a run without the
probing bench), under the bar of 14, while the pending items would count as
failures.
Of the two functional ECOs, the rounding ECO of the slice is signed off on
its routed database (SIGNOFF PASS). The fill-arbitration ECO of the top is
written and its edit places and routes globally, but the stage stopped in
detailed routing (DRT-1231), so the ECO revision's top is not built and
release 1.0, which needs both revisions, is not declared. Both are under
"ECO revision" below. Figures come from
the runs named in the tables; the runs and their commits are in
`runs/runs.rst`.

## Targets of the base revision

Sign-off corners: SS 0.63 V 100 C for setup, FF and TT too for hold, 5% OCV,
30 ps setup and 8 ps hold uncertainty; the banks' only view is typical, so
every figure on a bank path is an estimate (derated 10%).

| target | specification's | measured | run |
|---|---|---|---|
| setup, func, SS | slack >= 0 | slice +185.7 ps, combine +8.2 ps, top +0.9 ps | route-3, route-4, route-10 |
| setup and recovery, shift and capture | slack >= 0 | pass at every level; top setup +487 ps, recovery +5.67 ns, removal +12 ps | route-10 |
| hold, every mode and corner | slack >= 0 | slice +7.7 ps, combine +8.3 ps, top +4.3 ps (shift SS) | route-3, route-4, route-10 |
| flat timing of the hierarchy (own check) | slack >= 0 | setup -1.5 ps in func at SS (`u_issue.credits_q[3]` to `u_front.head_q[139]`, +0.9 ps in the top alone); shift and capture +487 ps; hold at least +2.9 ps | route-10, `make flat-timing` |
| slew, capacitance, fanout | Liberty's and the SDC's limits | partitions pass; top 4 pins over at SS (worst 372 ps), 1 at TT and FF (pending) | route-10 |
| clock slew at TT | 60 ps | partitions pass; top 63.5 ps on one register of `slots_d`, placed 70 um from its leaf buffer (pending) | route-10 |
| request to pixel latency | <= 22 cycles | 20 | signoff bench |
| rate | cycles per 1,000 pixels / (2,000 x passes per level) <= 1.0 | 2,000 / (2,000 x 1) = 1.0 | signoff bench |
| issue decision | one cycle | one cycle by construction (`txf_issue`), rate above | signoff bench |
| port budgets (req 425, fill 515, res 375, others 500 ps, ring 2 ns) | in the SDC | sdc, constrained, exceptions and clocks' port skew pass at every level | route-3, route-4, route-10 |
| test-mode reset crossings | bounded or synchronised in every mode | crossings and constrained pass with no path cut; each domain takes only its own reset pin in the test modes (RTL at commit 666ec27) | route-10 |
| outline (specification's goal) | slice 7,057, combine 7,843, top 47,800 um2 | 7,056.7, 7,842.9, 47,707.5 um2 | route-3, route-4, route-10 |
| utilization, slice / combine | 48% / 54% on the final layout | 49.2% / 55.2% | route-3, route-4 |
| channels between partitions | <= 10 um | 9.9 um, held by the floorplan check on the routed top | route-10 |
| routing layers | M1-M5 partitions, M1-M7 top | held by the floorplan check and signoff routing | route-3, route-4, route-10 |
| SLVT share | <= 25% at every level | slice 0.2%, combine 0.3%, top 1.2% (floorplan check, which passes on the routed top) | route-3, route-4, route-10 |
| static IR drop | 1.0% per partition, 1.5% top | slice 0.32%, combine 0.21%, top 0.71% | route-3, route-4, route-10 |
| DRC, LVS, equivalence, RTL match, crossings | clean | pass at every level (at the top, signoff's deck ran on 101 of 504 windows) | route-3, route-4, route-10 |
| gate-level simulation from random starts (review R7) | bench passes | pass at every level | route-3, route-4, route-10 |
| size | planned 113,000 cells | 79,096 logic cells over all levels (signoff all_levels_cells); top 20,776 placed cells, 1,885 of them delay cells for hold | route-10 |
| power, workload | reported | slice 21.4 mW (12.0 in the banks), combine 15.2 mW, top 115.4 mW with the partitions | route-3, route-4, route-10 |
| clock latency / skew at the registers (SS) | registers at ports near the mean arrival | slice 289 / 52 ps, combine 274 / 38 ps, top 469 / 67 ps; port skew 37.6 ps against 47.2 | route-3, route-4, route-10 |
| scan chains | 4 per partition, 4 + 1 at the top, shift clean | every chain shifts, and at the top every chain captures the same with the other domain's reset held low (`scripts/scan_shift.sh`) | route-10 |
| reset | no unknown control output after reset | four-state Icarus simulation passes | `scripts/four_state.sh` at commit 666ec27 |
| coverage | 90% lines and branches | 100% and 100% at every level | signoff coverage |
| mutants (30 all / 20 control) | 85% / 70% | slice 30/30, 20/20 with the probing bench (29/30, 12/20 with its own bench alone, which binds at a release); combine 30/30, 20/20; top 30/30, 16/20 | signoff mutants |

## ECO revision

Both functional ECOs are built on the signed-off routed databases, each as
a patch in `eco/NAME/patch.diff` that `make eco-tree` applies to a copy of
the tree, and an edit of the routed database in `eco/NAME/LEVEL.tcl` that
`make eco` runs as a flow variant (`flow/scripts/eco.tcl`). The ECO
revision is both together: the rounding slice inside the fill-arbitration
top, with the base combine.

| level | change | cells added / moved / resized | sign-off | run |
|---|---|---|---|---|
| `txf_slice` (variant `eco_rounding`) | the first pass of a row loads 8 into the residual register that feeds the existing compression, so the half LSB is added once per row | 0 / 0 / 4 | SIGNOFF PASS, 29 checks: equiv 1,509 of 1,509 registers against the patched synthesis, rtl 1,868 of 1,868 against the patched RTL, frozen ports, pins, outline and clock tree unchanged; setup +184.3 ps, hold +7.7 ps, 21.4 mW | eco-rounding, commit cc869b0 |
| `txf_top` (variant `eco_fill`) | `fill_ready` held low for up to two cycles so that a split footprint's second pass issues back to back | 20 / 0 / 0 (3 registers on the intake's clock leaf and scan chain) | not built: the stage stopped in detailed routing on a pin with no access point (DRT-1231, `u_front.third_q[12]/SI`, a net the edit did not touch) | eco-fill, commit cc869b0 |

The scan-shift simulation passes on the ECO slice's netlist, and the
four-state simulation on the patched sources. `make handoff` wrote the
views of every base level and `make handoff-eco-txf_slice` those of the ECO
slice: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF per corner and a
stand-alone SDC per mode, each SDC checked against the project's
constraints (`scripts/handoff_sdc.sh`, PASS at every level).

## Open items

- Top slew (pending): four data pins at SS on three nets that BUFx3
  drivers take across the central column. Upsizing the drivers fixes
  them in sign-off's timing (eco-3), but the ECO stage's rerouting left
  nine routing markers, so the base stays signed off as it is.
- Top clock slew (pending): three registers of `u_front.u_level.slots_d`
  stand in the west channel, up to 70 um from their leaf buffer, a BUFx24.
  Moving them (eco-2) broke their data slew instead.
- Flat timing: -1.5 ps on one functional path at SS, where the top alone
  reads +0.9 ps; the own check fails.
- Release bar: the slice's port-level bench catches 12 of 20 control
  mutants alone. The eight survivors change only clock-gate enables, idle
  bank reads or row sums in idle cycles with the gates forced on, which the
  specification does not define at the slice's ports; the probing bench
  catches all 20 but counts only outside a release.
- Top control mutants 92 and 96 (a partition's gates-on copy without its
  reset, a slice command gate forced open) show at no port; 100 and 108
  were not examined.
- The fill-arbitration ECO of the top: the stage's detailed routing
  stopped with DRT-1231 on an untouched pin (`u_front.third_q[12]/SI`).
  The known remedy is to destroy that pin's net too and route again, which
  the stage does not do yet. The edit splices its three registers into the
  chain between a synchroniser's two stages
  (`u_ring.u_core.u_request_sync`), which the project's chains avoid, and
  needs another place in the chain.
- The ECO stage reroutes over the whole die from the wires it finds,
  since the router keeps no corner spacing to wires held as fixed. A round
  costs about as long as a first routing (15 minutes on the slice).
- Global routing of the top does not repeat exactly at eight threads
  (route-10 record).
- Bank power from the typical-only view is 3.0 mW per bank against the
  specification's 2.5 mW estimate (integration notes).
- The scan-shift simulation has no delays.

## RTL freeze

The RTL is frozen at commit 3b9aff1 (specification, RTL freeze). One change
followed, with route-8's report as its reason: in the test modes each
domain's synchroniser of the other's reset takes its own domain's reset pin
(commit 666ec27). The outlines are the specification's goals.

| level | outline (um) | die area (um2) |
|---|---|---|
| `txf_slice` | 118.80 x 59.40 | 7,056.7 |
| `txf_combine` | 88.56 x 88.56 | 7,842.9 |
| `txf_top` | 358.38 x 133.12 | 47,707.5 |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review table (reStructuredText) |
| `eco/` | the functional ECOs: each a patch of the sources and an edit of a routed database |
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
    make eco-tree                     # the sources with every ECO's patch applied, in build/eco/tree
    make eco LEVEL=txf_slice ECO=rounding   # an ECO's edit of a routed database, as the variant eco_rounding
    make signoff-eco-txf_slice        # the rounding ECO to sign-off
    make picture LEVEL=txf_top PICTURE_DB=...
    python3 model/gen_cases.py        # regenerate tests/cases
    signoff run signoff/txf_top.toml  # the whole sign-off of one level

`build/` is where every run writes; it can be a link to a cache folder.
`make signoff` builds the partitions first, since the top reads their views
and GDS, and each partition's whole run must pass before the top's.
