tree-1: hold and clock recovery at the top, and the rtl check's verdict
=======================================================================

Working runs of 27 December in the working build, at commit 8d769f8 unless
named otherwise. tree-1's tree stage ran before two procedures of the
scan stitcher that remove dead nets were made one (the same steps, in
8d769f8); every other input of its flow is 8d769f8's. Run tree-1 is the top built again from synthesis with the
change; tree-p1 is the slice and the combine built again in a build folder
of their own. The top of tree-1 reads the partitions' views of the working
build (route-12's, identical to clean-2's), not tree-p1's: this record
compares the top's tree and hold cells before and after, and a release run
builds every level again.

The rtl check's opposite verdicts
---------------------------------

Release 1.1's metal-only top failed ``rtl`` in two runs (working run
hold-off2 and clean-2's ``--release`` run) and passed it in two others
(clean-2's ``make signoff`` and an ``--only rtl`` run of hold-off2's
inputs). The failing runs' reports, read against the netlist:

- ``rtl`` in the ``--release`` run::

     fail registers: 63 of 2696 registers' next states differ from the RTL: u_front.u_level.u_weights_x.weight0[10], u_front.u_level.u_weights_x.weight0[11], u_front.u_level.u_weights_x.weight0[9], u_front.u_level.u_weights_y.weight2[11], u_front.second_q[8] and 58 more
     note: 23 registers of the RTL have no partner: u_front.u_level.u_weights_y.sq3[15], u_front.u_level.u_weights_y.linear0_d[16], u_front.u_level.u_weights_y.linear0_d[8], u_front.u_level.u_weights_y.linear0_d[0], u_front.u_level.u_weights_y.extra_b[21] and 18 more

- ``points.txt`` of that run: 59 ``unmatched``, 4 ``differs`` and 2
  ``undecided`` registers, ``u_front.second_q[8]`` and 64 weight registers
  of the two weights units (``weight0``, ``weight2``, ``weight3``), and
  23 ``only in the RTL`` registers: ``sq3[0]``, ``sq3[14]``, ``sq3[15]``,
  ``rows0[116]``, ``rows0[117]``, ``rows2[116]``, ``rows2[133]``,
  ``linear0_d[0]``, ``linear0_d[8]``, ``linear0_d[16]``, ``extra_a[21]``
  and ``extra_b[21]`` of the weights units, and ``u_front.third_q[8]``.
- ``points.txt`` of every passing run (clean-2's base, fill and hold-off
  tops): 18 ``undecided`` registers only (``cube_a_d[22]``,
  ``cube_b_d[7]``, ``cube_b_d[22]``, ``extra_*_d[7]``, ``extra_*_d[22]``,
  ``fold_*_d[7]``, ``fold_*_d[24]``, ``linear2_d[25]``, ``linear2_d[26]``
  of the two units), resting on the random runs.

The names that the check printed are aliases of registers: ``sq3`` is
``square3_d`` widened, ``rows0[116]`` and ``rows0[117]`` are
``square0_d[0]`` and ``[1]``, ``rows2[116]`` and ``rows2[133]`` are
``square2_d[0]`` and ``[17]``, ``extra_a`` and ``extra_b`` are
``extra_a_d`` and ``extra_b_d``.

**Which registers synthesis merged.** The RTL read by Yosys (``read_slang``,
``proc``, ``flatten``, ``opt_clean``; the partitions' registers left out)
holds 2,678 register bits; release 1.1's synthesis of the top
(``1_2_yosys.v`` of clean-2) has 2,584 flip-flops. 94 RTL bits have no
flip-flop of their own name:

- 24 were merged into another register that loads the same value under
  the same clock (Yosys ``opt_merge``): they are the bits that come back
  once every register is kept (below). In that netlist 20 groups of flops
  share an input net and a clock, in each of the two weights units::

     square0_d[0]  = square2_d[0]
     square0_d[16] = square2_d[17] = square3_d[15]
     square2_d[16] = square3_d[14]
     fraction3_d[0] = square0_d[1] = square3_d[0]
     linear0_d[8]  = linear0_d[12]
     linear0_d[16] = linear2_d[0]
     extra_a_d[21] = fold_a_d[23]
     extra_b_d[21] = fold_b_d[23]
     cube_a_d[22] = cube_b_d[7] = cube_b_d[22] = extra_a_d[22] = extra_b_d[7] = extra_b_d[22]
       = fold_a_d[24] = fold_b_d[7] = fold_b_d[24] = linear2_d[25] = linear2_d[26]

  and two pairs of reset synchronisers' first stages, which take
  different reset pins and were never merged. Release 1.1 had
  merged two bits of the group of eleven in each unit and kept the other
  nine apart: those are the 18 registers that every run left undecided.
- 70 were replaced by constants (Yosys ``opt_dff``), among them
  ``linear0_d[0]`` and ``u_front.third_q[8]``, the level bit of the third
  queue entry, which is loaded only from port level 1 and so holds 1 once
  loaded.

20 of the 23 partner-less registers of the failing runs are merged ones;
``linear0_d[0]`` of each unit and ``third_q[8]`` are constants.

**What feeds the 63.** Each weight register of a weights unit loads a sum
of the rows ``rows0``, ``rows2`` and ``rows3``, which read ``square*_d``,
``extra_*_d``, ``fold_*_d`` and ``linear*_d``: the partner-less registers.
``u_front.second_q[8]`` loads ``third_q[8]`` when the queue moves up. Every
register that the failing runs named reads a register that those runs
could not pair with the netlist; the passing runs paired them.

**Cause and fix.** The netlist merges registers that always hold equal
values, and the check's pairing of merged registers with their survivor
succeeds in some runs and not in others. The cause is removed on the
design side by keeping them apart: synthesis marks every flip-flop
``keep`` before optimisation (``flow/scripts/keep_registers.tcl``), and
Yosys then merges none. tree-1's synthesis has 2,610 flip-flops, and every
register bit of the RTL has a flip-flop of its own name except the 70
constants, which Yosys's ``opt_dff`` replaces whatever the mark. The RTL
is unchanged.

**Three runs of the check on each top revision.** Each ``signoff run
signoff/TOML --only rtl`` had its own ``--out``; the full sign-off run's
``rtl`` is listed too.

.. list-table::
   :header-rows: 1

   * - top revision
     - run
     - verdict
     - registers
   * - base (tree-1)
     - ``--only rtl``, out ``rtl_top_1``
     - PASS
     - 22 of 9,280 points on random cycles, all undecided
   * - base (tree-1)
     - ``--only rtl``, out ``rtl_top_2``
     - PASS
     - the same 22
   * - base (tree-1)
     - ``--only rtl``, out ``rtl_top_3``
     - PASS
     - the same 22
   * - base (tree-1)
     - full sign-off run with ``--record``
     - PASS
     - the same 22

The 22 undecided points are the group of eleven equal registers in each
weights unit (above); every ``points.txt`` lists them and nothing else, and
none lists a register ``only in the RTL``. The fill ECO and the metal-only
revision: see below.

The tree stage
--------------

Commands: ``make cts LEVEL=txf_top`` (8 threads) on the placement of the
new synthesis, then ``make grt`` and ``make final-txf_top`` (the closing
stage, 6 threads). What the stage now does, in order (``flow/scripts/post_cts.tcl``):

1. The tree is built with clock wires estimated at 42.5 ohm and 0.178 fF a
   micron (``flow/scripts/top_cts.tcl``). Sign-off's extraction of
   clean-2's routed top gave these figures over its 418 clock nets and
   12,016 um of clock wire (511 kohm, 2,140 fF), against the platform's
   51.4 ohm and 0.145 fF.
2. Far registers get leaf copies, as before (35 copies, 2 leaves moved).
3. Every leaf and copy is tuned towards the mean register latency at SS
   (``flow/scripts/leaf_balance.tcl``): 253 leaves, 156 delay stages, 23
   feeders (with repeaters every 70 um) for late copies, in 8 rounds.
   Placement's estimate, SS: ``clk`` registers spanned 186.0 ps before and
   52.0 ps after; ``clk_ring`` 24.8 ps and 12.7 ps. The two latest copies
   before tuning, ``leaf_copy_11`` and ``leaf_copy_16`` (+116 and +90 ps),
   clock spare groups in the die's east and west edge strips, 200 um from
   the tree; fed from three levels higher with repeaters they came to +33
   and +35 ps.
4. The chains are stitched again in clock order
   (``scripts/scan_stitch.tcl``, "Chains in clock order"): four ``clk``
   chains of 633 flops, groups from 588 to 536 ps, ends within 20 ps of
   the 562.5 ps mean, and one ``clk_ring`` chain of 112 flops.
5. The SDC is read, and the hold repair runs as before.

Hold endpoints before the repair and cells after it, by class
(``4_hold_classes.rpt``), slack in ps (slow / fast):

.. list-table::
   :header-rows: 1

   * - class
     - clean-2 (release 1.1)
     - tree-1
   * - port inputs
     - 279 endpoints, -92.3 / -90.8; 438 cells
     - 332 endpoints, -97.4 / -72.6; 478 cells
   * - scan links
     - 1,229 endpoints, -183.9 / -177.9; 1,380 cells
     - 83 endpoints, -49.9 / -54.0; 86 cells
   * - synchroniser
     - 1 endpoint; 1 cell
     - none
   * - internal
     - 244 endpoints, -50.8 / -67.5; 195 cells
     - 368 endpoints, -8.7 / -24.8; 404 cells
   * - total
     - 2,014 cells
     - 968 cells

The worst scan link left is ``spare_17_01`` into ``u_fill.slice_data[5]``
(-54.0 ps at FF): the tuning balances at SS, and a copy with a feeder and
repeaters scales differently to FF than the tree's own leaves.

The internal class grew. Its worst endpoints are short moves between
registers, ``u_front.head_q`` into ``u_front.u_level.slots_d`` (-24.8 ps at
FF) and ``u_fill.beat_row_q`` into ``u_fill.slice_valid``. With the tree's
spread, many such pairs had a capturing leaf earlier than the launching
one, which kept them hold-safe; with the leaves at one arrival they need
delay. The port-input class grew a little: ``fill_data`` into
``u_fill.beat_data_q`` is the worst (-97.4 ps at SS), and the ``beat_clk``
leaves are among those that the tuning leaves late (it does not speed up a
leaf of the tree, below).

Tried at the tree stage, in variants of the same placement (``make cts``
with ``FLOW_VARIANT``), before this configuration:

- no tuning, chains in clock order: 767 cells (internal 178), leaves
  spread as built (186 ps with the copies);
- moving late tree leaves one level up and feeding them from above: the
  span grew to 212 ps, since every such move loads the net that all the
  other leaves below it share;
- a target at the 80th percentile with the partitions' clock pins delayed
  to match: 1,945 cells, 1,359 of them internal;
- leaves within 30 ps of the mean left alone: 911 cells (internal 331),
  span 95.8 ps on the estimate;
- port-loading leaves aimed 20 or 35 ps early: no change in the port-input
  class (332 and 327 endpoints);
- without repeaters on the far copies' feeders: span 85.5 ps.

Global route and the final layout
---------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - clean-2 (release 1.1)
     - tree-1
   * - global-route overflow
     - 0
     - 0
   * - global-route setup WNS
     - +0.86 ps
     - +11.7 ps
   * - hold cells added at global route
     - 186
     - 87
   * - routed setup WNS before the closing stage (flow's extraction)
     - (not read)
     - -14.9 ps (``rst_n`` into ``u_core_reset``)
   * - closing stage
     - 6 buffers upsized, 2 clock repeaters
     - 3 buffers upsized, 2 reset delay cells, no clock repeater
   * - row utilization, final
     - 86.1%
     - 85.9%
   * - scan link length (order)
     - 39.3 mm
     - 27.6 mm
   * - hold cells of the final layout (``make hold-classes``)
     - 2,176 (ports 469, scan links 1,426, internal 280, synchroniser 1)
     - 1,236 (ports 605, scan links 96, internal 532, synchroniser 1, 2 reset delay cells)

The scan link length is the sum of Manhattan distances between linked
flops (``scripts/scan_wire_length.tcl``), the same on the tree stage and
the final layout of each run.

Sign-off
--------

``signoff run signoff/txf_top.toml -j 6 --record`` on the closed top
(variant ``eco_closure``): **SIGNOFF PASS, 29 checks** (frozen, antenna,
rebuilt and faults not applicable), in 33 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - clean-2 (release 1.1)
     - tree-1
   * - setup / hold slack
     - +12.3 / +7.0 ps
     - +9.9 / +10.8 ps
   * - skew of the registers, spares included, SS (the larger clock's)
     - 156.6 ps (``clk_ring``; ``clk`` 116.4)
     - 61.1 ps (``clk``; ``clk_ring`` 14.6)
   * - mean clock arrival of ``clk``, SS
     - 522.0 ps
     - 530.8 ps
   * - port skew (at most 47.2 ps)
     - 33.0 ps
     - 26.3 ps
   * - clock slew at TT (at most 60 ps)
     - 28.5 ps
     - 30.8 ps
   * - power, workload, with the partitions
     - 117.96 mW
     - 118.12 mW
   * - of which the top's own (partitions and banks as counted by sign-off taken out)
     - 16.06 mW
     - 16.22 mW
   * - of which the clock
     - 5.55 mW
     - 5.81 mW
   * - placed cells; cell area
     - 21,665; 3,084.9 um2
     - 20,765; 2,981.6 um2
   * - routed wire
     - 310.7 mm
     - 284.4 mm
   * - control mutants caught
     - 16 of 20
     - 16 of 20 (92, 96, 100, 108 survive, as before)

The skew figure is the widest spread of any clock's register latencies at
SS in sign-off's timing report (``timing/func/SS/sta.tsv``, the ``sink``
lines); it reads 156.6 ps for clean-2 as sign-off's ``clock_skew_ns``
does. Power did not come down: the top's own share rose by 0.16 mW, the
clock's share by 0.26 mW, from the 156 delay stages and 23 feeders of the
tuning, against fewer hold cells.

The project's own checks on the closed top: ``make floorplan-check``
passes (85.9% of the core, SLVT 2.1%, chains of 633, 633, 633, 633 and 112
flops), and ``make hold-classes`` gives the final layout's classes above.
The flat timing, the scan-shift simulation and the four-state simulation
were not run on tree-1.

The partitions (tree-p1)
------------------------

The slice and the combine were built from synthesis with chains in clock
order (``TXF_SCAN_ORDER = tree``; no leaf tuning) in a build folder of
their own, ``make final-txf_combine`` and ``make final-txf_slice`` at the
Makefile's thread counts, then signed off with ``--record`` from a git
worktree of 8d769f8 whose build folder is that one (so ``lock`` read no
locked copy and did not apply there).

.. list-table::
   :header-rows: 1

   * - figure
     - slice, clean-2
     - slice, tree-p1
     - combine, clean-2
     - combine, tree-p1
   * - hold cells at the tree stage (scan links)
     - 1,809 (566)
     - 1,266 (58)
     - 3,366 (1,551)
     - 2,091 (117)
   * - hold cells of the final layout (``make hold-classes``; scan links)
     - 1,901 (622)
     - 1,295 (69)
     - 3,459 (1,612)
     - 2,144 (153)
   * - sign-off
     - PASS
     - PASS, 27 checks
     - PASS
     - FAIL: slack, electrical
   * - setup / hold slack
     - +205.3 / +6.9 ps
     - +185.5 / +11.6 ps
     - +6.4 / +10.2 ps
     - -40.8 / +12.2 ps
   * - skew, SS
     - 79.6 ps
     - 73.6 ps
     - 39.1 ps
     - 38.2 ps
   * - power
     - 21.61 mW
     - 21.53 mW
     - 15.46 mW
     - 15.45 mW
   * - placed cells; utilization
     - 13,122; 49.7%
     - 12,518; 49.0%
     - 29,554; 55.8%
     - 28,260; 54.6%

``make floorplan-check`` passes on both routed partitions of tree-p1
(chains of 385, 385, 385 and 386 flops in the slice, 750, 750, 750 and 751
in the combine).

The combine's setup miss is one port input, ``rsum_data[71]`` into
``g_channel[3].channel_sum[17]``, behind six hold buffers of the
port-input repair and its input buffer; the slew misses are 24 logic
pins at up to 327.8 ps against 320 at SS. Neither is a scan path. The
combine keeps the placement's order in the sources until a closing stage
mends such misses; the slice takes the new order. Neither level's ECO or
views were made from tree-p1, and the top of tree-1 did not read them.

The ECO revisions on tree-1
---------------------------

Both were built by their own scripts, which work by query, on tree-1's
closed top, with the rounding slices of the working build (release 1.1's
sources and layouts of the slice, unchanged): ``make eco-tree``, then
``make eco-txf_top -o final-txf_top -o eco-txf_slice`` and ``make
eco-hold-off -o eco-txf_top``.

**Fill ECO.** The edit added 3 registers, 17 gates and 2 delay cells
beside ``u_fill.claim``, spliced into chain 20. Its first routing round
stopped on one pin without an access point
(``u_ring.u_segment.segment[17]/SI``, DRT-1231); the second round, with
that net routed afresh as the stage provides, routed clean in 1,586 s.
The edit's own final report read setup +11.2 ps and hold +7.3 ps, and the
second stage (the flow's repair on the routed edit's extraction) found
nothing to mend: 0 cells added, removed or resized, 0 nets rerouted,
written at 41 s. On release 1.1's top the same stage had to mend the
claim path (-38.8 ps to +13.6 ps).

``signoff run signoff/txf_top_eco.toml -j 6 --record``: **SIGNOFF PASS,
30 checks** (antenna, rebuilt and faults not applicable): setup +10.2 ps,
hold +9.6 ps, skew 61.0 ps, port skew 26.7 ps, clock slew at TT 38.6 ps,
power 118.16 mW; ``frozen`` passes with 22 cells added and none removed,
resized or moved, and 208 nets rerouted. Three ``--only rtl`` runs (outs
``rtl_eco_1`` to ``rtl_eco_3``) and the full run's ``rtl`` pass, each with
the same 22 undecided points.

**Metal-only ECO.** The edit wired 3 spare flops (renamed to
``u_ring.u_segment.segment_hold_off``, ``u_ring.u_segment.mode_request[3]``
and ``u_ring.u_core.mode[3]``) and 16 spare gates, and moved 2 pins; no
cell was added, removed, resized or moved, and 37 nets were rerouted.
Three ``--only rtl`` runs (outs ``rtl_hold_1`` to ``rtl_hold_3``) agree:
all seven design items pass, with the same 22 undecided points, and the
eighth item failed in each because ``signoff/pending`` still held release
1.1's row for this check::

   fail pending/registers: nothing fails under the pending row txf_top-hold-off:rtl:registers: remove the row

The row was then removed.

``signoff run signoff/txf_top_hold_off.toml -j 6 --record``, started after
the row was removed: **SIGNOFF PASS, 30 checks** (antenna, rebuilt and
faults not applicable): ``frozen`` passes its 7 items, ``base_layers`` and
``clock_tree`` among them, with the three renamed spares as 3 cells
removed and 3 added and none resized or moved; setup +10.0 ps, hold
+11.5 ps, skew 61.1 ps, port skew 26.6 ps, power 118.03 mW; its ``rtl``
passes with the same 22 undecided points, the fourth run to agree. No
``--release`` run was made on any of the three tops.

Own checks on the ECO revisions: ``scripts/scan_shift.sh`` passes on the
fill ECO's top (every chain shifts, both capture runs match); the flat
timing, the four-state simulation and ``make hold-classes`` were not run
on the ECO revisions, and nothing was run on the metal-only top but its
sign-off and the three rtl runs.
