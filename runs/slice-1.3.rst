slice-1.3: the slice's hold cells removed at their causes
=========================================================

Working runs of 27 December in the slice's own build folder, each built
from synthesis to the final layout with ``make finish LEVEL=txf_slice
NUM_CORES=4``, then ``make views LEVEL=txf_slice ABSTRACT_SOURCE=6_final``,
``make hold-classes`` and ``signoff run signoff/txf_slice.toml -j 4``.
Run slice-1.3a is commit 70a7638. Run slice-1.3b is commit c76d5a5, which
adds one rule to the clock offsets stage (below), and is the slice's final
layout. The figures before the change are release 1.2's slice (clean-3,
the same layout as rel12-w).

Cause
-----

Release 1.2's final slice holds 1,295 hold delay cells: 1,003 on port
inputs, 69 on scan links and 223 internal. The slice's input budgets count
from the mean clock arrival of its registers (``-min 0``), and every input
lands on a stage-1 register clocked near that mean (10 ps before it at SS).
Sign-off takes the reference register's clock early and the capturing
register's clock late with no common path credited, which at 290 to 340 ps
of insertion delay costs about 30 ps at SS and 20 at FF. With the hold
uncertainty and the repair's 15 ps margin, each input needed 35 to 50 ps of
delay, four BUFx2 at FF. The tree stage's report of release 1.2::

   class          endpoints   below 0  worst slow  worst fast
   port_input           257       238       -74.0       -54.4
   internal             120        37        11.1       -15.3

Most of the internal class sat on the banks' inputs. The tree builder hung
the banks on delay chains that ended near the registers' mean, and a bank
holds each input 55 ps after its clock, so every pin that a stage-1
register writes needed a cell.

Fix
---

A stage of the tree (``flow/scripts/slice_clock_offsets.tcl``, run from
``post_cts.tcl`` when ``TXF_CLOCK_OFFSETS`` is set, ahead of the stitch in
clock order) changes the built tree, judged on the placement's wires at SS:

- The clock gates whose registers all take a port input (``clk_command``,
  ``clk_fill``) are fed from the net above their own, aiming at 35 ps
  before the mean and never past 40. The second stage's gate, whose
  registers copy the command registers, follows them. The four ungated
  input registers (``rst_q``, ``gates_on_q``, ``fill_valid_q``,
  ``valid_q[1]``) move to buffers of their own that climb the same way.
- The row-sum registers behind the ``clk_stage7`` gate get a delay stage of
  their own on each leaf, aiming at 30 ps after the mean. In slice-1.3a
  ``rsum_valid``'s register stayed on its ungated leaf, which the other
  moves had pushed to 42 ps after the mean at the tree stage and 41.3 ps
  at sign-off. In slice-1.3b such a leaf climbs once and the row-sum
  register comes back by a delay stage of its own, to 12 ps after the mean,
  while the leaf's other registers (``valid_q[2]`` to ``[6]``, a spare)
  move earlier with it.
- Each bank's clock pin gets a buffer beside it that climbs the tree to
  about 110 ps before the mean at SS. The delay chains left without a load
  are removed after the repair (destroyed earlier, they crashed the later
  ``repair_design``).

Hold repair also takes the platform's delay cells (``TXF_HOLD_CELLS``, as
the top does), so one HB4 cell covers what four BUFx2 did. The SDC
guarantees a 40 ps hold floor at the row-sum outputs in every mode and
limits the input slew to 320 ps (below).

The stage's report in slice-1.3b (``4_clock_offsets.rpt``, placement's
wires)::

   group                              kind    pins slow was      now      low     high fast was      now
   u_gate_command.u_icg               early     94    -10.3    -31.8    -33.5    -30.3     -7.5    -20.6
   u_gate_fill.u_icg                  early    136    -11.3    -26.8    -28.6    -25.1     -4.7    -14.2
   u_gate_stage2.u_icg                follow    58    -10.6    -32.1    -34.4    -30.0     -7.6    -20.7
   port_leaf_0                        early      3    +34.4    -29.3    -29.3    -29.2    +21.1    -29.0
   leaf_copy_3                        late       1    +34.5    +11.9    +11.9    +11.9    +21.1     +1.5
   clkbuf_3_3__f_clk_stage7           late      15    -11.9    +26.3    +26.2    +26.4     -8.8    +14.6
   bank_clock_3                       bank       1    +22.2   -106.7   -106.7   -106.7    +10.8    -69.7

Results
-------

Hold cells by class, ``4_hold_classes.rpt`` at the tree stage and ``make
hold-classes`` on the final layout:

================================ ============== ============== ==============
class, tree / final              release 1.2    slice-1.3a     slice-1.3b
================================ ============== ============== ==============
port inputs                      1,003 / 1,003  237 / 243      237 / 240
scan links                       58 / 69        51 / 62        58 / 68
internal                         205 / 223      97 / 125       96 / 127
row-sum outputs (unclassified)   0 / 0          1 / 1          0 / 6
all                              1,266 / 1,295  386 / 431      391 / 441
================================ ============== ============== ==============

Before the repair, slice-1.3b's tree stage had 258 port-input endpoints
under the margin, worst -32.0 ps at SS and -24.3 at FF (release 1.2: -74.0
and -54.4), and 85 internal ones, worst -6.1 at FF (-15.3). The clock
offsets stay inside the sign-off window and can't carry a port input past
the repair's margin at FF alone, so one delay cell stays on most inputs.
Most of the remaining internal cells bring endpoints that already met hold
up to that margin. The six row-sum cells of slice-1.3b are BUFx2 that the
global route's repair put against the 40 ps floor with its 15 ps margin.

Clock arrival against the mean arrival of the registers on the final
layout, in ps (``flow/scripts/slice_offsets_report.tcl`` on
``6_final.spef``, mode ``func``, one corner a session; groups as the stage
finds them, the four ungated input registers among the inputs):

========================= ========================== ==========================
group                     release 1.2, SS / TT / FF  slice-1.3b, SS / TT / FF
========================= ========================== ==========================
mean arrival              291.6 / 214.7 / 172.0      290.2 / 213.6 / 171.1
input registers (234)     -10.5 / -6.6 / -4.9        -25.9 / -17.3 / -13.3
input registers, earliest -13.6 / -8.5 / -7.5        -32.8 / -25.3 / -21.2
row-sum registers (73)    -9.9 / -7.6 / -6.4         +23.5 / +17.0 / +13.1
row-sum registers, latest +32.7 / +25.4 / +21.6      +25.2 / +18.1 / +13.9
banks (4)                 -0.6 / +1.5 / +2.7         -99.7 / -75.4 / -62.2
row-sum floor             79.3 / 51.3 / 34.4         123.8 / 85.1 / 60.1
========================= ========================== ==========================

The flow logs the stage's groups at SS and FF only (the flow's session
has no typical corner): the TT figures here come from the report script,
run by hand. In shift mode that script can't time the gated registers
(OpenSTA passes no edge through a gate whose scan enable is held at 1), so
shift figures come from sign-off alone.

Sign-off, ``build/signoff/slice_try`` (slice-1.3a) and
``build/signoff/slice_try2`` (slice-1.3b):

============================== ============= =================== ===================
figure                         release 1.2   slice-1.3a          slice-1.3b
============================== ============= =================== ===================
verdict                        SIGNOFF PASS  FAIL on record      FAIL on record
setup slack, SS                +185.5 ps     +105.8 ps           +156.5 ps
hold slack, worst corner       +11.6 ps      +11.9 ps (FF)       +9.4 ps (FF)
port skew, func, SS / TT / FF  25.6 ps (SS)  41.3 / 31.5 / 26.4  32.8 / 25.3 / 21.2
port skew, capture, SS         n/a           41.3 ps             34.1 ps
register skew                  73.6 ps       106.9 ps            103.6 ps
cell area                      1,911.5 um2   1,856.7 um2         1,858.0 um2
utilization, spares included   49.0%         48.2%               48.25%
wire length                    90,481 um     86,391 um           86,442 um
power, workload                21.53 mW      21.33 mW            21.33 mW
============================== ============= =================== ===================

::

   port_skew/func/SS/clk     0.032812 ns (at most 0.04715), s1_weight[13]$_DFF_P_/CLK at 0.2574, mean 0.2902; 0 of 315 port registers over
   port_skew/capture/SS/clk  0.034142 ns (at most 0.5), valid_q[2]$_SDFF_PN0_/CLK at 0.3243, mean 0.2902; 0 of 320 port registers over
   output_hold/func/FF       0.015849 ns (at least 0), g_channel[0].u_channel.rsum[15]$_DFF_P_/QN to rsum_data[15]
   fail setup_slack_ns: 0.15648, recorded as 0.10578 (within 0.0189)

In both runs every check passed but ``record``, whose figures had moved
(slice-1.3a's from release 1.2's, slice-1.3b's setup slack from
slice-1.3a's, which a run with ``--record`` had written). A run of
slice-1.3b's layout with ``--record`` (``build/signoff/slice_record2``)
wrote its figures into ``runs/signoff.csv``. The register skew grew by the
offsets, as intended. Slice-1.3a's worst setup path was ``rsum_data[4]``,
behind an HB4 of 110 ps that the tree stage's repair put against the floor.

Row-sum floor
-------------

The SDC sets ``-min -40`` on ``rsum_valid`` and ``rsum_data[*]`` in
``func``, ``capture`` and ``shift``, since a register drives them in every
mode. ``scan_out`` keeps ``-min 0``. Sign-off's output hold slack at the
row sums of slice-1.3b, plus the 40 ps set, gives the floor that the layout
delivers after OCV, beyond the 8 ps hold uncertainty:

======== ========== ========== ==========
mode     SS (ps)    TT (ps)    FF (ps)
======== ========== ========== ==========
func     114.3      77.9       55.8
capture  114.3      77.9       55.8
shift    114.3      77.9       55.8
======== ========== ========== ==========

The figure set is 40 ps, 15.8 ps under the least. The combine can count
40 ps, less its own margin, as its ``-min`` input delay on ``rsum_*`` in
the same modes.

Input slew in the views
-----------------------

The SDC sets ``set_max_transition 320`` on every input but the clock, the
Liberty limit of the port buffer (BUFx2) behind each pin. ``views_sdc.tcl``
records the limits that the SDC sets on ports and ``views_slew.tcl``
writes them onto the input pins of each corner's view. The written views
carry it on 240 input pins each::

   pin("cmd_valid") {
     direction : input;
     max_transition : 320.0000;

Given a limit for a port that no view has, ``views_slew.tcl`` stops with
an error (tried on a copy of release 1.2's fast view). On release 1.2's
closed top (at SS, on its own extraction) 630 slice input pins exceed the
top's repair target of 208 ps (65% of 320) and 74 exceed 320 ps, the worst
551 ps at ``u_slice2/fill_data[116]``.

The views' worst input hold constraint at FF is 104.0 ps (release 1.2:
96.7 ps), against a mean clock arrival of 171 ps inside the slice.

Outline
-------

At 48.25% the slice lies within one point of 48% and keeps its outline
(216 rows, 118.8 x 59.4 um). The same cells at exactly 48% would want a
6,899 um2 core, 216.5 rows at 2:1, and the row count must be a multiple of
eight: 208 rows (114.48 x 57.24 um) would put it at 52.0%.

Not checked
-----------

Flat timing of the hierarchy and the top were not run on these views. The
views are optimistic for setup by the port buffer's extra delay at a slow
input edge, up to about 30 ps at 320 ps. The rounding ECO was not run on
the new slice, so ``txf_slice-eco``'s figures in ``runs/signoff.csv`` are
still release 1.2's.
