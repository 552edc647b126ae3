top-internal: the top's internal hold class at the tree stage and global route
==============================================================================

Working runs of 27 December on rel13-w1's placement of the top (its
``3_place.odb``, with rel13-w1's slice and the combine's closing stage as
views), at four threads. Each run is a tree stage and a global route in a
flow variant of its own; none was routed in detail or signed off. Run
internal-0 is rel13-w1's own tree stage taken through global route again,
with the delay cells freed there (commit 2512fd7, as trial grt-x1) and the
two reports below. At four threads the tree stage rebuilt rel13-w1's trunk
exactly (same ``4_clock_trunk.rpt``).

Two reports were added to the global route stage, written just before its
repair: ``5_hold_classes.rpt``, the endpoints under the margin by class and
then the repair's own cells by class, as ``4_hold_classes.rpt`` does at the
tree stage, and ``5_clock_trunk.rpt``, the clock pin of every trunk sink and
the mean latency of its registers on the global route's wires.

Cause at the tree stage
-----------------------

The tree stage of rel13-w1 was timed with its hold cells taken out
(``remove_buffers`` on the ``hold*`` cells, estimated wires with the clock
wire figures of ``top_cts.tcl``), and every internal endpoint under the
15 ps margin at FF grouped by the clock gates of its launch and capture
registers:

============================================== ========= ==========
launch gate to capture gate                    endpoints worst (ps)
============================================== ========= ==========
``u_beat_gate`` to ``u_slot_gate`` (fill)             77       -6.8
``u_words_gate`` to ``u_command_gate`` (issue)        62       -7.3
``u_map_gate`` to ``u_words_gate``                    44       +5.4
``u_queue_gate`` to ``u_decode_gate``                 19      -31.2
others                                                 7
============================================== ========= ==========

Most of the class is two pairs of neighbouring gates whose registers copy
each other without logic (``beat_data_q`` to ``slice_data``, the words
registers to ``cmd_*``). The trunk puts both gates of a pair at one
arrival, so such a copy has only its clock-to-output against the OCV of the
two trees, the 8 ps uncertainty and the repair's margin. The capture side
has room: every path into the command gate's registers had 127.8 ps of
setup slack at SS, and none into the slot gate's had less than 200.

Cause at global route
---------------------

On the global route's wires the trunk's deep stages run later than the
tree stage estimated, and its shallow taps do not. ``5_clock_trunk.rpt`` of
internal-0 against the same sinks on the tree stage's estimate (SS; register
means at SS / FF):

================================== ===== =============== ==================================
sink                               stage pin, estimate /   registers, estimate to global route
                                         global route
================================== ===== =============== ==================================
``u_queue_gate``                       7 277.4 / 281.1   503.2 / 330.0 to 503.9 / 327.3
``u_decode_gate``                      8 318.0 / 308.0   531.2 / 342.9 to 514.0 / 322.9
``u_beat_gate``                       11 348.0 / 376.8   507.4 / 314.3 to 535.9 / 335.0
``u_command_gate``                    11 349.7 / 378.0   515.6 / 324.5 to 544.8 / 346.3
``u_words_gate``                      12 380.2 / 415.2   514.6 / 313.0 to 553.3 / 344.1
``u_map_y.u_decode_gate``             13 417.8 / 456.6   511.4 / 311.0 to 553.9 / 346.3
``u_slice0/clk``, ``u_slice2/clk``     1 167.4 / 191.2   view
``u_slice1/clk``, ``u_slice3/clk``     1 173.2 / 159.1   view
================================== ===== =============== ==================================

A gate's pin reads 4 to 5 ps later than estimated at stages 6 to 8 and 28
to 39 ps later at stages 11 to 13, while the 122 and 131 um tap wires of
the queue and decode gates (the two gates sit in the channel between the
west slices) read the same or faster once they get upper layers. The
internal endpoints at global route are therefore pairs between a shallow
tap and a deep one: internal-0's worst run from the
decode gate's ``slots_d`` to the map gate's ``slots_m`` (-21.9 ps at FF),
and 96 of the 120 cells that its repair placed are internal. The west
slices' branch also routes 24 ps slower and the east one 14 ps faster,
which is the east-west split that rel13-w1's flat timing found.

The global route reads the deep stages later than the routed layout does.
On the flow's own extraction of rel13-w1's routed base (the same tree) the
registers' means at SS / FF are 491.9 / 317.7 ps for the queue gate,
487.3 / 302.8 for the decode gate, 509.6 / 314.7 for the beat gate,
521.7 / 327.6 for the command gate, 526.6 / 322.8 for the words gate and
525.8 / 323.1 for the ``u_map_y`` decode gate: the deep stages end 2 to
14 ps after the tree's estimate rather than 28 to 42, while the decode
gate's registers end 44 ps before it. Part of what the global route's
repair buffers is therefore skew that the routed layout does not have.

Fix
---

``TXF_TRUNK_EARLY`` in the top's ``config.mk`` names the slot and command
gates, and ``post_cts.tcl`` moves each of them one trunk stage earlier
(``::clock_trunk::advance``) once the leaves are balanced, since the
balance would pull their leaves back to the mean. On the tree stage's
estimate of internal-4 the slot gate's registers then sit at 477.9 / 298.6 ps
(SS / FF) against the beat gate's 504.3 / 311.3, and the command gate's at
482.9 / 304.7 against the words gate's 514.7 / 312.9::

   [INFO FLW-0899] trunk: u_issue.u_command_gate.u_icg from stage 11 to 10, its pin from 349.7 to 318.2 ps at slow
   [INFO FLW-0899] trunk: u_fill.u_slot_gate.u_icg from stage 11 to 10, its pin from 348.2 to 319.7 ps at slow

The runs printed this message as FLW-0899, a number that the ECO script
already used; the commit numbers the new messages 973 to 976.

Before and after
----------------

Endpoints under the margin before each repair (count, worst at SS / FF in
ps) and the cells that the repair placed. Internal-0 is rel13-w1's tree
stage and its global route with commit 2512fd7; internal-4 has the early
taps, and its global route the same code as internal-0's.

============================== ============================ ============================
figure                         internal-0 (rel13-w1 tree)   internal-4 (early taps)
============================== ============================ ============================
tree, port inputs              354, -71.3 / -67.9; 494      371, -72.3 / -71.2; 509
tree, scan links               63, +2.8 / -16.3; 63         53, -38.0 / -42.2; 55
tree, internal                 183, -18.1 / -29.9; 183      82, -18.1 / -29.9; 78
tree, all cells                740                          642
tree, left under the margin    30 port inputs, +3.0         26 port inputs, -16.9
global route, port inputs      13, none / -9.6; 10          7, none / -12.7; 9
global route, scan links       16, -9.2 / -18.7; 14         18, -12.2 / -18.4; 17
global route, internal         99, -16.6 / -21.9; 96        156, -29.3 / -27.4; 134
global route, all cells        120                          160
internal cells, both stages    279                          212
all cells after global route   860                          802
setup after global route       -14.7 ps (``res_ready``)     -9.7 ps (``res_ready``)
``clk`` register span, tree    70 ps (492 to 563 at SS)     87 ps (461 to 548 at SS)
============================== ============================ ============================

Run internal-5 is commit 901fb26 from the same placement, tree stage and
global route: its databases are those of internal-4 (the same hashes,
``4d43afa5`` and ``f5e8c9b8``), so the column holds for the commit.

The tree stage's internal class fell from 183 to 78 cells and all its cells
from 740 to 642. The global route's repair placed more internal cells than
before (134 against 96). Its worst internal endpoints are again pairs of a
shallow and a deep tap, the queue's ``head_q`` to the ``u_map_y`` decode
gate's registers (-29.3 ps at SS); with fewer cells from the tree stage's
repair, fewer such pairs reach the global route with room to spare. The
same pairs measurement on internal-5's tree stage, in a session of its own
that routed it globally with the flow's layer settings but without the
stage's design repair, finds the beat to slot and words to command pairs
gone at global route (none and one endpoint under the margin at FF) and
these instead:

============================================== ========= ==========
launch gate to capture gate (FF)               endpoints worst (ps)
============================================== ========= ==========
``u_queue_gate`` to ``u_map_y.u_decode_gate``         58      -28.2
``u_decode_gate`` to ``u_map_gate``                   44      -16.4
``u_map_gate`` to ``u_words_gate``                    13       +9.3
``u_queue_gate`` to ``u_decode_gate``                 11      -20.0
``u_queue_gate`` to ``u_map_x.u_decode_gate``         10       -7.0
others                                                12
============================================== ========= ==========

Both stages together place 212 internal cells against 279, and the top
holds 802 cells after global route against 860. The port-input endpoint
that the tree repair left at -16.9 ps (``u_front.head_q[79]`` from
``req_slots0[64]``, whose register sits 77 ps after the port budget's
reference register at FF) was met at global route (three port-input
endpoints left, worst +6.5 ps). The register span grows by the two gates'
offset by design; neither gate's registers are on a port path.

Trials
------

- internal-1: the queue and decode gates behind two BUFx24 repeaters each
  from the trunk, since their tap wires read 147 and 176 ps of slew and
  44 and 53 ps of wire delay on the estimate. The tree stage's internal
  class rose to 219 cells (216 endpoints, -20.3 ps at FF) and its global
  route placed 123 cells, 94 internal. Not kept.
- internal-2: the leaf copies made before the taps were chosen, since in
  rel13-w1 the decode gate's registers, at 490.7 ps (SS) when its tap was
  chosen, ended the tree stage at 531.2 ps after the copies and the leaf
  balance. The unbalanced copies then set the taps: the span after the
  leaf balance was 97.6 ps against 60.9, with 214 internal cells and 780
  in all. Not kept.
- internal-3: internal-1 with the early taps. Tree stage: 105 internal
  cells, 644 in all. Its global route stopped in the stage's design repair::

     [INFO DPL-0035]  wire6363
     [ERROR DPL-0036] Detailed placement failed.

  The repair legalizes its own buffers with the placer's default reach
  (500 sites by 100 rows), which the stage's wrapper of
  ``detailed_placement`` does not reach; ``wire6363`` stood at
  (77.3, 131.0) um, the core's north edge above the north-west slice. The
  same fault can stop any global route whose repair puts a buffer over a
  slice, and it is not mended here.
- Taps chosen again on the global route's wires, before its repair, from
  internal-4's tree stage, twice. In a global-route incremental window of
  its own the timing repair stopped on ``EST-0104 inconsistent parasitics
  state``. Inside the flow's own window after the design repair it moved
  seven taps (the queue gate from stage 7 to 8, the words and command gates
  and three map and decode gates one earlier, the spare flops one later),
  but the queue gate's registers came out at 530.9 / 345.4 ps where about
  500 / 320 was expected; its 122 um tap wire, routed again, is the likely
  cause, which was not checked. The
  port inputs behind it then had 120 endpoints under the margin (-20.4 ps
  at FF on ``third_q`` from ``req_*``), the repair placed 175 cells, 111 of
  them on port inputs, and setup fell to -31.0 ps. Not kept.

Not checked
-----------

Detailed routing, the closing stages, sign-off and flat timing were not
run on these trees, so the final hold classes (``make hold-classes``), the
clock checks (port skew, clock slew at TT) and power are not known; the
figures above rest on the flow's estimates. The pairs measurement was made
in the flow's mode only. The remaining causes are not removed: the global
route's reading of the deep stages, later than both the tree's estimate
and the routed layout,
which drives its repair's internal cells; the decode gate's tree, 44 ps
earlier on the routed layout than on the tree's estimate; and the
east-west split of the slices' branches. The queue and decode gates' 122
and 131 um tap wires, which re-routing moves most, are where the second
starts.
