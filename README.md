# Lucuma-TXF

Lucuma-TXF is the cubic texture filter of one shader core's texture unit. It
takes a footprint request for two mip levels, reads sixteen texels per level
from sixteen 256x32 SRAM banks, filters them with a separable 4x4 Catmull-Rom
or uniform B-spline kernel, blends the levels and returns four 16-bit
channels, one pixel every two cycles. It is built in ASAP7 for 1.06 GHz
(0.943 ns) as a hierarchy: the top (front end, issue, fill intake, register
ring), four placements of the row-slice partition `txf_slice` and one combine
partition `txf_combine`.

![txf_top routed, run route-13](runs/txf_top_routed.png)

**Status: release 1.0 is signed off; release 1.1 is in progress and not
signed off.** Release 1.0 is commit 2201f28, the last layouts without spare
cells. One `make signoff` from a clean checkout of it (run clean-1,
`runs/clean-1.rst`) gave SIGNOFF PASS at every level of both revisions,
with the project's own checks and the hand-off views, and `signoff run
--release` passes on each level of that build. The tables below, up to the
release 1.1 section, are release 1.0's and name the runs that first made
each figure: route-3 (slice, sign-off rerun at commit 18a595f), route-4
(combine, bcf7af5), eco-clos (top, 81efbff), eco-rnd (cc869b0) and eco-fill
(84738a5). Clean-1 rebuilt those layouts exactly (its record says how that
was compared).

Release 1.1 adds spare groups to every level, rebuilds both functional
ECOs on the new layouts and adds a metal-only ECO, a ring mode bit that
turns the fill hold off. Its state is in the section Release 1.1 below:
the slice, the combine and the rounding ECO's slice sign off with spares
(run route-12), the rebuilt top misses by one slew pin (run route-13), and
the fill ECO's top misses setup on its own claim path.

## Targets of the base revision

Sign-off corners: SS 0.63 V 100 C for setup, FF and TT too for hold, 5% OCV,
30 ps setup and 8 ps hold uncertainty; the banks' only view is typical, so
every figure on a bank path is an estimate (derated 10%).

| target | specification's | measured | run |
|---|---|---|---|
| setup, func, SS | slack >= 0 | slice +185.7 ps, combine +8.2 ps, top +13.8 ps | route-3, route-4, eco-clos |
| setup and recovery, shift and capture | slack >= 0 | pass at every level; top setup +487 ps, recovery +5.66 ns, removal +13.5 ps (FF) | eco-clos |
| hold, every mode and corner | slack >= 0 | slice +7.7 ps, combine +8.3 ps, top +3.8 ps (shift, SS) | route-3, route-4, eco-clos |
| flat timing of the hierarchy (own check) | slack >= 0 | setup +11.4 ps in func at SS, +487 ps in shift and capture; hold at least +2.9 ps | eco-clos, `make flat-timing` |
| slew, capacitance, fanout | Liberty's and the SDC's limits | pass at every level; top worst slew 300 ps at SS against 320 | route-3, route-4, eco-clos |
| clock slew at TT | 60 ps | pass at every level; top 51.0 ps | route-3, route-4, eco-clos |
| request to pixel latency | <= 22 cycles | 20 | signoff bench |
| rate | cycles per 1,000 pixels / (2,000 x passes per level) <= 1.0 | 2,000 / (2,000 x 1) = 1.0 | signoff bench |
| issue decision | one cycle | one cycle by construction (`txf_issue`), rate above | signoff bench |
| port budgets (req 425, fill 515, res 375, others 500 ps, ring 2 ns) | in the SDC | sdc, constrained, exceptions and clocks' port skew pass at every level | route-3, route-4, eco-clos |
| test-mode reset crossings | bounded or synchronised in every mode | crossings and constrained pass with no path cut; each domain takes only its own reset pin in the test modes (RTL at commit 666ec27) | eco-clos |
| outline (specification's goal) | slice 7,057, combine 7,843, top 47,800 um2 | 7,056.7, 7,842.9, 47,707.5 um2 | route-3, route-4, eco-clos |
| utilization, slice / combine | 48% / 54% on the final layout | 49.2% / 55.2% | route-3, route-4 |
| channels between partitions | <= 10 um | 9.9 um, held by the floorplan check on the routed top | eco-clos |
| routing layers | M1-M5 partitions, M1-M7 top | held by the floorplan check and signoff routing | route-3, route-4, eco-clos |
| SLVT share | <= 25% at every level | slice 0.2%, combine 0.3%, top 1.2% (floorplan check, which passes on the routed top) | route-3, route-4, eco-clos |
| static IR drop | 1.0% per partition, 1.5% top | slice 0.32%, combine 0.21%, top 0.71% | route-3, route-4, eco-clos |
| DRC, LVS, equivalence, RTL match, crossings | clean | pass at every level (at the top, signoff's deck ran on 101 of 504 windows) | route-3, route-4, eco-clos |
| gate-level simulation from random starts (review R7) | bench passes | pass at every level | route-3, route-4, eco-clos |
| size | planned 113,000 cells | 79,096 logic cells over all levels (signoff all_levels_cells); top 20,777 placed cells, 1,885 of them delay cells for hold | eco-clos |
| power, workload | reported | slice 21.4 mW (12.0 in the banks), combine 15.2 mW, top 115.4 mW with the partitions | route-3, route-4, eco-clos |
| clock latency / skew at the registers (SS) | registers at ports near the mean arrival | slice 289 / 52 ps, combine 274 / 38 ps, top 470 / 82 ps; port skew 38.1 ps against 47.2 | route-3, route-4, eco-clos |
| scan chains | 4 per partition, 4 + 1 at the top, shift clean | every chain shifts, and at the top every chain captures the same with the other domain's reset held low (`scripts/scan_shift.sh`) | eco-clos |
| reset | no unknown control output after reset | four-state Icarus simulation passes | `scripts/four_state.sh` at commit 666ec27 |
| coverage | 90% lines and branches | 100% and 100% at every level | signoff coverage |
| mutants (30 all / 20 control) | 85% / 70% | slice 30/30, 20/20 with the probing bench, and 29/30, 15/20 with its own port-level bench alone, which is what a release counts; combine 30/30, 20/20; top 30/30, 16/20 | signoff mutants, `--release` |

The top's final layout is route-10's routed database after the closing
edit `eco/closure/txf_top.tcl` (run eco-clos): three slew drivers and the
last buffer of the flat timing's worst path upsized, and one clock leaf's
three far registers given a buffer of their own. `make final-txf_top` runs
it after the flow.

## ECO revision

Both functional ECOs are built on the signed-off routed databases, each as
a patch in `eco/NAME/patch.diff` that `make eco-tree` applies to a copy of
the tree, and an edit of the routed database in `eco/NAME/LEVEL.tcl` that
`make eco` runs as a flow variant (`flow/scripts/eco.tcl`). The ECO
revision is both together: the rounding slice inside the fill-arbitration
top, with the base combine.

| level | change | cells added / moved / resized | sign-off | run |
|---|---|---|---|---|
| `txf_slice` (variant `eco_rounding`) | the first pass of a row loads 8 into the residual register that feeds the existing compression, so the half LSB is added once per row | 0 / 0 / 4 | SIGNOFF PASS, 29 checks: equiv 1,509 of 1,509 registers against the patched synthesis, rtl 1,868 of 1,868 against the patched RTL, frozen ports, pins, outline and clock tree unchanged; setup +184.3 ps, hold +7.7 ps, 21.4 mW | eco-rnd, commit cc869b0 |
| `txf_top` (variant `eco_fill`) | `fill_ready` held low for up to two cycles so that a split footprint's second pass issues back to back | 22 / 0 / 0 (3 registers on the intake's clock leaf and scan chain, 17 gates, 2 delay cells for the chain's hold) | SIGNOFF PASS, 30 checks: equiv 2,587 of 2,587 registers against the patched synthesis, rtl 2,613 of 2,631 against the patched RTL (18 untouched registers of `u_weights_x` rest on random cycles, as in the base), frozen unchanged; setup +9.3 ps, hold +4.4 ps, 115.4 mW, latency 20 cycles, control mutants 17/20 | eco-fill, commit 84738a5 |

The scan-shift simulation passes on the ECO netlists, and the four-state
simulation on the patched sources. `make handoff` wrote the views of every
base level and `make handoff-eco` those of the ECO slice and top: GDS,
LEF, Liberty at SS, TT and FF, netlist, SPEF per corner and a stand-alone
SDC per mode, each SDC checked against the project's constraints
(`scripts/handoff_sdc.sh`, PASS at every level of both revisions). The
records are `runs/eco-rounding.rst` and `runs/eco-fill.rst`, each with a
picture of the changed area.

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

## Release 1.1 (in progress)

Spare groups. Every level carries spare groups for metal-only changes,
spread over its rows after the first placement (`flow/scripts/spare_cells.tcl`),
each of two scan flops, twelve gates, two delay cells and four ties. The
specification's Spare cells section derives their number from the two
ECOs and each level's headroom. They are counted apart from the design's
cells, and the floorplan check holds their count, ties, clocks, chains and
spread.

| level | groups | spare area | utilization, with / without spares | farthest row from a group | run |
|---|---|---|---|---|---|
| `txf_slice` | 16 | 32.4 um2 | 49.7% / 49.2% (target 48%) | 23.9 um (limit 25) | route-12 |
| `txf_combine` | 12 | 24.3 um2 | 55.8% / 55.5% (target 54%) | 28.9 um (limit 30) | route-12 |
| `txf_top` | 24 | 48.6 um2 | 86.1% / 86.0% of the core, partitions included | 29.0 um (limit 30) | route-13 |

The clock tree. Registers more than 30 um from their leaf buffer, the
spare flops above all, get a copy of that buffer at their group's centre,
on the leaf buffer's own input net (`flow/scripts/post_cts.tcl`), and the
tree's buffers are kept out of timing repair
(`flow/scripts/clock_cells.tcl`). The top's closing stage then runs the
closing edit (`eco/closure/txf_top.tcl`, by query: upsized buffers,
repeaters behind the largest buffer, delay cells for reset removal in the
test modes) and the flow's repair on the routed top's own extraction.

State of each layout in the working build (`runs/route-12.rst`):

| revision | level | layout | run, commit | `signoff run` | failing checks |
|---|---|---|---|---|---|
| base | `txf_slice` | `base` | route-12, 4498686 | SIGNOFF PASS, 28 checks; setup +205.3 ps, hold +6.9 ps | none |
| base | `txf_combine` | `base` | route-12, 4498686 | SIGNOFF PASS, 27 checks; setup +6.4 ps, hold +10.2 ps | none |
| base | `txf_top` | `eco_closure` | route-13, cda1793 | SIGNOFF FAIL; setup +12.1 ps, hold +6.9 ps, clock slew 28.5 ps at TT, port skew 33.1 ps at SS (limit 47.2), equiv 2,615 of 2,615 registers, rtl, crossings, bench, gate-level runs, mutants (control 16 of 20), DRC and LVS pass; scan shift and the floorplan check pass | data slew: `place4042/Y` at 323.6 ps at SS against 320 (1 pin); slack and clocks failed only on pending rows with nothing left under them, now removed |
| ECO | `txf_slice` | `eco_rounding` | eco-rnd3, 4498686 | SIGNOFF PASS, 30 checks; equiv 1,522 of 1,522 registers, rtl 1,881 of 1,881 | none |
| ECO | `txf_top` | `eco_fill` | eco-fill3 (route-13's top), cda1793 | SIGNOFF FAIL, 27 passed; frozen (ports, pins, outline, clock tree), equiv 2,618 of 2,618 registers against the patched synthesis, rtl 2,644 of 2,662 against the patched RTL (the other 18, of `u_weights_x`, 0 differences in 64 random runs), crossings, bench, gate-level runs and mutants (control 17 of 20) pass; 22 cells added | setup -42.7 ps at SS on the claim path through the edit's gates; the base top's slew pin |
| metal-only | `txf_top` | `eco_hold_off` | eco-hold-off, 4ab6d9f (route-11's top) | SIGNOFF FAIL, 27 passed; frozen (base layers and clock tree kept), equiv (2,619 registers), rtl, crossings, bench, gate-level runs and mutants pass, 0 cells added, removed, resized or moved | the route-11 fill ECO top's misses, setup -15.7 ps, removal -0.10 ps; not built again on route-13 |

Route-13's top misses by one pin: a BUFx2 whose loads are two slices'
`fill_data[15]` pins, which the closing edit skipped since a partition's
view gives its pins no limit. The edit now counts a buffer's own output
there (commit f4616bf); in an STA session on route-13's closed top it
upsizes that buffer to BUFx3 (220 ps). Run as a second closing stage on
route-13's routed base (variant `eco_closure2`, the same edit at commit
f4616bf, judged with a scratch copy of `signoff/txf_top.toml` that names
that variant), it upsized six buffers and added two repeaters and two hold
buffers. Sign-off passed every check of the design on it (29 checks:
setup +12.3 ps, hold +7.0 ps, worst data slew 295.5 ps, clock slew 28.5 ps,
port skew 33.0 ps; DRC, LVS, equiv, rtl and mutants included) and failed
only `record`, since that scratch configuration has no row in
`runs/signoff.csv` and was run without `--record` on purpose. That layout is
not the one that `make final-txf_top` names, so the clean run is still to
make and sign it. The fill ECO is now repaired in a second stage on its
routed edit (commit df9e668), also not yet run, and the metal-only ECO was
not built again on route-13's top. Flat timing of route-13's hierarchy
(`make flat-timing`) passes: setup +12.1 ps in func at SS, hold +6.7 ps at
FF, every mode. The scan-shift simulation passes through all 25 chains, and
the floorplan check on the closed top. The clean `make signoff` of release 1.1
has not been run.

The hold-off bit. A ring mode bit (ring bit 3, `u_ring.u_core.mode[3]`)
turns the fill ECO's arbitration hold off, so that the L2 sees the base
arbitration. Its reset value keeps the hold on. It was planned, read by a
further reviewer (findings H1 to H7 in the design review table), written
as `eco/hold_off/patch.diff` over the fill ECO, and built on the fill ECO's
routed top from spare cells alone by `eco/hold_off/txf_top.tcl` (`make
eco-hold-off`). The record is `runs/eco-hold-off.rst`.

## Open items

- Slice mutants that its port-level bench misses: control 94, 95, 97, 108
  and 109 and mutant 5 of the whole draw. They force a clock gate open or
  read an unused bank, and show at the ports only where the interface
  leaves `rsum_data` open (a tap on an unread bank, the first cycles after
  the gates open, scan shift). The probing bench catches all of them.
- The rebuilt top of release 1.1 does not yet sign off: route-13 misses
  data slew on one pin (`place4042/Y`, 323.6 ps at SS against 320). The
  closing edit's mend is committed and was tried in an STA session only.
- The fill ECO's gates are of the smallest drive, and its claim path read
  -42.7 ps in the flow's own final report on route-13's top. Its second,
  repairing stage is committed but has not run.
- The metal-only ECO was last built on route-11's top (run eco-hold-off).
  On route-12's fill top its edit wired the same spares and routed with 0
  violations, and the run then stopped because the stage's script was
  rewritten while it ran.
- The leaf copies for far spare flops of the top's `clk_ring` trunk hang on
  that long trunk, and their inputs need the closing edit's repeaters
  (route-13: two). A tree that reached such flops through their own branch
  would not.
- The top's clock tree comes out faster once routed than the flow
  estimates it, with the platform's clock wire resistance: on route-12's
  top the registers' mean clock arrival at SS read 591 ps on the tree
  stage's estimated wires (a scratch session) and 508 ps in sign-off. The
  tree is balanced on the estimate.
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
    make -j3 signoff SIGNOFF_JOBS=4   # every level to GDS, signoff run on each, own checks, hand-off views
    make finish LEVEL=txf_slice       # one level to GDS
    make views LEVEL=txf_slice ABSTRACT_SOURCE=6_final   # LEF and per-corner Liberty, one corner a session
    make final-txf_top                # the top to GDS, then its closing edit (variant eco_closure)
    make floorplan-check LEVEL=txf_top CHECK_DB=build/txf_top/results/asap7/txf_top/eco_closure/6_final.odb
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
cores a sign-off run, clean-1 took 3 h 3 min on this machine's 15 cores.
`make signoff` builds the partitions first, since the top reads their views
and GDS, and each partition's whole run must pass before the top's.
