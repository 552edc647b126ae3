route-4: the top's first tree and global route; the combine with design-rule margins
====================================================================================

The top: ``make place``, then ``make cts grt LEVEL=txf_top NUM_CORES=8`` at
commit 86c6d28, against the route-3 views of both partitions (written from
their routed databases, one corner a session).

Placement read -0.37 ps of setup on ideal clocks (``make timing-report``)
and the floorplan check passed (86.6% of the core, chains of 616 and 617
flops on ``clk`` and 109 on ``clk_ring``). The tree built, and global
routing first stopped in the stage's own repair:

::

   [INFO RSZ-0038] Inserted 25 buffers in 60 nets.
   [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
   [INFO DPL-0034] Detailed placement failed on the following 10 instances:
   [ERROR DPL-0036] Detailed placement failed.

The ten were buffers that repair_design put on wires across slices, up to
60 um from a row. The stage's legalizations now get the whole die as reach,
as the placement stage already had (``flow/scripts/top_global_route.tcl``).
The next global route had no overflow (18.3% average use) and ended with
setup missed:

::

   worst slack max -63.65
   tns max -140.94
   Startpoint: req_valid (input port clocked by clk)
   Endpoint: u_front.u_queue_gate.u_icg (rising clock gating-check end-point clocked by clk)
     425.00  918.46 ^ input external delay
            1135.52   data arrival time
            1172.45 ^ u_front.u_queue_gate.u_icg/CLK (ICGx2_ASAP7_75t_R)
             -70.57   library setup time

Cause. The port budget counts from the registers' mean clock arrival, 493
ps into the tree, because the top's tree is balanced to the partitions'
insertion delay. The queue's clock gate sits 264 ps ahead of its registers,
and the gate's own setup is 71 ps, so ``req_valid`` had 148 ps to reach the
gate's enable from the die's edge. Timed with placement wires, the same run
showed the partitions' ``scan_in`` pins 21 ps short in the functional mode,
where they are plain feed-throughs from the top's ports.

Fix (commit 3b9aff1). The queue's gate opens whenever the queue can take a
request (``ready``), not on the accepting edge, so ``req_valid`` reaches no
gate enable; the entries already ignore the port without a request. The
scan feed-throughs are cut outside the test modes, with the reason in the
SDC. The top was rebuilt from synthesis (run route-5), so route-4 went no
further than global routing.

The combine: ``make finish LEVEL=txf_combine NUM_CORES=6`` at commit
bcf7af5 from the placement's repair on, with repair aimed 15% inside the
slew and capacitance limits after route-3's slew miss at FF.
