clean-1: make signoff from a clean checkout
============================================

A fresh clone of commit 2201f28 with an empty build folder and an empty
HOME, then ``make -j3 -k signoff SIGNOFF_JOBS=4``. It builds every level of
both revisions to GDS, runs ``signoff run`` on each, the project's own
checks on both revisions and the hand-off views, as the Makefile's
``signoff`` target lists them. Each flow run used the thread count that
the Makefile pins for it (slice 8, combine 6, top 8, closing edit 6,
rounding ECO 4, fill ECO 8).

The run began at 23:23 UTC on 25 December and make ended at 02:27 UTC on 26 December
with exit status 0, in 3 h 3 min.

Result
------

========================= ============== ====================================================
``signoff run``           layout         verdict
========================= ============== ====================================================
``txf_slice``             base           SIGNOFF PASS, 29 passed
``txf_combine``           base           SIGNOFF PASS, 28 passed
``txf_top``               eco_closure    SIGNOFF PASS, 30 passed
``txf_slice-eco``         eco_rounding   SIGNOFF PASS, 30 passed
``txf_top-eco``           eco_fill       SIGNOFF PASS, 31 passed
========================= ============== ====================================================

From the make's log::

   SIGNOFF PASS txf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS txf_slice-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS txf_combine: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS txf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS txf_top-eco: 31 passed; not applicable: antenna, rebuilt, faults
   real    183m23.279s
   make exit 0

The own checks, all from the same make:

- ``make floorplan-check`` on each final layout: PASS at every level.
- ``scripts/scan_shift.sh`` on both revisions: PASS. Every chain shifts,
  and at the top every chain captures the same with the other domain's
  reset held low.
- ``make flat-timing``: PASS. Setup +11.4 ps in func at SS, hold at least
  +2.9 ps. On the ECO revision: setup +6.9 ps, hold at least +2.9 ps.
- ``scripts/four_state.sh``: PASS on the sources and in the patched copy.
- ``scripts/handoff_sdc.sh``: PASS for every level of both revisions.

``signoff run LEVEL.toml --release`` then ran on each level of the clean
build, each into a folder of its own outside ``build/signoff``:

========================= ====================================================
level                     ``--release``
========================= ====================================================
``txf_slice``             SIGNOFF PASS, 29 passed
``txf_combine``           SIGNOFF PASS, 28 passed
``txf_top``               SIGNOFF PASS, 30 passed
``txf_slice-eco``         SIGNOFF PASS, 30 passed
``txf_top-eco``           SIGNOFF PASS, 31 passed
========================= ====================================================

Control mutants caught by each level's own bench, which is what a release
counts: slice 15 of 20 in both revisions, combine 20 of 20, top 16 of 20,
ECO top 17 of 20.

The same layouts as the signed-off runs
---------------------------------------

Each final layout of the clean build was compared with the one in the
working build folder from which the runs route-3, route-4, eco-clos,
eco-rnd and eco-fill were signed off. For every level of both revisions
``6_final.def``, ``6_final.v`` and ``scan_chains.txt`` are identical, and so
are the LEF and the three Liberty views of each final variant. The
``6_final.spef`` files differ only in their date line. Every figure of the
five ``report.json`` files equals the earlier one, except the RTL
simulation's run time and, for the two slices, the mutant scores: the
earlier slice reports were their ``--release`` runs, which count the
port-level bench alone (15 of 20 control mutants), and the clean runs
count the probing bench as well (20 of 20). The flat timing tables match
to the tenth of a picosecond. The figures of the README's tables
therefore hold for this build, under the names of the runs that first made
them.

Some ``.odb`` files differ in their bytes between the two builds where the
layout they hold is the same. The combine's ``5_1_grt.odb`` differs while
its later databases are equal; the DEF written from each build's
``5_1_grt.odb`` is identical, and so is the route guide. At the top, every
``.odb`` from ``5_1_grt`` to ``6_final`` differs, while the route guide and
``6_final.def`` are identical. Route-10's record read the top's global
routing as not repeating from such ``.odb`` hashes; by its route guide and
final DEF, the top's layout repeats exactly at eight threads.

Faults found on the way
-----------------------

A first attempt at commit 2d092f3 was stopped after about half an hour:
``flat-timing`` had no prerequisites, so ``make -j`` ran it at once and it
failed on missing netlists. Commit 2201f28 makes ``own-checks`` call it
after the levels' checks, whose prerequisites build the final layouts. A
second start, with ``make -j2``, was stopped at once and begun again with
``-j3`` and four cores a sign-off run, so that the top's flow did not wait
behind partition sign-off runs.
