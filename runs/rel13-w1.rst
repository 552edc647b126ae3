rel13-w1: the levels of release 1.3 together in the working build
=================================================================

Release 1.3 removes the hold delay cells at their causes. The slice
clocks its input registers early, its row-sum registers late and its banks
well ahead of their writers (run slice-1.3b), the combine stitches its
chains in clock order and closes on its routed database (run comb-2), the
top hangs its clock gates and partition pins on one delay trunk (run
trunk-4), and every level repairs hold with the platform's delay cells.
Run rel13-w1 puts them together in the working build: the slice and the
combine are the layouts of slice-1.3b and comb-2 (the sources of those
levels are unchanged since, but for comments), the combine's views were
written again to carry its input slew limit, and the top, the rounding
slice and the top's closing stages were built there at the Makefile's
thread counts. The top's closing stage was then split in two and built
again, and the fill ECO followed on the new base; the metal-only revision
was started last.

Hold cells by class
-------------------

Release 1.2 is run clean-3 (the same layouts as rel12-w). The tree stage
counts come from ``4_hold_classes.rpt``, the final ones from ``make
hold-classes`` on the final layout; row-sum output cells of the slice are
the report's unclassified class.

============================ ========================== ========================
level, class                 release 1.2: tree / final  rel13-w1: tree / final
============================ ========================== ========================
slice, port inputs           1,003 / 1,003              237 / 240
slice, scan links            58 / 69                    58 / 68
slice, internal              205 / 223                  96 / 127
slice, row-sum outputs       0 / 0                      0 / 6
slice, all (each of four)    1,266 / 1,295              391 / 441
combine, port inputs         1,636 / 1,636              587 / 567
combine, scan links          1,544 / 1,612              93 / 121
combine, internal            186 / 211                  219 / 235
combine, all                 3,366 / 3,459              899 / 923
top, port inputs             446 / 310                  494 / 466
top, scan links              93 / 119                   63 / 77
top, boundary                counted as internal        0 / 0
top, internal                492 / 703                  183 / 425
top, closing repeater        0 / 0                      0 / 1
top, all                     1,031 / 1,132              740 / 969
die (four slices, combine,   9,771                      3,656
top), final
============================ ========================== ========================

The top's final figures are those of its two closing stages (below); the
closing edit's repeater at ``u_combine/test_mode`` is a BUFx4 and counts
apart. Worst hold slack before the tree stage's repair, SS / FF: slice
port inputs -32.0 / -24.3 ps (release 1.2: -74.0 / -54.4), top port
inputs -71.3 / -67.9 ps, top internal -18.1 / -29.9 ps (release 1.2:
-22.1 / -39.2).

The top's tree stage kept the internal class near trunk-4's (183 cells
against 149 on release 1.2's partitions), but its global route added 238
hold buffers, 214 of them internal and all of them BUFx2: the flow's
global-route stage sets the platform's dont-use list again just before
its repair, so the delay cells that the tree stage frees are barred
there. The internal target (150) and the top's total (700) are missed.
The die's total meets its target of 3,700, by 44 cells.

Clocks, power and outlines
--------------------------

================================== ==================== ====================
figure                             release 1.2          rel13-w1
================================== ==================== ====================
slice input registers, mean        -10.5 / -4.9 ps      -25.9 / -13.3 ps
against the mean, SS / FF
slice row-sum registers            -9.9 / -6.4 ps       +23.5 / +13.1 ps
slice banks                        -0.6 / +2.7 ps       -99.7 / -62.2 ps
slice port skew / register skew    25.6 / 73.6 ps       34.1 / 103.6 ps
top port skew / register skew      25.6 / 63.3 ps       32.1 / 105.0 ps
top mean clock arrival, SS         488.8 ps             508.6 ps
top clock slew at TT               45.2 ps              31.9 ps
power, whole / top's own / clock   117.76 / 16.17 /     115.95 / 15.56 /
                                   5.69 mW              5.21 mW
power, slice / combine             21.53 / 15.46 mW     21.33 / 15.07 mW
utilization with spares, slice /   49.0 / 55.8 /        48.3 / 53.9 /
combine / top rows                 85.9%                85.8%
global-route overflow, top         0                    0
static IR drop, top                0.71%                0.71%
================================== ==================== ====================

The slice at 48.3% and the combine at 53.9% are each within one point of
their figures (48% and 54%), so both keep their outlines: the slice's next
outline on the grid (208 rows) would put it at 52.0%, and the combine's
(323 rows) at 54.2%. The top's outline follows from theirs and is
unchanged (47,707.5 um2). The top's register skew rose from 63.3 to
105.0 ps; flat timing shows why at FF, where the east slices' registers
sit about 30 ps before the west slices' (their trunk branch is balanced
at SS only), and the decode gate's tree, mostly wire, runs late.

Sign-off
--------

In the working build with ``--record`` where the figures moved: the slice
(SIGNOFF PASS, 29 checks), the combine (28), and the rounding slice built
again on the new slice (29; setup +155.7 ps, hold +9.5 ps, 442 hold
cells).

The top's first closing stage, the edit and the repair in one session as
in release 1.2, gave SIGNOFF FAIL with 27 checks passed::

   fail hold/func/FF: -0.014525 ns (at least 0), req_size_x1[4] to u_front.third_q[121]$_DFFE_PP_/D; 1 of 6528 endpoints miss
   fail slew/func/SS: 1 pins over; worst u_combine/test_mode 0.1874 ns (at most 0.1)

Both misses came from the closing stage:

- The closing edit upsized the port buffer ``input310`` for a slew of
  309 ps that the base's extraction read at ``_24072_/A1``, and the repair
  in the same session timed the base's wires. Routed again, the buffer's
  net lost its detour (26.7 ps of slew in sign-off) and the path lost
  20 ps of hold. The closing stage is now two (commits 5df4bfa and
  acd90d7): the edit alone (``eco_closure_edit``), then the repair on that
  layout's own extraction (``eco_closure``). With a new net from the edit,
  the repair in the edit's own session also stopped on FLW-0890, since no
  guides could be loaded.
- The combine's views now limit its input slew to 100 ps, and the test_mode
  net, held untouchable through the flow, reached 187 ps at its pin. The
  closing edit now puts a repeater beside each partition pin over its
  view's limit. It had also read the design's tightest limit (100 ps) as
  the cells' and flagged 986 buffers (FLW-0943, commit 2e5f22e).

The two stages ran on the same base layout. The edit upsized the same
two buffers and put ``eco_delay1`` beside ``u_combine/test_mode``::

   [INFO FLW-0952] closure: eco_delay1 beside u_combine/test_mode (slew 187.53 ps, limit 100.00)

The repair on the edit's extraction read +13.5 / +3.4 ps and added two
hold buffers (+6.0 ps). The top then gave SIGNOFF PASS with 29 checks
(``--record``): setup +14.2 ps at SS, hold +8.0 ps at FF, slew and every
mode's hold met, DRC, LVS, IR (0.71%), clocks, equivalence and rtl
passed, 115.95 mW.

The fill ECO on that top (``eco_fill_edit``, then the repair stage) read
+14.1 ps of setup and +6.1 ps of hold on the edit's own extraction, so
the repair changed nothing and skipped detailed routing::

   [INFO FLW-0867] eco: repair changed no cell
   [INFO FLW-0857] eco: no net to reroute, so detailed routing is skipped

Flat timing and boundary minima
-------------------------------

``scripts/flat_timing.sh`` on the hierarchy with the first top failed
hold at TT and FF on the same port path (-6.6 and -14.5 ps). With the
final top it passes in every mode at SS, TT and FF: setup +14.2 ps in
``func`` at SS, hold +22.7, +21.7 and +8.0 ps at SS, TT and FF. The least
arrival that the hierarchy guarantees at each group of partition pins,
after OCV and with only the shared clock path credited (``func``, FF;
``shift`` and ``capture`` alike):

============================== ========== =================================================
group                          least (ps) release 1.2 (measure-1)
============================== ========== =================================================
top to slice, ``cmd_*``        31.1       12.1 (``cmd_read``) to 97.9 (``cmd_valid``)
top to slice, ``fill_*``       46.1       16.0 (``fill_valid``) to 49.1 (``fill_slot``)
top to combine, ``pass_*``     37.7       14.4 (``pass_weight``) to 66.1 (``pass_gates_on``)
slice to combine, ``rsum_*``   -9.0       -2.8
============================== ========== =================================================

The slices' early input registers lift every top-to-slice figure. The row
sums still have no minimum at the combine, although the slice guarantees
55.8 ps after its own mean at FF: the east slices are clocked about 30 ps
before the combine at FF. So no ``-min`` credit is set in this run.

Trial grt-x1 repeated the top's global route in a scratch build from the
same tree stage, with the delay cells freed for its repair
(``flow/scripts/top_global_route.tcl`` wraps the flow's repair helper,
commit 2512fd7), at four threads. Its repair placed 120 hold cells,
all HB4xp67 but 11 BUFx2, in place of 238 (224 of them BUFx2), with the
same setup after repair (-14.7 ps on ``res_ready`` at SS, as in
rel13-w1) and no overflow; the top then held 848 hold cells after global
route against rel13-w1's 966. rel13-w1's top was built before that change.

A scratch trial on the slice (not committed) gave its inputs release 1.2's
minima less 10 ps as ``-min`` delays in every mode, on top of the clock
offsets: 370 hold cells in place of 441 (port inputs 172).

Not run or open
---------------

- The fill ECO top's first sign-off failed size, equiv and gatesim only,
  on its synthesis netlist (``eco_fill/1_2_yosys.v``), which had been
  removed by hand in the working build with a stale fill build; the other
  27 checks passed (setup +14.1 ps, hold +7.8 ps, 115.98 mW). The
  metal-only edit took 19 spares, with no cell added, removed, resized or
  moved, and routed with 0 violations. With the netlist written again,
  the fill ECO top gave SIGNOFF PASS (30 checks, ``--record``). The
  metal-only top's sign-off, run again in the next session with
  ``--record``, gave SIGNOFF PASS with 30 checks: setup +14.6 ps, hold
  +8.1 ps, 115.85 mW, 2,959.4 um2 of the top's own cells.
- Scan shift passed on the slice, the combine, the top, the rounding
  slice and the fill ECO top, and the four-state simulation on the base
  and the ECO sources. The ECO revision's flat timing passes at SS, TT
  and FF (setup +14.1 ps in ``func`` at SS, hold +7.8 ps at FF), and its
  top holds 971 hold cells. The metal-only revision's own checks were not
  run.
- The internal class and the total at the top miss their targets. The
  global route's repair with the delay cells freed (trial grt-x1, in the
  code since commit 2512fd7, not in this top), the east slices' branch
  balanced at FF, and the top's input registers clocked early are the next
  attempts.
- ``-min`` credits at partition inputs wait for a measurement of the final
  hierarchy.
- ``make handoff`` was not run on these layouts.
