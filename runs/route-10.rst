route-10: the top after the test-mode reset change, with delay cells for hold
=============================================================================

``make finish LEVEL=txf_top NUM_CORES=8`` from synthesis, against the
route-3 slice and the route-4 combine, at commits 666ec27 (RTL: each
domain's synchroniser of the other's reset takes its own domain's pin in
the test modes), cf2ac61 and af8fcdd (flow), then
``signoff run signoff/txf_top.toml -j 8``, ``make flat-timing`` and
``scripts/scan_shift.sh`` on the routed netlists.

Cause and fixes
---------------

Route-9 carried three fixes of route-8's slew misses (port buffers moved
into the strips after global placement, the ``test_mode`` buffer kept with
``dont_touch``, a 35% design-rule margin) and stopped in the tree's hold
repair. Read against route-8's log, both runs needed about 4,000 buffers at
that step (route-8 kept 4,329 hold buffers in its final netlist, for port
inputs and scan links), and route-9 met the default cap of 20% of the
instances:

::

   [INFO RSZ-0046] Found 1932 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4385 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

With the cap raised to 40%, route-10's first tree stage inserted 4,354
buffers and could not legalize them, since the top's rows stand at 85%
before the repair (``DPL-0036``). The platform's delay cells (``HB*xp67``),
which its fractional-drive pattern in ``DONT_USE_CELLS`` bars, were then
freed for that repair alone:

::

   [INFO RSZ-0046] Found 1950 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -77.025 | -23098.811 | u_fill.beat_data_q[110]$_DFF_P_/D
    final |       0 |       2 |            0 |    +0.5% |   3.869 |   0.000 | u_fill.beat_data_q[70]$_DFF_P_/D

======================================== ============ ============
figure                                   route-8      route-10
======================================== ============ ============
hold cells in the final netlist          4,329 BUF    1,885 HB, 173 BUF
top cells (fill, taps and decaps aside)  22,358       20,781
setup at global route (flow)             +28.4 ps     +13.9 ps
detailed routing                         25 min, 0    56 min, 0
======================================== ============ ============

Three more faults were found on the way, each in the flow rather than the
design:

- The ``dont_touch`` that keeps the ``test_mode`` buffer through the placer's
  buffer removal also keeps ``global_connect`` off its supply pins
  (``ODB-0383``), and sign-off's grid check failed on
  ``test_mode_buffer1/VDD`` and ``VSS``. A hook before the final report
  clears the flag, and the report's ``global_connect`` ties them.
- The top's GDS merge read a ``klayout.lyt`` copied with route-8's results
  from a scratch build, whose LEF paths count from another folder. The
  partitions became dummy macros (``Macro not found in LEF file``) and the
  mirrored slices landed off their places, which sign-off's LVS reported as
  six cells that differ. The file was removed and the flow wrote it again.
- A comment edit in the floorplan hook, which the flow lists among the
  floorplan's inputs, started the flow again from the floorplan. The stages
  up to the tree gave the same databases (the same hashes), and global
  routing did not (``cfd787...`` against ``3fa36a...``), so the rerun was
  stopped and the first pass's routed database kept. Global routing with
  eight threads does not repeat exactly here. (Corrected by run clean-1:
  those hashes were of the ``.odb`` files, whose bytes differ between two
  builds whose route guides and final DEF are equal. By those, the top's
  layout repeats exactly at eight threads.)

Results
-------

Sign-off (``build/signoff/txf_top``): see the README's targets table, which
names this run. In the first partial run the slack check passed in every
mode (setup +0.9 ps, hold +4.3 ps), so the test-mode crossings of route-8
are gone, and ``crossings`` and ``constrained`` pass with no path cut. Four
data pins stay over the slew limit at SS (worst 372 ps) and one clock pin
at TT (63.5 ps against 60, a register of ``slots_d`` placed in the west
channel, 70 um from its leaf buffer).

Flat timing (``make flat-timing``) passes in shift and capture (setup
+487 ps, hold +3.3 ps) and misses by 1.5 ps at SS in func, on
``u_issue.credits_q[3]`` to ``u_front.head_q[139]``, which the top alone
reads with slack. Hold is at least +2.9 ps in every mode and corner.

``scripts/scan_shift.sh txf_top`` passes on the route-10 netlists: every
chain shifts, and every chain's capture is the same with the other domain's
reset held low. On route-8's netlist two chains differ.
