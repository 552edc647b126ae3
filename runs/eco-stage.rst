eco-stage: the routed-database ECO stage on the partitions
==========================================================

``flow/scripts/eco.tcl`` was rewritten as a stage that starts from a level's
signed-off ``6_final.odb`` and writes its result as a new variant of that
level, whose final report and GDS the flow's own steps then make. It was
run on copies of the route-3 slice and the route-4 combine.

Cause of the eco-1 stop
-----------------------

eco-1's log has since been overwritten, so we reproduced the router's
behaviour on the slice instead. Two faults came out.

The detailed router reroutes every net that it sees, however little has
changed. With the wires of 13 nets destroyed and every other net left as
routed, its first pass took as long as the first pass of the slice's first
routing (18:48 against 18:24 of CPU time), and the whole run 24 minutes. The
ripup modes of ``drt::step_dr`` did not change that, and the one that works
on markers alone leaves unrouted nets unrouted. In eco-1 the global router
had also rewritten the guides of every net, so that the old wires no longer
matched their guides, which is the likely source of the 911,080 violations.

The router also crashed when it wrote its access points into a database
that held those of the first routing, after it had computed only some of
its own:

::

   Signal 11 received
    2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
    3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)

Whether eco-1 stopped at the same place is not known.

Fix
---

The stage destroys the wires of only the nets whose pins changed or whose
cells are new, resized or moved, gives them guides by an incremental global
route, removes the stored access points and runs the router once. New cells
are placed at the middle of their connections, and every unchanged cell is
LOCKED for legalization and set back to PLACED after it. The router still
works over the whole die, starting from the wires that it finds, so a round
costs about as much as the first routing.

We first held every other net as special wiring, so that the router saw
only the changed nets. The slice's round then routed in under a minute and
the combine's in 10 to 24 minutes, but the router keeps no corner spacing or
end-of-line keep-out to special wiring. Sign-off's routing check found 199
such markers on the combine (``Corner_Spacing/M3: 120``) and 5 on the slice,
so that way was dropped. A net released from hold could not be routed again
in the same session either, since the router kept the nets of its first run
as they were (DRT-0218).

On the combine the router then stopped in its third pass on a pin that the
round had not touched:

::

   [ERROR DRT-1231] Pin u_buffer.g_entry\[5\].stored\[61\]$_DFFE_PP_/SE does not have access point

The pin had an access point after the round's placement (``pin_access``
found none missing on any pin), so it is the router's own fault. The stage
now stops with ``FLW-0885`` there, and a net named in ``ECO_REROUTE`` loses
its wires too in the next run. With ``ECO_REROUTE=net3180`` (the scan enable
net of that pin) the combine's round routed clean.

The stage fails on router violations, unrouted nets, antenna violations, a
chain that no longer walks from its ``scan_in`` to its ``scan_out`` port in
the order of its list, a new clock pin off the built tree, and an unreadable
count.

Commands
--------

::

   make eco LEVEL=txf_slice ECO=probe ECO_EDIT=<scratch>/slice_probe.tcl BUILD=<scratch>/build NUM_CORES=4
   signoff run <scratch>/txf_slice_eco_probe.toml \
       --only routing,placement,frozen,drc,lvs,parasitics,slack,electrical -j 4
   make eco LEVEL=txf_combine ECO=repair ECO_REPAIR=1 BUILD=<scratch>/build NUM_CORES=2
   make eco LEVEL=txf_combine ECO=repair ECO_REPAIR=1 ECO_REROUTE=net3180 BUILD=<scratch>/build NUM_CORES=2

The slice's edit, kept outside the repository, adds an inverter on the
output of ``g_channel[1].u_channel.level5_q[56]`` and a new scan flop
``eco_probe_q`` that samples it. The flop was joined to
``clknet_leaf_16_clk_stage5``, 0.7 um from its buffer, and spliced into
chain 0 after that register, so the chain grew from 377 to 378 flops.

Results
-------

======= ============ ===== ======= ======= ===== ======== ======== ================== ===========
round   level        added removed resized moved rerouted others   router violations  wall time
                                                 nets     rewired  by pass
======= ============ ===== ======= ======= ===== ======== ======== ================== ===========
probe   txf_slice    2     0       0       0     5        53       89, 76, 76, 3,     12:08
                                                                   3, 0
repair  txf_combine  127   0       0       0     254      n/a      407, ..., stopped  43:27
                                                                   (DRT-1231)
repair  txf_combine  127   0       0       0     255      142      463, 204, 199, 7,  52:31
                                                                   7, 0
======= ============ ===== ======= ======= ===== ======== ======== ================== ===========

"Others rewired" counts the unchanged nets whose wires the router changed.
Times include the flow's final report and GDS (about 80 s on the slice,
90 s on the combine), with other jobs sharing the machine. The slice ran on
four threads (router 9:53; the same round on two threads took 28:25), the
combine on two (router 44:51 in its second run). The combine's second run
lists 255 nets because ``net3180`` was added to the 254.

On the combine, repair at the flow's margins found no design-rule work and
added 127 hold buffers (``RSZ-0032``). Its estimate on the base's extracted
wires:

==================== ====== =====
                     before after
==================== ====== =====
worst setup (ps)     11.71  2.59
worst hold (ps)      8.26   15.00
==================== ====== =====

The flow's final report on the variant's own extraction reads a worst setup
slack of 6.21 ps, against 11.71 ps on the base.

Sign-off of the slice's variant, with ``[frozen]`` from the base's
``6_final.odb`` and keep = ports, pins, outline and clock tree, passed every
check that was run:

============ ======================================================
check        result
============ ======================================================
placement    PASS
frozen       PASS, with ``eco_probe_q`` under except
lvs          PASS
routing      PASS
parasitics   PASS
electrical   PASS
slack        PASS, setup +184.3 ps and hold +7.7 ps (base +185.7, +7.7)
drc          PASS, 15,157 stock markers (base 15,149), on 36 of 72 windows
============ ======================================================

Without the except entry, frozen failed with
``fail clock_tree: 1 changes: eco_probe_q (added)``: a flop added on a leaf
counts as a change of the clock tree, so every new flop of an ECO needs such
an entry with its reason.

The stage was seen to fail on bad inputs, each with exit 2 from make: a
missing edit script (``FLW-0860``), a new flop with its clock pin left open
(``FLW-0862``), an unknown net in ``ECO_REROUTE`` (``FLW-0884``), router
passes cut to two with ``DETAILED_ROUTE_END_ITERATION=1``, which left 76
violations (``FLW-0870``), and, on a copy of the route-10 top, a splice right
after ``u_ring.u_core.u_request_sync.sync_first`` (``FLW-0886``): a
synchroniser's first stage keeps its second stage next in the chain, and
the splice helper now refuses it and skips it when it picks a neighbour.

Not checked
-----------

The combine's variant was not signed off, and its setup margin after hold
repair (2.59 ps in the flow's estimate) is small. No round was routed on the top,
where a round will take longer than on the combine, and where another
DRT-1231 can need a further ``ECO_REROUTE`` run. Repair reads the base's extracted wires, so the nets that an edit
creates are timed without wires until the final report. The stage does not
repair antennas, it fails on them. Equivalence, the benches and the scan
shift simulation were not run on either variant.
