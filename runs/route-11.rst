route-11: every level rebuilt with spare groups
================================================

``make final-txf_slice``, ``make final-txf_combine`` and then the top
(``make finish``, the closing edit and its views) from synthesis, with the
spare groups of ``flow/scripts/spare_cells.tcl`` and the pinned thread
counts, then ``signoff run LEVEL.toml --record`` on each. The partitions
took five rounds, each stopped by one cause, found in its log or sign-off
report and mended in the flow before the next.

Rounds
------

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - stopped at
     - cause
     - fix
   * - global placement, both
     - ``setPlacementStatus FIXED`` is no odb status
     - spares are placed ``FIRM``
   * - global route stage, slice
     - hold repair on a spare flop's scan link met the ``dont_touch`` mark
       (RSZ-3009 at ``spare_09_00/SI``, -18.6 ps)
     - flops are marked after global routing
       (``flow/scripts/post_global_route.tcl``)
   * - global route, combine
     - 184 overflow at the pin-dense north corners, where the first leaf
       split had moved tree buffers
     - only registers leave a leaf, and the tree's own buffers stay
   * - sign-off, slice
     - port skew: ``spare_00_00`` began chain 0, a port register, 83 ps
       after the mean arrival
     - a chain never starts or ends on a spare
       (``scripts/scan_stitch.tcl``)
   * - sign-off, slice
     - clock slew 63.9 ps at TT at ``spare_07_01/CLK``: the spares hang on
       the register tree's trunk beside the clock gates, on nets that spread
       50 um
     - registers over 30 um from their buffer get one of their own, at
       every level
   * - sign-off, slice
     - port skew: the split moved ``valid_q[7]``, 72 ps after the mean
     - port registers keep their leaf

::

   [INFO FLW-0894] spares: 16 groups of 19 cells, 32.4 um2 (0.47% of the core), every sampled row site within 23.9 um of a group
   [INFO FLW-0894] spares: 12 groups of 19 cells, 24.3 um2 (0.32% of the core), every sampled row site within 28.9 um of a group
   SIGNOFF PASS txf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS txf_combine: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Partitions
----------

================================ ================= ================= ================= =================
figure                           slice, route-3    slice, route-11   combine, route-4  combine, route-11
================================ ================= ================= ================= =================
setup, func, SS                  +185.7 ps         +195.5 ps         +8.2 ps           +1.2 ps
hold, worst corner               +7.7 ps           +10.5 ps          +8.3 ps           +11.1 ps
utilization (floorplan check)    49.2%             49.6%             55.2%             55.9%
utilization without spares       49.2%             49.1%             55.2%             55.6%
spare groups, farthest row       none              16, 23.9 um       none              12, 28.9 um
clock slew at TT                 n/a               49.6 ps           n/a               28.8 ps
power, workload                  21.4 mW           21.5 mW           15.2 mW           15.5 mW
static IR drop                   0.32%             0.31%             0.21%             0.21%
chains                           377 to 378 flops  385 to 386        744 to 745        750 to 751
================================ ================= ================= ================= =================

Every check of both levels passes, equivalence and the RTL match included:
sign-off needs no entry for an unused spare. The floorplan check and the
scan-shift simulation pass on both final layouts. The combine's setup
margin fell to 1.2 ps, on the same kind of path as route-4's; it is met, and
its routed utilization stands 0.1 point under the check's 56%.

Top
---

The top was built against the route-11 partitions (commit a3d4ce4's flow):
24 spare groups (48.6 um2, every row within 29.0 um of one; 36 flops on
``clk`` and 12 on ``clk_ring``), 14 leaves split, no global-routing
overflow, 0 routing violations, and the closing edit found nothing to
upsize. Sign-off fails on three checks:

::

   fail slew/func/TT: 200.05 ps (at most 60), u_front.u_level.slots_d[27]$_DFF_P_/CLK; 64 of 2632 pins over
   fail port_skew/func/SS/clk: 0.049674 ns (at most 0.04715), u_front.head_q[138]$_DFFE_PP_/CLK at 0.5663, mean 0.5167; 3 of 655 port registers over
   fail slew/func/SS: 8 pins over; worst wire7548/A 0.333 ns (at most 0.32), _22140_/A2 0.3328 ns (at most 0.32)
   fail setup/func/SS: -0.003941 ns (at least 0), u_issue.y_pass_q$_SDFFE_PN0P_/QN to u_front.head_q[89]$_DFFE_PP_/D; 2 of 6495 endpoints miss
   SIGNOFF FAIL txf_top (not signed off): 26 passed; failed: slack, clocks, electrical

================================ ====================== ==========================
figure                           eco-clos (release 1.0) route-11
================================ ====================== ==========================
setup, func, SS                  +13.8 ps               -3.9 ps
hold, worst corner               +3.8 ps                +0.01 ps
clock slew at TT                 51.0 ps                200.1 ps, 64 pins over 60
clock skew at the registers, SS  82 ps                  195 ps
data slew at SS                  300 ps                 333 ps, 8 pins over 320
placed cells                     20,777                 21,614
delay cells for hold (final)     1,885                  2,079
power, workload                  115.4 mW               116.7 mW
static IR drop                   0.71%                  0.71%
================================ ====================== ==========================

Causes, read from the database and the sign-off reports:

- Clock slew. The split moves a leaf's far registers onto a BUFx4f at
  their centre. Where they scatter, the centre is far from all of them:
  ``leaf_split_10`` on the ``clk_ring`` register trunk reaches spare flops
  58 to 109 um away. The port registers keep their leaf, so the three
  ``slots_d`` registers of route-10 stay on theirs, which is what the
  release 1.0 closing edit mended. A split should cluster the far
  registers, drive each cluster from a copy of the leaf's own buffer on the
  leaf's input net (one stage, so port registers keep their arrival), and
  take port registers too.
- Data slew. The 320 ps misses are on ``test_mode`` (its BUFx12f drives 13
  pins) and on one BUFx5 net. The closing edit saw both but its size list
  stopped at BUFx12f and skipped BUFx5. It now steps through every ASAP7
  buffer up to BUFx24, and lifts the ``test_mode`` buffer's mark for the
  swap. On route-11's base in an STA session with the flow's extraction it
  then clears all eight pins; that edit has not been through a stage run.
- Setup. The path from ``u_issue.y_pass_q`` reaches ``head_q[89]`` through
  a BUFx24 that drives 81 pins, and the wire to one OA211 takes 161 ps. The
  closing edit's rule (an edge over 100 ps at the endpoint) does not see
  it. Flat timing reads the same path at -6.5 ps.

Hold classes at the tree (``reports/.../base/4_hold_classes.rpt``, written
by ``scripts/hold_classes.tcl`` around the tree's hold repair):

============= ========= ======= ========== ========== ============
class         endpoints below 0 worst slow worst fast cells placed
============= ========= ======= ========== ========== ============
port inputs   356       302     -97.2 ps   -102.5 ps  507
scan links    1,378     834     -91.3 ps   -85.7 ps   1,462
synchronisers 3         3       -59.4 ps   -25.7 ps   3
internal      280       79      -24.0 ps   -36.6 ps   163
============= ========= ======= ========== ========== ============

The largest class is the scan links, and its cause is clock skew, not
distance: chains are stitched by location before the tree is built, so
neighbouring flops land on different gated branches and leaves, and a
QN-to-SI link has no logic to absorb the difference. On the release's tree
stage (a copy of clean-1's placed top, the same repair) 1,279 of 1,285
scan-link endpoints had their two flops on different leaves, with a median
skew of 67 ps (capture later) at a median distance of 5.6 um; the worst,
``u_issue.cmd_read[11]`` to ``u_issue.cmd_addr[73]/SI``, launched at
289.7 ps and captured at 383.5 ps at FF. Port inputs come next: the SDC's
zero minimum input delay counts from the mean clock arrival, while the
fill and request registers behind their gates are clocked later. No
constraint was changed for this record.

The two functional ECOs on route-11
-----------------------------------

Both ECOs were built again on the new bases with the stage of commit
4ab6d9f, their patches and edits unchanged but for the fill edit, which now
takes its splice point from the stage (runs eco-rnd2 and eco-fill2).

The rounding edit resized the same four gates. The router stopped on an
untouched pin without an access point in the first run, and the second run
routed that pin's net afresh with 0 violations:

::

   [ERROR DRT-1231] Pin s1_fill_slot\[1\]$_DFF_P_/SI does not have access point
   [ERROR FLW-0885] eco: 1 pins without an access point; their nets are in 6_eco_reroute.txt for the next run
   [INFO FLW-0883] eco: cells added 0, removed 0, resized 4, moved 0, spares taken 0; nets rerouted 11, and the router changed the wires of 46 others
   SIGNOFF PASS txf_slice-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The fill edit added its 22 cells and spliced the three registers into chain
21 after ``u_front.u_level.y_weight[95]``, moving the chain-only hold buffer
``hold6608`` along with the link:

::

   [INFO FLW-0859] eco: u_fill.hold_count_q\[0\]$_SDFF_PN0_ in chain 21 after u_front.u_level.y_weight\[95\]$_DFFE_PN_, before u_front.u_level.slots_d\[25\]$_DFF_P_, with hold6608/A moved to its QN
   [INFO FLW-0883] eco: cells added 22, removed 0, resized 0, moved 0, spares taken 0; nets rerouted 33, and the router changed the wires of 151 others
   SIGNOFF FAIL txf_top-eco (not signed off): 27 passed; failed: slack, clocks, electrical

Equivalence, as sign-off proved it against the synthesis of each patched
RTL (equiv) and the patched RTL itself (rtl), with ``scan_en`` at 0:

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - check
     - rounding slice (eco-rnd2)
     - fill top (eco-fill2)
   * - equiv, registers
     - 1,522 of 1,522
     - 2,618 of 2,618
   * - equiv, outputs
     - 73 of 73
     - 68 of 68
   * - rtl, registers
     - 1,881 of 1,881
     - 2,644 of 2,662 proved, the rest in 64 random runs of 20,000 cycles
       with 0 differences
   * - frozen (ports, pins, outline, clock tree)
     - 0 changes
     - 0 changes, the three new registers excepted

The fill top fails on the base top's clock slew, port skew and data slew,
on setup (-15.5 ps, the base's ``y_pass_q`` path and six more) and on
removal at FF in shift and capture (-0.28 ps, ``rst_n`` into the ring's
reset synchroniser). Flat timing of the ECO revision was not run.
