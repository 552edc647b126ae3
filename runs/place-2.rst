place-2: placement of every level
=================================

``make place views LEVEL=txf_slice``, the same for ``txf_combine``, then
``make place LEVEL=txf_top``, from commit 4a6f910 with ``NUM_CORES=4``.
The partitions are placed first and the top reads them through their LEF
and slow and fast Liberty views, each written in a session of its own.
Setup is repaired after legalization by the project's post-place hook.

The flow's own placement report (``3_detailed_place.rpt``) is written
before that hook runs, so it shows the misses that the repair then removes.
``make timing-report`` reads the final ``3_place.odb`` with both corners
and placement parasitics, and is the figure that counts.

========= =========================== ===============================
level     flow report, before repair  after repair (timing-report)
========= =========================== ===============================
slice     +232.05 ps                  +232.62 ps
combine   +13.68 ps                   +13.46 ps
top       -152.33 ps, TNS -3,630      +0.31 ps, TNS 0
========= =========================== ===============================

::

   txf_top, before repair:
   Startpoint: u_front.head_q[109]
   Endpoint:   u_front.u_level.u_map_y.coord_d[6]     -152.33 (VIOLATED)

The floorplan and scan check passes at every level: the slice at 45.9% of a
117.7 x 58.3 um core, the combine at 50.1% of 87.5 x 87.5 um, the top at
86.9% of a 346.0 x 128.8 um core with the partitions counted, SLVT 0.0%,
0.0% and 0.7%, four chains per partition (377 or 378 flops in a slice,
744 or 745 in the combine) and the top's chains 20 to 23 on ``clk`` (601
or 602 flops) and 24 on ``clk_ring`` (109).

The partitions have margin. The top met only after repair, which had to
work on one stage: every path that failed before repair started at the head
of the front end's level queue and ended at the map registers, through the
tap wrap of the decode cycle (about 17 logic levels, each select driving 56
mux bits, and the buffers that placement adds). The same top at
``NUM_CORES=6`` gave exactly the same figures, and the RTL before the last
front-end edits (commit 16a6737) gave -118.66 ps before repair on the same
stage. A stage with no margin before the tree is a risk for the tree and
routing, so it was fixed in the RTL (place-3).

Not run: global routing of these databases (run route-1 is the slice's),
hold with a clock tree, routing and DRC. Hold figures at placement are with
ideal clocks and mean nothing yet.
