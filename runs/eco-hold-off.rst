eco-hold-off: the hold-off bit from spare cells
================================================

The metal-only ECO was first built at commit 4ab6d9f on route-11's fill
ECO top (run eco-hold-off, the sections from The change on), then on the
rebuilt fill top in the working build (run hold-off2), and for release
1.1 in run clean-2 (``make eco-hold-off`` inside ``make signoff``, on that
build's fill ECO top). The next section is clean-2's.

Release 1.1 (run clean-2)
-------------------------

The edit found the ring's ``shift``, ``take`` and ``apply`` nets and the
two resets by their logic, took three spare flops and sixteen spare gates
within its 40 um reach, moved two existing pins and renamed the three
flops to the names that synthesis gives the new registers. No cell was
added, removed, resized or moved; the router rerouted the 37 changed nets
and changed the wires of 63 others, with 0 violations:

::

   [INFO FLW-0966] hold off: spare_19_01 (SDFHx1_ASAP7_75t_L on clk_ring) D = u_ring.u_segment.eco_hold_off_d, QN = spare_19_01_QN
   [INFO FLW-0966] hold off: spare_16_01 (SDFHx1_ASAP7_75t_L on clk_ring) D = u_ring.u_segment.eco_staged3_d, QN = spare_16_01_QN
   [INFO FLW-0966] hold off: spare_19_00 (SDFHx1_ASAP7_75t_L on clk) D = u_ring.u_core.eco_mode3_d, QN = spare_19_00_QN
   [INFO FLW-0968] hold off: _25272_/A moved from _02158_ to spare_19_01_QN
   [INFO FLW-0968] hold off: u_fill.eco_hold_and/B moved from _00664_ to u_fill.eco_hold_allowed
   [INFO FLW-0972] hold off: 3 spare flops and 16 spare gates wired, 2 pins moved
   [INFO FLW-0869] eco: routed at 2133 s, 0 violations
   [INFO FLW-0883] eco: cells added 0, removed 0, resized 0, moved 0, spares taken 19; nets rerouted 37, and the router changed the wires of 63 others

Spares used (group and index; the function of each is in the table of
the first build below, under the same gate names):

=========== ======================================= =========================================
gates       spares                                  distance from the cell they serve
=========== ======================================= =========================================
flops       19_01, 16_01 (``clk_ring``), 19_00      0 um (the flops themselves)
s1 to s5    19_02, 19_03, 19_07, 19_11, 19_04       0.4 to 1.2 um from 19_01
r1 to r5    16_02, 16_04, 16_05, 16_08, 16_15       0.4 to 1.6 um from 16_01
m1 to m4    19_06, 20_11, 20_02, 19_05              1.0 to 22.2 um from 19_00
h1, h2      16_03, 16_07                            8.2 and 8.6 um from ``u_fill.eco_hold_and``
=========== ======================================= =========================================

Sign-off of the variant (``signoff/txf_top_hold_off.toml``, inside clean-2's
``make signoff``)::

   SIGNOFF PASS txf_top-hold-off: 31 passed; not applicable: antenna, rebuilt, faults

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - frozen
     - PASS, 7 items, from the fill ECO's final database: ports, pins,
       outline, clock tree, placement and base layers (the same cells in
       the same places, fill included), 0 changes beyond the three renamed
       flops that ``except`` lists
   * - equiv
     - PASS against the synthesis of the patched RTL: 2,619 of 2,619
       registers' next states, 68 of 68 outputs, 2,590 registers' clocks
       and resets, 1,334 macro inputs
   * - rtl
     - PASS against the patched RTL: 2,645 of 2,663 registers proved, the
       other 18 (in ``u_weights_x``, as in every top) in 64 random runs of
       20,000 cycles with 0 differences; 2,612 registers' clocks and resets
   * - slack, clocks, electrical
     - PASS: setup +14.0 ps at SS, hold +7.0 ps at FF, port skew 33.2 ps
       (limit 47.2), worst data slew 295.5 ps (limit 320), clock slew
       44.4 ps at TT (limit 60) at the fill ECO's ``u_fill.hold_count_q[0]``,
       35 um from its leaf buffer, as on the fill ECO's top
   * - bench, coverage, gatesim, crossings
     - PASS (16 bench items, 24 gate-level items, 10 crossing items)
   * - mutants, DRC, goals
     - PASS: 30 of 30 mutants, control 17 of 20 (94, 98 and 102 survive,
       as on the fill ECO's top); DRC as every top (101 of 504 windows);
       ``cells_changed`` 6 against its bound of 6

Flat timing of this revision (``make hold-off-checks``): setup +14.0 ps in
func at SS, +421.6 ps in shift and capture, hold +6.4 ps at FF.
``scripts/scan_shift.sh`` passes through every chain of the edited
netlist (25 chains, and capture on each clock with the other domain's
reset low), ``scripts/four_state.sh`` passes in the patched tree, the
hand-off SDC check passes, and ``signoff run --release`` gave FAIL on rtl only (63 of 2,696 registers reported as differing, in the weights units; clean-2's make run of the same inputs proved them, see Open items).

``runs/eco_hold_off_top_clean2.png`` (``make picture LEVEL=txf_top
PICTURE_VARIANT=eco_hold_off PICTURE_BASE=eco_fill`` in clean-2's build)
draws the 37 rerouted nets; the picture's script compares cells by name,
so it marks the three renamed flops as added.

=============================== ======================== ========================
figure (clean-2)                fill ECO top             hold-off top
=============================== ======================== ========================
setup, func, SS                 +13.7 ps                 +14.0 ps
hold, FF                        +7.0 ps                  +7.0 ps
power, workload                 118.0 mW                 117.9 mW
wire length                     311,177 um               311,523 um
cells added, removed, resized   22, 0, 0                 0, 0, 0 (3 renamed)
spares used                     0                        3 flops, 16 gates
=============================== ======================== ========================

In the working build, the same edit on run eco-fill4's top (run
hold-off2) passed every check but ``rtl`` and the stale pending rows. Its
``rtl`` check failed on 63 of 2,696 registers, all in the weights units and
one front-end queue bit; an ``--only rtl`` run of the same inputs later
passed. Clean-2's ``--release`` run failed the same way; that run and the
check's opposite verdicts are in ``runs/release-1.1.rst`` (Release runs).

The first build
---------------

The sections below are run eco-hold-off, at commit 4ab6d9f on route-11's
fill ECO top.

The change
----------

Ring bit 3 turns the fill ECO's arbitration hold off: while it is 1, the
issue stage asks for no hold and ``fill_ready`` behaves as in the base
revision. Its reset value keeps the hold on. The interface's Register ring
section gives the ring's new length (100 bits), the four-bit write, the
staging guard that refuses a bit 3 following gates on, each reset case and
the cycle at which a change reaches the fill port. Three registers are
new: ``u_ring.u_segment.segment_hold_off`` and
``u_ring.u_segment.mode_request[3]`` on ``clk_ring``, and
``u_ring.u_core.mode[3]`` on ``clk``.

The edit
--------

The edit finds every net it reads by its logic, not by name: ``shift``,
``take`` and ``apply`` are the nets that the D logic of ``segment[2:0]``,
``mode_request[2:0]`` and ``mode[2:0]`` all read and whose Liberty
functions compute those signals. It checks that two ``clk_ring`` spare
flops, one ``clk`` spare flop and every gate lie within 40 um before it
changes anything, and each spare flop's D takes the true next value, as
the synthesised flops do (review H1). It took three spare flops and 16
spare gates from groups 16, 19 and 23, moved two existing pins and renamed
the three flops to the names that synthesis gives the new registers.

::

   [INFO FLW-0961] hold off: segment[3] reads segment[2] at _25272_/A (NAND2x1_ASAP7_75t_R)
   [INFO FLW-0966] hold off: spare_16_01 (SDFHx1_ASAP7_75t_L on clk_ring) D = u_ring.u_segment.eco_hold_off_d, QN = spare_16_01_QN
   [INFO FLW-0966] hold off: spare_19_01 (SDFHx1_ASAP7_75t_L on clk_ring) D = u_ring.u_segment.eco_staged3_d, QN = spare_19_01_QN
   [INFO FLW-0966] hold off: spare_16_00 (SDFHx1_ASAP7_75t_L on clk) D = u_ring.u_core.eco_mode3_d, QN = spare_16_00_QN
   [INFO FLW-0968] hold off: _25272_/A moved from _02158_ to spare_16_01_QN
   [INFO FLW-0968] hold off: u_fill.eco_hold_and/B moved from _00664_ to u_fill.eco_hold_allowed
   [INFO FLW-0972] hold off: 3 spare flops and 16 spare gates wired, 2 pins moved
   [INFO FLW-0866] eco: cells added 0, removed 0, resized 0, moved 0; 39 nets to reroute

.. list-table::
   :header-rows: 1
   :widths: 12 22 26 40

   * - gates
     - spare groups and index
     - cells
     - function
   * - s1, s3
     - 16_07, 16_06
     - INVx2
     - ``take`` and ``shift`` inverted
   * - s2
     - 16_03
     - NAND2x1
     - clear or take, from the ring reset and ``take``
   * - s4, s5
     - 16_11, 16_04
     - AO22x1, NOR2x1
     - next ``segment_hold_off``: ``segment[2]`` on shift, else kept
   * - r1
     - 19_03
     - NAND2x1
     - ``mode_request[0]`` true (inputs joined)
   * - r2, r3, r4
     - 19_04, 19_05, 19_08
     - NOR2x1, NOR2x1, AO21x1
     - staged bit 3 with the guard, kept between takes
   * - r5
     - 19_15
     - HB1xp67
     - hold on the staged bit's D (about +8 ps without it, estimated)
   * - m1, m3
     - 23_03, 23_02
     - NAND2x1
     - ``apply`` and the core reset inverted (inputs joined)
   * - m2, m4
     - 23_11, 16_05
     - AO22x1, NOR2x1
     - next ``mode[3]``: staged bit on apply, else kept, cleared by the core reset
   * - h1, h2
     - 16_02, 23_07
     - NAND2x1, INVx2
     - hold allowed only while gates on and hold off are both 0

Results
-------

The stage routed the 38 changed nets with 0 violations and counted no cell
added, removed, resized or moved:

::

   [INFO FLW-0869] eco: routed at 1386 s, 0 violations
   [INFO FLW-0883] eco: cells added 0, removed 0, resized 0, moved 0, spares taken 19; nets rerouted 38, and the router changed the wires of 110 others

``scripts/scan_shift.sh`` passes through every chain of the edited netlist
(25 chains, and capture on each clock with the other domain's reset low),
and ``scripts/four_state.sh`` passes in the patched tree. Sign-off of the
variant (``signoff/txf_top_hold_off.toml``):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - frozen
     - PASS, 7 items: ports, pins, outline, clock tree, placement and base
       layers (the same cells in the same places, fill included), each 0
       changes beyond the three renamed flops that ``except`` lists; sign-off
       counts each rename as one cell removed and one added
   * - equiv
     - PASS against the synthesis of the patched RTL: 2,619 of 2,619
       registers' next states, 68 of 68 outputs, every register's clock,
       edge and reset
   * - rtl
     - PASS against the patched RTL: 2,645 of 2,663 registers proved, the
       other 18 (in ``u_weights_x``, as in every top) in 64 random runs of
       20,000 cycles with 0 differences
   * - crossings
     - PASS: the new registers fall under the existing entries
   * - bench, coverage, gatesim
     - PASS (16 bench items; 24 gate-level items)
   * - slack, clocks, electrical
     - FAIL, as on the fill ECO's top: setup -15.7 ps on the base's
       ``y_pass_q`` path and six more, removal -0.10 ps at FF in shift and
       capture, the base top's clock slew, port skew and data slew
   * - mutants, DRC, goals
     - PASS: 30 of 30 mutants, control 17 of 20 (94, 98 and 102 survive,
       as on the fill ECO's top); DRC as every top (101 of 504 windows);
       ``cells_changed`` 6 against its bound of 6

``runs/eco_hold_off_top.png`` (``make picture LEVEL=txf_top
PICTURE_VARIANT=eco_hold_off PICTURE_BASE=eco_fill``) draws the 38 rerouted
nets over the part of the central column where they run. The picture's
script compares cells by name, so it marks the three renamed flops as
added; they are spares that kept their master and place.

=============================== ======================== ========================
figure                          fill ECO top (eco-fill2) hold-off top
=============================== ======================== ========================
setup, func, SS                 -15.5 ps                 -15.7 ps
removal, shift and capture, FF  -0.28 ps                 -0.10 ps
cells added, removed, resized   22, 0, 0                 0, 0, 0 (3 renamed)
spares used                     0                        3 flops, 16 gates
=============================== ======================== ========================

Not checked
-----------

The top under this change does not sign off, for the base top's misses
(``runs/route-11.rst``), so the change is proved equivalent and frozen but
not timed clean::

   SIGNOFF FAIL txf_top-hold-off (not signed off): 27 passed; failed: slack, clocks, electrical

The edit's 40 um reach for spares is its own figure. The
edit repeats the ring's next-state logic in its table of gate functions,
so a change to that RTL needs the table changed too. Flat timing of this
revision was not run, and no ``--release`` run was made.
