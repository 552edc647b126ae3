rel13-w2: release 1.3 with hold credits at the partition inputs
=================================================================

Run rel13-w2 builds every level of release 1.3 again, in a working build
of its own, with four changes on rel13-w1:

- **Hold credits** (commit 836754a). The slice's command and fill inputs
  and the combine's pass inputs count the least arrival that flat timing
  of rel13-w1 found at each port group, less 15 ps, as their ``-min``
  input delay in every mode (*Lucuma-TXF interface*, Hold budgets). The
  row sums, ``res_ready``, the resets and the scan and test pins keep
  ``-min 0``. The sign-off configs carry the same figures as the inputs'
  budgets, since sign-off's port check holds each ``-min`` to its entry.
- **Early taps** (run internal-5, record top-internal). The fill slot and
  command gates hang one trunk stage early, since their registers copy
  those of the beat and words gates without logic.
- **Delay cells at global route** (commit 2512fd7, trial grt-x1), in a
  routed top for the first time.
- **One timing-driven round in the top's global placement** (commit
  73a51e3, below).

The slice, the combine and the rounding slice were built and signed off
first. The top was built three times: its first placement diverged, its
second kept no placement buffers, and the third is the one that was
routed.

Partitions
----------

Tree stage counts from ``4_hold_classes.rpt``, final ones from ``make
hold-classes`` on the final layout:

============================ ====================== ======================
level, class                 rel13-w1: tree / final rel13-w2: tree / final
============================ ====================== ======================
slice, port inputs           237 / 240              128 / 129
slice, scan links            58 / 68                58 / 65
slice, internal              96 / 127               96 / 124
slice, row-sum outputs       0 / 6                  0 / 6
slice, all (each of four)    391 / 441              282 / 324
rounding slice, all          n/a / 442              n/a / 325
combine, port inputs         587 / 567              532 / 510
combine, scan links          93 / 121               93 / 120
combine, internal            219 / 235              219 / 236
combine, all                 899 / 923              844 / 866
============================ ====================== ======================

The slice's port-input class that is left is mostly ``scan_in`` and
``rst_n``, which keep ``-min 0`` (worst before repair -32.0 ps at SS, on
``scan_in[3]``). The combine's is the row sums, whose least arrival at the
combine was -9.0 ps in rel13-w1, so they take no credit.

Sign-off with ``--record``, in the working build:

============================ ================ ================ ================
figure                       slice            rounding slice   combine
============================ ================ ================ ================
verdict                      PASS, 28 checks  PASS, 29 checks  PASS, 27 checks
setup (SS) / hold (FF)       +150.2 / +12.0   +149.3 / +12.0   +11.7 / +11.9
power                        21.31 mW         21.31 mW         15.06 mW
utilization with spares      48.1%            48.1%            53.8%
port skew / register skew    36.4 / 104.2 ps                   11.1 / 37.1 ps
============================ ================ ================ ================

The slice's first sign-off failed its port check only: the check holds
each input's ``-min`` to the budget in the sign-off config, which still
said 0 for every input. With the credits entered there as the inputs'
budgets it passed. Both partitions stay within one point of their
utilization figures, so both keep their outlines. Floorplan checks and
scan shift pass on the slice, the combine and the rounding slice.

Top placement
-------------

The top's first placement, from the same floorplan as rel13-w1 and the new
partition views, diverged in the global placer's second timing-driven
round. That round, at an overflow of 0.19, swapped about 1,870 buffers for
1,330 in a placement that had nearly spread, and the wire grew while the
overflow still fell, so the placer's divergence check did not revert it::

   1110 |   0.1907 |  2.213420e+05 |   +0.33%
   1130 |   0.2217 |  2.330248e+05 |   +3.52%
   1160 |   0.1634 |  2.625573e+05 |   +2.19%
   1194 |   0.0968 |  2.629759e+05 |
   [INFO GPL-1001] Global placement finished at iteration 1194

rel13-w1's placement had diverged in the same round and was reverted
(``Revert to iter: 1014``). The spread placement took 715 buffers in the
placement stage's repair (rel13-w1: 171), 377,697 um of global route (321,125)
and stopped in the global route's design repair, which legalizes its own
buffers with the default reach::

   [ERROR DPL-0036] Detailed placement failed.   (wire7033, wire7001)

A second placement kept no buffers from the timing-driven rounds
(``GPL_KEEP_OVERFLOW`` 0). The placement stage's repair then put 2,337
buffers in, some as long chains on enable nets (28 in a row on
``u_front.u_control.ready``), and the global route's setup repair ended at
-100.8 ps. It was stopped in detailed routing.

The top now runs one timing-driven round, at an overflow of 0.64, whose
buffers are kept (``-timing_driven_net_reweight_overflow 64``, commit
73a51e3). The placer then spreads without divergence (finished at
iteration 1173), the placement stage adds 822 buffers, and the placed
top reads +1.46 ps of setup at SS with placement wires (rel13-w1: +1.33).

Top, tree stage to global route
-------------------------------

From that placement the top's tree stage and global route ran at eight
threads, with the fill slot and command gates a trunk stage early::

   [INFO FLW-0976] trunk: u_issue.u_command_gate.u_icg from stage 10 to 9, its pin from 327.5 to 300.2 ps at slow
   [INFO FLW-0976] trunk: u_fill.u_slot_gate.u_icg from stage 10 to 9, its pin from 327.4 to 302.2 ps at slow

=============================== ====================== ======================
figure                          rel13-w1               rel13-w2
=============================== ====================== ======================
tree stage, worst before repair port -71.3 / -67.9,    port -74.4 / -48.5,
SS / FF (ps)                    internal -18.1 / -29.9 internal -1.6 / -26.0
tree stage, hold cells: port /  494 / 63 / 183 / 740   438 / 62 / 74 / 574
scan / internal / all
tree stage, setup after repair  +31.5 ps               +27.3 ps
global route, setup before /    -124.2 / -14.7 ps      -87.2 / +30.1 ps
after repair
global route, hold cells added  238 (214 BUFx2         70 (65 delay cells;
                                internal)              internal 26)
global route, wire / overflow   321,125 um / 0         337,735 um / 0
detailed route                  287,043 um, 0          297,874 um, 0
                                violations             violations
=============================== ====================== ======================

The tree stage's internal class is within its target (150) for the first
time: the early taps took the beat-to-slot and words-to-command pairs out
of it, as in run internal-5. The global route's repair, with the delay
cells freed, added 70 cells where rel13-w1's added 238.

Top, closing stages
-------------------

The routed base read -11.2 ps of setup and -30.4 ps of hold at FF in the
flow's final report, on request ports into the queue's registers. The
closing edit upsized three buffers and put repeaters beside three
partition pins over their views' slew limits::

   [INFO FLW-0952] closure: eco_delay1 beside u_combine/test_mode (slew 280.52 ps, limit 100.00)
   [INFO FLW-0952] closure: eco_delay2 beside u_slice2/cmd_weight[4] (slew 406.47 ps, limit 320.00)
   [INFO FLW-0952] closure: eco_delay3 beside u_slice0/cmd_weight[4] (slew 338.82 ps, limit 320.00)

The routed repair that follows was tried four ways:

============================== =============================== ============================================
repair                         repair's own view after         sign-off of the top
============================== =============================== ============================================
layout's SDC (as rel13-w1)     +10.6 / +5.0 ps, 163 hold       FAIL: setup -77.1 ps at SS (14 endpoints),
                               buffers added                   hold -1.2 ps at FF (1)
budgets from the mean          +10.6 / +5.2 ps, 97 cells       FAIL: hold -0.3 ps at FF on
                               added                           ``req_frac_y1[6]`` to ``third_q[93]`` (1)
the same, hold margin 10 ps    +10.6 / +10.0 ps, 160 cells     FAIL: setup -65.3 ps at SS (10), hold
                                                               -1.1 ps at FF (1)
the same, global-route wires   +12.1 / +15.1 ps, 1 cell        not run: the extraction read -23.1 ps of
                                                               hold at FF
============================== =============================== ============================================

Two causes came out of the paths. The layout's SDC keeps the reference
register that the tree stage took for the mean clock arrival
(``spare_22_00``), which no longer stands at the mean once the trunk's taps
are wired; sign-off takes ``u_fill.beat_data_q[87]`` at SS (527.1 ps) and
the capturing queue register sits at 472.8 ps. The repair therefore saw
setup room on request ports that was not there and put hold buffers on
them. With the SDC read again on the extraction (``TXF_ECO_MEAN``, commit
547ded3), an own STA session on the repair's base reproduced sign-off's
clock figures within 0.2 ps. Second, the repair can't see how the nets
that it changes will be routed: ``hold5789``, a BUFx2 put between two
repeaters of ``req_size_x0[2]``, came out at 123.5 ps at SS once routed,
which is where the third try lost 65 ps. Timing every net on its global
route instead read the extraction's hold misses away.

The closing stages are now three (commit 85e1071): the edit
(``eco_closure_edit``), the repair on the edit's extraction with the port
budgets from the mean (``eco_closure_repair``, the second try above), and a
stage that reads that repair's extraction and puts a BUFx2 on the pin of
each endpoint still under 3 ps of hold where setup allows
(``eco/closure/txf_top_hold.tcl``, ``eco_closure``)::

   [INFO FLW-0978] closure: buffer before u_front.third_q[93]$_DFFE_PP_/D (hold -0.1 ps, setup 145.6 ps)
   [INFO FLW-0979] closure: 1 hold endpoints given a buffer

The top then gave SIGNOFF PASS with 29 checks (``--record``): setup +4.9 ps
at SS, hold +3.4 ps at FF, every mode's hold, slew, DRC, LVS, IR (0.70%),
clocks (register skew 87.9 ps, port skew 37.1 ps, clock slew 25.8 ps at
TT), equivalence and rtl passed, 116.32 mW (the top's own 16.04 mW). Its
floorplan check passes.

Hold cells at the top, ``make hold-classes`` on the final layout:

============================ ====================== ======================
class                        rel13-w1, final        rel13-w2, final
============================ ====================== ======================
port inputs                  466                    566
scan links                   77                     72
boundary                     0                      2
internal                     425                    100
closing repeaters            1                      1
all                          969                    741
============================ ====================== ======================

The boundary class is the two repeaters that the closing edit put beside
``u_slice0/cmd_weight[4]`` and ``u_slice2/cmd_weight[4]``, and the closing
repeater is the one beside ``u_combine/test_mode``. The internal class
meets its target (150). The port-input class grew from the tree stage's
438: the routed queue gate sits early at SS and late at FF, and the
closing repair put 102 BUFx2 on request ports. The total misses its
target (700) after three attempts and stays listed in ``signoff/pending``.
Over the die the hold cells are 4 x 324 + 866 + 741 = 2,903 (target
3,700; rel13-w1 3,656; release 1.2 9,771).

============================ ====================== ======================
figure                       rel13-w1               rel13-w2
============================ ====================== ======================
power, whole / top's own     115.95 / 15.56 mW      116.32 / 16.04 mW
top register / port skew     105.0 / 32.1 ps        87.9 / 37.1 ps
top clock slew at TT         31.9 ps                25.8 ps
top utilization of rows      85.8%                  86.1%
top setup / hold             +14.2 / +8.0 ps        +4.9 / +3.4 ps
============================ ====================== ======================

Flat timing and the hold credits
--------------------------------

``make flat-timing`` on the hierarchy of slice, combine and closed top
passes in every mode at SS, TT and FF: setup +5.0 ps in ``func`` at SS,
hold +23.7, +19.0 and +3.4 ps at SS, TT and FF. Scan shift through all 25
chains of the whole hierarchy and the four-state simulation pass.

The least arrival at each credited port group, after the capturing
partition's mean late arrival, is lower on this hierarchy than on
rel13-w1's at several groups, and below the credit at some:

================= ======== ============== ==============
ports             credit   rel13-w1 (ps)  rel13-w2 (ps)
================= ======== ============== ==============
``cmd_valid``     75       91.6           96.5
``cmd_read``      15       31.1           15.1
``cmd_addr``      45       63.4           21.9
``cmd_tap_bank``  65       83.3           49.3
``cmd_weight``    45       61.5           33.6
``cmd_format``    70       88.7           40.5
``cmd_carry``     75       94.9           43.8
``cmd_gates_on``  80       95.1           121.4
``fill_valid``    65       84.3           80.5
``fill_slot``     30       49.6           40.4
``fill_data``     30       46.1           17.7
``pass_weight``   20       37.7           29.6
``pass_level``    40       55.1           31.9
``pass_last``     45       64.0           54.2
``pass_blend``    30       48.2           32.1
``pass_gates_on`` 40       57.3           117.9
``rsum_data``     0        -9.0           9.7
================= ======== ============== ==============

Hold still passes in the flat check and in the top's sign-off, which
meets every hold arc of the partitions' views: the slices' input
registers are clocked ahead of their mean, so the arcs ask less than the
credit alone would. But no constraint of the top holds its arrival at a
pin to the credit, and the top built against the new views put no delay
on those paths (its boundary class holds only the two slew repeaters).
The credits are listed as an open item; the row sums now read +9.7 ps.

Fill ECO on the new top
-----------------------

The fill ECO ran on the closed top in its three stages: the edit (22
cells added, routed), the repair on the edit's extraction with the port
budgets from the mean (5 cells resized, 1 hold buffer, the repair's own
view -2.79 ps of setup before and +10.45 ps after), and the hold stage,
which found no endpoint under 3 ps and skipped routing::

   [INFO FLW-0979] closure: 0 hold endpoints given a buffer
   [INFO FLW-0857] eco: no net to reroute, so detailed routing is skipped

Its sign-off failed one check, with the others passed::

   fail setup/func/SS: -0.017067 ns (at least 0), req_slots0[28] to u_front.second_q[43]$_DFFE_PP_/D; 1 of 6539 endpoints miss

An own STA session on the flow's extractions, with the SDC read as
sign-off reads it, gives +4.9 ps on the edit and -16.5 ps after the
repair. The repair swapped the port buffer ``input364`` from BUFx2 (SLVT)
to BUFx3 (LVT). On the edit's wires that swap alone reads +9.8 ps in the
same session, close to the repair's own +10.45 ps. The loss came with the
rerouting of the resized cell's nets: the net from the delay cell
``hold5127`` to ``input364`` carried 0.83 fF on the edit and 3.36 fF once
routed again, and the delay cell's delay grew from 108.1 to 136.4 ps. The
hold stage mends only hold, so nothing after the repair looked at setup
on the new wires. A last stage that also reads setup on the repair's own
extraction, and undoes or mends a change that lost setup, is the next
step; it was not built in this session.

The metal-only revision on this fill ECO top wired 3 spare flops and 16
spare gates, with no cell added, removed, resized or moved::

   [INFO FLW-0972] hold off: 3 spare flops and 16 spare gates wired, 2 pins moved

Its sign-off failed the same one path (-17.2 ps of setup) with the other
29 checks passed. Neither failing run's figures were kept in
``runs/signoff.csv``.

Not run or open
---------------
- ``make handoff`` ran for the slice, the combine, the top and the
  rounding slice of this run, each on its signed-off layout (the
  stand-alone SDC check passes on each); it was not run for the fill ECO
  or metal-only tops.
- The east slices' trunk branch was not balanced at FF.
