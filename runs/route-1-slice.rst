route-1: first clock tree and global route of the slice
=======================================================

``make cts route LEVEL=txf_slice NUM_CORES=3`` on the place-2 database.
The tree and the post-tree repair ran. Global routing ran its 30 extra
iterations in 34 minutes and stopped with congestion.

::

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2      147465     62993    42.72%      12 /  0 / 542
   M3      186018     67778    36.44%       0 / 11 / 443
   M4      145957     29102    19.94%      19 /  0 / 1468
   M5      135214     10508     7.77%       0 /  6 / 244
   Total   614654     170381   27.72%      31 / 17 / 2697
   [ERROR GRT-0116] Global routing finished with congestion.

   Horizontal congestion  bbox = (112.86, 0.00) - (113.43, 0.57)
     nets rsum_data[39] rsum_data[32] scan_out[1] scan_out[2] rst_n ...
     capacity 18, usage 41

Cause. The average use is low (28%), and every overflowing tile lies in
the slice's south-east corner, within about 22 um of the south end of the
east edge, where the floorplan clusters all signal pins (about 320 of them,
from ``cmd_``, ``fill_``, ``rsum_`` and scan) so that they stand near the
die's horizontal centre line. The pins and the row-sum and command
registers that face them ask for more horizontal tracks than M2 and M4
give in that band.

Fix for the next run: spread the pin cluster over more of the edge (the
plan asks only for the end nearest the centre line, and the top's channel
mouth is 9.9 um against a 59.4 um edge), put the ``fill_`` beat on the
north part of the cluster beside the banks' data inputs, and judge it at
global route before any detailed routing. The top then needs its partition
views again.

Not reached: detailed routing, hold after routing, DRC.
