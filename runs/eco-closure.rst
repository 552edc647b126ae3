eco-closure: the closing edit of the routed top
===============================================

``make eco LEVEL=txf_top ECO=closure ECO_REROUTE=net6932 NUM_CORES=6`` on
the route-10 database, with the edit ``eco/closure/txf_top.tcl`` and the
stage ``flow/scripts/eco.tcl`` as committed with this record. Then
``signoff run signoff/txf_top.toml -j 7 --record`` on the variant
``eco_closure``, which is now the top's final layout (``FINAL_txf_top`` in
the Makefile, and ``make final-txf_top`` runs the edit after the flow).

Cause and fix
-------------

Route-10 left three classes open. Each was read in a sign-off STA session
on route-10's own extraction before the edit was written.

- Data slew at SS: three BUFx3 drivers (``place4064``, ``place4682``,
  ``place4677``) take their nets across the central column. They are
  upsized in place to BUFx12f, BUFx12f and BUFx6f, which is the fix that
  eco-3 met the limit with.
- Clock slew at TT: the leaf ``clknet_3_4__leaf_u_front.u_level.decode_clk``
  (a BUFx24) has five registers and a load cell beside it, and three
  registers of ``slots_d`` in the west channel, 44, 67 and 99 um away. A BUFx4f placed among the three now
  drives them from that leaf, so the long branch carries one pin. Hold into
  those registers was at least 26 ps at FF before the edit, which leaves
  room for their later clock.
- Flat setup at SS (own check): the last stage of the path from
  ``u_issue.credits_q[3]`` to ``u_front.head_q[139]`` was a BUFx2 driving
  18.7 fF of wire with a 126 ps edge. As a BUFx4f it gave the path
  25.7 ps in the STA session, against 0.9 ps before.

The edit checks each instance's master and load before it changes
anything, and stops on a database that it was not written for. The net of
``u_front.third_q[12]/SI`` is routed afresh (``ECO_REROUTE``) because the
fill ECO's first stage on the same database had stopped there with
DRT-1231.

::

   [INFO FLW-0948] closure: u_front.u_level.slots_d\[30\]$_DFF_P_ 99.0 um from the leaf buffer
   [INFO FLW-0866] eco: cells added 1, removed 0, resized 4, moved 0; 11 nets to reroute
   [INFO FLW-0869] eco: routed at 1447 s, 0 violations
   [INFO FLW-0883] eco: cells added 1, removed 0, resized 4, moved 0; nets rerouted 11, and the router changed the wires of 166 others

Results
-------

=================================== =========================== ===========================
figure                              route-10                    eco-closure
=================================== =========================== ===========================
sign-off verdict                    SIGNOFF OPEN (2 pending)    SIGNOFF PASS, 29 checks
setup, func, SS                     +0.9 ps                     +13.8 ps
hold, worst (shift, SS)             +4.3 ps                     +3.8 ps
data slew, worst at SS              372 ps, 4 pins over 320     300 ps, none over
clock slew, worst at TT             63.5 ps (limit 60)          51.0 ps
clock skew at the registers, SS     67 ps                       82 ps
port skew, clk, SS                  37.6 ps (limit 47.2)        38.1 ps
flat timing, func SS setup          -1.5 ps                     +11.4 ps
flat timing, worst hold             +2.9 ps                     +2.9 ps
power, workload                     115.4 mW                    115.4 mW
static IR drop                      0.71%                       0.71%
=================================== =========================== ===========================

The skew at the registers rose because the three registers of ``slots_d``
now take their clock later: the latest register arrival of the top in flat
timing went from 532 to 550 ps at SS. No limit applies to that figure, and
every path into and out of them keeps its margin. The floorplan check and
the scan-shift simulation pass on the new netlist (25 chains, capture with
the other domain's reset low).

The first sign-off run of the variant read SIGNOFF FAIL for two reasons
that were not in the layout: the two pending rows had nothing left to fail
(the pending list is now empty), and the levels check took the slice's
report from a ``--release`` run in another folder, which fails the release
bar on control mutants. That folder was removed and the run repeated.

``runs/eco_closure_top.png`` (``make picture LEVEL=txf_top
PICTURE_VARIANT=eco_closure``) marks the five changed cells and draws the
eleven rerouted nets over the whole die.

Not checked
-----------

Sign-off's DRC deck ran on 101 of the die's 504 windows, as at route-10. The
equivalence against the RTL leaves 18 of 9,242 compare points (in
``u_front.u_level.u_weights_x``) to 20,000 random cycles, as before the
edit.
