route-8: the top with port strips; route-9 stopped at the tree
==============================================================

``make finish LEVEL=txf_top BUILD=... NUM_CORES=8`` from synthesis at commit
406085d (the fixes of route-5's record), against the route-3 slice and the
route-4 combine, then ``signoff run signoff/txf_top.toml -j 8`` with the
constraints of commit be34b38, ``make flat-timing`` and
``scripts/scan_shift.sh`` on every level.

Placement read +43.2 ps on ideal clocks and global routing +28.4 ps with no
overflow; detailed routing ended with no violation in about 25 minutes. The
die is 358.38 x 133.12 um with the two 4 um port strips, and the floorplan
check passes on the routed top (85.9% of the core, partitions included;
SLVT 0.9%; chains of 616 and 617 flops and 109 on ``clk_ring``).

A first sign-off run with the test modes' crossing bound at 9 ns failed
``sdc`` (``limits/shift: set_max_delay: 9 (at most 0.9)``): the
specification caps every max-delay at 0.9 ns. The bound is back at 0.9 ns,
and in the test modes each reset pin is cut from the other domain instead,
since the tester changes a reset only while both clocks stand still (commit
be34b38).

The second whole run (``--record``) then failed ``constrained`` instead:

::

   FAIL  constrained  crossings/shift: clk to clk_ring: no bound on the paths to
                      u_ring.u_core_reset_sync.sync_first$_DFF_PN0_/RESETN, ... and 11 more
   FAIL  slack        setup/func/SS: -0.001077 ns, u_front.u_control.gates_on$_SDFF_PN0_/QN
                      to u_front.u_level.y_read[0]$_DFFE_PN_/D; 1 of 6446 endpoints miss
   FAIL  electrical   slew/func/SS: 30 pins over; worst _21815_/B 0.6579 ns (at most 0.32)

In the test modes the bypass hands each raw reset pin to the other domain's
reset synchroniser. Sign-off wants every path between the clocks bounded,
the specification caps a bound at 0.9 ns, and the pins have a 4 ns test-mode
budget, so no constraint holds these paths: bounded they miss recovery by
3.9 ns (route-5), cut they are unbounded, which CI's early run also fails
(it applies no pending list). They are bounded again (commit fd600af), and
the recovery and setup misses in the test modes stand in
``signoff/pending``. The fix belongs in the RTL: in the test modes each
domain's synchroniser of the other's reset should take its own domain's
reset pin. It waits for the next RTL change after the freeze. A third whole
run, with these constraints, gives the figures in the README.

Of the 30 slew pins, six are loads of ``test_mode``: the BUFx12f that the
floorplan inserts on it was removed by repair later in the flow. Eleven are
slice inputs on nets that the front end broadcasts to all four slices,
three are request ports whose buffers the placer left in the central column
rather than in the strip, and the rest are internal nets of the front end.
Flat timing (the top's own registers as the port reference) agrees: setup
-1.1 ps on the same path, hold at least +1.7 ps (inside a slice at FF,
where the slice alone reads +7.7), every other session positive. The scan
shift passes on all 4, 4 and 25 chains.

Route-9 (commit 7630764) moved each west and east port buffer into its strip
after global placement (384 buffers), kept the ``test_mode`` buffer with
``set_dont_touch`` and raised the design-rule margin to 35%. It stopped in
the tree's hold repair:

::

   [INFO RSZ-0046] Found 1932 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 4385 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Route-8 had 1,843 such endpoints at the same step and needed 263 buffers
over the tree and global routing, so the hold repair of route-9 went a
different way; the cause is not found yet. The flow went back to route-8's
settings (commit 799bc1c), so that the committed flow rebuilds the top that
sign-off judges. The three fixes stay the next step, with the hold repair's
behaviour read first at the tree.
