place-2: placement of every level
=================================

``make place views LEVEL=txf_slice``, the same for ``txf_combine``, then
``make place LEVEL=txf_top``, from commit 4a6f910 with ``NUM_CORES=4``.
The partitions are placed first and the top reads them through their LEF
and slow and fast Liberty views, each written in a session of its own.

::

   txf_slice    worst slack max 232.05    tns max 0.00
   txf_combine  worst slack max 13.68     tns max 0.00
   txf_top      worst slack max -152.33   tns max -3629.56

   txf_top: Startpoint u_front.head_q[109]
            Endpoint   u_front.u_level.u_map_y.coord_d[6]    -152.33 (VIOLATED)

The floorplan and scan check passes at every level: the slice at 45.9% of a
117.7 x 58.3 um core, the combine at 50.1% of 87.5 x 87.5 um, the top at
86.9% of a 346.0 x 128.8 um core with the partitions counted, SLVT 0.0%,
0.0% and 0.6%, four chains per partition (377 or 378 flops in a slice,
744 or 745 in the combine) and the top's chains 20 to 23 on ``clk`` (601
or 602 flops) and 24 on ``clk_ring`` (109).

The partitions have margin. The top misses on one stage only: every
failing path starts at the head of the front end's level queue and ends at
the map registers, through the tap wrap of the decode cycle (about 17 logic
levels and the buffers that placement adds). The miss is not noise of the
run. The same top at ``NUM_CORES=6`` gave exactly -152.33 ps, and the RTL
before the last front-end edits (commit 16a6737) gave -118.66 ps on the
same stage. A development run on an earlier front end and other partition
views gave -2.24 ps, so the stage has no margin in any version. The fix
belongs in the RTL: the wrap's additions and size comparisons can move
into the cycle that fills the queue entry, or the stage can be split at the
cost of one cycle of latency (20 of the 22 allowed are used).

Not run: global routing (the flow's development runs of the same floorplan
showed no overflow up to M5 in the partitions and M7 in the top, but not on
these databases), clock tree, hold, routing and DRC.
