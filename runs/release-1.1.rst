release-1.1: make signoff from a clean checkout (run clean-2)
==============================================================

Release 1.1 is commit c67fdcb. It adds spare groups to every level,
rebuilds the rounding and fill ECOs on the new layouts, and adds the
metal-only hold-off ECO. This record is its clean ``make signoff`` (run
clean-2), the ``--release`` runs on that build, and how each ECO was
proved equivalent to its changed RTL.

The run
-------

A fresh clone of commit 825d2de in ``/work``, with an empty build folder
(a link to an empty cache folder), then::

   make -j3 -k signoff SIGNOFF_JOBS=4

from 19:08 UTC on 26 December. Each flow run used the thread count that
the Makefile pins for it (slice 8, combine 6, top 8, closing stage 6,
rounding ECO 4, fill edit 8, fill repair 8, hold-off 8). Two earlier
starts of the same clone were stopped in their first minutes and begun
again with an empty build folder: the first had no ``SIGNOFF_JOBS=4``, the
second no ``-k``.

The first make ended at 21:53 with exit status 2, on two faults of the
sources, both found by this run:

1. **The top's sign-off failed on a stale pending row.** Every check of
   the design passed, and ``electrical`` failed only because
   ``signoff/pending`` still held the row for route-13's slew pin, under
   which nothing failed any more::

      fail pending/slew/*: nothing fails under the pending row txf_top:electrical:slew/*: remove the row
      SIGNOFF FAIL txf_top (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults

   Commit 2e19961 removes that row and the fill ECO's two rows. The fill
   ECO's rows were removed on the evidence of run eco-fill4 (the same
   two-stage fill on closure2's top in the working build, recorded with
   ``--record``), where nothing failed under them either.
2. **The fill edit stopped at its first delay cell.** The closing edit
   now makes its two repeaters with the stage's ``eco_delay_pin``
   (commit a55012e), so the top's final layout already holds
   ``eco_delay1`` and ``eco_delay2``. The fill edit, run on that layout,
   asked for the same names, and odb returned no cell::

      Error: eco.tcl, 528 invalid command name "NULL"

   Commit d1c70ef makes ``eco_delay_pin`` take the next number whose cell
   and net are both free, and stop with FLW-0893 if odb still returns
   none. Tried in an STA session on this run's closed top: the next delay
   cell came out as ``eco_delay3``.

Both commits were pulled into the clone, and make was started again at
d1c70ef at 21:54 with every target that had passed marked old, so that it
rebuilt nothing it had already built::

   make -j3 -k -o final-txf_slice -o final-txf_combine -o final-txf_top -o eco-txf_slice \
       -o signoff-txf_slice -o signoff-txf_combine -o signoff-eco-txf_slice -o own-checks \
       -o check-txf_slice -o check-txf_combine -o check-txf_top -o flat-timing signoff SIGNOFF_JOBS=4

While it ran, commit c67fdcb emptied ``signoff/pending`` (nothing failed
any more under the hold-off rows in the working build's run hold-off2)
and recorded the hold-off's figures; it was pulled into the clone before
the hold-off's sign-off began. Release 1.1 is therefore c67fdcb: its
sources, flow and sign-off inputs are those that the resumed make ran,
and later commits change only records.

The resumed make ended at 01:27 UTC on 27 December with exit status 0
(3 h 34 min; the first make had run 2 h 45 min). The resumed make's
longest path was the ECO chain: the fill edit, the fill repair and the
hold-off edit, each a full-die reroute, then the hold-off's sign-off and
own checks.

Result
------

The make's verdicts, from its two logs (``SIGNOFF`` lines as printed):

========================= ============== ====================================================
``signoff run``           layout         verdict
========================= ============== ====================================================
``txf_slice``             base           SIGNOFF PASS, 29 passed
``txf_combine``           base           SIGNOFF PASS, 28 passed
``txf_slice-eco``         eco_rounding   SIGNOFF PASS, 30 passed
``txf_top``               eco_closure    first make: FAIL on the stale pending row only;
                                         resumed make: SIGNOFF PASS, 30 passed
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
``txf_slice``    +205.3 ps      +6.9 ps      21.6 mW    52.3 ps      49.7% utilization, IR 0.32%
``txf_combine``  +6.4 ps        +10.2 ps     15.5 mW    24.3 ps      55.8% utilization, IR 0.21%
``txf_top``      +12.3 ps       +7.0 ps      118.0 mW   28.5 ps      port skew 33.0 ps (47.2), worst slew 295.5 ps (320), IR 0.71%
slice ECO        +204.9 ps      +6.9 ps      21.6 mW    52.3 ps      equiv 1,522/1,522, rtl 1,881/1,881
fill ECO top     +13.7 ps       +7.0 ps      118.0 mW   44.3 ps      equiv 2,618/2,618, rtl 2,644/2,662
hold-off top     +14.0 ps       +7.0 ps      117.9 mW   44.4 ps      equiv 2,619/2,619, rtl 2,645/2,663
================ ============== ============ ========== ============ =============================

The two ECO tops' clock slew of 44.3 ps at TT (limit 60) is at the clock
pin of ``u_fill.hold_count_q[0]``, a register that the fill edit hangs on
the claim register's leaf, 35.1 um from its buffer. The base top's worst
is 28.5 ps.

The same layouts as the working build
-------------------------------------

The partitions and the rounding ECO's slice of clean-2 are identical to
those of run route-12 (``6_final.def`` and ``6_final.v`` compared with
``cmp``), although route-12 was built before the tree's buffers were kept
out of repair (commit 6b3d9d0): the mark changed nothing in them. The
top's routed base (``base/6_final.def``) is identical to route-13's. Its
closing stage made the same six upsizings, two repeaters and two hold
buffers as run closure2 did on that base, and its sign-off figures equal
closure2's (setup +12.3 ps, hold +7.0 ps, worst data slew 295.5 ps, port
skew 33.0 ps). The fill ECO's sign-off figures equal those of run
eco-fill4, the same two stages on closure2's top in the working build at
four threads. Sign-off's ``record`` check compared each ECO top's figures
with the rows of ``runs/signoff.csv`` that runs eco-fill4 and hold-off2
wrote with ``--record``, and passed (within 2%).

Hold classes of the top
-----------------------

The top's tree stage writes its hold endpoints before repair, and the
cells that repair placed, by class (``4_hold_classes.rpt`` of clean-2,
equal to route-13's):

============= ========= ======= ========== ========== ============
class         endpoints below 0 worst slow worst fast cells placed
============= ========= ======= ========== ========== ============
port inputs   279       244     -92.3 ps   -90.8 ps   438
scan links    1,229     719     -183.9 ps  -177.9 ps  1,380
synchronisers 1         0       n/a        +2.7 ps    1
internal      244       132     -50.8 ps   -67.5 ps   195
============= ========= ======= ========== ========== ============

The scan links are the largest class, and their worst endpoints are spare
flops' ``SI`` pins fed from registers of other leaves (``spare_06_00/SI``
from ``u_front.third_q[49]``, -183.9 ps at SS). Route-11's record reads the
class's cause from its paths: skew between the leaves at either end of a
link, on a shift path with no logic. No constraint was changed for it.

Own checks
----------

From the two make logs:

- ``make floorplan-check`` on each final base layout: PASS at every level
  (spare groups 16, 12 and 24; farthest row 23.9, 28.9 and 29.0 um).
- ``scripts/scan_shift.sh``: PASS on the base (25 chains at the top, and
  each partition's 4), on the ECO revision (25 chains at the top, chain 21
  629 flops, and the slice's 4) and on the metal-only revision (25 chains).
- Flat timing (``scripts/flat_timing.sh``): base setup +12.3 ps in func at
  SS, +489.8 ps in shift and capture, hold +6.8 ps at FF; ECO revision
  setup +13.7 ps in func at SS, hold +6.6 ps at FF; metal-only revision setup +14.0 ps
  in func at SS, +421.6 ps in shift and capture, hold +6.4 ps at FF.
- ``scripts/four_state.sh``: PASS on the sources and in the patched copies
  of the ECO and metal-only revisions.
- ``scripts/handoff_sdc.sh``: PASS for every level of the three revisions.

Release runs
------------

``signoff run signoff/LEVEL.toml --release -j 4 --out DIR`` on each level
of the clean build, with ``DIR`` outside ``build/signoff``:

========================= ====================================================
level                     ``--release``
========================= ====================================================
``txf_slice``             SIGNOFF PASS, 29 passed; control mutants 15 of 20 with its own bench
``txf_combine``           SIGNOFF PASS, 28 passed
``txf_slice-eco``         SIGNOFF PASS, 30 passed; control mutants 15 of 20 with its own bench
``txf_top``               SIGNOFF PASS, 30 passed
``txf_top-eco``           SIGNOFF PASS, 31 passed
``txf_top-hold-off``      FAIL on rtl only (63 of 2,696 registers reported as differing, in the weights units; clean-2's make run of the same inputs proved them, see Open items)
========================= ====================================================

The metal-only top's release run failed on its rtl check alone::

   fail registers: 63 of 2696 registers' next states differ from the RTL: u_front.u_level.u_weights_x.weight0[10], u_front.u_level.u_weights_x.weight0[11], ...
   SIGNOFF FAIL txf_top-hold-off (not signed off): 30 passed; failed: rtl; not applicable: antenna, rebuilt, faults

The same check on the same netlist and RTL passed in the make's run two
hours earlier (2,645 of 2,663 registers, 18 on random cycles). It ran with
a load of about 4 to 8 on 15 cores. The registers it names are in the
weights units and one front-end queue bit, which the hold-off does not
touch, and its report lists registers that synthesis merged under the
other name (``u_front.third_q[8]`` only in the RTL against
``u_front.second_q[8]`` in the netlist). The working build's run hold-off2
failed the same way, and an ``--only rtl`` run of its inputs passed. The
cause inside the check was not read; the README lists it as an open item.

How each ECO was proved equivalent to its changed RTL
------------------------------------------------------

Each ECO is a patch of the sources (``eco/NAME/patch.diff``, applied by
``make eco-tree`` to a copy) and an edit of the routed database. Sign-off
proves the edited layout's netlist against the synthesis of the patched
sources (``equiv``) and against the patched RTL itself (``rtl``), and
``frozen`` compares the layout with the one it edits:

=================== ==================== ======================== =================================================
ECO                 equiv                rtl                      frozen
=================== ==================== ======================== =================================================
rounding (slice)    1,522 of 1,522       1,881 of 1,881           ports, pins, outline, clock tree: 0 changes
fill (top)          2,618 of 2,618       2,644 of 2,662, 18 on    ports, pins, outline, clock tree: 0 changes
                                         20,000 random cycles     beyond the 3 new registers that ``except`` lists
hold-off (top)      2,619 of 2,619       2,645 of 2,663, 18 on    ports, pins, outline, clock tree, placement,
                                         20,000 random cycles     base layers: 0 changes beyond the 3 renamed
                                                                  flops that ``except`` lists
=================== ==================== ======================== =================================================

Register counts are next states proved, from the runs inside ``make
signoff`` (the hold-off top's ``--release`` run failed ``rtl``, above);
each run also proves the outputs,
clocks, resets and macro inputs. The 18 registers that rest on random
cycles in every top are in ``u_front.u_level.u_weights_x``, which no ECO
touches.
