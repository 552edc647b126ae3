rel13-w3: the forced-gates latency and scan_en in capture
=========================================================

Run rel13-w3 builds every level of the three revisions again, in a new
working build on a new machine, with three changes on rel13-w2:

- **Front end** (commit 544b8e9). With the clock gates forced on (ring
  mode bit 0), a level enters decode at the edge at which the words
  stage's level is taken, and ``req_ready`` rises only when the queue,
  decode and map will be empty. The top-level testbench's modes run, which
  now streams the workload case with the gates forced on and holds every
  pixel to 22 cycles, failed before it (23 cycles from rest, up to 29 in a
  stream).
- **scan_en in capture** (commits b2e186c and the top's SDC after it).
  Every level leaves ``scan_en`` free in ``capture``, against the test
  budget of 4 ns, so that its paths to the SE pins are timed in a mode
  that sign-off runs.
- **The top's last closing stage** (commits b2e186c and eaa7db3). Before
  its hold buffers, it swaps the combinational cells of every path still
  under 5 ps of setup on its own extraction to their SLVT flavour, which
  keeps the cell's size and pins, so no net is rerouted. It is also the
  fill ECO's last stage.

The testbench
-------------

``signoff run --only bench`` on the RTL of each revision, with the
specification's testbench:

=============================== ============== ======================================
revision                        bench          largest latency, gates forced on
=============================== ============== ======================================
base                            15 of 15       22
rounding and fill ECO           16 of 16       22
metal-only (hold-off)           PASS           22
=============================== ============== ======================================

The other runs' figures did not change (2,000 cycles per 1,000 pixels,
latency 20).

scan_en in capture
------------------

The first form of the top's SDC gave ``scan_en`` input delays from both
clocks' mean arrivals, each cut towards the other clock's registers. CI's
early check on the top's synthesised netlist failed it::

   FAIL  constrained  25 of 26 items passed
         fail crossings/capture: clk to clk_ring: no bound on the paths to
         u_ring.u_segment.u_control_gate.u_icg/SE, u_ring.u_segment.u_segment_gate.u_icg/SE;
         clk_ring to clk: no bound on the paths to u_combine/scan_en, ... and 23 more

A bound of one test period on those paths failed the specification's
limit of 0.9 ns on ``set_max_delay``, and a bound of 0.9 ns can't be met
with 4 ns of input delay, which the timer counts into such a path (seen in
an own sta session on a two-cell netlist: -3,146.7 ps). The ring's
registers on ``clk_ring`` therefore have their SE pins held at 0 in
``capture``: the transition of ``scan_en`` is timed there at every core
register and every partition pin, and at none of the ring's. The flow
repairs the ring's SE hold against ``clk_ring``'s mean arrival. With that
form the early check passes (constrained 26 of 26, exceptions 3 of 3, sdc
33 of 33).

Partitions
----------

The slice, the rounding slice and the combine were built from the same
sources as in rel13-w2, on a new machine with an empty build folder, and
came out with the same figures: the capture change does not reach their
flow, which keeps ``scan_en`` free in its own mode. The combine's closing
repair changed no cell and skipped detailed routing. Sign-off with
``--record``:

============================ ================ ================ ================
figure                       slice            rounding slice   combine
============================ ================ ================ ================
verdict                      PASS, 28 checks  PASS, 29 checks  PASS, 27 checks
setup (SS) / hold (FF)       +150.2 / +12.0   +149.3 / +12.0   +11.7 / +11.9
power                        21.31 mW         21.31 mW         15.06 mW
timed endpoints              11,458 (9,909)   11,458 (9,909)   21,229 (18,207)
hold cells                   324              325              866
============================ ================ ================ ================

The timed endpoints (rel13-w2's in parentheses) grow by the SE pins that
capture now times, and each level has one exception fewer. The floorplan
checks and scan shift pass on all three.

Top placement
-------------

The top's first placement engaged the global placer's routability rounds
at iteration 242 (overflow 0.60). Each of four rounds read more congestion
than the first, and the placer went back to that snapshot and finished at
iteration 813 with 253.7k um of wire. Global route used at most 38% of any
layer, with no overflow, and stopped in its own design repair::

   [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
   [INFO DPL-0034] Detailed placement failed on the following 6 instances:
   [ERROR DPL-0036] Detailed placement failed.

The six cells were wire buffers that ``repair_design`` puts down and
legalizes inside its own run, with the default reach, which the stage's
wrapper of ``detailed_placement`` does not widen. The top now runs without
the routability rounds (commit ff2c40a). The placer then ends at iteration
415 with the same wire (254.7k um), global route reads 364,800 um with no
overflow (rel13-w2: 337,735 um), and its design repair puts in 488
buffers, which it legalized. The wire is the same, so the failure not
coming back is not that change's doing; it is listed in the open items.

============================== ====================== ======================
figure                         rel13-w2               rel13-w3
============================== ====================== ======================
tree stage, hold cells: port / 438 / 62 / 74 / 574    458 / 37 / 55 / 550
scan / internal / all
global route, setup before /   -87.2 / +30.1 ps       -83.3 / -9.3 ps
after repair
global route, hold cells added 70                     108
============================== ====================== ======================

The global route's repair left -9.3 ps at the level queue's gate enable
(``u_front.u_queue_gate.u_icg/ENA``), whose clock pin stands early in the
tree. That path was not read further at this stage.

Top routing and closing
-----------------------

Detailed routing ended with no violation (77 minutes on 8 threads). The
routed base (``6_final``) missed setup at SS::

   tns max -323.07
   wns max -49.60
   u_front.u_queue_gate.u_icg/ENA   -49.60  (launch u_front.u_level.words_level)

An own sta session on the closing repair's layout, with its SPEF, listed
two endpoints under zero:

====================================== ========== =========================================
endpoint                               slack (ps) cause
====================================== ========== =========================================
``u_front.u_queue_gate.u_icg/ENA``     -50.3      the queue gate's enable behind ``take``
``u_front.head_q[73]/D``               -24.5      a head register's select behind ``take``
next endpoint                          +4.1       ``u_front.second_q[104]/D``
====================================== ========== =========================================

The path runs from a words-stage register through the issue stage's
``take`` and the three stage loads to decode's load, and from there to the
queue gate's enable and the queue's selects, with about 90 ps of wire on
two long nets. The queue gate's clock pin stands on trunk stage 7 (about
246 ps at SS), 313 ps ahead of the launching register, which its gated
branch reaches at about 560 ps. The forced-gates change put the mode's
select into decode's load on that path; how much of the miss against
rel13-w2's closed top (+4.9 ps) it accounts for was not measured.

The closing edit upsized one buffer and added one repeater at
``u_combine/test_mode``; its rerouting took 65 minutes on 6 threads. The
closing repair improved setup from -49.8 to -41.3 ps only (22 cells: 19
swaps to SLVT, two resizes, one buffer). The hold stage swapped nine more
cells to SLVT (-50.3 ps on its own extraction), had no net to reroute,
skipped detailed routing, and then stopped::

   [INFO FLW-0866] eco: cells added 0, removed 0, resized 0, swapped 9, moved 0; 0 nets to reroute
   [INFO FLW-0857] eco: no net to reroute, so detailed routing is skipped
   [ERROR FLW-0875] eco: nets left unrouted

The closing repair's database passes ``design_is_routed``, and a swap alone
keeps every wire (an own session swapped ``_16288_`` to SLVT on it); which
net lost its wires in the hold stage was not found. The stage now routes
any net without wires and names it (FLW 886).

The top was not signed off. Its RTL and constraints change again in run
rel13-w4, which rebuilds the top from synthesis; the layout of this run is
kept outside the repository only.
