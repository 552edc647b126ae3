top-trunk: the top's clock gates on one delay trunk
===================================================

Working runs of 27 December in the top's own build folder, which holds
release 1.2's routed partitions (the slice and combine of clean-3, with
their views). The top was synthesised, floorplanned and placed again at
four threads; its ``3_place.odb`` is identical to clean-3's, so every
figure below starts from the same placement as release 1.2. Runs trunk-1
to trunk-6 are tree stages (``make cts``) with the scripts of this change
at successive states; trunk-4 is commit 8efea5b and was taken on to
global route, detailed route and the closing stage, and trunk-7 is the
same tree with its nets renamed (commit 94ee077), routed again.

Cause
-----

Release 1.2's record ("Cause of the internal hold cells") found that no
internal endpoint of the top misses the 15 ps margin with ideal clocks,
and that sign-off's 5% OCV on the unshared parts of two clock paths makes
the misses. The tree builder hangs each of the 20 clock gates of ``clk``
behind its own chain of ``delaybuf`` cells, and those chains part at the
root's first or second buffer. The ungated registers fare worse: their
tree (``clk_regs``) leaves the port on a branch of its own, so a pair of
one gated and one ungated register shares nothing but the port. That is
release 1.2's worst internal pair, repeated on its tree stage with the
hold cells taken out (``report_checks -format full_clock_expanded`` at
FF)::

   u_fill.beat_row_q[1] -> u_fill.slice_valid[0]    slack -39.8 ps
   launch  clk (in) 30.5, clkbuf_0_clk, clkbuf_1_0__f_clk, delaybuf_37..44, beat gate   292.2
   capture clk (in) 21.1, delaybuf_45..53, clkbuf_regs_0_clk, clk_regs tree            367.2
   clock reconvergence pessimism 0.00

The two clock paths are 29.0 ps apart at nominal delay and 75.0 ps apart
derated, so the OCV alone costs that pair 45.9 ps.

Fix
---

``flow/scripts/clock_trunk.tcl`` builds one trunk for each clock named in
``TXF_CLOCK_TRUNK`` (``clk`` and ``clk_ring``). Before the tree
(``top_cts.tcl``) the ungated registers are put behind two buffers of
their own, one for the spare flops and one for the rest, and the builder
is limited to the nets below the clock gates and those two buffers
(``clock_tree_synthesis -clk_nets``). After the tree
(``top_post_cts.tcl``, which then runs the shared ``post_cts.tcl``) each
port gets a root buffer, repeaters every 60 um on the way to the centre
of its clock gates, and a chain of BUFx24 stages there. Every clock gate,
both ungated groups and one branch for each group of partition pins (the
two west slices, the two east slices, the combine) are tapped from the
chain. The target register arrival at SS is the earliest that the sink
with the most delay below it can reach from the first stage; that sink is
the slices' branch, whose delay is its repeaters and the view's insertion
(the mean of the rise and fall ``max_clock_tree_path``, as the builder
reads it). Each other sink is tapped where its registers come nearest to
that target at SS and to one arrival at FF, so two gated domains part
only at the later of their two taps. The taps are chosen again until no
sink moves, once more after the stages are legalized, and the structure
is written to ``reports/asap7/txf_top/base/4_clock_trunk.rpt``.

The leaf balance and the clock-order stitching then run as before; they
treat the trunk's buffers as trunk and leave them alone.

Where each sink branches (trunk-4, tree stage after the leaf balance,
estimated wires; latency of the gate's or the partition's clock pin, and
the mean of the registers below it, in ps):

==================================== ===== ================ ================ ================
sink                                 stage SS               TT               FF
==================================== ===== ================ ================ ================
slices (2 branches, 2 repeaters)         1 167.2 to 173.1   132.3 to 138.0   111.9 to 117.3
combine (1 repeater)                     5 209.4            159.3            130.8
``u_front.u_queue_gate``                 6 244.9 / 491.0    194.1 / 380.8    165.8 / 316.7
spare flops of ``clk`` (45)              8 273.4 / 486.7    n/a              172.2 / 325.0
``u_front.u_level.u_decode_gate``        8 314.6 / 520.8    250.1 / 403.3    214.3 / 335.5
``u_issue.u_command_gate``              10 318.4 / 490.2    240.7 / 372.2    197.1 / 305.5
``u_fill.u_slot_gate``                  10 318.0 / 498.1    240.4 / 376.4    196.8 / 307.9
``u_fill.u_beat_gate``                  11 348.6 / 508.0    262.8 / 384.5    214.7 / 315.2
``u_front.u_level.u_words_gate``        11 347.2 / 482.1    261.4 / 361.3    213.3 / 293.3
weights decode gates (x, y)             11 351.9 / 487.7    265.9 / 365.8    217.8 / 297.0
ring core counter, snapshot             11 363.2 / 489.2    277.3 / 370.4    229.5 / 302.8
map, map_x decode, map_y, weights       12 389.7 to 397.5   293.7 to 303.2   240.2 to 250.0
map gates, ring mode gate
other ungated ``clk`` registers         12 388.7 / 492.4    n/a              239.7 / 307.5
map_x map gate, issue credit, pass      13 417.2 / 501.7    312.6 / 374.5    254.2 / 303.5
==================================== ===== ================ ================ ================

The two ungated groups' figures are the trunk report's, before the leaf
balance; after it their 84 registers average 492.9, 379.0 and 314.2 ps at
SS, TT and FF. The trunk of ``clk`` has 14 buffers (root and 13 stages, 38.1 to 448.4 ps
at SS), with a target of 486.0 ps at SS and 300.1 ps at FF; the slices'
registers come to 480.2 to 486.1 ps at SS (pin and view), the combine's
to 469.3 ps. ``clk_ring`` has 6 buffers, its two gates on stages 4 and 5,
and its registers at 301.4 to 308.9 ps at SS. Release 1.2 reached the same
gates through 45 delay buffers, at 302.7 to 453.9 ps at SS.

Before and after at the tree stage
----------------------------------

The hold-class report of the tree stage (``4_hold_classes.rpt``),
endpoints under the 15 ps margin before the repair and cells after it:

============== ==================================== ====================================
class          release 1.2 (clean-3)                trunk-4
============== ==================================== ====================================
port inputs    321 endpoints, -75.6 / -60.2; 446    317 endpoints, -88.9 / -68.3; 469
scan links     100 endpoints, -22.1 / -29.0; 93     58 endpoints, +9.9 / -9.0; 57
synchroniser   none; 0                              1 endpoint, +13.9 at FF; 1
internal       466 endpoints, -22.1 / -39.2; 492    146 endpoints, -30.9 / -40.3; 149
total          887 endpoints; 1,031 cells           522 endpoints; 676 cells
============== ==================================== ====================================

Worst slacks are at SS / FF in ps. The pair measurement of release 1.2's
record, repeated on both tree stages with the hold cells removed
(``remove_buffers``), the placement's estimated wires and the clock wire
figures of ``top_cts.tcl``, at FF: every internal register pair under the
margin, its nominal skew (latencies without derating) and its OCV loss
(late capture less early launch less the reconvergence pessimism given
back, beyond the nominal skew):

==================================== ====================== ======================
figure (FF, hold cells removed)      release 1.2 (clean-3)  trunk-4
==================================== ====================== ======================
internal pairs under 15 ps           466 (224 below 0)      154 (26 below 0)
OCV loss, median                     33.0 ps                16.4 ps
OCV loss, 90th percentile            37.4 ps                29.1 ps
OCV loss, largest                    45.9 ps                31.2 ps
worst pair                           -39.8 ps (fill beat    -40.7 ps (queue to
                                     to ungated slice_*)    decode, ``head_q[78]``)
==================================== ====================== ======================

trunk-4's worst pairs run from the queue gate's registers (tap 6, a tree
of 488 registers over the central column and channels) to the decode
gate's (tap 8, 82 registers at 116 um of average sink wire): 35.6 ps of
nominal skew at FF, since the decode tree is mostly wire and is late at
FF when it is on time at SS, and 30.9 ps of OCV on two trees of about
200 ps each below their gates.

Other figures of the tree stage:

==================================== ====================== ======================
figure                               release 1.2 (clean-3)  trunk-4
==================================== ====================== ======================
skew of ``clk`` registers, SS,       54.5 ps                54.1 ps
after the leaf balance (estimated)
leaf balance: delay stages, feeders  116, 20                125, 30
setup / hold, ``timing-report``      +19.81 / -4.75 ps      +27.84 / +0.47 ps
global route: hold cells added       107                    113
global route: setup after repair     +27.8 ps               -6.0 ps (``res_ready``)
global route: overflow, wire         0, 328,541 um          0, 327,821 um
==================================== ====================== ======================

The global route's one setup miss is the port ``res_ready`` through three
buffers to the combine's pin, timed against the top's mean arrival: the
combine's registers sit 16.7 ps before the target at SS (tap 5; tap 6
gave them about +20 ps, since stage 6 also drives the queue gate 40 um
away), and the path had 27.8 ps in release 1.2.

Trials
------

- trunk-1: BUFx6f stages and taps chosen at SS alone. The stages that
  fed eight gates over 40 um of wire gave 140 to 186 ps of slew at the
  gates, their delay grew from 16 to 54 ps, and the taps did not settle.
  766 hold cells (internal 211), and 79 port-input endpoints still under
  the margin after the repair (-34.1 ps).
- trunk-2: BUFx24 stages, the fast target set by the slices. The views
  scale from SS to FF unlike the top's gates, so the two corners pulled
  each gate apart by up to 50 ps at SS. 724 cells (internal 226).
- trunk-3: the taps chosen again once the stages were legalized. 670
  cells (internal 156), with gates still up to 43 ps late at SS.
- trunk-4: the fast target set by the top's own sinks (commit 8efea5b).
- trunk-5: the fast error weighted twice. Skew 50.4 ps, but 685 cells
  (internal 158).
- trunk-6: the partitions tapped at SS alone, and a stage already tried
  judged by what was measured there, to bring the combine to the target.
  The combine stayed on stage 5, and the gates' taps moved: 692 cells
  (internal 175).

Global route, detailed route and the closing stage
--------------------------------------------------

trunk-4 was taken on with ``make finish LEVEL=txf_top`` at four threads
(``NUM_CORES=4``). Detailed routing ended with no violations and
287,043 um of wire (release 1.2: 287,826 um). The flow's final report
read -5.45 ps of setup (``req_size_y0[1]``, a request port) and -9.72 ps
of hold (``u_front.head_q[104]`` to ``u_issue.cmd_addr[126]``, queue to
command gate), and ``make hold-classes LEVEL=txf_top HOLD_VARIANT=base``
on that layout counted 778 hold cells:

============== ====================== ======================
class          release 1.2, final     trunk-4, base layout
============== ====================== ======================
port inputs    310                    274
scan links     119                    75
synchroniser   0                      1
internal       703                    428
total          1,132                  778
============== ====================== ======================

Both figures rest on a faulty extraction of the trunk. The trunk's nets
carried their buffers' names, and the flow's SPEF then holds an instance
and a net of one name in its name map, so every reader took the nets'
nodes for pins of the instance and dropped them::

   [WARNING STA-1652] .../6_final.spef line 78275, pin clk_trunk_12:137 not found.

(over 1,000 times). Commit 94ee077 names each net apart from its buffer;
the tree stage is identical with it (same hold-class and trunk reports).
Run trunk-7 is that commit from the tree stage on.

trunk-7 routed to the same layout (no violations, 287,043 um) and read
without a warning. Its final report gives +4.64 ps of setup and +3.46 ps
of hold, and ``make hold-classes LEVEL=txf_top HOLD_VARIANT=base`` on its
base layout counts the same 778 cells, classified from the corrected
extraction:

============== ====================== ======================
class          release 1.2, final     trunk-7, base layout
============== ====================== ======================
port inputs    310                    409
scan links     119                    74
synchroniser   0                      1
internal       703                    294
total          1,132                  778
============== ====================== ======================

Global routing added 113 cells to the tree stage's 676, and the final
classification, which judges each cell by its paths on the routed
layout, takes the internal class from 149 to 294 and the port inputs
from 469 to 409, as it moved release 1.2's (port inputs 446 at the tree
stage, 310 at the end; internal 492 and 703). Against the
release's targets the internal class (at most 150) and the total (at
most 700) are still missed on the routed top, though both fell, by 58%
and 31%.

trunk-4's closing stage (``make eco LEVEL=txf_top ECO=closure`` with the
Makefile's ``ROUTED_REPAIR`` settings, four threads) upsized two slow repeaters and then
stopped in its repair::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_16288_/Y' and net '_12444_' at grid (129675, 84645): found route to 1 pins, expected 2

``_12444_`` is a signal net of three pins (a NOR2 in the west channel,
the repair buffer beside it and a buffer 65 um away between the slices),
not a clock net. It is the fault that stopped release 1.2's fill ECO in
the same stage. On trunk-7's layout, whose extraction is read whole, the
same stage passed its repair (one gate swapped for setup, five hold
cells; +14.25 ps of setup and +5.85 ps of hold on its extraction) and was
still in its detailed routing when this record was written; its
``make hold-classes`` follows it. Sign-off was not run on either layout.

Not checked
-----------

Sign-off's clock checks (skew, port skew at each corner, clock slew at
TT) were not run on the trunk; the skew figures above are the leaf
balance's, on estimated wires. The boundary class of hold cells (top
register to partition pin) is not in the hold-class report yet.
