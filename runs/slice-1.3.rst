slice-1.3: the slice's hold cells removed at their causes
=========================================================

Working run of 27 December in the slice's own build folder, at commit
70a7638 (the clock offsets stage in the form of the commit before it,
b801ba8, rewritten without a change of result, as a scratch session of
the same tree stage showed), built from synthesis to the final layout
with ``make finish LEVEL=txf_slice NUM_CORES=4``, then ``make views
LEVEL=txf_slice ABSTRACT_SOURCE=6_final``, ``make hold-classes`` and
``signoff run signoff/txf_slice.toml -j 4``. The figures before the change
are release 1.2's slice (clean-3, the same layout as rel12-w).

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
  their own on each leaf, aiming at 30 ps after the mean. ``rsum_valid``'s
  register stays on its ungated leaf, which was already late.
- Each bank's clock pin gets a buffer beside it that climbs the tree to
  about 110 ps before the mean at SS. The delay chains left without a load
  are removed after the repair (destroyed earlier, they crashed the later
  ``repair_design``).

Hold repair also takes the platform's delay cells (``TXF_HOLD_CELLS``, as
the top does), which one HB4 cell then covers where four BUFx2 were needed.
The SDC guarantees a 40 ps hold floor at the row-sum outputs in every mode
and limits the input slew to 320 ps (below).

The stage's report (``4_clock_offsets.rpt``, placement's wires)::

   group                              kind    pins slow was      now      low     high fast was      now
   u_gate_command.u_icg               early     94    -10.3    -32.1    -33.8    -30.7     -7.5    -20.8
   u_gate_fill.u_icg                  early    136    -11.3    -27.2    -28.9    -25.5     -4.7    -14.4
   u_gate_stage2.u_icg                follow    58    -10.6    -32.4    -34.8    -30.3     -7.6    -20.9
   port_leaf_0                        early      3    +34.4    -33.2    -33.2    -33.2    +21.1    -32.4
   leaf_copy_3                        kept       1    +34.5    +42.4    +42.4    +42.4    +21.1    +25.4
   clkbuf_3_3__f_clk_stage7           late      15    -11.9    +25.9    +25.9    +26.0     -8.8    +14.3
   bank_clock_3                       bank       1    +22.2   -107.1   -107.1   -107.1    +10.8    -69.9

Results
-------

Hold cells by class, ``4_hold_classes.rpt`` at the tree stage and ``make
hold-classes`` on the final layout:

================================ ================== ================
class                            release 1.2        slice-1.3
================================ ================== ================
port inputs, tree / final        1,003 / 1,003      237 / 243
scan links, tree / final         58 / 69            51 / 62
internal, tree / final           205 / 223          97 / 125
row-sum output, tree / final     0 / 0              1 / 1
all, tree / final                1,266 / 1,295      386 / 431
================================ ================== ================

Before the repair the tree stage had 263 port-input endpoints under the
margin, worst -33.8 ps at SS and -24.4 at FF (release 1.2: -74.0 and
-54.4). The clock offsets sit in the sign-off window but can't carry a
port input past the repair's margin at FF alone, so one delay cell stays on
most inputs.

Clock arrival against the mean arrival of the registers on the final
layout, in ps (``flow/scripts/slice_offsets_report.tcl`` on
``6_final.spef``, mode ``func``, one corner a session; groups as the stage
finds them, the four ungated input registers among the inputs):

========================= ========================== ==========================
group                     release 1.2, SS / TT / FF  slice-1.3, SS / TT / FF
========================= ========================== ==========================
mean arrival              291.6 / 214.7 / 172.0      288.1 / 212.2 / 170.0
input registers (234)     -10.5 / -6.6 / -4.9        -29.7 / -20.8 / -16.4
input registers, earliest -13.6 / -8.5 / -7.5        -32.4 / -25.0 / -20.9
row-sum registers (73)    -9.9 / -7.6 / -6.4         +24.3 / +17.7 / +13.7
row-sum registers, latest +32.7 / +25.4 / +21.6      +41.3 / +31.5 / +26.4
banks (4)                 -0.6 / +1.5 / +2.7         -100.8 / -76.3 / -62.9
row-sum floor             79.3 / 51.3 / 34.4         121.2 / 81.7 / 59.0
========================= ========================== ==========================

The latest row-sum register is ``rsum_valid``'s (``valid_q[7]``), on its
ungated leaf. In shift mode the report can't time the gated registers
(OpenSTA passes no edge through a gate whose scan enable is held at 1), so
those figures come from sign-off alone.

Sign-off, ``build/signoff/slice_try/report.json``:

============================== ================== ==================
figure                         release 1.2        slice-1.3
============================== ================== ==================
verdict                        SIGNOFF PASS       PASS with --record
setup slack, SS                +185.5 ps          +105.8 ps
hold slack, worst corner       +11.6 ps           +11.9 ps (FF)
port skew, SS / TT / FF        25.6 ps (SS)       41.3 / 31.5 / 26.4 ps
register skew                  73.6 ps            106.9 ps
cell area                      1,911.5 um2        1,856.7 um2
utilization, spares included   49.0%              48.2%
wire length                    90,481 um          86,391 um
power, workload                21.53 mW           21.33 mW
============================== ================== ==================

::

   port_skew/func/SS/clk  0.04128 ns (at most 0.04715), valid_q[7]$_SDFF_PN0_/CLK at 0.3294, mean 0.2881; 0 of 315 port registers over
   output_hold/func/FF    0.015004 ns (at least 0), g_channel[2].u_channel.rsum[12]$_DFF_P_/QN to rsum_data[48]
   fail setup_slack_ns: 0.10578, recorded as 0.18555 (within 0.0189)

Every check passed but ``record``, whose cell area, setup slack and wire
length moved from release 1.2's figures. A second run of the same layout
with ``--record`` (``build/signoff/slice_record``) wrote the new figures
into ``runs/signoff.csv`` and gave SIGNOFF PASS (27 passed). The register skew grew by the offsets, as intended.
The worst setup path is ``rsum_data[4]``, the one row sum that the tree
stage's repair (both corners loaded, 15 ps margin over the floor) gave a
hold cell, an HB4 of 110 ps at SS. It is the unclassified cell of the hold
classes.

Row-sum floor
-------------

The SDC sets ``-min -40`` on ``rsum_valid`` and ``rsum_data[*]`` in
``func``, ``capture`` and ``shift``, since a register drives them in every
mode. ``scan_out`` keeps ``-min 0``. Sign-off's output hold slack at the
row sums, plus the 40 ps set, gives the floor that the layout delivers
after OCV, beyond the 8 ps hold uncertainty:

======== ========== ========== ==========
mode     SS (ps)    TT (ps)    FF (ps)
======== ========== ========== ==========
func     112.6      76.5       55.0
capture  112.6      76.5       55.0
shift    112.6      76.5       55.0
======== ========== ========== ==========

The figure set is 40 ps, 15 ps under the least. The combine can count 40 ps,
less its own margin, as its ``-min`` input delay on ``rsum_*`` in the same
modes.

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
an error (checked on a copy of release 1.2's fast view). On release 1.2's
closed top (at SS, on its own extraction) 630 slice input pins exceed the
top's repair target of 208 ps (65% of 320) and 74 exceed 320 ps, the worst
551 ps at ``u_slice2/fill_data[116]``.

Outline
-------

At 48.2% the slice lies within one point of 48% and keeps its outline
(216 rows, 118.8 x 59.4 um). The same cells at exactly 48% would want a
6,899 um2 core, 216.5 rows at 2:1, and the row count must be a multiple of
eight: 208 rows (114.48 x 57.24 um) would put it at 52.0%.

Not checked
-----------

Flat timing of the hierarchy and the top were not run on this slice's
views. The views are optimistic for setup by the port buffer's extra delay
at a slow input edge, up to about 30 ps at 320 ps.
