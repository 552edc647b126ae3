Runs
====

Every figure is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and
30 ps setup uncertainty, scan flops and clock gates in, and ideal clocks
until a tree is built. Hold is not judged before the tree. Area is the
placed standard-cell and macro area with the utilization of the core.

========= ========= ============ =============== ============ ========== ====== ======== ===== ===========================
run       commit    level        stage reached   WNS (ps)     TNS (ps)   hold   overflow DRC   area
========= ========= ============ =============== ============ ========== ====== ======== ===== ===========================
place-1   (scratch) txf_top      placement       -258.05      -243,812   n/a    n/a      n/a   33,494 cells
place-2   4a6f910   txf_slice    placement       +232.62      0          n/a    n/a      n/a   3,151 um2, 45.9%
place-2   4a6f910   txf_combine  placement       +13.46       0          n/a    n/a      n/a   3,834 um2, 50.1%
place-2   4a6f910   txf_top      placement       +0.31        0          n/a    n/a      n/a   38,738 um2, 86.9% (partitions included)
route-1   4a6f910   txf_slice    global route    n/a          n/a        n/a    2,697    n/a   stopped with congestion (GRT-0116)
place-3   c093280   txf_top      placement       +2.30        0          n/a    n/a      n/a   38,582 um2, 86.6% (partitions included)
========= ========= ============ =============== ============ ========== ====== ======== ===== ===========================

Setup figures are read after the flow's post-place repair (``make
timing-report``); place-1 is a development build's report of its placed
database. Records:
place-1 (first placement of the top), place-2 (placement of every level from
this repository), route-1 (first tree and global route of the slice),
place-3 (the top after the tap wrap change). The layout pictures are ``txf_top_placed.png``,
``txf_slice_placed.png`` and ``txf_combine_placed.png``, made by
``make picture`` from the place-2 partitions and the place-3 top.
