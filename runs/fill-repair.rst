fill-repair: the fill ECO's repair stage on the routed edit
============================================================

On release 1.2's top the fill ECO's second stage, a repair of the routed
edit on the edit's own extraction, stopped on RSZ-0074, and the stage was
dropped (record release-1.2). This run gives it back with the cause
removed and proves it on release 1.2's top. The edit's stage is unchanged
and was not run again: its routed layout (variant ``eco_fill_edit``) is the
working build's layout of run rel12-w, the one that release 1.2 signed off.
The repair stage ran at 07b9af6's sources with four threads::

   make eco LEVEL=txf_top ECO=fill ECO_EDIT= ECO_BASE=eco_fill_edit TXF_SLICE_VARIANT=eco_rounding \
       ECO_REPAIR=1 SETUP_SLACK_MARGIN=10 HOLD_SLACK_MARGIN=5 SLEW_MARGIN=0 CAP_MARGIN=0 NUM_CORES=4
   make views LEVEL=txf_top ABSTRACT_SOURCE=6_final FLOW_VARIANT=eco_fill TXF_SLICE_VARIANT=eco_rounding NUM_CORES=4
   signoff run signoff/txf_top_eco.toml -j 4 --out build/signoff/fill_proof

These are the last two commands of ``make eco-txf_top``, which now runs
the edit as ``eco_fill_edit`` and the repair as ``eco_fill``.

Cause
-----

The stop came from the repair's first move, buffer removal, and not from
the edit. Release 1.2's log of the stage reads::

   worst slack max 6.08
   worst slack min 5.89
   [INFO RSZ-0100] Repair move sequence: UnbufferMove VTSwapSpeed SizeUpMove SwapPinsMove BufferMove CloneMove SplitLoadMove
   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_16290_/Y' and net '_12446_' at grid (53865, 67545): found route to 1 pins, expected 3

``_12446_`` is a net of the request broadcast in the west half of the die,
far from the fill intake. Its driver ``_16290_`` (AND2x6) feeds three
buffers, and the fourth endpoint's path runs through one of them,
``place3468``. No edit or earlier move had touched the net, and its guides
in the database join its three pin cells. With only the unbuffer move
allowed, the same estimate crashed on the second endpoint, which names the
code that builds the tree::

   Signal 11 received
    4# rsz::Resizer::stitchTrees(...)
    5# rsz::Resizer::estimateSlewsAfterBufferRemoval(...)
    6# rsz::BaseMove::estimatedSlackOK(rsz::SlackEstimatorParams const&)
    7# rsz::UnbufferMove::doMove(sta::Path const*, float)

Buffer removal judges a candidate from the global routes of the buffer's
nets. After ``read_db`` the global router holds no routes, and it reads
the database's guides only when it is asked for routes while it holds
none, which nothing in the repair does. In scratch sessions on the edit's
database, the router's routes written out after ``global_route
-start_incremental`` were empty, and still empty after a repair restricted
to sizing and threshold swaps. ``remove_buffers place3468`` in that state
stopped with ``[ERROR GRT-0703] No segment was found in the routing that
connects to the pin position.``, and after ``grt::have_routes`` had read
the guides (routes of every net) it gave ``[INFO RSZ-0026] Removed 1
buffers.`` The repair's own incremental reroutes were made in that empty
router as well. With the guides read, its first endpoint took one upsize
where it had taken two.

Fix
---

The repair stays a stage of its own after the edit's, because in the
edit's stage the new nets have no wires yet, while the second stage reads
the extraction of the routed edit. ``flow/scripts/eco.tcl`` now reads the
database's guides into the global router before the repair's first move, and stops (FLW-0890) on a database that
has none, which was seen to fail on a copy with its guides deleted. Turning
off buffer removal (``-skip_buffer_removal``) also let the repair finish,
but it left the router empty for every other move that reads global
routes.

The stage now logs each cell that the repair changed (FLW-0867, FLW-0868),
or that it changed none, and that detailed routing is skipped when no net
is left to reroute (FLW-0857). The stage reroutes only the nets of cells
that the edit or the repair changed, so a repair that changes nothing costs
no routing and needs no gate on the margins. Run on the repaired layout,
whose own extraction meets both margins, the stage took 58 s to the
written database::

   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0033] No hold violations found.
   [INFO FLW-0867] eco: repair changed no cell
   [INFO FLW-0857] eco: no net to reroute, so detailed routing is skipped

On release 1.2's edit the repair changed three buffers on the request
broadcast, none of them in the fill logic::

   [INFO RSZ-0051] Resized 3 instances: 1 up, 0 up match, 0 down, 2 VT
   [INFO RSZ-0033] No hold violations found.
   [INFO FLW-0868] eco: repair: place3468 BUFx3_ASAP7_75t_L to BUFx3_ASAP7_75t_SL
   [INFO FLW-0868] eco: repair: place3490 BUFx6f_ASAP7_75t_SL to BUFx10_ASAP7_75t_SL
   [INFO FLW-0868] eco: repair: place3440 BUFx5_ASAP7_75t_L to BUFx5_ASAP7_75t_SL
   [INFO FLW-0869] eco: routed at 2298 s, 0 violations
   [INFO FLW-0883] eco: cells added 0, removed 0, resized 3, moved 0, spares taken 0; nets rerouted 6, and the router changed the wires of 53 others

Results
-------

=========================================== ============================== ==================================================
figure                                      edit alone (rel12-w)           edit and repair (fill-repair)
=========================================== ============================== ==================================================
setup, the layout's own extraction, SS      +6.08 ps                       +10.86 ps
hold, the layout's own extraction           +5.89 ps                       +5.30 ps
setup, repair's estimate after its moves    (stopped on RSZ-0074)          +15.17 ps
setup, sign-off, func at SS                 +6.1 ps                        +10.9 ps
hold, sign-off, worst corner and mode       +5.4 ps                        +4.5 ps (FF)
power, workload                             117.79 mW                      117.79 mW
cells changed by the repair                 none (stage dropped)           3 resized (1 up, 2 VT), 1 of them moved
nets rerouted by the stage                  32 (the edit's)                6, and 53 others rewired
stage time                                  2,238 s at 8 threads (edit)    2,305 s at 4 threads, 36 min of it detailed routing
sign-off verdict                            SIGNOFF PASS (rel12-w)         SIGNOFF PASS, 29 checks (with --record)
=========================================== ============================== ==================================================

The repair's estimate read 4.3 ps more setup than the extraction of the
routed result, and the reroute took 0.6 ps of hold, so the result meets
the 10 ps and 5 ps margins by less than the repair aimed for. Sign-off's
worst setup path (``u_issue.y_pass_q`` to ``u_front.head_q[141]``) starts
at the register that launched all four paths that the repair worked on,
and its worst hold (``req_frac_y1[6]`` to ``u_front.third_q[93]`` at FF)
is 0.9 ps below the edit's worst.

The first sign-off run (``--out build/signoff/fill_proof``, without
``--record``) passed every check but record, which failed on one figure::

   FAIL  record       19 of 20 items passed, 0 s
           fail cells_added_or_moved: 23, recorded as 22 (within 0.44)
   SIGNOFF FAIL txf_top-eco (not signed off): 29 passed; failed: record; not applicable: lock, antenna, rebuilt, faults

The legalizer shifted the upsized ``place3490`` by 0.108 um, so sign-off
counts it as moved as well as resized (22 added, 3 resized, 1 moved,
against the goal's 250), while the stage's own count lists it as resized
only. Every other figure lay within its 2%. That run's folder was kept as
``build/signoff/fill_proof_first``, and the run was repeated with
``--record`` into ``build/signoff/fill_proof``, which wrote the new figures
to ``runs/signoff.csv`` and gave SIGNOFF PASS (29 checks passed). Each
sign-off run took about 35 minutes at four jobs, 30 of them in drc.

Not checked
-----------

The lock check had nothing to compare in this checkout (no lock folder
beside it) and read N/A, where release 1.2's run passed it, hence 29
checks against 30. The partitions were not signed off again. The top's
levels check read the working build's latest sign-off runs of the rounding
slice and of the combine, linked into this build's ``build/signoff``, whose
GDS files are byte for byte those of this build. The closing stage
(``eco_closure``) runs the same repair and now reads the guides as well,
but was not built again here. The metal-only revision (``make
eco-hold-off``) starts from ``eco_fill`` and was not rebuilt on the
repaired layout, and the ECO revision's own checks (``make eco-checks``)
were not run on it.
