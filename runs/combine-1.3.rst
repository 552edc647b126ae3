combine-1.3: the combine's chains in clock order, its hold cells and closing stage
==================================================================================

Runs of 27 December in a build folder of their
own, at four threads. Run comb-1 is the combine with ``TXF_SCAN_ORDER =
tree`` alone, built to the tree stage; it repeats run tree-p1 exactly
there (same hold report, same 2,091 cells), so tree-p1's global-route and
routed databases stand for its later stages. Run comb-2 is the combine
with every fix below, built from synthesis to the final layout and its
closing stage.

Cause of tree-p1's misses
-------------------------

**Setup on rsum_data[71].** The row sums enter at the north ends of the
west and east edges (146 pins on M4 each side), and their registers sit
beside the pins. At ``-min 0`` each row-sum register needs about 60 ps of
delay at FF. On ``rsum_data[67]`` (comb-2's tree stage, hold cells taken
out) the register's leaf is a loaded one behind the row gate, 29 ps (FF)
and 37 ps (SS) after the register that the input delay refers to, and the
5% OCV on both clock paths adds 19 and 32 ps: -48.2 ps at FF and
-54.7 ps at SS before the repair's 15 ps margin. The tree's hold repair
met that with four to six BUFx2 a bit, 1,717 port cells in all, nearly
all in the two north corners, which were already full. The legalization
after the repair moved cells up to 15.5 um (tree-p1, ``4_1_cts.log``),
and again up to 15.7 um after the global-route repair. The path of
``rsum_data[71]`` to ``g_channel[3].channel_sum[17]`` shows it: the pin
and the seven cells of the path lie within 17 um of the die's north-west
corner, but the port buffer ``input322`` stands 16 um from the pin and
the hold cells on either side of it within 10 um, so the chain runs out
and back.

===================== ========== ============ ========
``rsum_data[71]``, SS tree stage global route routed
===================== ========== ============ ========
data path, pin to D   233.6 ps   314.8 ps     327.3 ps
load of ``hold4604``  0.60 fF    9.49 fF      8.97 fF
setup slack           +69.5 ps   -28.6 ps     -40.1 ps
===================== ========== ============ ========

The repair timed each cell where it put it, before legalization, so it
saw 0.6 fF where the router later found 9 fF. The six cells were not
too many for hold: with the OCV, the bit needs about 65 ps at FF.

**Slew on 24 pins.** All 24 are loads of one net, ``net2364``: the
78-load select of the output buffer's read pointer
(``u_buffer.read_pointer[1]`` through the placement buffer ``place2369``,
a BUFx10). Global routing read no pin of the design over 271 ps, inside
the 15% margin of the 320 ps limit; routed, this net reached 328 ps.

Fix
---

In the flow (``flow/txf_combine/config.mk``):

- ``TXF_SCAN_ORDER = tree``, as the slice and the top.
- ``TXF_HOLD_CELLS``: the hold repair after the tree may use the
  platform's delay cells (HB1xp67 to HB4xp67), as the top's does. One
  HB4xp67 gives 42 to 74 ps at FF in 0.10 um2, where a BUFx2 gives 17 to
  27 ps in 0.07 um2 (loads of 1 to 8 fF), so a row-sum bit takes one or
  two cells instead of four to six, and the corners keep room for
  legalization.
- ``SETUP_SLACK_MARGIN = 20``: repair keeps 20 ps of setup where it can,
  for what legalization and routing still take.
- ``SLEW_MARGIN = 25`` (was 15): the read-pointer net routed 21% over
  the worst slew that global routing read.

In the constraints (``constraints/txf_combine.sdc``), ``set_max_transition
100`` on every input port but the clock. The views time each input with
the edge of the SDC's BUFx2, about 25 ps at SS, and give the top scalar
setup and hold values; a 100 ps edge slows the port buffer behind the pin
by about 22 ps at SS, and the library's limit there is 320 ps. Release
1.2's closed top, read at SS on its own extraction, delivers more than
100 ps at eight of the combine's 359 input pins besides the clock, all
controls:
``test_mode`` 345 ps, ``pass_gates_on`` 228, ``scan_en`` 184,
``scan_in[0]`` to ``[3]`` 153 to 178 and ``rst_n`` 126. Its data pins
stay at or under 97 ps (``pass_weight[11]``); 23 pins are over 80 and 156
over 60. The views carry the limit once their generator writes it.

The closing stage (``FINAL_txf_combine = eco_closure``, ``make
final-txf_combine``): the flow's repair once more on its own extraction of
the routed layout, with the top's margins (``ROUTED_REPAIR``: setup 10 ps,
hold 5 ps, slew and capacitance at their limits), and no edit script. On
comb-2's layout it found nothing to do (``6_eco.log``: no setup or hold
violations, no net repaired; 0 cells added, removed or resized), so the
final layout is the routed base's as it stands. The stage stays, since
the margins it holds are the ones the top's closing stage holds, and it
costs two minutes with its report.

Hold cells
----------

Tree stage (``4_hold_classes.rpt``), endpoints under the 15 ps margin
before the repair, and cells after it:

========== ================== ============= ================= ============= ============== =============
class      endpoints, tree-p1 worst SS / FF endpoints, comb-2 worst SS / FF cells, tree-p1 cells, comb-2
========== ================== ============= ================= ============= ============== =============
port input 383                -61.3 / -51.2 381               -61.5 / -51.6 1,717          587
scan link  84                 +4.9 / -19.8  88                +2.8 / -21.4  117            93
internal   213                -2.3 / -9.6   221               -2.2 / -10.3  257            219
total      680                              690                             2,091          899
========== ================== ============= ================= ============= ============== =============

In release 1.2's placement order the scan links had 1,551 cells at the tree stage.

Final layout (``make hold-classes``, the flow's extraction, every delay
cell whatever stage placed it):

========== =========== ====== ======================
class      release 1.2 comb-2 comb-2 masters
========== =========== ====== ======================
port input 1,636       567    562 HB4xp67, 5 buffers
scan link  1,612       121    93 HB4xp67, 28 BUFx2
internal   211         235    219 HB4xp67, 16 BUFx2
total      3,459       923    target at most 1,000
========== =========== ====== ======================

Port-input cells by port group, each cell counted by the ports that start
its paths (a scratch query of ``get_fanin`` on each cell's input), with
the worst hold slack of the group before the repair at comb-2's tree
stage (hold cells taken out, placement wires):

========================= ========= =============== =========== ================== =============
group                     endpoints before, SS / FF release 1.2 comb-2, tree stage comb-2, final
========================= ========= =============== =========== ================== =============
``rsum_*``, slice 0       72        -58.1 / -49.9   380         123                123
``rsum_*``, slice 1       72        -46.4 / -37.4   253         96                 85
``rsum_*``, slice 2       72        -59.0 / -50.2   408         141                132
``rsum_*``, slice 3       72        -48.1 / -38.7   282         101                101
``rsum_valid``            6         +27.5 / +1.3    1           1                  1
``pass_*``, ``res_ready`` 60        -47.4 / -49.0   295         117                117
``scan_en``               27        -13.7 / -19.6   1           2                  2
``rst_n``                 1         -38.6 / -44.4   5           2                  2
``scan_in``               4         -20.1 / -21.4   11          4                  4
total                                               1,636       587                567
========================= ========= =============== =========== ================== =============

Slices 0 and 2 enter on the west edge, 1 and 3 on the east; the west's
row-sum registers need about 12 ps more at FF. ``test_mode`` starts no hold
path in the flow's mode.

Results
-------

================================== ==================== =====================
figure                             tree-p1              comb-2 (eco_closure)
================================== ==================== =====================
setup, SS, flow's extraction       -40.1 ps             +15.4 ps
setup, global route                -28.6 ps             +2.2 ps
hold, worst, flow's extraction     +11.7 ps             +12.6 ps
slew, worst at SS                  328 ps, 24 pins over 263 ps, none over
max displacement after hold repair 15.5 um              5.9 um
overflow at global route           0                    0
utilization, spares included       54.6% (4,179 um2)    53.9% (4,123 um2)
hold cells, final                  not counted          923
time, synthesis to final report    other thread count   44.4 min at 4 threads
closing stage and views            none                 2.2 min and 0.9 min
================================== ==================== =====================

Release 1.2's combine (route-12, clean-3): 55.8% with spares, setup
+6.4 ps and hold +10.2 ps at sign-off, 3,459 hold cells.

Outline
-------

The final layout fills 53.9% of its 87.48 um square core with spares in
(53.6% without; ``make floorplan-check`` on the final database). The
square outline for 54% on the row and site grid is 324 rows of 0.27 um by
1,620 sites (4,124.8 um2 / 0.54 = 7,639 um2, a side of 87.40 um, rounded
up to the next row), inside the 0.54 um margin: 88.56 um, the outline it
has. 323 rows would give 54.2%. The combine keeps its outline, and
nothing was rebuilt for it.

Sign-off and own checks
-----------------------

``signoff run signoff/txf_combine.toml -j 4 --out
build/signoff/combine_try`` on the ``eco_closure`` layout: 26 checks pass,
and ``record`` fails on three figures that the change moved, against
release 1.2's row in ``runs/signoff.csv``::

   fail cell_area_um2: 4089.7, recorded as 4239.6 (within 84.8)
   fail power_mw: 15.073, recorded as 15.464 (within 0.309)
   fail wire_length_um: 1.4915e+05, recorded as 1.4458e+05 (within 2.89e+03)
   SIGNOFF FAIL txf_combine (not signed off): 26 passed; failed: record

The same run with ``--record`` then wrote comb-2's figures into
``runs/signoff.csv`` and read ``SIGNOFF PASS txf_combine: 26 passed``.
Its figures:

================================ ========================================================
figure                           comb-2, sign-off
================================ ========================================================
setup, worst (func, SS)          +15.0 ps, ``rsum_valid[0]`` to the row gate's enable
hold, worst (func, FF)           +12.6 ps, ``row_blend[5]`` to a scan input
data slew                        none over; inputs at most 42 ps against 100 at SS
clock skew / port skew, SS       37.9 ps / 11.1 ps (limit 47.2)
clock slew at TT                 23.5 ps
cell area, utilization           4,089.7 um2, 53.9%
power, workload                  15.07 mW (release 1.2: 15.46 mW)
static IR drop                   0.22%
================================ ========================================================

``make floorplan-check`` on the final database passes (53.9% with
spares), and ``scripts/scan_shift.sh txf_combine`` passes on its netlist
(four chains of 750 and 751 flops). The combine's views were written from
the ``eco_closure`` layout; they carry no ``max_transition`` yet, since
their generator does not write it.

Not done here: the top was not built against these views, and flat timing
was not run. The top reads the combine's views from the ``base`` variant
(its ``config.mk`` and sign-off files), which this change no longer
writes at ``6_final``.
