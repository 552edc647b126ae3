route-5: the first routed top, with its whole sign-off run and flat timing
==========================================================================

``make finish LEVEL=txf_top NUM_CORES=8`` from synthesis at commit 3b9aff1
(the queue's gate on ``ready``), against the route-3 slice and the route-3
combine views, then ``signoff run signoff/txf_top.toml -j 4`` and ``make
flat-timing``. The first merge stopped because the top named no partition
GDS (``LEF Cell 'txf_slice' has no matching GDS/OAS cell``); the top's
flow now lists both under ADDITIONAL_GDS.

Global routing had no overflow (18.2% average use) and met setup (+1.25
ps); detailed routing ended with no violation. The flow's final report read
-23.78 ps of setup.

Sign-off (the partitions' own runs passed):

::

   PASS  placement, grid, size, structure, design, equiv, routing, power, macros, coverage,
         parasitics, corners, bench, ir (0.71%), lvs, clocks, constrained, exceptions, sdc,
         gatesim, rtl, drc (2,215 s), mutants, levels
   ERROR record       (no row for txf_top in runs/signoff.csv yet)
   FAIL  crossings    231 crossings with no [[crossing]] entry (func), 418 (capture)
   FAIL  electrical   slew/func/SS: 87 pins over; worst _21851_/A 0.6557 ns (at most 0.32)
   FAIL  slack        setup/func/SS: -0.023779 ns, u_fill.claim$_SDFF_PN0_/QN to u_front.head_q[105]$_DFFE_PP_/D
                      recovery/shift/SS: -3.8534 ns, rst_n to u_ring.u_core_reset_sync.sync_first$_DFF_PN0_/RESETN
                      removal/shift/SS: -0.062558 ns, rst_n to u_core_reset.sync_second$_DFF_PN0_/RESETN

The mutants check passed with three control survivors (92: a reset term of
the partitions' gates-on bit; 96: a slice's command gate enable, which the
slice's own bench catches; 97: the reset value of ``ready_q``), which are
listed as weaknesses of the top bench.

Flat timing (``scripts/flat_timing.sh``, the flow's netlists and SPEF of
all three levels):

====== ====== ========= ========= ======================================================
mode   corner setup ps  hold ps   worst
====== ====== ========= ========= ======================================================
func   slow   -26.4     -7.7      setup: the same fill-claim path; hold: scan_in[23] to a top SI
shift  slow   +1500.3   -89.2     hold: rst_n to u_core_reset.sync_second RESETN (removal)
func   fast   +179.4    +0.2
shift  fast   +1691.6   -57.3     the same removal
====== ====== ========= ========= ======================================================

At the partition boundaries (slow corner), each slice's clock pin sees 138
to 170 ps and its registers 346 to 463 ps; the registers on the two sides of
a slice's inputs spread over 67 to 71 ps, with the slice's 32 to 35 ps
earlier than the top's. The combine's inputs spread over 76 ps, its own
registers 42 ps later than the top's.

Causes, and the fixes of commit 406085d:

* Slew. Of the 87 pins, 62 are slice inputs on nets that the front end
  broadcasts to all four slices, whose pins now spread up their edges; 20
  are request ports, whose nets cross a slice from the die's edge to a
  buffer in the central column, driven by the specification's BUFx2; the
  rest are the ``test_mode`` net, which the flow holds by case analysis and
  so never buffered. Fixes: a 4 um strip of rows along the west and east
  edges for the ports' buffers, the ring and test pins at the mouths of the
  channels beside the combine instead of under it, a BUFx12f inserted on
  ``test_mode`` at the floorplan, and repair aimed 20% inside the limits.
* Setup. Hold repair had buffered ``u_fill.claim`` at its output while the
  estimated wires still showed slack (two buffers, 64 ps). Fix: repair keeps
  30 ps of setup (SETUP_SLACK_MARGIN).
* Test modes. The crossing bound of 900 ps also held in shift and capture,
  where the tester drives the resets through the bypass; and the flow never
  saw the synchronisers' removal check. Fixes: the bound is 9 ns in the test
  modes, and the flow gives the resets the test modes' early arrival.
* Crossings. The first run drafted the entries; they now name the ring's
  synchronisers, the words they qualify, both resets and the scan inputs.
  ``--only crossings`` then passed (10 of 10 items).
* Flat hold on ``scan_in[23]``: an SI check holds whatever SE holds, so in
  the functional mode every path from ``scan_in`` and to ``scan_out`` is cut.

Runs route-6 (setup margin only, from the tree) and route-7 (all of the
above with ``test_mode`` left free in the flow) were stopped at global
routing: route-7 read -410 ps, because with ``test_mode`` free the reset
bypass to ``req_ready`` was timed at the core period. ``test_mode`` is held
by case analysis again, and buffered by hand (run route-8).
