route-12 and route-13: leaf copies, the clock cells out of repair, and a closing repair
=======================================================================================

Route-11's top missed clock slew (200 ps at TT), port skew, data slew and
setup. These runs rebuild every level from the clock tree stage on, with
the placements of route-11's partitions and a new synthesis and placement
of the top, at the pinned thread counts.

Changes to the flow
-------------------

- Leaf copies (``flow/scripts/post_cts.tcl``, commit 4498686). Registers
  farther than 30 um from their leaf buffer are grouped by the same reach,
  and each group gets a copy of the leaf buffer, at its centre, on the leaf
  buffer's own input net, so that it stands at the leaf's depth. Registers
  on a trunk that also reaches far tree buffers or gates all leave it for
  copies. Port registers are treated like the rest. This replaces
  route-11's split onto one BUFx4f and its exception for port registers.
  On route-11's top placement, with the tree built again in a scratch
  session, no register clock pin read over 45 ps on estimated wires.
- The closing stage (Makefile, ``ROUTED_REPAIR``, commit 6b3d9d0) runs the
  flow's repair once more on the routed top's own extraction after the
  closing edit: setup to 10 ps, hold to 5, slew and capacitance at their
  limits.
- The clock tree's buffers are kept out of repair
  (``flow/scripts/clock_cells.tcl``, commit 6b3d9d0; route-13 only).
- The closing edit puts a repeater halfway in front of a pin over the slew
  limit behind the largest buffer, and a delay cell in front of a reset pin
  that misses removal with ``test_mode`` at 1 (commit cda1793; route-13
  only).
- The ECO edits share the stage's netlist queries (``eco_find``,
  ``eco_register``, ``eco_pin_net``, ``eco_new_net``, ``eco_driver_of``)
  in place of their own copies (commit 4498686).

Partitions (route-12, commit 4498686)
-------------------------------------

``make final-txf_slice`` and ``make final-txf_combine`` from the tree stage,
then ``signoff run LEVEL.toml --record``, the floorplan check and the
scan-shift simulation on each final layout. The slice's tree got 7 leaf
copies, on the four ``clk_regs`` trunk nets beside the spare flops; the
combine's got one, for one register of ``row_clk``:

::

   [INFO FLW-0871] tree: 10 of 16 sinks of clknet_2_2_0_clk_regs moved to leaf_copy_3
   [INFO FLW-0872] tree: 7 leaf copies, 0 leaves moved
   [INFO FLW-0871] tree: 1 of 22 sinks of clknet_leaf_16_row_clk moved to leaf_copy_0
   SIGNOFF PASS txf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS txf_combine: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS txf_slice-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

================================ ================= ================= ================= =================
figure                           slice, route-11   slice, route-12   combine, route-11 combine, route-12
================================ ================= ================= ================= =================
setup, func, SS                  +195.5 ps         +205.3 ps         +1.2 ps           +6.4 ps
hold, worst corner               +10.5 ps          +6.9 ps           +11.1 ps          +10.2 ps
utilization (floorplan check)    49.6%             49.7%             55.9%             55.8%
utilization without spares       49.1%             49.2%             55.6%             55.5%
clock slew at TT                 49.6 ps           52.3 ps           28.8 ps           24.3 ps
port skew at SS (limit 47.2)     n/a               30.7 ps           n/a               13.5 ps
power, workload                  21.5 mW           21.6 mW           15.5 mW           15.5 mW
static IR drop                   0.31%             0.32%             0.21%             0.21%
================================ ================= ================= ================= =================

Equivalence: the slice 1,522 of 1,522 registers against its synthesis and
1,881 of 1,881 against the RTL; the combine 2,990 of 2,990 and 3,208 of
3,208. The floorplan check (spares: 16 groups within 23.9 um of every row
in the slice, 12 within 28.9 um in the combine) and the scan-shift
simulation pass on both. The rounding ECO was made again on the new slice
(``make eco-tree``, its synthesis, ``make eco LEVEL=txf_slice
ECO=rounding``): the same four gates became OR2x2, and its sign-off passes
with 1,522 of 1,522 registers against the patched synthesis and 1,881 of
1,881 against the patched RTL.

Neither partition's repair had touched a clock cell: every driver of a
clock net in both final layouts is a BUFx24 in LVT or a clock gate. The
clock cells' mark of route-13 therefore leaves nothing for their repair to
do otherwise; they were not built again with it.

Top, route-12 (commit 4498686)
------------------------------

The top was synthesised and placed again against the route-12 partitions.
Its tree got 42 leaf copies and moved one leaf, global routing read +16.0 ps
(route-11: -35.0 ps), and the flow's final report read +3.0 ps. The closing
stage upsized five buffers, and its repair resized four cells and added one
hold buffer; the flow's report then read +0.2 ps. Sign-off:

::

   fail removal/shift/FF: -0.0032 ns (at least 0), rst_n to u_ring.u_ring_reset_sync.sync_first$_DFF_PN0_/RESETN; 2 of 8 endpoints miss
   fail port_skew/func/SS/clk: 0.056501 ns (at most 0.04715), u_front.second_q[127]$_DFFE_PP_/CLK at 0.4513, mean 0.5078; 178 of 655 port registers over
   open slew/func/SS: 2 pins over; worst leaf_copy_40/A 0.4777 ns (at most 0.32), leaf_copy_39/A 0.4376 ns (at most 0.32)
   SIGNOFF FAIL txf_top (not signed off): 26 passed; failed: slack, clocks; open: electrical

Setup now passes (+0.24 ps at SS) and clock slew too (32.1 ps at TT against
60; route-11: 200 ps). Causes of the three misses, read from the database
and the reports:

- Port skew. The request queue's registers (``head_q``, ``second_q``,
  ``third_q``) arrived 41 ps before the mean clock arrival of the top's
  registers. Walking up their clock net from ``head_q[100]`` gives the queue
  gate behind six delay buffers and two tree buffers, all eight in SLVT,
  as is the root buffer ``clkbuf_0_clk``. The tree's own repair
  (``repair_timing`` after the tree, ``4_1_cts.odb``) had swapped twenty
  clock buffers to SLVT; the placed database had none, and no partition has
  one. At the tree stage, before that repair, the queue's port registers
  stood 6 ps before the mean on estimated wires. Mend: the clock buffers
  are marked untouchable for the repair's time.
- Data slew. Two leaf copies, for far spare flops of the ``clk_ring``
  register trunk, hang on that trunk net far from its BUFx24 driver; their
  inputs read 440 and 481 ps on the flow's extraction too.
  Mend: the closing edit gives such a pin a repeater halfway. In an STA
  session on this database it added two, and both pins then read 13 ps.
- Removal in the test modes. The flow times its own mode, with
  ``test_mode`` at 0, so its repair never sees the bypass path from
  ``rst_n`` to the ring's reset synchroniser; sign-off reads -3.2 ps at FF
  in shift and capture. Mend: the closing edit asks for removal paths from
  the reset ports with ``test_mode`` at 1 and puts a delay cell in front of
  each pin under 5 ps. In the same STA session it found the two pins of
  that synchroniser (-6.2 and -5.8 ps on the flow's fast corner).

Hold classes at the tree of route-12 (``4_hold_classes.rpt``):

============= ========= ======= ========== ========== ============
class         endpoints below 0 worst slow worst fast cells placed
============= ========= ======= ========== ========== ============
port inputs   279       244     -92.3 ps   -90.8 ps   423
scan links    1,229     719     -183.9 ps  -177.9 ps  1,383
synchronisers 1         0       n/a        +2.7 ps    1
internal      244       132     -50.8 ps   -67.5 ps   208
============= ========= ======= ========== ========== ============

The worst scan links end on spare flops (``spare_06_00/SI`` from
``u_front.third_q[49]``), whose clock comes from a leaf copy near them while
their chain neighbours sit on the tree's own leaves.

The fill ECO on route-12's top was made with the shared queries: the fill
edit added its 22 cells and spliced its registers into a chain after
``u_front.head_q[115]``; the hold-off edit wired 3 spare flops and 16
spare gates, with 0 cells added, removed, resized or moved, and routed
with 0 violations; it then stopped on a garbled variable name, because
``flow/scripts/eco.tcl`` was rewritten (commit 6b3d9d0) while the run was
reading it. Neither ECO's sign-off was run, since the base missed. The flow's final report read the fill
top at -57.6 ps, on the claim path through the edit's AND3x1 and INVx1
gates (156 ps edges on five and three loads). Mend: the fill ECO's stage
ends with the same repair as the closing stage.

Top, route-13 (commit cda1793)
------------------------------

The top from its tree stage on, on route-12's placement, with the clock
cells out of repair, then the closing stage (``make eco ECO=closure`` with
``ROUTED_REPAIR``), its views and ``signoff run signoff/txf_top.toml
--record``. At the tree stage no clock buffer changed threshold voltage
(the only SLVT clock drivers are the four ``wire*`` buffers that placement's
repair had put on the ``clk_ring`` spares' net, and copies of them). The
flow's final report read +13.4 ps; the closing edit upsized four buffers
(six steps), put two repeaters in front of ``leaf_copy_39`` and
``leaf_copy_40``, and found no reset pin under 5 ps of removal; the repair
added two hold buffers. Sign-off:

::

   [INFO FLW-0883] eco: cells added 4, removed 0, resized 4, moved 0, spares taken 0; nets rerouted 15, and the router changed the wires of 194 others
   fail slew/func/SS: 1 pins over; worst place4042/Y 0.3236 ns (at most 0.32)
   fail pending/setup/*: nothing fails under the pending row txf_top:slack:setup/*: remove the row
   fail pending/slew/*: nothing fails under the pending row txf_top:clocks:slew/*: remove the row
   fail pending/port_skew/*: nothing fails under the pending row txf_top:clocks:port_skew/*: remove the row
   SIGNOFF FAIL txf_top (not signed off): 26 passed; failed: slack, clocks; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

================================ ====================== ========== ==========
figure                           eco-clos (release 1.0) route-11   route-13
================================ ====================== ========== ==========
setup, func, SS                  +13.8 ps               -3.9 ps    +12.1 ps
hold, worst corner               +3.8 ps                +0.01 ps   +6.9 ps
clock slew at TT                 51.0 ps                200.1 ps   28.5 ps
port skew at SS (limit 47.2)     38.1 ps                49.7 ps    33.1 ps
clock skew at the registers, SS  82 ps                  195 ps     157 ps
mean clock arrival, SS           470 ps                 517 ps     522 ps
data slew at SS (limit 320)      300 ps                 333 ps     323.6 ps, 1 pin
placed cells                     20,777                 21,614     21,665
power, workload                  115.4 mW               116.7 mW   118.0 mW
static IR drop                   0.71%                  0.71%      0.71%
================================ ====================== ========== ==========

The one miss is ``place4042/Y``, a BUFx2 whose loads are the
``fill_data[15]`` pins of two slices. The closing edit looked only at input
pins and skipped partition pins, whose views give them no limit. It now also
counts a buffer's own output (commit f4616bf): in an STA session on this
closed top with the flow's extraction it upsizes ``place4042`` to BUFx3
(220 ps) and two more buffers near 90% of the limit, and it finds the ring
reset synchroniser's two pins at +4.2 and +4.6 ps of test-mode removal, so
it would give them delay cells. A second closing stage with that edit
(``make eco ECO=closure2 ECO_EDIT=eco/closure/txf_top.tcl ECO_BASE=base`` and
the same repair, run closure2) on route-13's routed base upsized six
buffers, ``place4042`` among them, added the same two repeaters and two hold
buffers, and found no reset pin under 5 ps of removal before routing.
Sign-off, with a scratch copy of ``signoff/txf_top.toml`` naming that
variant and its own ``--out``:

::

   figures: ... setup_slack_ns=0.012336 hold_slack_ns=0.006953 ...
   error run: runs/signoff.csv has no row for txf_top_c2: run once with --record, and commit it
   SIGNOFF FAIL txf_top_c2 (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

Every check of the design passes on it (worst data slew 295.5 ps at SS,
clock slew 28.5 ps at TT, port skew 33.0 ps). The record check fails
because the scratch configuration was run without ``--record`` on purpose:
it is not the layout that ``make final-txf_top`` names, and the clean run of
release 1.1 is to make and sign that one.

Hold classes at route-13's tree (``4_hold_classes.rpt``): port inputs 438
cells placed, scan links 1,380, synchronisers 1, internal paths 195; 2,014
in all (route-12: 2,015).

The scan-shift simulation passes through all 25 chains of route-13's
hierarchy, and the floorplan check passes on its closed top: 86.1% of the
core with spares, 86.0% without, 24 groups, every row within 29.0 um of one.

The fill ECO on route-13's top (commit cda1793's stage, with the repair in
its own stage) added the same 22 cells. That repair saw the new nets
without wires and found nothing to mend (+12.1 ps on the base's
extraction); the routed ECO read -42.7 ps in the flow's final report, on
the same claim path as on route-12. Its sign-off (run eco-fill3, with
``--record``) fails on that path and on the base top's slew pin; frozen
(ports, pins, outline, clock tree), equiv (2,618 of 2,618 registers against
the patched synthesis), rtl (2,644 of 2,662 against the patched RTL, the
other 18 in 64 random runs with 0 differences), crossings, bench, gate-level
runs and mutants (control 17 of 20) pass:

::

   fail setup/func/SS: -0.042672 ns (at least 0), u_core_reset.sync_second$_DFF_PN0_/QN to u_fill.claim$_SDFF_PN0_/D; 1 of 6501 endpoints miss
   SIGNOFF FAIL txf_top-eco (not signed off): 27 passed; failed: slack, clocks; open: electrical; not applicable: antenna, rebuilt, faults, record

Mend: the
edit routes as ``eco_fill_edit``, and a second stage repairs on that
layout's own extraction (Makefile, commit df9e668), not yet run.
