# Lucuma-TXF

Lucuma-TXF is the cubic texture filter of one shader core's texture unit. It
takes a footprint request for two mip levels, reads sixteen texels per level
from sixteen 256x32 SRAM banks, filters them with a separable 4x4 Catmull-Rom
or uniform B-spline kernel, blends the levels and returns four 16-bit
channels, one pixel every two cycles. It is built in ASAP7 for 1.06 GHz
(0.943 ns) as a hierarchy: the top (front end, issue, fill intake, register
ring), four placements of the row-slice partition `txf_slice` and one combine
partition `txf_combine`.

![txf_top routed, run clean-2](runs/txf_top_routed.png)

**Status: release 1.1 (commit c67fdcb) is the last release, and its
metal-only revision is not signed off.** Release 1.1's clean `make
signoff` gave SIGNOFF PASS at every level of the three revisions, but its
`signoff run --release` failed the metal-only top's rtl check, which gave
opposite verdicts on the same inputs. Release 1.2 is in progress (section
Release 1.2 work) and is not released: the top is built again with every
register kept apart through synthesis, a tree balanced on the wires it
gets and chains stitched in clock order after it. In working run tree-1
(sources of commit 8d769f8) the new base top and its fill ECO give SIGNOFF
PASS, and so does the metal-only top; three runs of the rtl check
agree on each of the three tops. The top's register skew is 61.1 ps (157
ps in release 1.1) and its final layout holds 1,236 hold delay cells
(2,176). The partitions are not built again in the working build, and no
release run (a clean `make signoff` and `--release` on every level) has
been made, so the metal-only revision stays listed as not signed off. One
`make signoff` from a clean checkout (run clean-2,
`runs/release-1.1.rst`) built every level of release 1.1, and every figure
below names its run. Release 1.0 is commit 2201f28, the last layouts
without spare cells (run clean-1, section Release 1.0).

Release 1.1 adds spare groups to every level, rebuilds both functional
ECOs on the new layouts and adds a metal-only ECO, a ring mode bit that
turns the fill hold off, made from spare cells alone.

## Release 1.2 work

Release 1.2 removes the causes of release 1.1's hold cells at the top and
of the rtl check's opposite verdicts (record `runs/tree-1.rst`).

![txf_top closed, working run tree-1](runs/txf_top_tree1_routed.png)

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
- **Chains in clock order.** After the tree, the chains are stitched again
  by leaf, in order of non-increasing arrival, ends near the mean arrival
  and cut at the balanced count (`scripts/scan_stitch.tcl`); the repair
  places every delay cell.
- **Hold cells counted on final layouts.** `make hold-classes` classifies
  every delay cell of a final layout, the global route's and the closing
  stage's with the tree's (`scripts/hold_classes_final.tcl`).

| figure (top) | release 1.1 (clean-2) | working run tree-1 | target |
|---|---|---|---|
| scan-link hold cells, tree stage / final | 1,380 / 1,426 | 86 / 96 | at most 150: met |
| internal hold cells, tree stage / final | 195 / 280 | 404 / 532 | at most 100: missed |
| port-input hold cells, tree stage / final | 438 / 469 | 478 / 605 | lowered only by placement and tree |
| all hold cells, final layout | 2,176 | 1,236 | at most 700: missed |
| skew of the registers, spares included, SS | 156.6 ps (`clk_ring`; `clk` 116.4) | 61.1 ps (`clk`; `clk_ring` 14.6) | at most 80 ps: met |
| mean clock arrival of `clk` registers, SS | 522.0 ps | 530.8 ps | set by the partitions' insertion |
| power, workload, with the partitions / the top's own | 118.0 / 16.1 mW | 118.1 / 16.2 mW (clock 5.8 against 5.6 mW) | lower: missed |
| scan link length | 39.3 mm | 27.6 mm | |
| global-route overflow | 0 | 0 | 0 |
| row utilization, final | 86.1% | 85.9% | |
| rtl check | failed in two of four runs on the metal-only top | three `--only rtl` runs and the full run agree on each of the base, fill and metal-only tops: every design item passes, the same 22 points on random cycles | three runs agree on each revision: met in the working build |
| sign-off of the base top | SIGNOFF PASS, setup +12.3 / hold +7.0 ps | SIGNOFF PASS (29 checks), setup +9.9 / hold +10.8 ps | PASS |
| sign-off of the fill ECO top | SIGNOFF PASS, setup +13.7 / hold +7.0 ps | SIGNOFF PASS (30 checks), setup +10.2 / hold +9.6 ps; the fill's second stage found nothing to mend | PASS |
| sign-off of the metal-only top | SIGNOFF PASS in `make signoff`, FAIL in `--release` (rtl) | SIGNOFF PASS (30 checks; frozen keeps base layers and clock tree), setup +10.0 / hold +11.5 ps; no `--release` run yet | PASS, and `--release` |
| flat timing, scan shift (own checks) | pass | base: flat timing setup +6.5 / hold +6.9 ps, scan shift passes; fill ECO: scan shift passes | pass |

The internal class grew because a balanced tree takes away the skew that
kept short register-to-register moves hold-safe (`u_front.head_q` into
`u_level.slots_d`, -24.8 ps at FF before the repair); the port-input class
because the `beat_clk` leaves that load `fill_data` stay late (the tuning
does not speed up a leaf of the tree). Six other tunings tried at the
tree stage are in the record; none met both hold-cell targets and the
skew target.

The partitions were built again with chains in clock order (working run
tree-p1, a build folder of their own): the slice's scan-link hold cells
fell from 566 to 58 at the tree stage and it signed off (27 checks pass);
the combine's fell from 1,551 to 117, but its routed layout missed setup
by 40.8 ps at SS on a port input behind six hold buffers and the slew
limit on 24 pins, so it keeps the placement's order for now. The slice
takes the new order in the sources; the top of tree-1 still reads the
partitions' release 1.1 views.

## Targets of the base revision

Sign-off corners: SS 0.63 V 100 C for setup, FF and TT too for hold, 5% OCV,
30 ps setup and 8 ps hold uncertainty; the banks' only view is typical, so
every figure on a bank path is an estimate (derated 10%).

| target | specification's | measured (release 1.1) | run |
|---|---|---|---|
| setup, func, SS | slack >= 0 | slice +205.3 ps, combine +6.4 ps, top +12.3 ps | clean-2 |
| setup and recovery, shift and capture | slack >= 0 | pass at every level; top setup +489.8 ps, recovery +5.60 ns, removal +9.0 ps (FF) | clean-2 |
| hold, every mode and corner | slack >= 0 | slice +6.9 ps, combine +10.2 ps, top +7.0 ps (FF) | clean-2 |
| flat timing of the hierarchy (own check) | slack >= 0 | setup +12.3 ps in func at SS, +489.8 ps in shift and capture; hold at least +6.8 ps | clean-2, `make flat-timing` |
| slew, capacitance, fanout | Liberty's and the SDC's limits | pass at every level; top worst slew 295.5 ps at SS against 320 | clean-2 |
| clock slew at TT | 60 ps | pass at every level; slice 52.3 ps, combine 24.3 ps, top 28.5 ps | clean-2 |
| request to pixel latency | <= 22 cycles | 20 | clean-2, signoff bench |
| rate | cycles per 1,000 pixels / (2,000 x passes per level) <= 1.0 | 2,000 / (2,000 x 1) = 1.0 | clean-2, signoff bench |
| issue decision | one cycle | one cycle by construction (`txf_issue`), rate above | signoff bench |
| port budgets (req 425, fill 515, res 375, others 500 ps, ring 2 ns) | in the SDC | sdc, constrained, exceptions and clocks' port skew pass at every level | clean-2 |
| test-mode reset crossings | bounded or synchronised in every mode | crossings and constrained pass with no path cut; each domain takes only its own reset pin in the test modes (RTL at commit 666ec27) | clean-2 |
| outline (specification's goal) | slice 7,057, combine 7,843, top 47,800 um2 | 7,056.7, 7,842.9, 47,707.5 um2 | clean-2 |
| utilization, slice / combine | 48% / 54% on the final layout | 49.7% / 55.8% with spares, 49.2% / 55.5% without | clean-2, floorplan check |
| channels between partitions | <= 10 um | 9.9 um, held by the floorplan check on the routed top | clean-2 |
| routing layers | M1-M5 partitions, M1-M7 top | held by the floorplan check and signoff routing | clean-2 |
| SLVT share | <= 25% at every level | slice 0.2%, combine 0.3%, top 1.3% (floorplan check) | clean-2 |
| static IR drop | 1.0% per partition, 1.5% top | slice 0.32%, combine 0.21%, top 0.71% | clean-2 |
| DRC, LVS, equivalence, RTL match, crossings | clean | pass at every level (at the top, signoff's deck ran on 101 of 504 windows) | clean-2 |
| gate-level simulation from random starts (review R7) | bench passes | pass at every level | clean-2 |
| size | planned 113,000 cells | 79,096 logic cells over all levels (signoff all_levels_cells), spares not counted; top 21,665 placed cells; hold repair placed 2,014 cells at the tree stage and 2 in the closing stage | clean-2 |
| power, workload | reported | slice 21.6 mW (12.0 in the banks), combine 15.5 mW, top 118.0 mW with the partitions | clean-2 |
| clock latency / skew at the registers (SS) | registers at ports near the mean arrival | slice 291 / 80 ps, combine 271 / 39 ps, top 522 / 157 ps; port skew 33.0 ps against 47.2 | clean-2 |
| scan chains | 4 per partition, 4 + 1 at the top, shift clean | every chain shifts, and at the top every chain captures the same with the other domain's reset held low (`scripts/scan_shift.sh`) | clean-2 |
| reset | no unknown control output after reset | four-state Icarus simulation passes | clean-2, `scripts/four_state.sh` |
| coverage | 90% lines and branches | 100% and 100% at every level | clean-2, signoff coverage |
| mutants (30 all / 20 control) | 85% / 70% | slice 30/30, 20/20 with the probing bench, and 29/30, 15/20 with its own port-level bench alone, which is what a release counts; combine 30/30, 20/20; top 30/30, 16/20 | clean-2 and its `--release` runs |

The top's final layout is its flow's routed database after the closing
stage (`make final-txf_top`, variant `eco_closure`): the closing edit
`eco/closure/txf_top.tcl`, which works by query, upsized six buffers and
put two repeaters in front of the far `clk_ring` leaf copies, and the
flow's repair on the routed top's own extraction added two hold buffers
(run clean-2). The figures of release 1.0, which had no spares, are in
`runs/release-1.0.rst` and `runs/clean-1.rst`.

## ECO revision

Both functional ECOs are built on the signed-off routed databases, each as
a patch in `eco/NAME/patch.diff` that `make eco-tree` applies to a copy of
the tree, and an edit of the routed database in `eco/NAME/LEVEL.tcl` that
`make eco` runs as a flow variant (`flow/scripts/eco.tcl`). The ECO
revision is both together: the rounding slice inside the fill-arbitration
top, with the base combine.

| level | change | cells added / moved / resized | sign-off (release 1.1) | run |
|---|---|---|---|---|
| `txf_slice` (variant `eco_rounding`) | the first pass of a row loads 8 into the residual register that feeds the existing compression, so the half LSB is added once per row | 0 / 0 / 4 | SIGNOFF PASS, 30 checks: equiv 1,522 of 1,522 registers against the patched synthesis, rtl 1,881 of 1,881 against the patched RTL, frozen ports, pins, outline and clock tree unchanged; setup +204.9 ps, hold +6.9 ps, 21.6 mW | clean-2 |
| `txf_top` (variant `eco_fill`) | `fill_ready` held low for up to two cycles so that a split footprint's second pass issues back to back | 22 / 0 / 0 (3 registers on the intake's clock leaf and scan chain, 17 gates, 2 delay cells for the chain's hold; the second stage's repair gave two of the new gates a faster threshold voltage) | SIGNOFF PASS, 31 checks: equiv 2,618 of 2,618 registers against the patched synthesis, rtl 2,644 of 2,662 against the patched RTL (18 untouched registers of `u_weights_x` rest on random cycles, as in the base), frozen ports, pins, outline and clock tree unchanged; setup +13.7 ps, hold +7.0 ps, 118.0 mW, latency 20 cycles, control mutants 17/20 | clean-2 |

The fill ECO is made in two stages: the edit `eco/fill/txf_top.tcl` routes
as the variant `eco_fill_edit`, and a second stage repairs on that layout's
own extraction and routes as `eco_fill` (`make eco-txf_top`). In clean-2
the edit left the claim path at -38.8 ps, through its own gates of the
smallest drive, and the repair took it to +13.6 ps by the threshold
voltage of two of those gates (`u_fill.eco_waiting_free_and` and
`u_fill.eco_hold_inv`, now SLVT).

The scan-shift simulation passes on the ECO netlists, flat timing on the
ECO hierarchy, and the four-state simulation on the patched sources
(clean-2, `make eco-checks`). `make handoff` writes the views of every
base level and `make handoff-eco` those of the ECO slice and top: GDS,
LEF, Liberty at SS, TT and FF, netlist, SPEF per corner and a stand-alone
SDC per mode, each SDC checked against the project's constraints
(`scripts/handoff_sdc.sh`). The first records of the two ECOs, on release
1.0's layouts, are `runs/eco-rounding.rst` and `runs/eco-fill.rst`; their
rebuild on the layouts with spares is in `runs/route-12.rst` and
`runs/release-1.1.rst`.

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

| level | change | cells added / removed / resized / moved | sign-off (release 1.1) | run |
|---|---|---|---|---|
| `txf_top` (variant `eco_hold_off`) | ring bit 3 turns the fill hold off; its reset keeps the hold on | 0 / 0 / 0 / 0; 3 spare flops (groups 16 and 19) and 16 spare gates (groups 16, 19 and 20) wired, 2 existing pins moved, 37 nets rerouted | SIGNOFF PASS, 31 checks: frozen keeps ports, pins, outline, clock tree, placement and base layers (0 changes beyond the three renamed flops that `except` lists; `cells_changed` 6 against its bound of 6, each rename counted as one cell removed and one added), equiv 2,619 of 2,619 registers against the patched synthesis, rtl 2,645 of 2,663 against the patched RTL (the same 18 of `u_weights_x` on random cycles), setup +14.0 ps, hold +7.0 ps, 117.9 mW, control mutants 17/20 | clean-2 |

The record is `runs/eco-hold-off.rst`, with the spares used, the wires
changed, the equivalence results and a picture of the changed area.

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
- The top's internal hold cells (532 on tree-1's final layout, target
  100) and all its hold cells (1,236, target 700) miss the release 1.2
  targets; the scan-link class (96, target 150) and the skew (61.1 ps,
  target 80) meet theirs. Cause and the tunings tried: section Release 1.2
  work and `runs/tree-1.rst`. These are working-run figures; no three
  attempts on full layouts have been made yet.
- The combine keeps the placement's chain order: built with chains in
  clock order (tree-p1) it missed setup by 40.8 ps at SS on `rsum_data[71]`
  behind six hold buffers, and the slew limit on 24 pins by up to 7.8 ps.
- Release 1.2 is not built: tree-1's top reads release 1.1's partition
  views, the slice's new chain order is signed off only in tree-p1's own
  build folder, the rounding ECO has not been built on that slice, and no
  clean `make signoff`, `--release` run or hand-off views exist for the
  new sources. The flat timing, scan-shift and four-state checks ran on
  tree-1's base (flat timing, scan shift) and fill ECO (scan shift) only.
- The tree stage still reads the routed top slower than sign-off does:
  tree-1's `clk` registers' mean arrival at SS was 552.6 ps on the tree
  stage's estimate (with the extracted clock wire figures) and 530.8 ps
  in sign-off. The tree is balanced on the estimate.
- A partition input's slew has no limit in the views (`write_timing_model`
  writes no `max_transition`), so sign-off does not judge it at the top;
  route-10's database read up to 396 ps at slice fill inputs.
- Top control mutants 92, 96, 100 and 108 survive (16 of 20 caught; the ECO
  top's 94, 98 and 102 are the same faults). A scratch simulation ran each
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
- The fill ECO's second stage (section ECO revision) reroutes the whole
  die, about half an hour at eight threads, for what was in clean-2 only
  the threshold voltage of two cells. It exists because the edit's own
  stage sees its new nets without wires. On tree-1's top it found nothing
  to mend and rerouted nothing (41 s); it is kept, since on release 1.1's
  top the edit alone missed setup by 38.8 ps.
- The metal-only revision of release 1.1 is not signed off: sign-off's
  rtl check gave opposite verdicts on its same inputs (passed in clean-2's
  `make signoff`, failed in its `--release` run and in working run
  hold-off2, 63 of 2,696 registers differing). The cause, read from the
  check's `points.txt` against the netlist: registers of equal value that
  synthesis merged, which the check paired in some runs and not in others
  (`runs/tree-1.rst`). Synthesis now keeps every register apart, and on
  tree-1's three tops three `--only rtl` runs each agree. The pending row
  for the item was removed, since nothing fails under it on the rebuilt
  metal-only top (sign-off stops a run on such a row). No `--release` run
  has been made on the new tops.
- The flow's `.odb` files from global routing on can differ in their
  bytes between two builds whose route guides and DEF are equal, so they
  can't be compared by hash (clean-1 record). Route-10's record read the top's
  routing as not repeating from such hashes.
- Bank power from the typical-only view is 3.0 mW per bank against the
  specification's 2.5 mW estimate (integration notes).
- The scan-shift simulation has no delays.
- Sign-off's DRC deck runs on 101 of the top's 504 windows.

## RTL freeze

The RTL is frozen at commit 3b9aff1 (specification, RTL freeze). One change
followed, with route-8's report as its reason: in the test modes each
domain's synchroniser of the other's reset takes its own domain's reset pin
(commit 666ec27). The slice's interface section has defined `rsum_data` in
every cycle since commit 19877fe, which describes the RTL as it stands. The outlines are the specification's goals.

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
Verilator 5, Icarus Verilog 13, KLayout and Python 3.11 with pytest.
`.ci/run` installs pytest.

## Use

    bash .ci/run                      # the landing checks (make ci)
    make -j3 signoff SIGNOFF_JOBS=4   # every level to GDS, signoff run on each, own checks, hand-off views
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
after it was resumed (`runs/release-1.1.rst`).
`make signoff` builds the partitions first, since the top reads their views
and GDS, and each partition's whole run must pass before the top's.
