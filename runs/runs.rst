Runs
====

Every figure is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and
30 ps setup uncertainty, scan flops and clock gates in, and ideal clocks
until a tree is built. Hold is not judged before the tree. Area is the
placed standard-cell and macro area with the utilization of the core.

============ ========= ============ =============== ============ ========== ====== ======== ===== ===========================
run          commit    level        stage reached   WNS (ps)     TNS (ps)   hold   overflow DRC   area
============ ========= ============ =============== ============ ========== ====== ======== ===== ===========================
place-1      (scratch) txf_top      placement       -258.05      -243,812   n/a    n/a      n/a   33,494 cells
place-2      4a6f910   txf_slice    placement       +232.62      0          n/a    n/a      n/a   3,151 um2, 45.9%
place-2      4a6f910   txf_combine  placement       +13.46       0          n/a    n/a      n/a   3,834 um2, 50.1%
place-2      4a6f910   txf_top      placement       +0.31        0          n/a    n/a      n/a   38,738 um2, 86.9% (partitions included)
route-1      4a6f910   txf_slice    global route    n/a          n/a        n/a    2,697    n/a   stopped with congestion (GRT-0116)
place-3      c093280   txf_top      placement       +2.30        0          n/a    n/a      n/a   38,582 um2, 86.6% (partitions included)
route-2      67152b8   txf_slice    final report    n/a          n/a        n/a    0        0     stopped: supply in pieces (PSM-0069)
route-3      86c6d28   txf_slice    sign-off        +185.7       0          +7.7   0        0     1,921 um2 cells, 49.2%; PASS but record
route-3      86c6d28   txf_combine  sign-off        +3.9         0          +7.2   0        0     4,189 um2, 55.2%; FF slew miss
eco-1        86c6d28   txf_combine  ECO route       n/a          n/a        n/a    n/a      n/a   crashed in detailed routing
route-4      86c6d28   txf_top      global route    -63.65       -140.94    n/a    0        n/a   queue gate enable from req_valid
route-4      bcf7af5   txf_combine  sign-off        +8.2         0          +8.3   0        0     4,190 um2, 55.2%; SIGNOFF PASS
route-3      86c6d28   txf_slice    sign-off        +185.7       0          +7.7   0        0     rerun with --record; SIGNOFF PASS
route-5      3b9aff1   txf_top      sign-off        -23.8        -37.8      -62.6  0        0     2,844 um2 cells, 87.5%; FAIL
route-7      (scratch) txf_top      global route    -410.53      -3,768     n/a    0        n/a   stopped: test_mode free in the flow
route-8      406085d   txf_top      sign-off        -1.08        -1.08      +6.7   0        0     85.9% (partitions included); SIGNOFF OPEN
route-9      7630764   txf_top      clock tree      n/a          n/a        n/a    n/a      n/a   stopped: hold repair buffer limit (RSZ-0060)
route-4      bcf7af5   txf_combine  sign-off        +8.2         0          +8.3   0        0     rerun against the outline goal; SIGNOFF PASS
route-3      18a595f   txf_slice    sign-off        +185.7       0          +7.7   0        0     own port-level bench, outline goal; SIGNOFF PASS
route-10     af8fcdd   txf_top      clock tree      n/a          n/a        n/a    n/a      n/a   stopped: 4,354 hold buffers not legal (DPL-0036)
route-10     a5110b3   txf_top      sign-off        +0.92        0          +4.3   0        0     1,885 delay cells for hold; SIGNOFF OPEN (5 slew pins)
eco-2        59abd23   txf_top      ECO route       -22.4        -22.4      n/a    n/a      9     withdrawn: moved registers, shorts
eco-3        59abd23   txf_top      ECO route       +0.92        0          +4.3   n/a      9     withdrawn: slew fixed, 9 routing markers
eco-rnd      cc869b0   txf_slice    sign-off        +184.3       0          +7.7   n/a      0     rounding ECO, 4 cells resized; SIGNOFF PASS
eco-fill     cc869b0   txf_top      ECO route       n/a          n/a        n/a    n/a      n/a   stopped: DRT-1231 on an untouched pin
eco-fill     c155302   txf_top      ECO route       n/a          n/a        n/a    n/a      0     route-10 base, ``net6932`` routed afresh; equiv, rtl, frozen pass
eco-clos     81efbff   txf_top      sign-off        +13.8        0          +3.8   n/a      0     closing edit, 1 added, 4 resized; SIGNOFF PASS
eco-fill     81efbff   txf_top      sign-off        +10.7        0          -6.8   n/a      0     eco-closure base, no delay cells on the scan splice; FAIL (hold)
eco-fill     84738a5   txf_top      sign-off        +9.3         0          +4.4   n/a      0     22 cells added; SIGNOFF PASS
rel-1        84738a5   every level  --release       n/a          n/a        n/a    n/a      n/a   combine, top and ECO top PASS; both slices FAIL (mutants)
rel-2        19877fe   both slices  --release       n/a          n/a        n/a    n/a      n/a   rsum_data checked in every cycle; SIGNOFF PASS
clean-1      2201f28   every level  make signoff    +13.8        0          +3.8   n/a      0     clean checkout; layouts as before; SIGNOFF PASS at every level
route-11     a3d4ce4   txf_slice    sign-off        +195.5       0          +10.5  0        0     1,950 um2 cells, 49.6% with 16 spare groups; SIGNOFF PASS
route-11     a3d4ce4   txf_combine  sign-off        +1.2         0          +11.1  0        0     4,244 um2, 55.9% with 12 spare groups; SIGNOFF PASS
route-11     a3d4ce4   txf_top      sign-off        -3.9         -5.6       +0.01  0        0     86.0% (partitions included), 24 spare groups; FAIL (clock slew, port skew, slew, setup)
eco-rnd2     4ab6d9f   txf_slice    sign-off        +195.7       0          +10.6  n/a      0     rounding ECO on route-11, DRT-1231 pin rerouted in a second run; SIGNOFF PASS
eco-fill2    4ab6d9f   txf_top      sign-off        -15.5        -42.9      -0.28  n/a      0     fill ECO on route-11's top; FAIL (the base top's misses, removal -0.28 ps)
eco-hold-off 4ab6d9f   txf_top      sign-off        -15.7        -44.3      -0.10  n/a      0     hold-off bit from 19 spares, 0 cells changed; frozen, equiv, rtl pass; FAIL (the base top's misses)
route-12     4498686   txf_slice    sign-off        +205.3       0          +6.9   0        0     1,955 um2 cells, 49.7% with spares, 7 leaf copies; SIGNOFF PASS
route-12     4498686   txf_combine  sign-off        +6.4         0          +10.2  0        0     4,240 um2, 55.8% with spares, 1 leaf copy; SIGNOFF PASS
eco-rnd3     4498686   txf_slice    sign-off        +204.9       0          +6.9   n/a      0     rounding ECO on route-12, 4 cells resized; SIGNOFF PASS
route-12     4498686   txf_top      sign-off        +0.24        0          -3.2   0        0     42 leaf copies, closing repair; FAIL (port skew, test-mode removal; 2 slew pins open)
route-13     cda1793   txf_top      sign-off        +12.1        0          +6.9   0        0     clock cells out of repair; port skew 33.1 ps; FAIL (1 slew pin, 323.6 ps)
eco-fill3    cda1793   txf_top      sign-off        -42.7        -42.7      +6.9   n/a      0     fill ECO on route-13, 22 cells; frozen, equiv, rtl pass; FAIL (claim path, base slew pin)
closure2     f4616bf   txf_top      sign-off        +12.3        0          +7.0   n/a      0     second closing stage on route-13, scratch configuration; 29 design checks pass, record fails (no row)
eco-fill4    825d2de   txf_top      sign-off        +13.7        0          +7.0   n/a      0     fill ECO in two stages on closure2's top, 4 threads, with --record; only two stale pending rows fail
hold-off2    825d2de   txf_top      sign-off        +14.0        0          +7.0   n/a      0     hold-off from 19 spares on eco-fill4, 4 threads, --record; rtl FAIL (63 of 2,696 weights registers), the rest only stale pending rows
clean-2      c67fdcb   every level  make signoff    +12.3        0          +6.9   n/a      0     clean checkout of 825d2de, resumed at d1c70ef; SIGNOFF PASS at every level of the three revisions
rel-3        c67fdcb   every level  --release       n/a          n/a        n/a    n/a      n/a   release runs on clean-2's build; SIGNOFF PASS on five levels, hold-off top FAIL (rtl, unstable verdict)
tree-p1      8d769f8   txf_slice    sign-off        +185.5       0          +11.6  0        0     chains in clock order; 1,266 hold cells at the tree stage; SIGNOFF PASS (own build folder)
tree-p1      8d769f8   txf_combine  sign-off        -40.8        -40.8      +12.2  0        0     chains in clock order; 2,091 hold cells at the tree stage; FAIL (slack, slew on 24 pins)
tree-1       8d769f8   txf_top      sign-off        +9.9         0          +10.8  0        0     leaves tuned, chains in clock order; skew 61.1 ps, 1,236 hold cells; SIGNOFF PASS
tree-1       8d769f8   top-eco      sign-off        +10.2        0          +9.6   0        0     fill ECO on tree-1's top; second stage mended nothing; SIGNOFF PASS
tree-1       8d769f8   hold-off     sign-off        +10.0        0          +11.5  0        0     metal-only hold-off on tree-1's fill top; 3 spare flops, 16 gates; SIGNOFF PASS
rel12-w      4444d76   txf_slice    sign-off        +185.5       0          +11.6  0        0     chains in clock order, working build, --record; SIGNOFF PASS
rel12-w      4444d76   slice-eco    sign-off        +184.7       0          +11.7  n/a      0     rounding ECO with a delay cell of its own on the carry; SIGNOFF PASS
rel12-w      4444d76   txf_top      sign-off        +16.3        0          +5.4   0        0     top on the new slice's views; skew 63.3 ps, 1,132 hold cells; SIGNOFF PASS
rel12-w      4444d76   top-eco      ECO stage       n/a          n/a        n/a    n/a      n/a   fill ECO's second stage stopped on RSZ-0074 after the edit routed clean
rel12-w      b5d8f8e   top-eco      sign-off        +6.1         0          +5.4   n/a      0     fill ECO, the edit's stage alone; SIGNOFF PASS
rel12-w      b5d8f8e   hold-off     sign-off        +6.2         0          +5.2   n/a      0     metal-only hold-off on the fill top; 3 spare flops, 16 gates; SIGNOFF PASS
clean-3      f8e35ed   every level  make signoff    +6.1         0          +5.2   0        0     clean checkout of 4444d76, resumed at 1eb9086, every sign-off run with --release; SIGNOFF PASS at every level of the three revisions
measure-1    785dc32   every level  analysis        +13.9        0          +5.5   n/a      n/a   release 1.2's layouts (rel12-w): hold endpoints before repair, hold classes with the boundary class, flat timing at SS, TT and FF with boundary minima; PASS
comb-1       (scratch) txf_combine  clock tree      n/a          n/a        n/a    n/a      n/a   chains in clock order alone; tree stage equal to tree-p1's, 2,091 hold cells
comb-2       b5054a8   txf_combine  sign-off        +15.0        0          +12.6  0        0     4,090 um2, 53.9%; delay cells for hold, 923 hold cells; closing stage changed nothing; record FAIL on moved figures, then SIGNOFF PASS with --record
fill-repair  07b9af6   top-eco      sign-off        +10.9        0          +4.5   n/a      0     fill ECO's repair stage on rel12-w's edit, guides read before the repair; 3 buffers resized; record failed on one moved cell, then SIGNOFF PASS with --record
slice-1.3a   70a7638   txf_slice    sign-off        +105.8       0          +11.9  0        0     port registers and banks clocked apart from the mean, delay cells for hold; 386 / 431 hold cells, 48.2%; FAIL on record only
slice-1.3a   70a7638   txf_slice    sign-off        +105.8       0          +11.9  0        0     the same layout with --record; SIGNOFF PASS
slice-1.3b   c76d5a5   txf_slice    sign-off        +156.5       0          +9.4   0        0     rsum_valid's ungated leaf climbs; 391 / 441 hold cells, port skew 34.1 ps, 48.25%; FAIL on record only
slice-1.3b   c76d5a5   txf_slice    sign-off        +156.5       0          +9.4   0        0     the same layout with --record; SIGNOFF PASS
trunk-1      (scratch) txf_top      clock tree      n/a          n/a        n/a    n/a      n/a   gates on a trunk of BUFx6f, taps at SS alone; 766 hold cells, 79 port inputs left at -34.1 ps
trunk-2      (scratch) txf_top      clock tree      n/a          n/a        n/a    n/a      n/a   BUFx24 trunk, FF target from the slices; 724 hold cells (internal 226)
trunk-3      (scratch) txf_top      clock tree      n/a          n/a        n/a    n/a      n/a   taps chosen again after legalization; 670 hold cells (internal 156)
trunk-4      8efea5b   txf_top      final report    -5.45        -9.16      -9.72  0        0     676 hold cells at the tree stage (internal 149), 778 on the routed base (internal 428); closing stage stopped (RSZ-0074)
trunk-5      (scratch) txf_top      clock tree      n/a          n/a        n/a    n/a      n/a   fast-corner error weighted twice; skew 50.4 ps, 685 hold cells (internal 158)
trunk-6      (scratch) txf_top      clock tree      n/a          n/a        n/a    n/a      n/a   partitions tapped at SS alone; 692 hold cells (internal 175)
trunk-7      94ee077   txf_top      final report    +4.64        0          +3.46  0        0     trunk nets named apart from their buffers; 778 hold cells on the routed base (internal 294, port 409); closing stage running
rel13-w1     c75a0ef   txf_slice    sign-off        +156.5       0          +9.4   0        0     slice-1.3b's layout in the working build; 441 hold cells, 48.3%; SIGNOFF PASS
rel13-w1     c75a0ef   txf_combine  sign-off        +15.0        0          +12.6  0        0     comb-2's layout, views with the 100 ps input slew limit; 923 hold cells, 53.9%; SIGNOFF PASS
rel13-w1     c75a0ef   slice-eco    sign-off        +155.7       0          +9.5   n/a      0     rounding ECO on the new slice; 442 hold cells; SIGNOFF PASS with --record
rel13-w1     2e5f22e   txf_top      sign-off        +13.5        0          -14.5  0        0     trunk top on the new partitions, edit and repair in one closing stage; 968 hold cells; FAIL on one hold path and u_combine/test_mode's slew
grt-x1       2512fd7   txf_top      global route    -14.7        -1,086.6   n/a    0        n/a   delay cells freed for the global route's repair, from rel13-w1's tree stage; 120 hold cells in place of 238 (scratch)
rel13-w1     acd90d7   txf_top      sign-off        +14.2        0          +8.0   0        0     closing edit and repair in two stages; 969 hold cells (internal 425), 115.95 mW, skew 105.0 ps; SIGNOFF PASS with --record
rel13-w1     acd90d7   every level  flat timing     +14.2        0          +8.0   n/a      n/a   SS, TT and FF in every mode; rsum_* least arrival -9.0 ps at FF; PASS
rel13-w1     acd90d7   top-eco      ECO stage       +14.1        0          +6.1   n/a      n/a   fill edit on the new top; its repair stage changed nothing and skipped routing
internal-0   2512fd7   txf_top      global route    -14.7        -17.4      n/a    0        n/a   rel13-w1's tree stage again, with the global route's class and trunk reports; 120 hold cells (internal 96), 860 after global route
internal-1   (scratch) txf_top      global route    -10.8        -41.9      n/a    0        n/a   queue and decode gates behind repeaters; tree internal 219 cells, global route 123 (internal 94); withdrawn
internal-2   (scratch) txf_top      clock tree      n/a          n/a        n/a    n/a      n/a   leaf copies before the taps; span 97.6 ps, 780 hold cells (internal 214); withdrawn
internal-3   (scratch) txf_top      global route    n/a          n/a        n/a    n/a      n/a   internal-1 with the early taps, tree internal 105 cells; stopped in the design repair (DPL-0036, wire6363)
internal-4   (scratch) txf_top      global route    -9.7         -10.2      n/a    0        n/a   slot and command gates a stage early: tree 642 hold cells (internal 78), global route 160 (internal 134), 802 after global route
internal-4   (scratch) txf_top      global route    -31.0        -68.3      n/a    0        n/a   the same tree, taps chosen again on the global route's wires: 175 hold cells, 111 on port inputs; withdrawn
internal-5   901fb26   txf_top      global route    -9.7         -10.2      n/a    0        n/a   internal-4's early taps as committed; the same tree and global route databases as internal-4
ports-1      (scratch) txf_top      clock tree      +30.4        0          n/a    n/a      n/a   port-input gates early, 10 ps setup kept before the repair: only the beat's copies moved; 633 hold cells (port 495, internal 81)
ports-2      (scratch) txf_top      clock tree      +30.4        0          n/a    n/a      n/a   fill beat gate early, copies 63 ps ahead; 530 hold cells (port 389), register skew 123.8 ps
ports-3      (scratch) txf_top      clock tree      +31.0        0          n/a    n/a      n/a   queue gate too, no setup check; 474 hold cells (port 303), copies 92 ps ahead, register skew 157.1 ps
ports-4      93da420   txf_top      final report    -31.48       -55.40     +7.47  0        0     queue and beat gates early, copies with them; 545 hold cells at the tree stage (port 295), 727 after global route and routed (port 196, internal 461); setup miss on the issue loop into the queue
ports-5      93da420   txf_top      global route    n/a          n/a        n/a    n/a      n/a   ports-4 without the queue; 599 hold cells at the tree stage (port 390); stopped: DPL-0036 on 20 repeaters
slice-check  93da420   txf_slice    clock tree      n/a          n/a        n/a    n/a      n/a   the changed offsets stage on the slice: 4_1_cts.odb as slice-1.3b's, 391 hold cells
rel13-w1     acd90d7   hold-off     sign-off        +14.6        0          +8.1   n/a      0     metal-only top on rel13-w1's fill ECO top; SIGNOFF PASS with --record; its flat timing, scan shift and four-state checks pass
rel13-w2     836754a   txf_slice    sign-off        +150.2       0          +12.0  0        0     hold credits at the command and fill inputs; 324 hold cells, 48.1%; SIGNOFF PASS with --record (first run FAIL on the port budgets of the config)
rel13-w2     836754a   txf_combine  sign-off        +11.7        0          +11.9  0        0     hold credits at the pass inputs; 866 hold cells, 53.8%; SIGNOFF PASS with --record
rel13-w2     836754a   slice-eco    sign-off        +149.3       0          +12.0  n/a      0     rounding ECO on the new slice; 325 hold cells; SIGNOFF PASS with --record
rel13-w2     852c892   txf_top      global route    n/a          n/a        n/a    n/a      n/a   first placement diverged (263k um HPWL); stopped on DPL-0036 in the global route's design repair
rel13-w2     4942fb9   txf_top      global route    -100.8       -1,413.2   n/a    0        n/a   no placement buffers kept; 28-buffer chains on enable nets; stopped in detailed routing
rel13-w2     73a51e3   txf_top      global route    +30.1        0          n/a    0        n/a   one timing-driven placement round; tree 574 hold cells (internal 74), global route 70 more
rel13-w2     73a51e3   txf_top      sign-off        -77.1        -563       -1.2   0        0     closing repair on the layout's SDC; FAIL (not recorded)
rel13-w2     547ded3   txf_top      sign-off        met          0          -0.3   0        0     closing repair with the budgets from the mean; FAIL on one hold endpoint (not recorded)
rel13-w2     547ded3   txf_top      sign-off        -65.3        -264.4     -1.1   0        0     the same with a 10 ps hold margin; FAIL (not recorded)
rel13-w2     85e1071   txf_top      slack only      +4.95        0          +3.4   n/a      n/a   closing stages edit, repair, hold stage (one endpoint buffered); sign-off's slack check alone
rel13-w2     85e1071   txf_top      sign-off        +4.9         0          +3.4   0        0     the same layout; 741 hold cells (internal 100), 116.32 mW, skew 87.9 ps; SIGNOFF PASS with --record
rel13-w2     85e1071   every level  flat timing     +5.0         0          +3.4   n/a      n/a   SS, TT and FF in every mode; credited pins below their credit at some groups; PASS; scan shift and four-state PASS
rel13-w2     85e1071   top-eco      sign-off        -17.1        -17.1      met    0        0     fill ECO on the new top; its repair's resized port buffer rerouted at 3.36 fF; FAIL on one request port (not recorded)
rel13-w2     85e1071   hold-off     sign-off        -17.2        -17.2      met    0        0     metal-only top on that fill ECO top, 19 spares wired; FAIL on the same path (not recorded)
rel13-w3     b2e186c   txf_slice    sign-off        +150.2       0          +12.0  0        0     scan_en timed in capture; 324 hold cells; SIGNOFF PASS with --record
rel13-w3     b2e186c   slice-eco    sign-off        +149.3       0          +12.0  n/a      0     325 hold cells; SIGNOFF PASS with --record
rel13-w3     b2e186c   txf_combine  sign-off        +11.7        0          +11.9  0        0     scan_en timed in capture; 866 hold cells; SIGNOFF PASS with --record
rel13-w3     ff2c40a   txf_top      global route    -9.3         n/a        n/a    0        n/a   no routability rounds in placement (the first try stopped on DPL-0036); 108 hold cells added
rel13-w3     ff2c40a   txf_top      closing stages  -50.3        -74.9      +10.7  n/a      0     routed -49.6 ps at the queue gate's enable behind take; repair to -41.3; hold stage stopped (FLW 875); not signed off
rel13-w4     e5ca021   txf_slice    sign-off        +150.2       0          +12.0  0        0     rel13-w3's layout signed off again; SIGNOFF PASS with --record
rel13-w4     e5ca021   slice-eco    sign-off        +149.3       0          +12.0  n/a      0     rel13-w3's layout signed off again; SIGNOFF PASS with --record
rel13-w4     e5ca021   txf_combine  sign-off        +11.7        0          +11.9  0        0     rel13-w3's layout signed off again; SIGNOFF PASS with --record
rel13-w4     4f61721   txf_top      global route    +25.9        n/a        n/a    0        n/a   -123.6 before repair; DPL-0036 once, legalized with the die's reach (FLW 987); 390,420 um
rel13-w4     4f61721   txf_top      sign-off        n/a          n/a        n/a    0        0     closing stages without slew repeaters; FAIL on electrical (two pins over 320 ps); stopped, not recorded
rel13-w4     f929f8f   txf_top      sign-off        +15.0        0          +9.0   0        0     three slew repeaters; 550 hold cells (internal 111), 116.95 mW, skew 82.5 ps; SIGNOFF OPEN (constrained, tool: row) with --record
rel13-w4     f929f8f   every level  flat timing     +15.0        0          +9.0   n/a      n/a   SS, TT and FF in every mode; scan_en from its own clock at all 11,884 SE pins (115 on clk_ring); PASS; scan shift and four-state PASS
rel13-w4     f929f8f   top-eco      sign-off        +11.6        0          +9.4   0        0     fill ECO's new registers 64 to 91 um from their leaf buffer; FAIL on clock slew at TT (70.5 ps)
rel13-w4     07ff87b   top-eco      sign-off        +11.3        0          +9.2   0        0     new registers at the claim register; 552 hold cells; SIGNOFF OPEN (constrained, tool: row) with --record; own checks PASS
rel13-w4     07ff87b   hold-off     sign-off        n/a          n/a        n/a    0        n/a   19 spares wired; FAIL on electrical (357 ps at one spare flop's net); stopped, not recorded
rel13-w4     b543fe2   hold-off     sign-off        +11.4        0          +9.3   0        0     20 spares wired, a spare BUFx4f on that net; SIGNOFF OPEN (constrained, tool: row) with --record; own checks PASS
============ ========= ============ =============== ============ ========== ====== ======== ===== ===========================

Setup figures are read after the flow's post-place repair (``make
timing-report``) up to place-3, and from sign-off's slow-corner timing of the
routed levels from route-3 on (hold: worst of every corner); place-1 is a development build's report of its placed
database. Records:
place-1 (first placement of the top), place-2 (placement of every level from
this repository), route-1 (first tree and global route of the slice),
place-3 (the top after the tap wrap change), route-2 (the slice with its
pins spread), route-3 (both partitions to GDS and sign-off), eco-1 (a
routed-database repair of the combine), route-4 (the top's first tree and
global route, the combine with design-rule margins), route-5 (the first
routed top, its sign-off and flat timing), route-8 (the top with port strips,
and route-9), route-10 (the top after the test-mode reset change, with delay
cells for hold), eco-2 (the withdrawn closing repairs eco-2 and eco-3) and
eco-rounding (the rounding ECO, run eco-rnd), eco-closure (the closing
edit of the routed top, run eco-clos, which is the top's final layout),
eco-fill (the fill arbitration ECO on that top), release-1.0 (the
release runs rel-1 and rel-2 of both revisions), clean-1 (``make signoff``
from a clean checkout, and the release runs on its build), route-11 (every
level rebuilt with spare groups, the rounding and fill ECOs on it, and the
top's hold classes), eco-hold-off (the metal-only ECO from spares),
route-12 (the leaf copies, the partitions and the rounding ECO rebuilt with
them as eco-rnd3, the top's misses and their mends, and route-13 and its
ECOs), eco-stage (the ECO stage on copies of the
partitions: why eco-1 crashed, and the rounds that proved the stage), and
release-1.1 (run clean-2, ``make signoff`` of release 1.1 from a clean
checkout, its ``--release`` runs, the top's hold classes and how each ECO
was proved equivalent to its changed RTL). The layout pictures are ``txf_top_placed.png``,
``txf_slice_placed.png`` and ``txf_combine_placed.png``, made by
``make picture`` from the place-2 partitions and the place-3 top, and
``txf_slice_routed.png`` and ``txf_combine_routed.png`` from route-12's
partitions (clean-2's are identical to them; since release 1.2 the slice's
picture is its slice with chains in clock order), ``txf_top_routed.png``
from clean-2's closed top (until release 1.2), and ``eco_rounding_slice.png``,
``eco_closure_top.png``, ``eco_fill_top.png`` and ``eco_hold_off_top.png``
with each ECO's changed cells and rerouted nets, on release 1.0's layouts
and route-11's hold-off top; ``eco_closure_top_clean2.png``,
``eco_fill_top_clean2.png`` (the nets of both fill stages) and
``eco_hold_off_top_clean2.png`` show the same on clean-2's layouts;
``txf_top_tree1_tree.png`` and ``txf_top_tree1_routed.png`` are tree-1's
top at the tree stage and closed. Record tree-1 covers runs tree-1 and
tree-p1 (the rtl check's cause, the tree stage, the hold classes and the
partitions with chains in clock order). Record release-1.2 covers runs
rel12-w (release 1.2's layouts built and recorded in the working build)
and clean-3 (its ``make signoff`` from a clean checkout, with the release
bars), and the cause of the top's internal hold cells; since release 1.2,
``txf_top_routed.png`` is its closed top, and ``txf_top_rel12_tree.png``
its tree stage. Record measure-1.2 covers run measure-1 (release 1.2's
hold endpoints before repair by class, port and pin at SS, TT and FF, and
the minimum arrival that the flat hierarchy guarantees at each partition
pin). Record combine-1.3 covers runs comb-1 and comb-2 (the combine's
chains in clock order, the cause of tree-p1's misses, its hold cells by
class and by port group, its closing stage and outline). Record
fill-repair covers run fill-repair (the fill ECO's repair stage on its
routed edit, and the cause of RSZ-0074). Record slice-1.3 covers runs
slice-1.3a and slice-1.3b (the slice's hold cells removed at their
causes, with port registers and banks clocked apart from the mean, its
row-sum hold floor, the input slew limit in its views and its outline).
Record top-trunk covers runs trunk-1 to trunk-7 (the top's clock gates,
partition pins and ungated registers on one delay trunk, at the tree
stage, and trunk-4 and trunk-7 routed). Record rel13-w1 covers the levels
of release 1.3 built together in the working build, the top's closing
stage in two, trial grt-x1 and the flat timing of the new hierarchy.
Record top-internal covers runs internal-0 to internal-5 (the top's
internal hold class at the tree stage and global route, its causes by
pair of clock gates and by trunk stage, and the slot and command gates
tapped a stage early). Record top-ports covers runs ports-1 to ports-5 and
slice-check (the top's request queue and fill beat registers clocked early
on the trunk, at the tree stage and global route, a change that was not
taken, since ports-4 missed setup by 31.5 ps). Record rel13-w2 covers
the levels built again with the partitions' hold credits, the top's
placement tries and its closing stages in three. Record rel13-w3 covers
the forced-gates change, scan_en in capture, the partitions built and
signed off again, and the top's placement, routing and closing stages,
which missed setup behind ``take``. Record rel13-w4 covers the top
built again with the queue gate's and decode load's change on rel13-w3's
partitions, their sign-off again, the slew repeaters of the hold stage,
the top's sign-off and flat timing, and the two ECO revisions built on it.
``signoff.csv``
holds the main figures of the last whole runs written with ``--record``.
