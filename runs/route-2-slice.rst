route-2: the slice with its pins spread
=======================================

``make place cts grt route finish LEVEL=txf_slice NUM_CORES=8`` at commit
67152b8, from a new floorplan. Route-1 had stopped in global routing with
2,697 overflows at the slice's pin cluster.

The 320 signal pins now take every third M4 track (row sums, clock, resets,
scan) and every fourth (command and fill beat) from the south end of the east
edge, over 55 of its 59.4 um. Global routing took 96 s and left nothing over:

::

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2      147452     50594    34.31%      0 / 0 / 0
   M3      186018     58375    31.38%      0 / 0 / 0
   M4      145957     35012    23.99%      0 / 0 / 0
   M5      135214      6942     5.13%      0 / 0 / 0
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 140 hold buffers.

Detailed routing ended with no violation in 12 minutes. The flow's final
report then stopped:

::

   [WARNING PSM-0039] Unconnected instance u_bank2.u_macro/VDD at location (33.760um, 29.808um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

Cause. The banks had a grid of their own, with M5 straps at the banks'
offset, and the core's M5 straps stopped at the banks' halo. The two sets of
straps never meet below M6, which the slice does not use, so each bank's
supply was joined only through the top.

Fix. The core's M5 straps run over the banks, which have nothing on M5, and
the banks' grid keeps only the M4 to M5 vias (commit 86c6d28, run route-3).

======================== ============ ============
slice                    route-1      route-2
======================== ============ ============
global route overflow    2,697        0
setup after global route n/a          met (no repair needed)
detailed route markers   not reached  0
final report             not reached  PSM-0069
======================== ============ ============
