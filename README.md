# Lucuma-TXF

Lucuma-TXF is the cubic texture filter of one shader core's texture unit. It
takes a footprint request for two mip levels, reads sixteen texels per level
from sixteen 256x32 SRAM banks, filters them with a separable 4x4 Catmull-Rom
or uniform B-spline kernel, blends the levels and returns four 16-bit
channels, one pixel every two cycles. It is built in ASAP7 for 1.06 GHz
(0.943 ns) as a hierarchy: the top (front end, issue, fill intake, register
ring), four placements of the row-slice partition `txf_slice` and one combine
partition `txf_combine`.

![txf_top routed, release 1.2 (run rel12-w, the same layout as clean-3)](runs/txf_top_routed.png)

**Status: release 1.2 is commit f8e35ed (run clean-3, `runs/release-1.2.rst`)
and is the signed-off release: one `make signoff` from a clean checkout,
whose sign-off runs applied the release bars, gave SIGNOFF PASS at every
level of the three revisions. It was stopped once after the closed top,
to take the fix of a fault met in the fill ECO, and resumed; the record
says what each part ran.** Release 1.3 (area and power recovery, section
below) is under way and not released. Its latest build is run rel13-w4
(`runs/rel13-w4.rst`, the top at commit f929f8f on rel13-w3's partitions):
the mode switch into the forced-gates mode keeps the latency limit, the
level queue's gate no longer waits for the issue stage's `take`, and
`scan_en` is timed at every SE pin, the ring's included, against its own
clock in `capture`. The slice, the rounding slice and the combine give
SIGNOFF PASS with `--record` (28, 29 and 27 checks); the top gives
SIGNOFF OPEN: 28 checks pass (setup +15.0 ps at SS, hold +9.0 ps at
FF, 116.95 mW), and the one open item is the constrained check's `tool:`
row on `scan_en`'s two cut cross pairs (`signoff/pending`). Its hold delay cells fall to 550 (target 700, met).
The fill ECO top built on it (commit 07ff87b) gives SIGNOFF OPEN with the same single
open row (29 checks pass; setup +11.3 ps, hold +9.2 ps). The metal-only
top built from spares on that fill ECO (commit b543fe2, whose edit drives
one far spare gate through a spare BUFx4f after a first build missed the
slew limit there) gives SIGNOFF OPEN with the same single row (29 checks
pass; setup +11.4 ps, hold +9.3 ps; frozen placement and base layers
unchanged). Flat timing, scan shift and the four-state simulation pass on
all three revisions. Sign-off's figures are those of each level's last
`--record` run in `runs/signoff.csv`.
No clean run of release 1.3 has been made.
Release 1.1 is commit c67fdcb (run clean-2), whose metal-only
revision is not signed off; release 1.0 is commit 2201f28 (run clean-1).
Every figure below names its run.

## Release 1.3, under way

Release 1.2's final layouts held 9,771 hold delay cells, about one placed
cell in ten. Release 1.3 removes them at their causes, measured first on
release 1.2 (run measure-1, `runs/measure-1.2.rst`). Run rel13-w2
(`runs/rel13-w2.rst`) is the latest build of all its levels together.

- **Slice.** Its input registers are clocked before the mean arrival and
  its row-sum registers after it, inside sign-off's 47.2 ps port-skew
  window, and its banks about 100 ps ahead of the registers that write
  them (`flow/scripts/slice_clock_offsets.tcl`, run slice-1.3b). The SDC
  guarantees a 40 ps hold floor at the row sums in every mode.
- **Hold credits.** The slice's command and fill inputs and the combine's
  pass inputs count the least arrival that flat timing of rel13-w1 found
  at each port group, less 15 ps, as their `-min` input delay in every
  mode (*Lucuma-TXF interface*, Hold budgets). The row sums, `res_ready`,
  resets and scan and test pins keep `-min 0`.
- **Combine.** Chains stitched in clock order, and a closing stage on its
  routed database as its final layout (`eco_closure`, run comb-2).
- **Top.** Every clock gate, the partition pins and the ungated registers
  hang on one delay trunk from each clock port, so two gated domains part
  only at their gates (`flow/scripts/clock_trunk.tcl`, run trunk-4). The
  fill slot and command gates hang a stage early, since their registers
  copy the beat and words gates' without logic (run internal-5). The
  global placer runs one timing-driven round, early, since its second
  round diverged (rel13-w2).
- **Delay cells.** The tree stage's and the top's global route's hold
  repairs use the platform's delay cells (HB*xp67), one of which does the
  work of up to four BUFx2.
- **Closing stages of the top.** The edit, then the repair on the edit's
  extraction with the port budgets taken from the mean on it, then a stage
  that buffers each endpoint pin still under 3 ps of hold on the repair's
  own extraction (`eco/closure/txf_top_hold.tcl`). The fill ECO ends the
  same way.
- **Fill ECO repair.** The fill ECO repairs its routed edit again, in a
  stage of its own, since the repair now loads the database's route guides
  first (RSZ-0074 removed at its cause, run fill-repair).
- **Input slew.** Each partition's SDC limits its input slew (slice
  320 ps, combine 100 ps), and the views carry the limit on every input
  pin, so the top's sign-off judges it.
- **Checks.** The hold-class report has a boundary class (a top register
  or another partition to a partition pin), `make hold-endpoints` lists
  the endpoints before repair at SS, TT and FF, and the flat timing check
  runs at SS, TT and FF and reports the least arrival at every partition
  pin.
- **Forced-gates mode and the mode switch** (rel13-w3, rel13-w4). With
  ring mode bit 0 set the front end keeps one level in decode and map,
  `req_ready` stays low while the switch waits, and latency stays within
  22 cycles from rest, in a stream and across a switch (RTL freeze below).
- **Queue gate and decode load** (rel13-w4). The level queue's gate opens
  on `ready` or a level at the head, and `take` enters decode's load last,
  since rel13-w3's routed top missed setup there by 49.6 ps.
- **scan_en in capture** (rel13-w3, rel13-w4). Every level leaves
  `scan_en` free in `capture`, and at the top it has 4 ns from each
  clock's mean arrival, with its two cross pairs cut, so every SE pin is
  timed against its own clock. Sign-off's constrained check asks for a
  bound on those pairs instead: `tool:` rows in `signoff/pending`, with
  the flat timing check's SE-pin test in their place.
- **Closing stage swaps** (rel13-w3). Before its hold buffers, the top's
  last closing stage swaps the cells of paths under 5 ps of setup to SLVT,
  and every ECO stage routes the nets that a repair left without wires
  (seven in rel13-w4's closing repair; rel13-w3's hold stage stopped on
  them).
- **Global route** (rel13-w4). When `repair_design`'s own legalization
  stops on DPL-0036, the stage legalizes with the die's reach and repairs
  again.

| figure, final layouts | release 1.2 (clean-3) | rel13-w1 | rel13-w2 | rel13-w4 | target |
|---|---|---|---|---|---|
| hold cells, slice | 1,295 | 441 | 324 | 324 (rel13-w3's slice) | at most 500: met |
| hold cells, combine | 3,459 | 923 | 866 | 866 (rel13-w3's combine) | at most 1,000: met |
| hold cells, top, internal class | 703 | 425 | 100 | 111 | at most 150: met |
| hold cells, top, boundary class | counted as internal | 0 | 2 (repeaters at slice pins) | 1 | reported |
| hold cells, top, all classes | 1,132 | 969 | 741 | 550 | at most 700: met in rel13-w4 |
| hold cells over the die | 9,771 | 3,656 | 2,903 | 2,712 | at most 3,700: met |
| utilization with spares, slice / combine | 49.0% / 55.8% | 48.3% / 53.9% | 48.1% / 53.8% | 48.1% / 53.8% | 48% / 54%, at most one point above: met, outlines kept |
| top die area | 47,707.5 um2 | 47,707.5 um2 | 47,707.5 um2 | 47,707.5 um2 | smaller as the partitions shrink: they keep their outlines |
| power, workload, whole / slice / combine / top's own | 117.76 / 21.53 / 15.46 / 16.17 mW | 115.95 / 21.33 / 15.07 / 15.56 mW | 116.32 / 21.31 / 15.06 / 16.04 mW | 116.95 / 21.31 / 15.06 / 16.65 mW | lower: met |
| partition input slew | not judged | judged by the top's sign-off | judged; three repeaters at pins over their limit | judged; repeaters at three `test_mode` pins | judged |
| top register skew, SS | 63.3 ps | 105.0 ps | 87.9 ps | 82.5 ps | |
| flat timing, setup at SS / hold at FF | +13.9 / +5.5 ps (SS and FF only) | +14.2 / +8.0 ps (SS, TT and FF) | +5.0 / +3.4 ps (SS, TT and FF) | +15.0 / +9.0 ps (SS, TT and FF) | slack >= 0 |
| sign-off, slice / combine / rounding slice / top | PASS | PASS (29, 28, 29, 29 checks) | PASS (28, 27, 29, 29 checks); top setup +4.9 ps, hold +3.4 ps | slice, combine, rounding slice PASS (28, 27, 29 checks); top OPEN (28 passed; constrained, `tool:` row), setup +15.0 ps, hold +9.0 ps | PASS |

![txf_top routed, run rel13-w4](runs/txf_top_routed_rel13w4.png)

The top's closing repair first timed its port budgets from the reference
register that the tree stage had taken, which no longer stood at the mean
once the trunk was wired, and it put hold buffers on request ports that
had no setup room: sign-off read -77.1 ps there. It also can't see how
the nets that it changes will be routed, so one endpoint came out 0.3 ps
short. Both are mended in the closing stages above (rel13-w2). The fill
ECO on
rel13-w2's top still fails sign-off by 17.1 ps of setup on one request
port: its repair resized the port buffer behind a delay cell and read the
path at +10.45 ps, and the net between the two, routed again, grew from
0.83 to 3.36 fF (-16.5 ps on the routed layout).

## Release 1.2

Release 1.2 removes the causes of release 1.1's hold cells at the top and
of the rtl check's opposite verdicts (records `runs/tree-1.rst` for the
working run that first built it, `runs/release-1.2.rst` for the release).

- **Registers kept apart.** Synthesis merged 24 register bits of equal
  value into flops of other names, and the rtl check paired them in some
  runs and not in others. It now marks every flip-flop `keep` before
  optimisation (`flow/scripts/keep_registers.tcl`); only the 70 bits that
  synthesis replaces by constants lack a flop of their own name.
- **Tree on the wires it gets.** The top's tree is estimated with the
  clock wire figures of clean-2's routed extraction (42.5 ohm and 0.178 fF
  a micron), and every leaf and leaf copy is tuned towards the mean
  register latency at SS before the hold repair
  (`flow/scripts/leaf_balance.tcl`).
- **Chains in clock order.** After the tree, the chains of the top and of
  the slice are stitched again by leaf, in order of non-increasing
  arrival, ends near the mean arrival and cut at the balanced count
  (`scripts/scan_stitch.tcl`); the repair places every delay cell. The
  combine keeps the placement's order (Open items).
- **Hold cells counted on final layouts.** `make hold-classes` classifies
  every delay cell of a final layout, the global route's and the closing
  stage's with the tree's (`scripts/hold_classes_final.tcl`).
- **One fill ECO stage.** The fill ECO was its edit's stage alone; the
  second stage, a repair on the routed edit's extraction, was dropped
  (release 1.3 brings it back, section ECO revision).

| figure (top) | release 1.1 (clean-2) | release 1.2 (clean-3) | target |
|---|---|---|---|
| scan-link hold cells, tree stage / final | 1,380 / 1,426 | 93 / 119 | at most 150: met |
| internal hold cells, tree stage / final | 195 / 280 | 492 / 703 | at most 100: missed |
| port-input hold cells, tree stage / final | 438 / 469 | 446 / 310 | |
| all hold cells, final layout (tree, global route and closing stages) | 2,176 | 1,132 | at most 700: missed |
| worst hold slack before the tree's repair, SS / FF: port inputs, scan links, internal | -92.3 / -90.8, -183.9 / -177.9, -50.8 / -67.5 ps | -75.6 / -60.2, -22.1 / -29.0, -22.1 / -39.2 ps | |
| skew of the registers, spares included, SS | 156.6 ps (`clk_ring`; `clk` 116.4) | 63.3 ps | at most 80 ps: met |
| mean clock arrival of `clk` registers, SS | 522.0 ps | 488.8 ps | set by the partitions' insertion |
| power, workload, with the partitions / the top's own / its clock | 117.96 / 16.06 / 5.55 mW | 117.76 / 16.17 / 5.69 mW | lower: met for the whole (0.20 mW less); the top's own share rose by 0.11 mW |
| scan link length (`scripts/scan_wire_length.tcl`) | 39.3 mm | 28.4 mm | |
| global-route overflow / hold cells added at global route | 0 / 186 | 0 / 107 | |
| row utilization, final | 86.1% | 85.9% | |
| sign-off of the base top, with the release bars | SIGNOFF PASS, setup +12.3 / hold +7.0 ps | SIGNOFF PASS (30 checks), setup +16.3 / hold +5.4 ps | PASS |
| sign-off of the fill ECO top, with the release bars | SIGNOFF PASS, setup +13.7 / hold +7.0 ps | SIGNOFF PASS (31 checks), setup +6.1 / hold +5.4 ps | PASS |
| sign-off of the metal-only top, with the release bars | FAIL on rtl (its verdict flipped between runs) | SIGNOFF PASS (31 checks), setup +6.2 / hold +5.2 ps | PASS |

Hold classes are those of the tree stage's report (`4_hold_classes.rpt`)
and of `make hold-classes` on the final layout, which classifies each
cell by its paths as they end up, so a cell can change class between the
two. Since the scan links were stitched in clock order, the internal
class is the largest. Its cause was measured on tree-1's tree stage
(`runs/release-1.2.rst`, "Cause of the internal hold cells"): with ideal
clocks no internal endpoint is under the repair's margin, and with the
tree's nominal latencies the skew mostly helps them. What fails them is
sign-off's 5% OCV on the part of two clock paths that is not common: the
tree builder balances the 20 clock gates of `clk` by chains of delay
buffers that part at the root's first buffers (123 of the 190 pairs of
gates share none of the 45 delay buffers), so registers of two gated
domains can share only the first 90 to 100 ps of their clock paths, and
the derating of the rest, less the reconvergence pessimism given back,
cost the two worst moves read 36.1 and 32.8 ps of hold beyond their
nominal skew. A common delay trunk ahead of the gates would remove it; it
was not attempted, and the targets stand as missed, after the tunings of
the tree stage that `runs/tree-1.rst` lists, with the rows `hold_cells:*`
in `signoff/pending`.

## Targets of the base revision

Sign-off corners: SS 0.63 V 100 C for setup, FF and TT too for hold, 5% OCV,
30 ps setup and 8 ps hold uncertainty; the banks' only view is typical, so
every figure on a bank path is an estimate (derated 10%). Figures are those
of release 1.2's clean build (run clean-3) and its `--release` sign-off
runs; release 1.1's are in `runs/release-1.1.rst`.

| target | specification's | measured (release 1.2) | run |
|---|---|---|---|
| setup, func, SS | slack >= 0 | slice +185.5 ps, combine +6.4 ps, top +16.3 ps | clean-3 |
| setup and recovery, shift and capture | slack >= 0 | pass at every level | clean-3 |
| hold, every mode and corner | slack >= 0 | slice +11.6 ps, combine +10.2 ps, top +5.4 ps (FF) | clean-3 |
| flat timing of the hierarchy (own check) | slack >= 0 | setup +13.9 ps in func at SS, +448.1 ps in shift and capture; hold at least +5.5 ps (FF) | clean-3, `make flat-timing` |
| slew, capacitance, fanout | Liberty's and the SDC's limits | pass at every level; top worst slew 285.9 ps at SS against 320 | clean-3 |
| clock slew at TT | 60 ps | pass at every level; slice 39.7 ps, combine 24.3 ps, top 45.2 ps | clean-3 |
| request to pixel latency | <= 22 cycles | 20 | clean-3, signoff bench |
| rate | cycles per 1,000 pixels / (2,000 x passes per level) <= 1.0 | 2,000 / (2,000 x 1) = 1.0 | clean-3, signoff bench |
| issue decision | one cycle | one cycle by construction (`txf_issue`), rate above | signoff bench |
| port budgets (req 425, fill 515, res 375, others 500 ps, ring 2 ns) | in the SDC | sdc, constrained, exceptions and clocks' port skew pass at every level | clean-3 |
| test-mode reset crossings | bounded or synchronised in every mode | crossings and constrained pass with no path cut; each domain takes only its own reset pin in the test modes (RTL at commit 666ec27) | clean-3 |
| outline (specification's goal) | slice 7,057, combine 7,843, top 47,800 um2 | 7,056.7, 7,842.9, 47,707.5 um2 | clean-3 |
| utilization, slice / combine | 48% / 54% on the final layout | 49.0% / 55.8% with spares, 48.6% / 55.5% without | clean-3, floorplan check |
| channels between partitions | <= 10 um | 9.9 um, held by the floorplan check on the routed top | clean-3 |
| routing layers | M1-M5 partitions, M1-M7 top | held by the floorplan check and signoff routing | clean-3 |
| SLVT share | <= 25% at every level | slice 0.3%, combine 0.3%, top 1.8% (floorplan check) | clean-3 |
| static IR drop | 1.0% per partition, 1.5% top | slice 0.32%, combine 0.21%, top 0.71% | clean-3 |
| DRC, LVS, equivalence, RTL match, crossings | clean | pass at every level (at the top, signoff's deck ran on 101 of 504 windows) | clean-3 |
| gate-level simulation from random starts (review R7) | bench passes | pass at every level | clean-3 |
| size | planned 113,000 cells | 78,965 logic cells over all levels (signoff all_levels_cells), spares not counted; top 20,696 placed cells; hold repair placed 1,031 cells at the top's tree stage and 107 at its global route | clean-3 |
| power, workload | reported | slice 21.5 mW (12.0 in the banks), combine 15.5 mW, top 117.8 mW with the partitions (16.2 mW its own) | clean-3 |
| clock latency / skew at the registers (SS) | registers at ports near the mean arrival | slice 292 / 74 ps, combine 271 / 39 ps, top 489 / 63 ps; port skew 25.6 ps against 47.2 | clean-3 |
| scan chains | 4 per partition, 4 + 1 at the top, shift clean | every chain shifts, and at the top every chain captures the same with the other domain's reset held low: 25 chains at the top (633 flops on each of four `clk` chains, 112 on `clk_ring`, and each partition's four), 4 in each partition | clean-3, `scripts/scan_shift.sh` |
| reset | no unknown control output after reset | four-state Icarus simulation passes | clean-3, `scripts/four_state.sh` |
| coverage | 90% lines and branches | 100% and 100% at every level | clean-3, signoff coverage |
| mutants (30 all / 20 control) | 85% / 70% | slice 29/30, 15/20 with its own port-level bench (what a release counts); combine 30/30, 20/20; top 30/30, 16/20 | clean-3 |

The top's final layout is its flow's routed database after the closing
stage (`make final-txf_top`, variant `eco_closure`): the closing edit
`eco/closure/txf_top.tcl`, which works by query, and the flow's repair on
the routed top's own extraction added one cell and resized five (run
clean-3). The figures of releases 1.0 and 1.1 are in
`runs/release-1.0.rst`, `runs/clean-1.rst` and `runs/release-1.1.rst`.

## ECO revision

Both functional ECOs are built on the signed-off routed databases, each as
a patch in `eco/NAME/patch.diff` that `make eco-tree` applies to a copy of
the tree, and an edit of the routed database in `eco/NAME/LEVEL.tcl` that
`make eco` runs as a flow variant (`flow/scripts/eco.tcl`). The ECO
revision is both together: the rounding slice inside the fill-arbitration
top, with the base combine.

| level | change | cells added / moved / resized | sign-off (release 1.2) | run |
|---|---|---|---|---|
| `txf_slice` (variant `eco_rounding`) | the first pass of a row loads 8 into the residual register that feeds the existing compression, so the half LSB is added once per row | 1 / 0 / 4 (the four AND gates become OR gates; with the chains in clock order the carry register's QN has no hold buffer left, so the edit adds a BUFx2 delay cell, `eco_delay1`, in front of the four gates) | SIGNOFF PASS, 30 checks: equiv 1,516 of 1,516 registers against the patched synthesis, rtl 1,875 of 1,875 against the patched RTL, frozen ports, pins, outline and clock tree unchanged; setup +184.7 ps, hold +11.7 ps, 21.5 mW | clean-3 |
| `txf_top` (variant `eco_fill`) | `fill_ready` held low for up to two cycles so that a split footprint's second pass issues back to back | 22 / 0 / 0 (3 registers on the intake's clock leaf and scan chain, 17 gates, 2 delay cells for the chain's hold) | SIGNOFF PASS, 31 checks with the release bars: equiv 2,628 of 2,628 registers against the patched synthesis, rtl 2,636 of 2,658 against the patched RTL (22 untouched registers of the weights units rest on random cycles, as in the base), frozen ports, pins, outline and clock tree unchanged; setup +6.1 ps, hold +5.4 ps, 117.8 mW, latency 20 cycles, control mutants 17/20 | clean-3 |

The fill ECO is built in two stages (`make eco-txf_top`).
`eco/fill/txf_top.tcl` edits the closed top and the stage routes it as the
variant `eco_fill_edit`; the flow's repair then runs on that layout's own
extraction and writes `eco_fill`, rerouting only the nets of the cells it
changes. Release 1.2 was built with the edit's stage alone, since the
repair stopped there on RSZ-0074: buffer removal estimated from global
routes that the router had never loaded from the database. The repair
now loads them first. On release 1.2's top (run fill-repair,
`runs/fill-repair.rst`) it resized three buffers and took setup from +6.1
to +10.9 ps at sign-off (hold +5.4 to +4.5 ps), SIGNOFF PASS. The table
above is release 1.2's, without that stage.

On the ECO revision, flat timing of the hierarchy gives setup +4.0 ps in
func at SS and hold +5.3 ps at FF, the scan-shift simulation passes on
the rounding slice and on the ECO top (25 chains, chain 20 now 636
flops), the four-state simulation passes on the patched sources, and the
final layouts hold 1,296 hold delay cells in the rounding slice and 1,134
in the ECO top (clean-3, `make eco-checks`). `make handoff` writes the views of every
base level and `make handoff-eco` those of the ECO slice and top: GDS,
LEF, Liberty at SS, TT and FF, netlist, SPEF per corner and a stand-alone
SDC per mode, each SDC checked against the project's constraints
(`scripts/handoff_sdc.sh`). The first records of the two ECOs, on release
1.0's layouts, are `runs/eco-rounding.rst` and `runs/eco-fill.rst`; their
rebuild on the layouts with spares is in `runs/route-12.rst` and
`runs/release-1.1.rst`, and on release 1.2's in `runs/release-1.2.rst`.

## Metal-only revision

A ring mode bit (ring bit 3, `u_ring.u_core.mode[3]`) turns the fill
ECO's arbitration hold off, so that the L2 sees the base arbitration. Its
reset value keeps the hold on. It was planned, read by a further reviewer
(findings H1 to H7 in the design review table), written as
`eco/hold_off/patch.diff` over the fill ECO, and is built on the fill
ECO's routed top from spare cells alone by `eco/hold_off/txf_top.tcl`
(`make eco-hold-off`), with its own sign-off configuration
`signoff/txf_top_hold_off.toml`, whose [frozen] table starts from the
fill ECO's final database.

| level | change | cells added / removed / resized / moved | sign-off (release 1.2) | run |
|---|---|---|---|---|
| `txf_top` (variant `eco_hold_off`) | ring bit 3 turns the fill hold off; its reset keeps the hold on | 0 / 0 / 0 / 0; 3 spare flops (groups 19 and 20) and 16 spare gates (groups 16, 19 and 20) wired, 2 existing pins moved, 36 nets rerouted | SIGNOFF PASS, 31 checks with the release bars: frozen keeps ports, pins, outline, clock tree, placement and base layers (0 changes beyond the three renamed flops that `except` lists; `cells_changed` 6 against its bound of 6), equiv 2,630 of 2,630 registers against the patched synthesis, rtl 2,638 of 2,660 against the patched RTL (the same 22 of the weights units on random cycles), setup +6.2 ps, hold +5.2 ps, 117.7 mW, skew 61.8 ps, control mutants 17/20 | clean-3 |

On the metal-only revision, flat timing of the hierarchy gives setup
+4.1 ps in func at SS and hold +5.0 ps at FF, the scan-shift simulation passes through all 25 chains, the four-state simulation passes on its patched sources, and the final layout holds 1,134 hold delay cells (clean-3, `make
hold-off-checks`). The record is `runs/eco-hold-off.rst`, with the
spares used, the wires changed, the equivalence results and a picture of
the changed area, on release 1.1's layouts; release 1.2's build of it is
in `runs/release-1.2.rst`.

## Release 1.1

Release 1.1 is commit c67fdcb. It holds the sources, constraints, flow
settings, spare placement, ECO patches and edits and sign-off
configurations of the layouts below. One `make signoff` from a clean
checkout (run clean-2) built them and signed them off; it began at commit
825d2de and was resumed at d1c70ef after two faults that it found (a
stale pending row and a name clash in the ECO stage), without rebuilding
what had passed. The later commits change only records. The record is
`runs/release-1.1.rst`.

| revision | level | layout (variant) | clean-2: `make signoff` | clean-2: `signoff run --release` |
|---|---|---|---|---|
| base | `txf_slice` | `base` | SIGNOFF PASS, 29 checks | SIGNOFF PASS (control mutants 15 of 20 with its own bench) |
| base | `txf_combine` | `base` | SIGNOFF PASS, 28 checks | SIGNOFF PASS |
| base | `txf_top` | `eco_closure` | SIGNOFF PASS, 30 checks (a first run failed only on a stale pending row) | SIGNOFF PASS |
| ECO | `txf_slice` | `eco_rounding` | SIGNOFF PASS, 30 checks | SIGNOFF PASS (control mutants 15 of 20 with its own bench) |
| ECO | `txf_top` | `eco_fill` | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 passed |
| metal-only | `txf_top` | `eco_hold_off` | SIGNOFF PASS, 31 checks | FAIL on rtl only (63 of 2,696 registers reported as differing, in the weights units; clean-2's make run of the same inputs proved them, see Open items) |

The `--release` runs wrote into folders outside `build/signoff`, so that
a top's levels check reads each partition's run from `make signoff`. The
project's own checks, all in clean-2:

| check | base | ECO revision | metal-only revision |
|---|---|---|---|
| flat timing (every mode, SS and FF) | setup +12.3 ps, hold +6.8 ps | setup +13.7 ps, hold +6.6 ps | setup +14.0 ps, hold +6.4 ps |
| scan shift and capture (`scripts/scan_shift.sh`) | PASS, 25 chains at the top | PASS, 25 chains at the top (chain 21 629 flops) and 4 in the slice | PASS, 25 chains at the top |
| four-state reset (`scripts/four_state.sh`) | PASS | PASS in the patched copy | PASS in its patched copy |
| floorplan, spares and scan targets (`make floorplan-check`) | PASS at every level | not run (the ECOs keep the floorplan) | not run |
| hand-off SDCs (`scripts/handoff_sdc.sh`) | PASS at every level | PASS for the ECO slice and top | PASS |

Spare groups. Every level carries spare groups for metal-only changes,
spread over its rows after the first placement (`flow/scripts/spare_cells.tcl`),
each of two scan flops, twelve gates, two delay cells and four ties. The
specification's Spare cells section derives their number from the two
ECOs and each level's headroom. They are counted apart from the design's
cells, and the floorplan check holds their count, ties, clocks, chains and
spread.

| level | groups | spare area | utilization, with / without spares | farthest row from a group | run |
|---|---|---|---|---|---|
| `txf_slice` | 16 | 32.4 um2 | 49.7% / 49.2% (target 48%) | 23.9 um (limit 25) | clean-2 |
| `txf_combine` | 12 | 24.3 um2 | 55.8% / 55.5% (target 54%) | 28.9 um (limit 30) | clean-2 |
| `txf_top` | 24 | 48.6 um2 | 86.1% / 86.0% of the core, partitions included | 29.0 um (limit 30) | clean-2 |

The clock tree. Registers more than 30 um from their leaf buffer, the
spare flops above all, get a copy of that buffer at their group's centre,
on the leaf buffer's own input net (`flow/scripts/post_cts.tcl`), and the
tree's buffers are kept out of timing repair
(`flow/scripts/clock_cells.tcl`). The top's closing stage then runs the
closing edit (`eco/closure/txf_top.tcl`, by query: upsized buffers,
repeaters behind the largest buffer, delay cells for reset removal in the
test modes) and the flow's repair on the routed top's own extraction.

Clean-2's partitions and the rounding ECO's slice are identical to those of
run route-12 (`6_final.def` and `6_final.v` compared), so the mark that
keeps the tree's buffers out of repair changed nothing there. Its top's
routed base is identical to route-13's, and its closing stage made the same
changes as run closure2 (`runs/route-12.rst`).

## Release 1.0

Release 1.0 is commit 2201f28. It holds the sources, constraints, flow
settings, ECO patches and edits and sign-off configurations of the layouts
below. It is signed off: one `make signoff` from a clean checkout of it gave
SIGNOFF PASS at every level of both revisions, and the own checks passed
(run clean-1). The release was first declared at commit 3cc0c83 without
that run; commit 2201f28 adds only the Makefile's pinned thread counts and
the order of its own checks. The records are `runs/clean-1.rst` and
`runs/release-1.0.rst`.

| revision | level | layout (variant) | first signed off | clean-1: `make signoff` | clean-1: `signoff run --release` |
|---|---|---|---|---|---|
| base | `txf_slice` | `base` | route-3 | SIGNOFF PASS, 29 checks | SIGNOFF PASS (control mutants 15 of 20 with its own bench) |
| base | `txf_combine` | `base` | route-4 | SIGNOFF PASS, 28 checks | SIGNOFF PASS |
| base | `txf_top` | `eco_closure` | eco-clos | SIGNOFF PASS, 30 checks | SIGNOFF PASS |
| ECO | `txf_slice` | `eco_rounding` | eco-rnd | SIGNOFF PASS, 30 checks | SIGNOFF PASS (control mutants 15 of 20 with its own bench) |
| ECO | `txf_top` | `eco_fill` | eco-fill | SIGNOFF PASS, 31 checks | SIGNOFF PASS |

The `--release` runs of clean-1 wrote into folders outside `build/signoff`,
so that a top's levels check reads each partition's run from `make
signoff`. The earlier `--release` runs, at commits 84738a5 and 19877fe, are
in `runs/release-1.0.rst`; the slices first passed at 19877fe, once the
slice's interface section defined `rsum_data` in every cycle and its
port-level bench came to check that (12 of 20 control mutants before,
against the release's 14). The project's own checks pass on both
revisions, all in clean-1:

| check | base | ECO revision |
|---|---|---|
| flat timing (`make flat-timing`, every mode, SS and FF) | setup +11.4 ps, hold +2.9 ps | setup +6.9 ps, hold +2.9 ps |
| scan shift and capture (`scripts/scan_shift.sh`) | PASS, 25 chains at the top | PASS, 25 chains at the top (chain 21 620 flops) and 4 in the slice |
| four-state reset (`scripts/four_state.sh`) | PASS | PASS in the patched copy |
| floorplan and scan targets (`make floorplan-check`) | PASS on the routed top | not run (the ECOs keep the floorplan) |
| hand-off SDCs (`scripts/handoff_sdc.sh`) | PASS at every level | PASS for the ECO slice and top |

## Open items

- Slice mutants that its port-level bench misses: control 94, 95, 97, 108
  and 109 and mutant 5 of the whole draw. They force a clock gate open or
  read an unused bank, and show at the ports only where the interface
  leaves `rsum_data` open (a tap on an unread bank, the first cycles after
  the gates open, scan shift). The probing bench catches all of them.
- The top's hold cells over all classes met release 1.3's target only in
  rel13-w4 (550 against 700; rel13-w2 741, rel13-w1 969, release 1.2
  1,132). No change aimed at the port-input class (380 cells) was taken,
  and why the count fell from rel13-w2's was not analysed beyond the
  classes. The count includes six BUFx4 repeaters of the closing stages.
- Sign-off's constrained check asks for a `set_max_delay` bound on the
  two cut cross pairs of `scan_en` in `capture` (each clock's 4 ns budget
  at the other clock's SE pins), and its limit of 0.9 ns can't hold a
  4 ns input. The item is open in `signoff/pending` (reason 'tool:'),
  for the whole run and the early check; the flat timing check's SE-pin
  test stands in for it.
- The east slices' registers sit about 30 ps before the west slices' and
  the combine's at FF (flat timing of rel13-w1), which leaves the row sums
  at -9.0 ps of least arrival at the combine, so they take no hold credit
  there, and widens the top's register skew.
- The flow's own final report and the hold-class report time the top's
  port budgets from the reference register that the tree stage took, as
  the layout's SDC keeps it; only the routed repair and the hold stage
  read the SDC again on the extraction. Their port figures at the top are
  therefore not sign-off's (rel13-w2's base read -30.4 ps of hold at FF).
- The hold credits at the partition inputs rest on rel13-w1's
  hierarchy. On rel13-w2's, flat timing finds less than the credit at
  some pins (`cmd_addr` 21.9 ps against 45, `fill_data` 17.7 against
  30, `pass_level` 31.9 against 40, least arrival after the capturing
  partition's mean), while hold passes everywhere in the flat check (+3.4
  ps at FF) and the top's sign-off meets every view's hold arc. No
  constraint of the top holds its arrival at a pin to the credit; the
  views' arcs and the flat check are what cover it.
- A routed repair can't see how the nets that it changes will be routed,
  so a buffer that it adds or resizes can lose setup or hold once routed
  (-65.3 ps on a request port in one of rel13-w2's tries; -17.1 ps in
  rel13-w2's fill ECO, where a resized buffer's net grew from 0.83 to
  3.36 fF). The last stage now reads the repair's own extraction and swaps
  the cells of paths under 5 ps of setup to SLVT before it mends hold and
  slew (rel13-w3, rel13-w4); in rel13-w4's base it found no such path,
  and on its fill ECO it swapped eight cells, and sign-off read +11.3 ps.
- The tree stage still reads the routed top slower than sign-off does:
  release 1.2's `clk` registers' mean arrival at SS was 512.2 ps on the
  tree stage's estimate (with the extracted clock wire figures) and 488.8
  ps in sign-off. The tree is balanced on the estimate.
- Top control mutants 92, 96, 100 and 108 survive (16 of 20 caught; the ECO
  top's 94, 98 and 102 are the same faults; in rel13-w4's base top the
  same four faults are numbered 92, 96, 99 and 108). A scratch simulation ran each
  beside the unmutated top in lock step and compared every output at every
  edge, valid or not. No output differed under legal stimulus. 92 (the
  partitions' gates-on copy without its reset) shows only inside the
  combine while it is in reset, 96 and 108 (a command gate and the mix gate
  forced open) only in extra clocking, and 100 (the ring's request
  synchroniser without its reset) only with a core reset shorter than the
  interface allows. `scripts/four_state.sh` passes with 92 and with 100
  applied. This simulation is not part of the repository.
- The ECO stage reroutes over the whole die from the wires it finds,
  since the router keeps no corner spacing to wires held as fixed. A round
  costs about as long as a first routing (10 minutes on the slice, 17 to
  25 on the top), and a round that stops on a pin without an access point
  (DRT-1231) is run again from the start with that pin's net routed
  afresh, since a second round in the same session left spacing markers.
- The metal-only revision of release 1.1 is not signed off: sign-off's
  rtl check gave opposite verdicts on its same inputs, from registers of
  equal value that synthesis merged (`runs/tree-1.rst`). Release 1.2's
  synthesis keeps every register apart.
- The flow's `.odb` files from global routing on can differ in their
  bytes between two builds whose route guides and DEF are equal, so they
  can't be compared by hash (clean-1 record). Route-10's record read the top's
  routing as not repeating from such hashes.
- Bank power from the typical-only view is 3.0 mW per bank against the
  specification's 2.5 mW estimate (integration notes).
- The scan-shift simulation has no delays.
- Sign-off's DRC deck runs on 101 of the top's 504 windows.

## RTL freeze

The RTL is frozen at commit 3b9aff1 (specification, RTL freeze). Four
changes followed. With route-8's report as its reason, in the test modes
each domain's synchroniser of the other's reset takes its own domain's
reset pin (commit 666ec27). With the top-level testbench's modes run as
its reason, which holds a stream with the clock gates forced on (ring mode
bit 0) to the latency limit of 22 cycles and failed at 23, the front end
in that mode admits the next level into decode at the edge at which the
words stage's level is taken, and raises `req_ready` only when the queue,
decode and map will be empty (commit 544b8e9). With the same run as its
reason, which now also sets and clears that mode bit twelve times amid a
stream and found a latency of 27 across a switch, `req_ready` is held low
while the switch waits and the mode starts once the queue, decode and map
are empty; and with run rel13-w3's routed top as its reason (setup -49.6
ps at the level queue's gate enable and -24.5 ps at a head select, both
behind the issue stage's `take`), the queue's gate opens on `ready` or a
level at the head, and decode's load takes `take` last (commit e5ca021;
cycle behaviour unchanged, the two forms of the load compared over all
inputs). The slice's interface
section has defined `rsum_data` in every cycle since commit 19877fe, which
describes the RTL as it stands. The outlines are the specification's goals.

| level | outline (um) | die area (um2) |
|---|---|---|
| `txf_slice` | 118.80 x 59.40 | 7,056.7 |
| `txf_combine` | 88.56 x 88.56 | 7,842.9 |
| `txf_top` | 358.38 x 133.12 | 47,707.5 |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review table (reStructuredText) |
| `eco/` | the functional ECOs and the metal-only one: each a patch of the sources and an edit of a routed database, and the top's closing edit |
| `rtl/` | SystemVerilog, one module per file; `txf_pkg.sv` holds the sizes |
| `sim/` | simulation model of the 256x32 bank |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tb/` | top-level testbench, the slice's own bench, the scan-shift bench |
| `tests/` | model tests, generated cases, the four-state simulation |
| `constraints/` | one SDC per level, modes func, shift and capture |
| `flow/` | OpenROAD-flow-scripts settings per level and the project's hooks |
| `scripts/` | scan insertion and stitching, floorplan and scan check, hold classes, placed and flat timing, scan-shift and four-state simulation, layout picture |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | table of runs, records, pictures and sign-off figures (`signoff.csv`) |

## Tools

The project needs the installed `signoff` command (its sign-off; only
SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts (`$FLOW_HOME`)
with its ASAP7 platform, Yosys with `read_slang`, OpenROAD and OpenSTA,
Verilator 5, Icarus Verilog 13, KLayout and Python 3.11 with pytest;
`make picture` needs Pillow for `/usr/bin/python3` (Debian's
`python3-pil`). `.ci/run` installs pytest.

## Use

    bash .ci/run                      # the landing checks (make ci)
    make -j3 signoff SIGNOFF_JOBS=4   # every level to GDS, signoff run on each, own checks, hand-off views
    make -j3 -k signoff SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--release   # the same, each signoff run with the release bars
    make finish LEVEL=txf_slice       # one level to GDS
    make views LEVEL=txf_slice ABSTRACT_SOURCE=6_final   # LEF and per-corner Liberty, one corner a session
    make final-txf_top                # the top to GDS, then its closing edit (variant eco_closure)
    make floorplan-check LEVEL=txf_top CHECK_DB=build/txf_top/results/asap7/txf_top/eco_closure/6_final.odb
    make hold-classes LEVEL=txf_top   # hold delay cells of the final layout by class (HOLD_VARIANT=...)
    make flat-timing                  # flat timing of the hierarchy, every mode and corner
    scripts/scan_shift.sh txf_top SLICE.v COMBINE.v TOP.v   # shift and capture through all 25 chains
    scripts/four_state.sh             # no unknown control output after reset (Icarus)
    make handoff                      # GDS, LEF, Liberty, netlist, SDC and SPEF per level in build/handoff
    make eco-tree                     # the sources with every ECO's patch applied, in build/eco/tree
    make eco LEVEL=txf_slice ECO=rounding   # an ECO's edit of a routed database, as the variant eco_rounding
    make signoff-eco-txf_slice        # the rounding ECO to sign-off
    make eco-txf_top                  # the fill ECO on the final top, with the rounding slices
    make eco-hold-off                 # the hold-off bit from spares on the fill ECO's top (metal-only)
    make signoff-hold-off             # its sign-off (signoff/txf_top_hold_off.toml)
    make picture LEVEL=txf_top PICTURE_DB=...
    make picture LEVEL=txf_top PICTURE_VARIANT=eco_fill PICTURE_BASE=eco_closure   # an ECO's changed area
    python3 model/gen_cases.py        # regenerate tests/cases
    signoff run signoff/txf_top.toml  # the whole sign-off of one level

`build/` is where every run writes; it can be a link to a cache folder.
Each flow run uses the thread count that the Makefile pins for its level
or ECO (`THREADS_*`), the count of its signed-off run, at which the layout
repeats exactly; `NUM_CORES` overrides them all, and the layouts may then
differ. `SIGNOFF_JOBS` caps each sign-off run's cores. With `-j3` and four
cores a sign-off run, clean-1 (release 1.0) took 3 h 3 min on this
machine's 15 cores. Release 1.1 adds the two-stage fill ECO and the
metal-only ECO; clean-2 took 2 h 45 min to its first stop and 3 h 34 min
after it was resumed (`runs/release-1.1.rst`). Release 1.2's clean-3
took 3 h 24 min to the closed top (beside the working build's runs, at a
niceness of 5) and 3 h 2 min after it was resumed (`runs/release-1.2.rst`).
`make signoff` builds the partitions first, since the top reads their views
and GDS, and each partition's whole run must pass before the top's.
