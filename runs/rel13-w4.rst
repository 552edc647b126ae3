rel13-w4: the mode switch, the queue gate's enable, and scan_en at the ring's registers
=======================================================================================

Run rel13-w4 rebuilds the top from synthesis in the working build, on the
partitions of rel13-w3, with these changes:

- **Front end** (commit e5ca021). ``req_ready`` is held low while the
  switch into the forced-gates mode waits, the held levels move on under
  the normal rules, and the mode starts once the queue, decode and map are
  empty. The level queue's gate opens on ``ready`` or a level at the head,
  a superset of its loads, since the entries keep their contents through
  their own selects, and decode's load is written as a term of registers
  and a term with ``take``. A truth table over the load's six inputs
  (head, decode, map and words valid, ``take``, the mode) gave the same
  load as the two-mode form.
- **scan_en in capture** (commit e5ca021). The top's SDC gives ``scan_en``
  a second input delay, 4 ns from ``clk_ring``'s mean arrival, and cuts the
  port's two cross pairs, so every SE pin is timed against its own clock's
  budget. The ring's SE pins are no longer held at 0.
- **Global route** (this run). ``repair_design`` stops on DPL-0036 when its
  own legalization, with the default reach of 27 um, can't move a wire
  buffer off a slice. The stage then legalizes with the die's reach and
  runs the repair again (FLW 987, ``flow/scripts/top_global_route.tcl``).
- **ECO stage** (commit e5ca021). A net without wires is routed too, and
  named (FLW 886); the check after routing lists any net left unrouted.
- **Threads.** The top and its ECO stages run on 12 threads.

The testbench
-------------

``signoff run --only bench`` on the RTL of each revision, with the
specification's testbench, whose modes run now also sets and clears mode
bit 0 twelve times amid the workload stream (largest latency in cycles):

=============================== ============== ============ ===========================
revision                        bench          gates forced switched amid a stream
=============================== ============== ============ ===========================
base                            15 of 15       22           22
rounding and fill ECO           16 of 16       22           22
metal-only (hold-off)           16 of 16       22           22
=============================== ============== ============ ===========================

On rel13-w3's RTL the modes run failed in both trees with a request that
took 27 cycles from its accepting edge to its pixel. The four-state
simulation passes on the base sources and on both ECO trees.

scan_en in capture
------------------

CI's early check on rel13-w3's synthesised top with the new SDC::

   FAIL  constrained  25 of 26 items passed
         fail crossings/capture: clk to clk_ring: no bound on the paths to
         u_ring.u_segment.u_control_gate.u_icg/SE, u_ring.u_segment.u_segment_gate.u_icg/SE;
         clk_ring to clk: no bound on the paths to u_combine/scan_en, u_fill.u_beat_gate.u_icg/SE and 23 more

The check wants a ``set_max_delay`` bound on every path between the two
clocks, and takes the path from a port with an input delay from each clock
to the other clock's registers as such a crossing. Its limit on the bound
is 0.9 ns, and a 4 ns input can't meet it, so the item stands in
``signoff/pending`` with a reason that starts with 'tool:'. The flat
timing check stands in for it: in ``capture`` it requires every SE pin's
worst setup and hold path from ``scan_en`` to be launched and captured by
one clock, with those on ``clk_ring`` among them. On rel13-w3's closing
repair layout at SS:

=========================================== ========== ============ ============= ==============================
SDC                                         SE pins    from clk     from clk_ring other pairs
=========================================== ========== ============ ============= ==============================
rel13-w3's (ring SE pins held at 0)         11,884     11,562       0             10 (setup); FAIL
this run's                                  11,884     11,763       121           0; PASS, +4,344.0 / +137.1 ps
=========================================== ========== ============ ============= ==============================

With rel13-w3's SDC, the SE pins of 10 spare cells that ``clk_ring``
captures (``spare_22_01`` and nine more) were still timed from ``clk``'s
budget, against the 900 ps bound of a crossing: capture setup read
-5,226.1 ps there, a miss that sign-off of that top would have found. That
SDC was never signed off at the top.

Partitions
----------

The partitions are rel13-w3's layouts: their sources, constraints and flow
did not change. Each was signed off again with ``--record``, at commit
e5ca021, at two jobs beside the top's run, and gave the figures that
rel13-w3 recorded, so ``runs/signoff.csv`` did not change:

============================ ================ ================ ================
figure                       slice            rounding slice   combine
============================ ================ ================ ================
verdict                      PASS, 28 checks  PASS, 29 checks  PASS, 27 checks
setup (SS) / hold            +150.2 / +12.0   +149.3 / +12.0   +11.7 / +11.9
power                        21.31 mW         21.31 mW         15.06 mW
timed endpoints              11,458           11,458           21,229
============================ ================ ================ ================

Top: placement to routing
-------------------------

============================== ====================== ======================
figure                         rel13-w3               rel13-w4
============================== ====================== ======================
placement HPWL                 263.1k um              282.6k um
tree stage, hold endpoints     not counted            435 (port 338, scan 48,
under 15 ps before repair                             internal 49)
global route wire              364,800 um             390,420 um, no overflow
global route, setup before /   -83.3 / -9.3 ps        -123.6 / +25.9 ps
after repair
detailed routing               0 violations           0 violations
routed base, flow's report     -49.6 ps               +1.3 ps
============================== ====================== ======================

The placement's wire grew by 7%, with the RTL change and the thread count
both changed; which of them moved it was not measured. Before the global
route's repair the worst path still ended at a head register's select
(``u_front.head_q[90]``), and the repair closed it with its 30 ps margin.
The global route's design repair stopped once on DPL-0036 (three wire
buffers over a slice) and went on after the stage's own legalization
(FLW 987).

Closing stages
--------------

The closing edit added repeaters in front of ``test_mode`` at
``u_combine``, ``u_slice0`` and ``u_slice2`` (slew up to 489.8 ps against
320) and upsized two buffers. The closing repair read +1.34 ps on the
edit's extraction and changed four cells (two SLVT swaps, two buffers),
to +14.72 ps; it also found seven nets without wires, which the stage then
routed (FLW 886). Such nets, outside the cells that the repair kept
changed, would explain rel13-w3's stop at FLW 875, where the stage had nothing
else to reroute and skipped detailed routing. Which of the repair's steps
removes their wires (its undone moves are one candidate) was not traced.

The hold stage then swapped nothing (no path under 5 ps of setup on its
extraction, +14.75 ps setup and +8.38 ps hold there), buffered no hold
endpoint, had no net to reroute and skipped routing.

First sign-off and the slew repeaters
-------------------------------------

Sign-off of that layout (``--record``, stopped once its verdict was
clear, so no figure was recorded) passed every check it reached but one::

   FAIL  electrical   16 of 19 items passed
         fail slew/func/SS: 2 pins over; worst _23075_/A 0.3329 ns (at most 0.32),
         place3562/A 0.3272 ns (at most 0.32)
   OPEN  constrained  25 of 26 items passed
         fail crossings/capture: clk to clk_ring: no bound on the paths to
         spare_02_01/SE, spare_09_01/SE and 113 more; clk_ring to clk: ... and 2554 more

``_23075_/A`` sits 90 um from its driver, a BUFx5 that the closing edit
had upsized three times from BUFx3 (its estimate: 344 ps); the edit puts a
repeater only behind the largest buffer. ``place3562/A`` is 190 um of wire
from ``u_slice0/scan_out[1]``, a partition pin, which no upsizing reaches.
The hold stage now puts a BUFx4 halfway from the driver's pin in front of
every cell pin over 95% of the 320 ps limit on its extraction (commit
f929f8f). Run again on the closing repair's layout it added three
(``_23075_/A`` 333 ps, ``place3562/A`` 327 ps, ``place2687/A`` 311 ps),
routed them with no violation in 32 minutes, and found no setup path to
swap or hold endpoint to buffer (+14.75 / +8.38 ps on its extraction).
That layout is the top's final one (``eco_closure``).

Own checks on the final top
---------------------------

- Floorplan check: PASS; utilization 86.3% of the core, partitions
  included; SLVT 1,312 of 57,423 cells (2.3%); chains 20 to 23 of 632 and
  633 flops on ``clk``, chain 24 of 113 on ``clk_ring``.
- Scan shift: all 25 chains shift and capture (``scripts/scan_shift.sh``).
- Four-state simulation: PASS on the base sources and on both ECO trees.
- Hold delay cells by class (``make hold-classes``):

  ============== ====== =======================
  class          cells  rel13-w2
  ============== ====== =======================
  port input     380    566
  scan link      54     72
  boundary       1      2
  internal       111    100
  unclassified   4      1 (a closing repeater)
  total          550    741
  ============== ====== =======================

  The count includes the six BUFx4 repeaters of the closing stages. Over
  the die, with 324 in each slice and 866 in the combine: 2,712.

Sign-off of the base top
------------------------

``signoff run signoff/txf_top.toml -j 3 --record`` at commit f929f8f, beside
the fill ECO's build, 4,777 s to its last check:

- SIGNOFF OPEN: 28 checks passed; open: constrained (the ``tool:`` row of
  ``scan_en``'s cut cross pairs, above); not applicable: frozen, antenna,
  rebuilt, faults, record.
- Setup +15.0 ps in func at SS (``u_weights_x.weight3[2]`` to
  ``x_weight[23]``), +309.1 ps in shift and capture at SS; hold +9.0 ps
  at FF (``head_q[125]`` to ``u_map_x.lines_d[54]``), +19.6 ps at TT,
  +23.6 ps at SS.
- Electrical 19 of 19 (the three slew repeaters of the hold stage hold
  every pin under 320 ps at SS); clocks 24 of 24, register skew 82.5 ps,
  port skew 53.9 ps.
- Power 116.95 mW on the workload at TT (the top's own 16.65 mW, clock
  5.26 mW; the banks' and partitions' as in their runs); static IR drop
  0.70% (VSS, 4.93 mV at ``u_slice2``).
- 22,586 timed endpoints, 15 exceptions, 9,285 excepted endpoints: the
  two cut cross pairs of ``scan_en`` account for the rise from rel13-w2's
  1,276, since each SE pin now has one path cut in ``capture``.
- DRC on 101 of the die's 504 windows, LVS, equivalence, rtl, gatesim,
  crossings and control mutants (16 of 20 caught, survivors 92, 96, 99
  and 108) pass.

Flat timing and hand-off of the base
------------------------------------

``make flat-timing`` on the final top and the partitions' final layouts,
every mode at SS, TT and FF: PASS. Setup +15.0 ps in func at SS (the same
path as sign-off's), +309.1 ps in shift and capture; hold +9.0 ps at FF,
+19.6 ps at TT, +23.6 ps at SS. Its test of ``scan_en`` in ``capture``::

   capture_slow: scan_en setup at 11884 SE pins, each from its own clock: 11769 on clk, 115 on clk_ring (worst 5229.6 ps)
   capture_slow: scan_en hold at 11884 SE pins, each from its own clock: 11769 on clk, 115 on clk_ring (worst 133.0 ps)
   capture_fast: scan_en hold at 11884 SE pins, each from its own clock: 11769 on clk, 115 on clk_ring (worst 55.5 ps)

The least arrival at the combine's row-sum pins stays at -7.2 ps at FF,
so they still take no hold credit (Open items in the README).

``make handoff-txf_top`` (with the sign-off above): GDS, LEF, Liberty at
SS, TT and FF, netlist, SPEF per corner and an SDC per mode; the hand-off
SDC check passes: the hand-off SDC of each mode times the same ports
with the same worst slacks as the project's SDC (in ``capture`` 489 input
port endpoints, one more than in ``shift``, where ``scan_en`` is held).

Fill ECO on the new top
-----------------------

``make eco-tree`` and ``make eco-txf_top`` at commit 07ff87b, on the
final top above, with the rounding slices of rel13-w3.

A first build at commit f929f8f placed the three new registers at the
middle of their connections, 64 to 91 um from the claim register's leaf
buffer, which clocks them. Its sign-off (``--record``) failed only on the
clock slew at TT (70.5 ps at ``u_fill.hold_count_q[0]``, 3 of 2,655 pins
over 60 ps), with setup +11.6 ps and hold +9.4 ps; the metal-only edit on
it stopped, since it found no second spare flop on ``clk_ring`` within its
40 um reach (the next stood 45 um from the staged mode register). The
edit now puts the new registers at the claim register (4.0 um from the
leaf buffer), and the metal-only edit reaches 50 um (commit 07ff87b).

- Edit: 22 cells (3 registers, 17 gates, 2 delay cells), spliced into
  chain 21 after ``u_fill.claim``; routed with no violation in 1,955 s.
- Repair on the edit's extraction: -198.3 ps before it, at
  ``u_fill.claim``'s D, with 15 of its nets found without wires; five
  SLVT swaps and one buffer to +11.4 ps; routed in 1,934 s.
- Hold stage: no slew repeater, 8 cells on paths under 5 ps of setup
  swapped to SLVT, no hold endpoint buffered; routed in 1,893 s.

``signoff run signoff/txf_top_eco.toml -j 3 --record``, 5,378 s: SIGNOFF
OPEN, 29 checks passed, the one open item the constrained ``tool:`` row
of ``scan_en``'s cut cross pairs. Setup +11.3 ps in func at SS
(``u_issue.y_pass_q`` to ``cmd_addr[127]``), hold +9.2 ps at FF; register
skew 82.5 ps, port skew 54.0 ps; 116.99 mW; IR drop 0.71%. Equivalence:
2,626 of 2,626 registers against the patched synthesis; rtl 2,634 of
2,656 against the patched RTL (22 registers of the weights units on
random cycles, as in the base); frozen: ports, pins, outline and clock
tree unchanged; 23 cells added or moved. Control mutants 17 of 20
(survivors 94, 98 and 101, the base's 92, 96 and 99).

Own checks of the ECO revision
------------------------------

``make eco-checks`` (its sign-off above): flat timing PASS, setup +11.3 ps
in func at SS, hold +9.2 ps at FF, ``scan_en`` from its own clock at all
11,887 SE pins (115 on ``clk_ring``); scan shift and capture PASS on the
rounding slice and through the ECO top's 25 chains (chain 21 now 636
flops); four-state PASS on the patched sources; hold delay cells 325 in
the rounding slice and 552 in the ECO top (port input 383, scan link 56,
boundary 1, internal 108, unclassified 4). ``make handoff-eco``: the
hand-off SDC check passes for the ECO slice and top and the combine.

Metal-only top
--------------

``make eco-hold-off`` on that fill ECO top. The first build, at commit
07ff87b, wired 3 spare flops and 16 spare gates and moved 2 pins. Its
sign-off (``-j 3 --record``) passed 18 checks, setup and hold among them,
and failed electrical::

   fail slew/func/SS: 4 pins over; worst spare_19_11/A2 0.357 ns (at most 0.32),
   u_ring.u_segment.segment[33]$_SDFFE_PN0P_/SI 0.3405 ns (at most 0.32)

All four pins are on one net: the QN of the spare flop that becomes
``mode_request[3]`` (group 02), which feeds its own group's gate, its
chain link and, about 110 um away, the mode register's gate in group 19.
That run was stopped once the verdict was clear, so it recorded nothing.
The edit now drives the far gate from a spare BUFx4f of group 02
(``spare_02_13``), so the flop's net stays in its own group (commit
b543fe2): 3 spare flops and 17 spare gates wired, 2 pins moved, 41 nets
rerouted with no violation in 2,211 s.

``signoff run signoff/txf_top_hold_off.toml -j 10 --record``, 3,083 s:
SIGNOFF OPEN, 29 checks passed, the one open item the constrained
``tool:`` row. Electrical 19 of 19; setup +11.4 ps at SS, hold +9.3 ps
at FF; register skew 82.5 ps; 116.84 mW; IR drop 0.71%. Frozen: ports,
pins, outline, clock tree, placement and base layers unchanged
(``cells_changed`` 6). Equivalence 2,628 of 2,628 registers against the
patched synthesis; rtl 2,636 of 2,658 against the patched RTL (the same
22 registers of the weights units on random cycles). Control mutants 17
of 20 (survivors 94, 98 and 101).

Own checks: flat timing PASS (setup +11.4 ps in func at SS, hold +9.3 ps
at FF, ``scan_en`` from its own clock at all 11,887 SE pins, 115 on
``clk_ring``); scan shift and capture PASS through all 25 chains;
four-state PASS on its patched sources; hold delay cells 552 (port input
384, scan link 56, boundary 1, internal 107, unclassified 4). The
metal-only hand-off (``make handoff-hold-off``) was not run.
