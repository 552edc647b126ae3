Lucuma-TXF integration notes
============================

Lucuma-TXF reaches the chip as one hard macro, ``txf_top``. Inside it stand
five hardened partitions, ``u_slice0`` to ``u_slice3`` (four placements of
``txf_slice``) and ``u_combine`` (``txf_combine``), around the top's own front
end, issue, fill intake and register ring. The ports and the rules that the
chip must keep are in the *Lucuma-TXF interface* (Top ports, Resets,
Register ring and Integration notes), and the design behind them is in the
*Lucuma-TXF specification*. These notes add what the layout gives: clock
arrival, the constraints of the ports, the supply and its drop, and the
test structures.

Figures come from run route-3 for the slice, route-4 for the combine and
eco-closure for the top (the routed top of run route-10 with its closing
edit), as their run records give them, and each table names its run. The
ECO revision takes the slice of run eco-rnd (rounding to nearest) and the
top of run eco-fill (fill arbitration) with the base combine. Its levels
follow the base levels in the tables that describe the views.

Hand-off views
--------------

``make handoff`` writes each level's views into ``build/handoff/LEVEL``
once the level's sign-off has run. ``make handoff-eco`` writes those of the
ECO slice and the ECO top into ``build/handoff/eco/LEVEL`` from their own
sign-off runs. The ECO revision uses the base combine's views.

==================================================== ==================================================================
file                                                 contents
==================================================== ==================================================================
``LEVEL.gds``, ``LEVEL.lef``                         routed layout and its abstract
``LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``  timing views at SS, TT and FF, written one corner a session
``LEVEL.v``                                          final netlist with its scan chains
``LEVEL_SS.spef``, ``_TT.spef``, ``_FF.spef``        sign-off's extraction (ASAP7 has one rule set, so the three agree)
``LEVEL_func.sdc``, ``_shift.sdc``, ``_capture.sdc`` stand-alone constraints of each mode
``LEVEL_sdc_check.txt``                              the check of those constraints
==================================================== ==================================================================

The project's own constraints (``constraints/LEVEL.sdc``) take the mode from
sign-off and count every port budget from the mean clock arrival at the
level's registers through sign-off's SDC procedures, which a chip's STA
doesn't have. ``scripts/handoff_sdc.sh`` therefore loads the final database
with all three corners and sign-off's extraction, sources the project's SDC
in each mode, and writes out every constraint that the SDC sets, with its
objects by name and its comments, which give the reason for each exception.
The measured reference becomes ``-clock clk -reference_pin PIN``, where PIN
is the clock pin of the register nearest the mean arrival at all three
corners at once.

Each written SDC is then checked. The final netlist is timed with its
Liberty and SPEF in two fresh sta sessions holding all three corners, one
with the project's SDC and sign-off's procedures and one with the written
SDC alone. Worst setup and hold slack at every corner, the slack of every
port and the constraints as ``write_sdc`` reads them back must agree
exactly (the slacks to 0.0001 ps), or ``make handoff`` fails. The check's
figures, with sign-off's beside them:

================= =========== ============= ============ ============== ===================================
level             database    func setup SS func hold FF shift setup SS sign-off, func setup SS and hold FF
================= =========== ============= ============ ============== ===================================
``txf_slice``     route-3     +185.7 ps     +7.7 ps      +5,563.5 ps    +185.7 and +7.7 ps
``txf_combine``   route-4     +6.2 ps       +8.3 ps      +5,447.1 ps    +8.2 and +8.3 ps
``txf_top``       eco-closure +13.8 ps      +7.2 ps      +487.4 ps      +13.8 and +7.2 ps
ECO ``txf_slice`` eco-rnd     +184.3 ps     +7.7 ps      +5,562.7 ps    +184.3 and +7.7 ps
ECO ``txf_top``   eco-fill    +9.3 ps       +6.9 ps      +487.7 ps      +9.3 and +6.9 ps
================= =========== ============= ============ ============== ===================================

The two sessions of the check agree in every mode and corner. Sign-off
times one corner a session and picks the reference register afresh in
each, while a hand-off SDC keeps one register for all three corners. Its
worst slacks therefore read from 2.1 ps less (the combine's input ports at
SS) to 0.5 ps more (the ECO top's input ports in ``func`` at FF) than
sign-off's. In hold the largest difference is 0.7 ps less, on the top's
``scan_in`` pins in ``shift`` at TT. Timed one corner a session (tried for
the combine in ``func`` at SS and the top in ``shift`` at TT), the project's
SDC gives sign-off's figures exactly and the hand-off SDC the check's.

Clocks
------

Arrival at the registers
~~~~~~~~~~~~~~~~~~~~~~~~

Each level's figures count from its own ``clk`` pin, driven by a BUFx2 as in
the SDC. Latency is the mean arrival at the level's own registers (the
partitions' registers and banks are not among the top's), skew is their
spread, and the port registers are those on port paths, the farthest from
the mean. At the top, skew, port registers and slew are sign-off's figures
for the whole level.

================= ============ ==================== ======= ============================ ================= ===========
level             clock        latency SS / TT / FF skew SS port registers from the mean clock-pin slew TT run
================= ============ ==================== ======= ============================ ================= ===========
``txf_slice``     ``clk``      289 / 213 / 171 ps   52 ps   39 ps                        20 ps             route-3
``txf_combine``   ``clk``      274 / 202 / 163 ps   38 ps   16 ps                        28 ps             route-4
``txf_top``       ``clk``      470 / 351 / 284 ps   82 ps   38 ps                        51 ps             eco-closure
``txf_top``       ``clk_ring`` 227 / 171 / 141 ps                                                          eco-closure
ECO ``txf_slice`` ``clk``      289 / 213 / 171 ps   52 ps   39 ps                        20 ps             eco-rnd
ECO ``txf_top``   ``clk``      470 / 350 / 284 ps   83 ps   38 ps                        51 ps             eco-fill
ECO ``txf_top``   ``clk_ring`` 226 / 171 / 140 ps                                                          eco-fill
================= ============ ==================== ======= ============================ ================= ===========

Each level's timing views carry its insertion delay from the clock pin as
the min and max clock tree path of that pin, without a driver:

==================== ============= ============= ============= ===========
pin                  slow          typical       fast          run
==================== ============= ============= ============= ===========
top ``clk``          126 to 467 ps 101 to 357 ps 87 to 301 ps  eco-closure
top ``clk_ring``     192 to 216 ps 147 to 166 ps 121 to 138 ps eco-closure
slice ``clk``        202 to 276 ps 162 to 215 ps 138 to 181 ps route-3
combine ``clk``      198 to 246 ps 151 to 188 ps 125 to 159 ps route-4
ECO slice ``clk``    202 to 276 ps 162 to 216 ps 137 to 181 ps eco-rnd
ECO top ``clk``      125 to 466 ps 101 to 357 ps 87 to 302 ps  eco-fill
ECO top ``clk_ring`` 192 to 216 ps 147 to 165 ps 121 to 138 ps eco-fill
==================== ============= ============= ============= ===========

The chip's tree should deliver ``clk`` to the block's pin early by about the
top's latency, so that the registers on both sides of each port are clocked
together, since the top's port budgets count from that common edge.

The top's tree and the partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partitions' views are written from their routed databases, so the top
sees each partition's clock pin with the insertion delay above. The top's
clock tree stage is the flow's own ``clock_tree_synthesis``. It puts the
five partition clock pins and the top's twenty clock gates on one tree and
the top's ungated registers on another, builds the gated trees behind the
gates, and then balances the latencies of all of them with delay buffers,
counting each partition's insertion delay from its view. The final top keeps
the tree of run route-10, whose log reads:

::

   [INFO CTS-0011]  Clock net "clk" for macros has 25 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 39 sinks.
   ...
   [INFO CTS-0033] Balancing latency for clock clk
   [INFO CTS-0036]  inserted 52 delay buffers

In release 1.0 the closing edit of run eco-closure added one BUFx4f to the
leaf ``clknet_3_4__leaf_u_front.u_level.decode_clk`` to drive three
registers of ``slots_d`` that stand in the west channel. Their clock then
arrived later, so the latest register arrival of the top in flat timing
moved from 532 to 550 ps at SS, and the top's skew at SS from 67 ps in
route-10 to 82 ps.

From release 1.1 the flow mends such leaves itself, at every level.
``flow/scripts/post_cts.tcl`` groups the registers that stand farther than
30 um from their leaf buffer by the same reach, and gives each group a copy
of the leaf buffer at its centre, driven from the leaf buffer's own input
net, so that the group's clock keeps its depth in the tree. Registers on a
trunk net, which also reaches far tree buffers or clock gates, all leave it
for such copies. The spare flops, spread over every level's rows, are the
usual cause. The stage's log names each copy (``FLW-0871``).

The flow's own repair after the tree is skipped. ``flow/scripts/post_cts.tcl``
sets ``::clock_tree_built``, reads the SDC again, so that the port budgets
count from the built tree's mean arrival, and then repairs setup and hold. A
partition rebuilt with another tree changes its views, and the top must
then be rebuilt against them.

Flat timing of the hierarchy (``make flat-timing`` on eco-closure) reads the
arrival at the first cells behind each partition's clock pin and at the
registers on both sides of its ports. The offset is the mean of the partition's registers at
those ports less the mean of the registers outside, so a negative offset
means that the partition's registers are clocked first.

============= ============= ============= ========= ========== ========= ==========
partition     clock pin SS  registers SS  inputs SS outputs SS inputs FF outputs FF
============= ============= ============= ========= ========== ========= ==========
``u_slice0``  171 to 205 ps 381 to 493 ps -49 ps    -37 ps     -26 ps    -20 ps
``u_slice1``  168 to 203 ps 387 to 503 ps -40 ps    -27 ps     -12 ps    -4 ps
``u_slice2``  175 to 210 ps 387 to 501 ps -44 ps    -30 ps     -22 ps    -14 ps
``u_slice3``  172 to 208 ps 393 to 509 ps -35 ps    -20 ps     -7 ps     +3 ps
``u_combine`` 203 to 238 ps 397 to 500 ps +22 ps    -21 ps     +6 ps     -5 ps
============= ============= ============= ========= ========== ========= ==========

In the same run (eco-closure) the top's own registers stand at 399 to
550 ps at SS and 241 to 338 ps at FF, and the ring's at 200 to 247 ps at
SS. The partitions' budgets count from each side's own mean, so these
offsets fall outside them. Flat timing covers them: it reads hold of at
least +2.9 ps everywhere (inside ``u_slice3`` at FF) and setup of at least
+11.4 ps (in ``func`` at SS, on the top's path from ``u_issue.credits_q[3]``
to ``u_front.head_q[138]``).

Port timing
-----------

Each top budget of the *Lucuma-TXF interface* (Top ports) is the ``-max``
input delay of an input and the ``-max`` output delay of an output, counted
from the reference register's clock pin. The ``-min`` of every port is 0, so
an input may change at the reference edge itself and an output holds until
it. Every input has a BUFx2 driver and every output a 5 fF load. At SS the
reference edge stands about 471 ps after the edge at the ``clk`` pin and
227 ps after the edge at ``clk_ring`` (eco-closure), so a request bit, with
its 425 ps budget, arrives at most about 896 ps after the edge at the
block's ``clk`` pin.

============================= ===================== ========================================== ====================================================
ports                         clock                 ``func``                                   ``shift`` and ``capture``
============================= ===================== ========================================== ====================================================
``req_``, ``fill_``, ``res_`` ``clk``               the interface's budget                     4 ns
``ring_``                     ``clk_ring``          the interface's budget                     4 ns
``scan_in``, ``scan_out``     by chain              cut, since they carry no function          4 ns
``scan_en``                   both                  0 by case analysis                         1 by case analysis in ``shift``, 4 ns in ``capture``
``test_mode``                 static                0 by case analysis                         1 by case analysis
``rst_n``, ``rst_ring_n``     own domain            0 from the clock source, bounded at 900 ps 4 ns, like any other input
============================= ===================== ========================================== ====================================================

In ``func`` a reset counts from its clock's source rather than from the
tree, since no clock edge launches it, and its paths are bounded at 900 ps
with ``set_max_delay -ignore_clock_latency`` and their hold check cut. The
two clocks are asynchronous, and every crossing between them is bounded the
same way. The reasons stand as comments in each hand-off SDC.

``scan_en`` is left free in ``capture``, so that its paths to the SE pins of
the scan flops and clock gates are timed. It has the test budget of 4 ns
from each clock's mean arrival: the registers and gates on ``clk``, in the
partitions too, are timed against ``clk``'s, and the ring's registers on
``clk_ring`` (chain 24 and the ring's clock gates) against ``clk_ring``'s.
The port's two cross pairs, ``clk``'s budget at a ``clk_ring`` SE pin and
the reverse, are cut with ``set_false_path``, since the tester sets
``scan_en`` once for both clocks and the other, asynchronous clock's edges
set no budget there. Sign-off's constrained check asks for a 900 ps bound on
those pairs instead, which no 4 ns input can meet, and stands open with its
reason; the project's flat timing check shows in ``capture`` that every SE
pin's worst path from ``scan_en`` is launched and captured by one clock,
and that those on ``clk_ring`` are among them.

The partitions' own SDCs count from each partition's own mean arrival, with
figures derived in their constraints: 250 ps for the top's side of every
port that meets a top register, 555 ps for the row sums between slice and
combine, and 575 ps for the combine's ``res_`` ports, which run to the top's
east edge. All are 4 ns in the test modes.

In eco-closure every port path of the top meets its budget in every mode
and corner. In ``func`` the hand-off check reads at least +26.3 ps of setup
and +9.0 ps of hold at the inputs, and +111.6 ps and +86.1 ps at the
outputs. In ``shift`` and ``capture`` the tightest port is a ``scan_in``
pin, with +3.9 ps of hold at SS (sign-off reads +3.8 ps), and the reset
pins read a recovery slack of at least +5.66 ns and a removal slack of at
least +13.5 ps (at FF). No pin is over the slew limit (the worst reads
300 ps at SS against 320 ps), and ``signoff/pending`` is empty.

Power
-----

The block's supply pins are the top's M7 straps, VDD and VSS, 0.544 um wide
at a 10.8 um pitch across the whole die. Below them the top has an M6 mesh
(0.288 um at 5.4 um) and M5 straps (0.12 um at 2.976 um) over the M1 and M2
rails of its own rows. Each partition's supply pins are its M5 straps, of
the same width and pitch, which the top joins to its M6 straps by a macro
grid. Inside a slice the M5 straps run over the banks and join their M4
rails. Sign-off feeds each net along every one of the top's M7 straps, so
the chip's grid should reach each strap along its length. A grid that feeds
fewer points adds its own drop.

The specification (Floorplan) shares the static drop limit out between the
levels, because their drops add. A partition's drop counts from its pins,
and the top's analysis takes each partition as a load at its pins, at its
own run's power.

=============== ===== ============== ============== ===========
level           limit VDD            VSS            run
=============== ===== ============== ============== ===========
``txf_slice``   1.0%  0.32% (2.2 mV) 0.24% (1.7 mV) route-3
``txf_combine`` 1.0%  0.21% (1.5 mV) 0.18% (1.3 mV) route-4
``txf_top``     1.5%  0.67% (4.7 mV) 0.71% (5.0 mV) eco-closure
=============== ===== ============== ============== ===========

The top's worst drop falls at the south slices. At each partition's pins
the top's analysis reads:

========================== ============= ============= ===========
partition                  VDD           VSS           run
========================== ============= ============= ===========
``u_slice0``, ``u_slice1`` 2.5 to 2.6 mV 3.5 to 3.6 mV eco-closure
``u_slice2``, ``u_slice3`` 4.6 to 4.7 mV 5.0 mV        eco-closure
``u_combine``              4.3 mV        3.6 mV        eco-closure
========================== ============= ============= ===========

A south slice's VDD therefore drops by at most 4.68 mV to its pins and
2.25 mV inside, 6.93 mV in all or 0.99% of the 0.7 V supply, against the
block's 2.5%.

Both analyses run at the typical corner, on the power of the testbench's
``workload`` run. That run issues one pass per cycle, and every pass reads
all sixteen banks, so the banks run at their full read rate, where the
specification takes each bank as at least 2.5 mW. No sign-off configuration
sets ``[power] macro_mw``, so sign-off takes each bank's power from its
Liberty view at the workload's activity: 2.99 to 3.02 mW a bank, 12.0 mW of
the slice's 21.4 mW (route-3). That is above 2.5 mW, so the drop figures
cover the specification's load. At the top each partition counts at its own
run's power, 21.4 mW for each slice and 15.2 mW for the combine, which makes
100.8 mW of the top's 115.4 mW (eco-closure).

Resets
------

The *Lucuma-TXF specification* (Clocks, resets and modes, Resets) gives the
reset sequencing, what each reset alone does and each reset's minimum
length, and the *Lucuma-TXF interface* (Resets) gives what the ports do
after release.

Commit 666ec27 changed the test modes. Before it, the bypass handed each raw
reset pin to the other domain's synchroniser, so that a reset pin reached
registers of the other clock. Now each domain's synchroniser of the other
domain's reset takes its own domain's pin in ``shift`` and ``capture``, each
pin is timed as an input of its own domain, and a tester can hold one domain
in reset while the other shifts. The final top (eco-closure, on the
route-10 database) carries the change. In the test modes its reset pins
read a recovery slack of at least +5.66 ns (at SS) and a removal slack of
at least +13.5 ps (at FF), and the scan simulation captures the same on
each clock with the other domain's reset held low.

Register ring
-------------

The ring is the only way to the mode bits and the stall counters
(*Lucuma-TXF interface*, Register ring). Its pins are timed on ``clk_ring``
at the south edge, but a capture or an update completes only while ``clk``
runs too, since the counters and the mode field are in the core domain. In
the test modes the registers on ``clk_ring`` form scan chain 24, and the
ring itself is not used.

Scan and test modes
-------------------

The modes and their pin settings are in the *Lucuma-TXF specification*
(Clocks, resets and modes), and the numbering of the 25 chains in its Scan
and clock gating section. Every stage of a chain inverts, because an SDFH drives the next
scan input from QN, so a chain of odd length delivers its data complemented
at ``scan_out``.

============ =================== ============ ================== ==================== ===========
chains       owner               clock        length (flops)     odd, so complemented run
============ =================== ============ ================== ==================== ===========
4k to 4k + 3 ``u_slice``\ k      ``clk``      385, 385, 385, 386 the first three      route-11
16 to 19     ``u_combine``       ``clk``      750, 750, 750, 751 the last             route-11
20 to 23     top                 ``clk``      625, 626, 626, 626 the first            route-11
24           top, ring           ``clk_ring`` 121                yes                  route-11
4k to 4k + 3 ECO ``u_slice``\ k  ``clk``      385, 385, 385, 386 the first three      eco-rnd2
20 to 23     ECO top             ``clk``      625, 629, 626, 626 the first two        eco-fill2
24           ECO top, ring       ``clk_ring`` 121                yes                  eco-fill2
============ =================== ============ ================== ==================== ===========

The lengths count the spare flops, which sit on the chains like any other
(Spare cells below). Release 1.0's chains, without spares, were 377 to 378
flops in a slice, 744 to 745 in the combine, 616 to 617 at the top and 109
on ``clk_ring``.

The flow writes each level's chains with their flops, in order, into
``scan_chains.txt`` beside the final database, and ``scripts/scan_shift.sh``
shifts a pattern through every chain of the routed netlists. At the top it
also captures once on each clock alone, first with both resets high and then
with the other domain's reset low, and the two unloads must agree. That
simulation has no delays, and the timing of both is sign-off's ``shift``
and ``capture`` modes.

Spare cells
-----------

Every level carries spare groups for metal-only changes: 16 in each slice,
12 in the combine and 24 at the top, sized and spread as the
*Lucuma-TXF specification* gives (Sizes and margins, Spare cells). Their
instances are named ``spare_GG_II`` (group, then index in the group), so a
query for ``spare_*`` finds them all in the netlist, the DEF and the
database. Each group's gates have every input tied low by the group's own
``TIELOx1`` cells and their outputs open, and they are marked
``dont_touch``. Its two scan flops are clocked from the nearest leaf of the
tree, sit on the scan chains and have ``D`` tied low, so they count in the
chain lengths above and hold 0 after one functional edge. A metal-only
change takes a group's cells by clearing the mark, rewiring their data pins
and setting the mark again. The ECO stage (``flow/scripts/eco.tcl``) does
that with its ``eco_spare`` helper.

Estimates
---------

The banks' only Liberty view is typical, and sign-off derates it by 10% at
every corner. These figures rest on it and are estimates:

- each bank's power, the slice's and the top's power, and therefore every
  drop figure above;
- setup and hold of the paths into and out of the banks inside the slice
  (*Lucuma-TXF specification*, SRAM paths).

The banks stand between the slice's own registers, so no port path of any
level passes through one.
