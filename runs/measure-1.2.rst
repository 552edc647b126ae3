measure-1: hold endpoints and boundary minima of release 1.2
============================================================

Release 1.2 holds 9,771 hold delay cells on its final layouts. Before any
of them is removed at its cause, run measure-1 lists what the hold repair
faced on each level and what the hierarchy really guarantees at each
partition pin. It reads release 1.2's layouts in the working build (run
rel12-w, the same layouts as clean-3): the tree-stage databases of the
base variants, the final layouts (the top's variant ``eco_closure``) and
sign-off's extractions of them. Nothing was built again. The scripts are
those of commits 48e4438 (hold classes), f1720d8 (hold endpoints) and
785dc32 (flat timing).

========================== ================================ ====================================== ========================
part                       command                          databases                              corners and modes
========================== ================================ ====================================== ========================
hold endpoints             ``make hold-endpoints``          ``4_cts.odb`` of each level, base,     SS, TT, FF; flow, func,
before repair              (``scripts/hold_endpoints.sh``)  less its ``hold*`` cells, placement    capture, shift
                                                            wires; the top with the partitions'
                                                            base views
hold classes, tree stage   the same sessions, mode flow     ``4_cts.odb`` as built                 SS, TT, FF; flow
hold classes, final        ``make hold-classes``            ``6_final.odb`` with ``6_final.spef``  SS, FF; flow
flat boundary timing       ``make flat-timing``             sign-off's ``final.v`` and             SS, TT, FF; func, shift,
                           (``scripts/flat_timing.sh``)     ``SS/TT/FF.spef`` of the three levels  capture
========================== ================================ ====================================== ========================

The session before repair reads the flow's own SDC twice, as the tree
stage does (clocks, then port budgets against the built tree's mean
arrival), and takes out every cell named ``hold*``: 1,266 ``BUFx2`` in the
slice, 3,366 ``BUFx2`` in the combine, and 1,023 ``HB4xp67`` and 8
``BUFx2`` at the top. It stops unless the instance count falls by exactly
that many and every clock net stays. The same command also ran the tree
stage's setup repair, whose resized cells and buffers stay, so the
endpoints are those of the tree after setup repair. An endpoint is listed
when its slack is under the repair's margin of 15 ps at any corner, and
each hold cell goes to the worst listed endpoint that it reaches, as the
tree stage's own report does.

Hold endpoints before repair
----------------------------

Mode flow (func with ``scan_en`` free, which the repair ran). Each corner
gives the endpoints under 15 ps, those below zero and the worst slack in
ps; the cells are the tree stage's repair cells on them.

=========== ============ ========= ====== =================== =================== ===================
level       class        endpoints cells  SS                  TT                  FF
=========== ============ ========= ====== =================== =================== ===================
txf_slice   port input   257       1,003  250 / 238 / -73.1   253 / 238 / -59.7   257 / 238 / -53.9
txf_slice   scan link    54        56     1 / 0 / +9.6        4 / 0 / +6.4        54 / 4 / -2.0
txf_slice   internal     118       201    2 / 0 / +11.2       38 / 15 / -4.7      118 / 37 / -15.3
txf_combine port input   384       1,636  358 / 357 / -58.5   359 / 357 / -52.5   384 / 357 / -49.6
txf_combine scan link    1,052     1,504  218 / 120 / -27.3   594 / 170 / -27.9   1,052 / 294 / -31.6
txf_combine internal     222       166    7 / 1 / -2.6        42 / 3 / -6.5       222 / 23 / -9.5
txf_top     port input   319       446    253 / 201 / -75.7   288 / 233 / -65.8   319 / 259 / -60.1
txf_top     scan link    96        89     20 / 6 / -22.4      42 / 15 / -28.1     96 / 27 / -29.3
txf_top     internal     466       490    124 / 43 / -22.3    300 / 66 / -33.8    466 / 224 / -39.7
txf_top     boundary     0         0      worst +133.4        worst +87.9         worst +60.1
=========== ============ ========= ====== =================== =================== ===================

Six cells of the slice, 60 of the combine and six of the top reach no
listed endpoint. No output port of a partition is under the margin. The
top's worst partition pin is ``u_combine/rsum_data[9]`` from
``u_slice0``, classed boundary, so no top cell serves a partition pin
today. In func and capture the other classes are unchanged and fewer
port inputs are listed, since those modes fix ``scan_en`` and
``test_mode`` (the slice lists 238 and 244, the combine 355 in both, the
top 316 and 321). In shift only the test pins and the
chains remain: 10 port inputs (23 cells) and 16 scan links in the slice,
62 port inputs, 122 scan links and 186 internal endpoints in the
combine, 5 and 21 at the top.

Hold cells by class
-------------------

The tree stage's cells counted three ways: on the endpoints they served
before the repair (above), from their paths as they stand at the tree
stage, and on the final layout with the global route's and closing
stage's cells, each from its paths as it ends up (``make hold-classes``).

============ ====================== ====================== ======================
level        before repair          tree stage, now        final layout
============ ====================== ====================== ======================
txf_slice    1,003 / 56 / 201       1,003 / 59 / 204       1,003 / 69 / 223
txf_combine  1,636 / 1,504 / 166    1,636 / 1,544 / 186    1,636 / 1,612 / 211
txf_top      446 / 89 / 490         384 / 90 / 557         310 / 119 / 703
============ ====================== ====================== ======================

Port input, scan link and internal, in that order. The boundary class
holds no cell at any level or stage.

Ports with the most cells (mode flow, all bits, worst slack before repair
at SS / TT / FF in ps):

============ ================ ========= ===== ==========================
level        port             endpoints cells worst slack
============ ================ ========= ===== ==========================
txf_slice    ``fill_data``    128       552   -31.5 / -30.2 / -30.7
txf_slice    ``cmd_weight``   48        192   -34.0 / -29.1 / -28.2
txf_slice    ``cmd_addr``     32        128   -33.9 / -29.1 / -28.2
txf_slice    ``cmd_tap_bank`` 8         32    -33.8 / -28.9 / -28.1
txf_slice    ``fill_slot``    8         32    -30.3 / -28.5 / -28.8
txf_slice    ``rst_n``        1         7     -73.1 / -59.7 / -53.9
txf_combine  ``rsum_data``    288       1,323 -58.5 / -52.5 / -49.6
txf_combine  ``pass_weight``  48        236   -46.7 / -48.0 / -48.4
txf_combine  ``pass_blend``   8         41    -44.2 / -45.5 / -47.3
txf_top      ``fill_data``    128       231   -75.7 / -65.8 / -60.1
txf_top      ``req_slots1``   91        92    -49.1 / -55.2 / -58.2
txf_top      ``req_slots0``   59        75    -42.8 / -50.5 / -54.6
============ ================ ========= ===== ==========================

Every table of endpoints is generated per level and mode
(``LEVEL_MODE_endpoints.txt``), with the summaries
(``summary_LEVEL.txt``), in the command's output folder.

Boundary timing of the flat hierarchy
-------------------------------------

The flat session reads both partitions' netlists and each copy's
extraction under its path, with the top's SDC and 5% OCV. Reconvergence
pessimism removal is set on (``sta::set_crpr_enabled 1``; mode
``same_pin``, OpenSTA's default), and the credit that each path gets is
derived from its required time and checked against the report of the
worst boundary path (6.91 ps at FF, 9.55 at TT, 14.15 at SS, the same
both ways). Every check passes::

   mode     corner  setup ps  setup TNS   hold ps   hold TNS unconstrained  unannotated  seconds
   func     slow        13.9        0.0      32.3        0.0            25            0       51
   func     typical    128.8        0.0      18.5        0.0            25            0       51
   func     fast       195.6        0.0       5.5        0.0            25            0       53
   capture  fast       647.4        0.0       5.5        0.0             0            0       50
   flat timing: PASS

For each input pin of a partition that a hold path crosses, the boundary
report takes the earliest data arrival at its first cells inside (launch
clock early), subtracts the capture partition's mean late clock arrival at
its registers, and adds the smallest credit of the pin's paths. That is
the minimum the driving side guarantees at the pin, the figure the pin
could count as a ``-min`` input delay. The lowest figure over all bits
and the four slice copies, in func (capture is the same; shift has the
same figures on these pins), in ps:

==================== ================== ====== ====== ====== ================
class                port group         FF     TT     SS     credit FF/TT/SS
==================== ================== ====== ====== ====== ================
top to slice         ``cmd_addr``       12.9   35.4   61.3   6.9 / 9.5 / 14.2
top to slice         ``cmd_read``       12.1   34.1   72.4   0
top to slice         ``cmd_weight``     51.1   82.5   138.3  6.9 / 9.5 / 14.2
top to slice         ``cmd_tap_bank``   45.6   78.2   138.2  6.9 / 9.5 / 14.2
top to slice         ``cmd_valid``      97.9   141.2  220.1  0
top to slice         ``cmd_format``     69.6   109.7  184.0  6.9 / 9.5 / 14.2
top to slice         ``cmd_carry``      82.8   126.1  205.0  6.9 / 9.5 / 14.2
top to slice         ``cmd_gates_on``   53.9   89.3   153.2  0
top to slice         ``fill_data``      26.8   50.1   90.1   6.9 / 9.5 / 14.2
top to slice         ``fill_slot``      49.1   80.1   136.9  6.9 / 9.5 / 14.2
top to slice         ``fill_valid``     16.0   37.9   76.6   0
top to slice         ``rst_n`` (func)   76.3   117.2  189.7  0
top to combine       ``pass_weight``    14.4   28.3   52.1   9.6 / 12.8 / 18.4
top to combine       ``pass_blend``     19.8   38.1   68.3   9.6 / 12.8 / 18.4
top to combine       ``pass_last``      18.1   35.5   66.1   9.6 / 12.8 / 18.4
top to combine       ``pass_level``     19.5   36.0   64.5   9.6 / 12.8 / 18.4
top to combine       ``pass_gates_on``  66.1   93.8   143.1  0
top to combine       ``rst_n`` (func)   101.9  148.5  226.4  0
slice to combine     ``rsum_data``      -2.8   -0.1   1.3    6.9 / 9.5 / 14.2
slice to combine     ``rsum_valid``     38.5   51.4   71.9   6.9 / 9.5 / 14.2
pin to combine       ``res_ready``      32.5   37.6   48.0   0
pin to slice         ``scan_in`` (test) -18.1  -6.2   16.7   0
pin to combine       ``scan_in`` (test) 8.3    15.5   28.9   0
==================== ================== ====== ====== ====== ================

The highest figures of each group are in the summary (for example
``fill_data`` up to 216.7 ps at FF, ``rsum_data`` up to 43.1). Every pin's
worst hold slack, arrival, capture mean, credit and launch register is in
``MODE_CORNER/boundary.txt`` of the flat run's folder. Only one of 936
slice pins has a delay cell of the top on its worst path. A credit of 0
means that some path of the pin got no credit at all (below).

What the figures imply
----------------------

FF binds every group. The credit is small, because the partitions'
clock pins part from the top's registers at the root. A launch behind
one of the top's gates shares with the slice only the clock input and
``clkbuf_0_clk`` (40.9 ps early and 47.8 ps late at FF, so 6.9 ps is
given back), and the combine a little more (9.6 ps). A launch on the
top's ungated register tree, which leaves the clock input through its
own chain of delay buffers (``delaybuf_45_clk`` onwards), shares nothing
and gets no credit. The two groups with a credit of 0 that were read in
full at FF are of this kind (``cmd_valid`` from ``u_issue.cmd_valid``,
``pass_gates_on`` from ``u_issue.partition_gates_on``), ``res_ready``
comes from a pin, and the other such groups were not read. Against this,
a top register's clock to output is 30.6 to 48.3 ps on the paths read.

The row sums have no real minimum. ``rsum_data`` reaches -2.8 ps at FF
and 1.3 ps at SS, against 1,323 combine cells at -49.6 ps before repair,
so they keep ``-min 0`` and their hold must be bought by clocking (the
slice's row-sum registers later, within the port-skew window) or stay in
cells. The top's commands to the combine (``pass_*``) show 14.4 to
19.8 ps at FF, a third of the 47 to 48 ps they miss before repair.

The slice's inputs divide in two. ``cmd_weight``, ``cmd_tap_bank``,
``cmd_format``, ``cmd_carry``, ``cmd_valid``, ``cmd_gates_on`` and
``fill_slot`` show 45 to 98 ps at FF, over the 26 to 40 ps they miss
before repair plus the repair's 15 ps margin. ``cmd_addr``, ``cmd_read``
and ``fill_valid`` show only 12 to 16 ps at FF against 27 to 37 ps
missed, and ``fill_data`` 26.8 ps at its lowest bit against 30.7.
``rst_n`` counts only in func, and ``scan_in``, ``scan_en`` and
``res_ready`` are driven by pins and stay at ``-min 0``.

Bit by bit, each pin's own figure at FF (the lowest of the four slice
copies) was set against the worst FF slack before repair of the
endpoints that its port starts. This join was made by hand from the two
generated tables and is not a script. Leaving out ``rst_n``, which stays
at ``-min 0`` in the test modes, the figure covers the miss with the
15 ps margin on 771 of the slice's 1,003 port-input cells (``fill_data``
484 of 552, ``cmd_weight`` 192 of 192, ``cmd_addr`` 8 of 128) and on 24
of the combine's 1,636 (``rsum_data`` 14, ``pass_weight`` 5,
``pass_gates_on`` 5). At TT and SS the slice is covered on more pins
still, so FF sets the figure.

Delay cells in the partitions
-----------------------------

The partitions' repair places ``BUFx2`` only, since the flow's
``DONT_USE`` pattern ``*xp*`` bars the platform's delay cells and only
the top frees them (``TXF_HOLD_CELLS``). Two extra sessions of this run
repeated the hold repair alone on the tree stage less its cells
(``repair_timing -hold -hold_margin 15`` at SS and FF, nothing barred,
the setup repair and margins of the flow left out), and the repair chose
``HB4xp67`` almost throughout:

============ ================================ ================================
level        flow's repair (``BUFx2``)        hold repair with delay cells
============ ================================ ================================
txf_slice    1,266 cells, 92.3 um2            429 cells, 43.8 um2
             (1,003 / 56 / 201)               (251 / 52 / 126)
txf_combine  3,366 cells, 245.4 um2           1,752 cells, 178.8 um2
             (1,636 / 1,504 / 166)            (573 / 1,049 / 130)
============ ================================ ================================

Both end with every endpoint at or over 15 ps. Their setup, slew and
power were not checked.

Failed and unchecked
--------------------

Two earlier sessions stopped on faults of the new scripts, since fixed:
the first endpoint session checked every cell for a Liberty view and
stopped on the tap cells, and the first flat session stopped on a
startpoint that was a port. A flat run was also spoiled by editing its
shell script while it ran, and was run again whole. Each new check was
seen to fail on a bad input: ``scripts/hold_endpoints.sh`` on a missing
database (``FAIL, missing: .../missing/4_cts.odb``), the endpoint session
on a top without the slice's typical view (``STA-1112``, exit 1), and
``scripts/flat_timing.sh --corners typical`` both with the typical
libraries missing (``sta exited with 1``, ``flat timing: FAIL``) and with
the combine's typical extraction missing (``not run, missing``). The flat
figures rest on the banks' typical view, derated 10%. The before-repair
slack is on placement wires and the boundary minima on routed ones, so a
comparison of the two is an estimate. The final layouts' hold classes
were taken at SS and FF only, as the repair timed them.
