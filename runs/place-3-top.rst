place-3: the top after the tap wrap change
==========================================

``make place LEVEL=txf_top NUM_CORES=6`` from commit c093280, with the
partitions of place-2. Only the front end's tap wrap and map changed.

The wrap used to form every tap's wrapped coordinate in the decode cycle,
with each select driving 56 mux bits across the front end. It now works out
five shared line candidates (the base's line or the next, the remainder's
line or the one before, the size's line), the low bits and a one-hot pick
per tap, and the map cycle, which had about 190 ps to spare, builds the
coordinates from them. The size-1 and size-2 flags moved from the port path
into decode. A SAT check in yosys showed that the new wrap and select give
the old coordinates for every base, size and mode, and the bench, coverage
and mutants pass as before.

::

   before repair (flow report)   worst slack max -51.98   tns max -254.59
   after repair (timing-report)  worst slack max 2.30     tns max 0.00
   worst path before repair: req_base_y0[0] -> u_front.second_q[131]

==================================== ============ ============
figure                               place-2      place-3
==================================== ============ ============
top WNS before repair (ps)           -152.33      -51.98
top TNS before repair (ps)           -3,630       -255
failing endpoints before repair      72           10
top WNS after repair (ps)            +0.31        +2.30
top cells                            19,106       17,450
placed area (um2)                    38,738       38,582
==================================== ============ ============

The decode stage now has at least 50 ps before repair. The paths left before
repair are the request ports' wires into the level queue (425 ps of the
budget is outside, and the pins along the west edge are up to about 380 ps
of wire and buffers away), which repair closes. Those wires are the next
thing to watch once the tree adds its skew.
