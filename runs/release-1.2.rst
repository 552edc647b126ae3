release-1.2: make signoff from a clean checkout (run clean-3)
==============================================================

Release 1.2 rebuilds every level of the three revisions on the sources of
the hold and clock recovery at the top (record ``runs/tree-1.rst``): every
register kept apart through synthesis, the top's tree built on its
extracted clock wire figures with its leaves balanced, and the chains of
the top and the slice stitched again in clock order after the tree. This
record is its clean ``make signoff`` (run clean-3), whose sign-off runs
applied the release bars, and the working runs (rel12-w) that recorded
the same layouts' figures first.

Sources
-------

Commit b5d8f8e holds every source, constraint, flow setting, edit and
sign-off configuration that the release's layouts were built from; the
first part of the clean run ran at 4444d76, which differs from it only in
the fill ECO's recipe (last item below). Since tree-1 (commit 8d769f8)
they change:

- ``flow/scripts/leaf_balance.tcl``: when one step adds two or three delay
  stages to a leaf, each enters the leaf's stage list as it is made, so
  that the next goes in above it (the list was written after the loop, so
  the later stages went in below the first; tree-1 was not affected, since
  a scan of its closed top found no delay, feeder or repeater cell without
  a load, but a later feeder on such a leaf would have been joined below
  its top stage).
- ``eco/rounding/txf_slice.tcl``: the rounding edit moves the OR gates'
  carry input to a buffer of the carry register's QN. In release 1.1's
  slice that was the hold buffer of the register's scan link; with the
  chains in clock order the link needs none, and the edit stopped on
  FLW-0927 ("0 buffers on the carry's QN, not 1") in the working build.
  Where there is no such buffer, the edit now puts a BUFx2 delay cell of
  its own (``eco_delay1``) in front of the four gates.
- ``Makefile``: ``SIGNOFF_FLAGS`` is passed to every ``signoff run`` that
  ``make signoff`` starts, so that ``SIGNOFF_FLAGS=--release`` applies the
  release bars in the same runs.
- ``Makefile`` (commit b5d8f8e): the fill ECO is its edit's stage alone
  (section "The fill ECO in one stage").

The later commits, up to f8e35ed, change only records: ``runs/signoff.csv`` (written by
the working runs' ``--record``), ``signoff/pending`` rows of the project's
own keys, which sign-off does not read as its items, and the documents.

The run
-------

A fresh clone of commit 4444d76 in ``/work``, with an empty build folder
(a link to an empty cache folder), then::

   make -j3 -k signoff SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--release

from 08:38 UTC on 27 December, at a niceness of 5. Each flow run used the
thread count that the Makefile pins for it (slice 8, combine 6, top 8,
closing stage 6, rounding ECO 4, fill ECO 8, hold-off 8).
Every ``signoff run`` that the make started was a ``--release`` run, so
each level's release verdict is the make's own.

Sign-off's ``record`` check compares a run's figures with
``runs/signoff.csv``, and the new slice and top change them. The same
commit's layouts were therefore built first in the working build (run
rel12-w, the same thread counts), each signed off there with
``--record``, and each record commit was pulled into the clone before
the clean run's sign-off of that level began:

- the clean run was stopped (``SIGSTOP`` of its process group) from 08:50
  to 08:55, in the slice's and the combine's detailed routing, until the
  slice's record (commit 22aa78a) was in the clone;
- the rounding slice's record (commit 4c0ac8a) was pulled at 09:37, before
  the clean run's rounding ECO had finished;
- the top's record (commit ea86b0d) was pulled at 11:24, while the clean
  run's top was in its closing stage;
- the fill ECO top's record (commit 8c3e012) was pulled at 12:12, while the
  clean run's fill ECO was being made;
- the metal-only top's record (commit f8e35ed) was pulled at 13:19, while
  the clean run's hold-off ECO was being routed.

The fill ECO's second stage, a repair on the routed edit's own
extraction, stopped in the working build at 11:04, after the edit had
routed cleanly::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_16290_/Y' and net '_12446_' at grid (53865, 67545): found route to 1 pins, expected 3
   Error: eco.tcl, 574 RSZ-0074

It had resized four gates of the front end's queue towards the stage's
10 ps setup margin; before it, the edit's layout read +6.08 ps of setup
and +5.89 ps of hold on its own extraction. The clean run, whose layouts
had so far equalled the working build's, would have reached the same
stage. Commit b5d8f8e makes the fill ECO its edit's stage
alone, writing the variant ``eco_fill`` (section "The fill ECO in one
stage" below). The first make was then stopped before it could start the
fill ECO. Its main process, which only starts targets, was stopped for
about two minutes at 11:10 while the fault was read and then continued;
the flow it had started ran on meanwhile. It was stopped again at 11:59,
when the top's closing stage was writing its views, and ended
(``SIGKILL``) at 12:02, once the views were written, so that no target
was left half made. Commit
1eb9086 (the pending rows of the project's own keys and the top's
picture, besides the records above) was pulled into the clone, and make
was started again with every target that had passed marked old::

   make -j3 -k -o final-txf_slice -o final-txf_combine -o final-txf_top -o eco-txf_slice \
       -o signoff-txf_slice -o signoff-txf_combine -o signoff-eco-txf_slice -o check-txf_slice \
       -o check-txf_combine -o handoff-txf_slice -o handoff-txf_combine -o handoff-eco-txf_slice \
       signoff SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--release

The release is therefore a resumed run: the partitions, the rounding ECO
and the closed top were built by the first make at 4444d76's sources, and
the fill and hold-off ECOs, every top sign-off and the top's own checks by
the resumed make at 1eb9086's (with the record commits 8c3e012 and f8e35ed
pulled while it ran, as above). Between the two, the Makefile's fill ECO
recipe, three rows of the project's own keys in ``signoff/pending`` and
records changed; none of them is an input of what the first make built.

The same layouts as the working build
-------------------------------------

The clean run's partitions, rounding slice and closed top are identical to
the working build's (``6_final.def`` and ``6_final.v`` of ``txf_slice``
base and ``eco_rounding``, ``txf_combine`` base and ``txf_top`` base and
``eco_closure`` compared with ``cmp``), and so are the top's hold-class
reports of the closed top. The combine is also the combine of release 1.1
(clean-2), rebuilt from the same inputs: its placement keeps the
placement's chain order, and only the source paths written into its
synthesised netlist differ.

The clean run's fill ECO top, made by the edit's stage alone under the
variant name ``eco_fill``, is identical to the working build's edit
layout (variant ``eco_fill_edit``, copied to ``eco_fill`` for the working
build's sign-off): ``6_final.def`` and ``6_final.v`` compared with
``cmp``. Its stage added the same 22 cells and rerouted the same 32 nets.

The fill ECO in one stage
-------------------------

The edit (``eco/fill/txf_top.tcl``) adds 22 cells on the closed top: the
three registers of the fill hold (``u_fill.hold_count_q[0]``, ``[1]`` and
``u_fill.waiting_q``) on the intake's clock leaf and scan chain, 17 gates
(5 AND3, 5 inverters, 2 NAND2, 2 AO21, an AO22, an AND2 and an XOR2) and
two HB4xp67 delay cells for the chain's hold. Its stage routed them with
no violation, and the flow's extraction of that layout read +6.08 ps of
setup and +5.89 ps of hold.

Release 1.1 followed the edit with a second stage, a repair on
the routed edit's own extraction with margins of 10 ps for setup and 5 ps
for hold, because the edit's stage sees its new nets without wires. In
clean-2 it mended two gates by their threshold voltage (-38.8 ps to
+13.6 ps on the claim path), and on tree-1 nothing. On release 1.2's top
it resized four gates towards the setup margin and stopped on RSZ-0074.
Since the edit already met setup and hold on its own extraction, and a
repair that chases a margin on a routed die then reroutes the whole die
(about half an hour at eight threads), the stage was dropped rather than
mended. The edit's stage does not size its gates on estimated wires of
the changed nets: on a later top whose edit misses timing, a repair stage
would be needed again (README, Open items).

The top's tree stage
--------------------

The tree stage ran as in tree-1 (``runs/tree-1.rst``), against the new
slice's views. On the placement's estimated wires at SS, the ``clk``
registers spanned 179.3 ps before the tuning and 54.5 ps after it, around
a target of 512.2 ps (tree-1: 186.0 and 52.0 ps around 552.6 ps), with 256
leaves, 20 feeders and 116 delay stages; ``clk_ring`` went from 24.3 to
12.8 ps.

Hold endpoints before the repair and cells after it, by class (tree
stage's ``4_hold_classes.rpt``), and the cells of the final layout (``make
hold-classes``, each cell classified from its paths as they end up):

.. list-table::
   :header-rows: 1

   * - class
     - clean-2 (release 1.1)
     - tree-1
     - release 1.2
   * - port inputs
     - 279 endpoints, -92.3 / -90.8 ps; 438 cells; final 469
     - 332 endpoints, -97.4 / -72.6 ps; 478 cells; final 605
     - 321 endpoints, -75.6 / -60.2 ps; 446 cells; final 310
   * - scan links
     - 1,229 endpoints, -183.9 / -177.9 ps; 1,380 cells; final 1,426
     - 83 endpoints, -49.9 / -54.0 ps; 86 cells; final 96
     - 100 endpoints, -22.1 / -29.0 ps; 93 cells; final 119
   * - synchroniser
     - 1 endpoint; 1 cell; final 1
     - none; final 1
     - none; final 0
   * - internal
     - 244 endpoints, -50.8 / -67.5 ps; 195 cells; final 280
     - 368 endpoints, -8.7 / -24.8 ps; 404 cells; final 532
     - 466 endpoints, -22.1 / -39.2 ps; 492 cells; final 703
   * - total
     - 2,014 cells; final 2,176
     - 968 cells; final 1,236
     - 1,031 cells; final 1,132

Worst slacks are at SS / FF. Global routing added 107 hold cells (clean-2:
186; tree-1: 87), with no overflow, and the closing stage one cell.

Top figures
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - clean-2 (release 1.1)
     - tree-1
     - release 1.2
   * - setup / hold slack (sign-off)
     - +12.3 / +7.0 ps
     - +9.9 / +10.8 ps
     - +16.3 / +5.4 ps
   * - skew of the registers, spares included, SS
     - 156.6 ps
     - 61.1 ps
     - 63.3 ps
   * - mean clock arrival of ``clk``, SS
     - 522.0 ps
     - 530.8 ps
     - 488.8 ps
   * - port skew (at most 47.2 ps)
     - 33.0 ps
     - 26.3 ps
     - 25.6 ps
   * - clock slew at TT (at most 60 ps)
     - 28.5 ps
     - 30.8 ps
     - 45.2 ps (``spare_23_01``)
   * - power, workload, with the partitions
     - 117.96 mW
     - 118.12 mW
     - 117.76 mW
   * - of which the top's own
     - 16.06 mW
     - 16.22 mW
     - 16.17 mW
   * - of which the clock
     - 5.55 mW
     - 5.81 mW
     - 5.69 mW
   * - placed cells; cell area
     - 21,665; 3,084.9 um2
     - 20,765; 2,981.6 um2
     - 20,696; 2,987.1 um2
   * - routed wire
     - 310.7 mm
     - 284.4 mm
     - 287.8 mm
   * - scan link length
     - 39.3 mm
     - 27.6 mm
     - 28.4 mm
   * - row utilization, final
     - 86.1%
     - 85.9%
     - 85.9%

The top's pictures are ``runs/txf_top_rel12_tree.png`` (the tree stage,
``4_cts.odb``) and ``runs/txf_top_routed.png`` (the closed top), both by
``make picture`` from the working build's databases, which equal clean-3's.

The whole's power is 0.20 mW under release 1.1's, from the slices (21.53
mW each against 21.61); the top's own share is 0.11 mW over it, its clock
0.14 mW over, from the tuning's delay stages and feeders.

Cause of the internal hold cells
--------------------------------

Release 1.2's plan read the internal class's growth as skew taken away:
a balanced tree no longer keeps short register moves hold-safe. A
measurement on tree-1's tree stage does not bear that out. In an
OpenROAD session on its ``4_cts.odb`` with the 968 ``hold*`` cells taken
out (``remove_buffers``), the placement's estimated wires and the clock
wire figures of ``top_cts.tcl``, every internal endpoint under the
repair's 15 ps margin was listed with its launch and capture latencies
(``::clock_arrival::latencies``, without derating):

============================== ======================== =====================
figure (FF, before the repair)  clean-2 (release 1.1)    tree-1
============================== ======================== =====================
internal endpoints under 15 ps  239 (130 below 0)        371 (101 below 0)
capture minus launch latency,   +11.7 ps (-18.8 to       -5.1 ps (-21.4 to
median (range)                  +81.2)                   +28.9)
slack with that skew taken out  161 under 15 ps          355 under 15 ps
============================== ======================== =====================

The same session with ideal clocks (``unset_propagated_clock``) lists no
internal endpoint under the margin in either build. The data paths are
not short enough to fail alone, the nominal skew of tree-1 mostly helps
them, and what fails them is the clock paths' derating: sign-off's 5% OCV
(``set_timing_derate`` early 0.95 and late 1.05 on cells and nets) taken
on the part of the two clock paths that is not common. Two of tree-1's
worst paths, as ``report_checks -format full_clock_expanded`` gives them
at FF:

- ``u_front.head_q[78]`` into ``u_front.u_level.slots_d[63]``, -25.7 ps:
  the launch clock runs through ``clkbuf_leaf_5_clk`` and five of the tree
  builder's ``delaybuf`` cells to the ``queue_clk`` gate, the capture clock
  through seven others to the ``decode_clk`` gate; the two paths part after
  ``clkbuf_1_0__f_clk``, at about 100 ps, and arrive at 325.4 and 393.2 ps
  derated, with 15.4 ps of reconvergence pessimism given back. The data
  path is 40.1 ps (clock to QN 31.2, one inverter 8.8).
- ``u_front.u_level.y_weight[48]`` into ``u_issue.pass_weight[0]``,
  -10.8 ps: the ``words_gate`` and ``command_gate`` branches part after
  ``clkbuf_1_1__f_clk`` (88 to 101 ps); the capture leaf carries three of
  the tuning's delay stages, since it was early at SS.

The tree builder balances the clock gates with chains of delay buffers
that part near the root. On release 1.2's closed top (the same tree
stage code), the 20 gates of ``clk`` (the fill's beat and slot gates, the
front end's queue gate, eleven in the level unit and its map and weight
units, the issue unit's command, credit and pass gates, and three of the
ring core) hang behind 45 of the builder's ``delaybuf`` cells, 4 to 11
on each gate's path; of the 190 pairs of gates, 123 share none of them
and part at the root's first or second buffer. Registers of two such
domains share only the first 90 to 100 ps of a clock path of 310 to 390
ps at FF. The derating taken early on one side and late on the other,
less the reconvergence pessimism of the common part, cost the two paths
above 36.1 and 32.8 ps of hold beyond their nominal skew (16.3 and 7.6 ps
from the latencies without derating), against a register-to-register move of
40 ps. The tuning, which
balances at SS, adds its delay stages to early leaves and lengthens their
separate part further.

What would remove it is a longer common path: one shared delay chain from
the root to all the top's clock gates, with the partitions' clock pins
on a branch of their own, so that two gated domains part only at their
gates. That changes the tree builder's structure at the top (its
``-clk_nets`` trunk and the balancing of gated branches, which the
stock builder then no longer does), and was not attempted in release
1.2.

Own checks
----------

From the resumed make's log (the partitions' from the first make's). The
first make ran from 08:38 to 12:02 (3 h 24 min, with five minutes
stopped) and was ended on purpose with nothing in progress (status 137,
from the kill); its only errors were the rounding ECO's first two
routing attempts, each stopped on a pin without an access point
(DRT-1231, on two scan-enable pins) and run again by the ECO target's
retry loop with that pin's net, as in the working build.
The resumed make ran from 12:02 to 15:04 (3 h 2 min) and ended with exit
status 0.

- ``make floorplan-check`` on each final base layout: PASS at every level
  (utilization 49.0%, 55.8% and 85.9%; SLVT 0.3%, 0.3% and 1.8%; spare
  groups 16, 12 and 24, farthest row 23.9, 28.9 and 29.0 um; top chains
  633, 633, 633, 633 and 112 flops, slice chains 385, 385, 385 and 386,
  combine 750, 750, 750 and 751).
- ``make hold-classes`` on every final layout: slice 1,295 cells (port
  inputs 1,003, scan links 69, internal 223), combine 3,459 (1,636, 1,612,
  211), closed top 1,132 (310, 119, 703), rounding slice 1,296, fill ECO
  top 1,134, metal-only top 1,134 (312, 121, 701).
- ``scripts/scan_shift.sh``: PASS on the base (25 chains at the top, and
  each partition's four), on the ECO revision (the rounding slice's four,
  and 25 at the top, chain 20 now 636 flops), and on the metal-only revision (25 chains at the top).
- Flat timing (``scripts/flat_timing.sh``): base setup +13.9 ps in func at
  SS, +448.1 ps in shift and capture, hold +5.5 ps at FF; ECO revision
  setup +4.0 ps in func at SS, hold +5.3 ps at FF; metal-only revision setup +4.1 ps in func at SS, +448.0 ps in shift and
  capture, hold +5.0 ps at FF.
- ``scripts/four_state.sh``: PASS on the sources and in the patched copy
  of the ECO revision and of the metal-only revision.
- ``scripts/handoff_sdc.sh``: PASS for every level of the base and ECO
  revisions and for the metal-only top.

Result
------

Every ``signoff run`` of clean-3 applied the release bars. The verdicts,
as printed in the two make logs:

========================= ============== ====================================================
``signoff run``           layout         verdict (``--release``)
========================= ============== ====================================================
``txf_slice``             base           SIGNOFF PASS, 29 passed
``txf_combine``           base           SIGNOFF PASS, 28 passed
``txf_slice-eco``         eco_rounding   SIGNOFF PASS, 30 passed
``txf_top``               eco_closure    SIGNOFF PASS, 30 passed
``txf_top-eco``           eco_fill       SIGNOFF PASS, 31 passed
``txf_top-hold-off``      eco_hold_off   SIGNOFF PASS, 31 passed
========================= ============== ====================================================

::

   SIGNOFF PASS txf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS txf_slice-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS txf_combine: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS txf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS txf_top-eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS txf_top-hold-off: 31 passed; not applicable: antenna, rebuilt, faults

Main figures (sign-off's ``report.json`` of each run):

================ ============== ============ ========== ============ =============================
level            setup (SS)     hold         power      clock slew   other
================ ============== ============ ========== ============ =============================
``txf_slice``    +185.5 ps      +11.6 ps     21.5 mW    39.7 ps      49.0% utilization, IR 0.32%, skew 73.6 ps
``txf_combine``  +6.4 ps        +10.2 ps     15.5 mW    24.3 ps      55.8% utilization, IR 0.21%
``txf_top``      +16.3 ps       +5.4 ps      117.8 mW   45.2 ps      skew 63.3 ps, port skew 25.6 ps (47.2), worst slew 285.9 ps (320), IR 0.71%
slice ECO        +184.7 ps      +11.7 ps     21.5 mW    39.7 ps      equiv 1,516/1,516, rtl 1,875/1,875
fill ECO top     +6.1 ps        +5.4 ps      117.8 mW   47.1 ps      equiv 2,628/2,628, rtl 2,636/2,658
hold-off top     +6.2 ps        +5.2 ps      117.7 mW   47.1 ps      equiv 2,630/2,630, rtl 2,638/2,660; frozen keeps every base item, 19 spares
================ ============== ============ ========== ============ =============================

The rtl check proves every register of each top but the same 22 of the
weights units, which rest on 20,000 random cycles (no difference in 64
runs); the check that failed release 1.1's metal-only top in its release
run passes on all three tops here. The top control mutants caught
are 16 of 20 on the base (92, 96, 100 and 108 survive, as before) and 17
of 20 on the ECO tops.
