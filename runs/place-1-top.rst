place-1: first placement of the top
===================================

The first placement of ``txf_top`` (partitions as views from their own
first placements, scan flops in, ideal clocks, SS with 5% OCV and 30 ps
uncertainty) missed by 258 ps. It ran on the first front end, which took both
levels of a request through the weight and map stages side by side, and on
a flow SDC that timed ``scan_en`` at the functional period.

::

   worst slack max -258.05
   tns max -243812.28
   cells 33494 SLVT 0 (0.0%) LVT 12626 RVT 20868

   u_front.g_level[1].u_level.u_weights_x.cube_carry_d[19]/SE  -258.05 (VIOLATED)
   u_ring.u_segment.segment[69]/SE                             -218.04 (VIOLATED)

Two causes. The weight stage of the second level (the cubic of the fraction,
26 logic levels) did not fit a cycle, and the two levels' copies of it filled
the north half of the central column and both channels. The second group of
misses started at the ``scan_en`` port and fanned out to every scan flop's
``SE`` pin at 0.943 ns, a path that only changes between 10 ns test cycles.

Fixes. The front end was rewritten to take one level a cycle from a
three-entry level queue, with the weights written as sums of (s^3 - s) / 3,
s^2, s and a constant, so that the B-spline's division by three is exact.
Its logic halved (about 29,000 to 16,000 cells). The flow's own mode (func
with ``scan_en`` free) keeps a false path from ``scan_en``, whose paths the
shift and capture modes time at 10 ns, so that hold repair still sees the
shift paths. Blockages at 50% over the channels during global placement keep
the front end in the column.

========================= ============ ============
figure                    place-1      place-3
========================= ============ ============
top WNS (ps)              -258.05      +2.30
top TNS (ps)              -243,812     0
top cells                 33,494       17,450
========================= ============ ============

The run was made in a scratch build on the RTL of that time and is not
reproducible from this repository; place-2 and place-3 are.
