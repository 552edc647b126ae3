top-ports: the top's request and fill registers clocked early
==============================================================

Working runs of 27 December in the top's own build folder, which holds
copies of run rel13-w1's partitions (the slice's base layout, the
combine's closing stage, both with their views) and of rel13-w1's top up
to its placement. Every run starts from that ``3_place.odb`` with ``make
cts LEVEL=txf_top NUM_CORES=4`` (the combine's views of the variant
``eco_closure``), and ports-4 and ports-5 went on with ``make grt``. Run
ports-4 is commit 93da420. ports-1 to ports-3 ran the clock offsets stage
as it stood in the working tree before that commit, with a setup check
and a separate aim for the copies that the commit dropped, and ports-5 is
93da420 with ``TXF_OFFSET_OTHERS=0`` on the command line. The figures
before the change are rel13-w1's own tree stage and global route, from
the same placement and trunk.

The flow files of commit 93da420 were taken back when this record was
merged, so the change is not in the flow: ports-4's routed base missed
setup by 31.5 ps on the issue loop into the queue, and ports-5, without
the queue, stopped in its global route and was not run again.

Cause
-----

The top's port budgets count from the mean clock arrival of its
registers (``-min 0``, the specification's), through the register that
``at_mean_arrival`` takes as reference. The flow and sign-off time that
register's clock early and the capturing register's clock late, and
OpenSTA credits no common path between a reference pin and a capture
clock, so the whole insertion is derated. rel13-w1's tree stage, with its
hold cells taken out, at SS::

   470.3 ^ u_fill.slice_data[62]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)   reference, early
   493.5 v u_fill.beat_data_q[34]$_DFF_P_/D                          fill_data[34] through its port buffer
   551.5 ^ u_fill.beat_data_q[34]$_DFF_P_/CLK                        capture, late
     0.0   clock reconvergence pessimism
   -70.4   slack (VIOLATED)

With about 500 ps of insertion at SS and 310 at FF this costs a register
at the mean some 50 ps and 32 ps, before the 8 ps uncertainty and the
repair's 15 ps margin. Two clock gates hold almost every register that
captures a port, both tapped near the mean on the trunk (rel13-w1's tree
stage less its hold cells, port-input endpoints only):

=========================== ========= ================= ================= ============
gate (trunk stage)          registers against the mean  worst hold before under the
                                      SS / FF (ps)      repair, SS / FF   margin
=========================== ========= ================= ================= ============
``u_fill.u_beat_gate`` (11) 138       -0.1 / -3.0       -70.6 / -45.3     136
``u_front.u_queue_gate``    488       -4.4 / +12.8      -40.8 / -66.3     210
(7)
=========================== ========= ================= ================= ============

All 138 beat registers take ``fill_*``, and 486 of the queue's 488 take
``req_*``; the other two are the level bits of ``head_q`` and
``second_q``, which no port reaches. The queue's registers sit 210 ps
below their gate at SS, and 13 ps after the mean at FF while on time at
SS, so FF binds there. In rel13-w1 one HB4xp67 sufficed for an endpoint down to
about -48 ps at SS and -39 ps at FF, so most of these took two.
``fill_valid``'s register (``u_fill.claim``) is the one ungated input
register under the margin.

Fix
---

The slice's clock offsets stage (``flow/scripts/slice_clock_offsets.tcl``)
now runs on the top too, switched on in ``flow/txf_top/config.mk``. A
gate whose registers take port inputs climbs the trunk one stage at a
time (25 to 28 ps at SS) towards 35 ps before the mean, the gate of the
registers that copy them follows, and an ungated input register moves to
a buffer of its own. To serve the top the stage changed where it assumed
the slice:

- the mean is taken for each clock apart (``clk_ring`` has its own
  budgets), and banks and late ports are only handled where the level
  names them;
- a gate moves when at most ``TXF_OFFSET_OTHERS`` of its registers take
  no port input (1% at the top, for the two level bits);
- a register behind a gate that does not move stays where it is;
- the gain of a climb is the delay of the buffer passed over. It was the
  arrival at the pin less that at the buffer's input, which counts the
  wire too: 76 ps for the queue's gate, whose wire from the trunk runs
  about 50 ps at SS and stays after the climb, so the stage refused the
  move;
- with ``TXF_OFFSET_HOLD`` set, a group moves only if the move pushes at
  most a tenth as many launched endpoints as it has registers under the
  repair's margin at FF (or an endpoint already under it more than 30 ps
  below zero), scan links and other moving registers aside.

The queue and beat gates then went from trunk stages 7 and 11 to 5 and 9,
and the slot gate (the beat's copies) from 11 to 9, each behind a BUFx2
stage that brought it back inside 40 ps of the mean. ports-4's stage
report, on the placement's wires::

   group                              kind    pins slow was      now      low     high fast was      now
   u_fill.u_beat_gate.u_icg           early    138     -0.2    -25.1    -33.8    -17.5     -2.9    -19.1
   u_front.u_queue_gate.u_icg         early    488     -3.7    -29.1    -38.4    -15.8    +13.3     -4.7
   u_fill.u_slot_gate.u_icg           follow   136     +2.8    -23.0    -36.7     -6.9     +1.0    -15.9
   port_leaf_0                        early      1     +1.6    -20.9    -20.9    -20.9     -3.4    -17.3

Moving 767 of the top's 2,536 ``clk`` registers moved the mean itself,
from 507.0 to 495.3 ps at SS, which the stage follows round by round.

Results
-------

Tree stage (``4_hold_classes.rpt``; setup is the repair's own last
figure; skews and port skew from a session on ``4_cts.odb`` with the
flow's SDC and estimated wires, register latency against the ``clk``
mean, port registers those that capture an input or launch an output):

================================== ===================== =====================
figure, tree stage                 rel13-w1              ports-4
================================== ===================== =====================
hold cells, port inputs            494                   295
hold cells, scan links             63                    56
hold cells, internal               183                   194
hold cells, all                    740                   545
port inputs under the margin       354                   282
worst port input before repair,    -71.3 / -67.9         -43.1 / -46.4
SS / FF (ps)
worst internal before repair,      -18.1 / -29.9         -59.6 / -58.0
SS / FF (ps)
setup after the setup repair, its  +31.5                 +30.7
log (ps)
worst setup at SS after the hold   -19.4 (``second_q``   -16.1 (``second_q``
repair, same session (ps)          from ``req_base_y0``) ``[117]``)
mean ``clk`` arrival, SS / FF      507.6 / 317.3         496.0 / 309.3
port skew, SS / FF (ps)            -14.1 / +33.5         -39.2 / -23.5
register skew, SS / FF (ps)        70.4 / 69.6           101.0 / 85.2
the same without the three gates'  70.4 / 69.6           68.6 / 66.0
registers and the port leaves
================================== ===================== =====================

Global route (``make grt``; the cells classified by
``scripts/hold_classes.tcl`` in a session on ``5_1_grt.odb`` with the
placement's estimated wires, as the tree stage classifies them;
rel13-w1's global route still repaired with BUFx2, and trial grt-x1,
rel13-w1's tree stage routed again with the delay cells, is in rel13-w1's
record):

================================== =========== =========== ===========
figure, global route               rel13-w1    grt-x1      ports-4
================================== =========== =========== ===========
hold cells, port inputs            492         n/a         308
hold cells, scan links             79          n/a         72
hold cells, internal               395         n/a         347
hold cells, all                    966         848         727
added since the tree stage         226         108         182
setup after repair (ps)            -14.7       -14.7       +4.4
worst hold, same session, FF (ps)  -23.6       n/a         -19.3
overflow                           0           0           0
================================== =========== =========== ===========

The rows count the ``hold*`` cells of each database, so rel13-w1's
global route shows 226 where its log reports 238 inserted. In ports-4
most of the global route's cells went to the level decode (``slots_d``
and the map units' ``lines_d``), which the queue's registers feed, and
the internal class grew from 194 to 347. It grew at global route in
rel13-w1 as well (183 to 395). The port-input class kept its tree-stage
count, 308 against 295, so the change's gain holds through the global
route: 239 fewer cells than rel13-w1 and 121 fewer than grt-x1. The
session's worst hold (-19.3 ps at FF, at the port input
``u_front.head_q[85]``) is on the placement's wires, which the global
route's repair does not use; rel13-w1's read -23.6 ps the same way.

Detailed route
--------------

ports-4 was then routed and finished (``make route`` and ``make finish``,
four threads; 42 minutes of detailed routing, 0 violations, 282,022 um of
wire against rel13-w1's 283,146), without the closing stages. ``make
hold-classes LEVEL=txf_top HOLD_VARIANT=base`` on each base layout:

================================== ===================== =====================
figure, routed base layout         rel13-w1              ports-4
================================== ===================== =====================
hold cells, port inputs            465                   196
hold cells, scan links             77                    70
hold cells, internal               424                   461
hold cells, all                    966                   727
final report, setup / hold (ps)    +13.87 / n/a          -31.48 / +7.47
================================== ===================== =====================

The routed ports-4 misses setup by 31.5 ps (TNS -55.4 ps) on the issue
loop into the queue, whose registers now capture 28 ps earlier::

   548.71 ^ u_issue.y_pass_q$_SDFFE_PN0P_/CLK
  1359.41 v u_front.second_q[78]$_DFFE_PP_/D          issue decision through the queue's select
  1353.46 ^ u_front.second_q[78]$_DFFE_PP_/CLK        behind u_front.u_queue_gate.u_icg_trim
   -31.48   slack (VIOLATED)

The tree stage's repair read +30.7 ps and the global route's +4.4 ps
(two endpoints left under its margin), so the estimates hid it. This is
the cost of the queue's move: ports-5 keeps the beat's move without it,
but its global route stopped (below), so that setting is not measured
past the tree stage. The closing stage (``eco_closure``) was not run on
this layout.

Trials
------

- By leaf (a session on rel13-w1's tree stage less its hold cells, not a
  flow run): every leaf of input registers climbed on its own. About ten
  leaves piled onto each of the two upper nets of the queue's tree, whose
  buffers then slowed, and the groups ran away to 60 to 220 ps after the
  mean. The stage climbs whole gates on the trunk, whose stages take one
  more pin each.
- ports-1: a move also had to leave 10 ps of setup before the repair.
  The beat gate's enable (``fill_valid``, 0.9 ps before the repair, 40.8
  ps after it in rel13-w1) stopped it, and only the slot gate moved: 633
  cells (port inputs 495, internal 81), since the beat registers' copies
  were clocked 28 ps earlier.
- ports-2: setup allowed down to -30 ps before the repair, and the copies
  aimed one stage further ahead than the inputs (63 ps): 530 cells
  (port inputs 389, internal 88), register skew 123.8 ps at SS.
- ports-3: the queue's gate in. A first start with setup allowed down to
  -60 ps before the repair was stopped after the stage: the queue's gate
  read -262 ps at its enable (``req_valid`` through the queue's load) before
  the repair, against +110 ps after it in rel13-w1, so no threshold before
  the repair can judge setup, and the check was dropped. Started again
  with no setup check and the copies at 63 ps: 474
  cells (port inputs 303, internal 120), setup +31.0 ps after repair, but
  the mean's drift took the copies three stages ahead, 92 ps before the
  mean, and the register skew to 157.1 ps at SS.
- ports-4 (commit 93da420): the copies follow the inputs' own aim. The
  internal class comes to rel13-w1's plus 11 cells: the queue's push on
  the level decode (``head_q`` to ``slots_d``) costs 42 (ports-5, below)
  and the rest of the stage saves 31.
- ports-5: ports-4 without the queue's gate. At the tree stage 599 cells
  (port inputs 390, scan links 57, internal 152), setup +30.6 ps after
  repair, so the queue's move saves 95 port-input cells there and costs
  42 internal ones. Its global route stopped in the legalization after
  the stage's ``repair_design``, on 20 of its repeaters (``wire*``)::

     [INFO DPL-0034] Detailed placement failed on the following 20 instances:
     [ERROR DPL-0036] Detailed placement failed.

  It was not run again, so the queue's share at global route is not
  measured apart.

Not checked
-----------

Only ports-4 was routed, without its closing stages, and sign-off was
not run, so sign-off's port skew, register skew and clock slew at TT,
flat timing and power were not measured. Port skew reached
39.2 ps at SS on estimated wires, 8 ps inside the window; rel13-w1's
sign-off read 32.1 ps where its tree stage read 33.5. The register skew
grows by the offsets, as in the slice, while that of the registers that
stay is no worse (68.6 ps at SS against 70.4). The clock trunk
(``flow/scripts/clock_trunk.tcl``) is unchanged.

The slice's tree stage was run again with the changed stage (run
slice-check, ``make cts LEVEL=txf_slice NUM_CORES=4`` from the slice's
copied placement). Its log reads other gains for the same climbs (27.3 ps
for the fill gate's first in place of 42.9, since the wire is no longer
counted), but every step of the stage is the same, and ``4_1_cts.odb``
hashes as slice-1.3b's (``f82fb543ace52909ea78``), with 391 hold cells.
