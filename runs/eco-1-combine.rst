eco-1: a routed-database repair of the combine, stopped
=======================================================

``make eco LEVEL=txf_combine NUM_CORES=4`` on the route-3 database, with
``flow/scripts/eco.tcl`` as it stood then: extraction, repair_design at a 10%
margin, setup repair, hold repair to the flow's 15 ps margin, legalization of
the changed cells only, incremental global routing and detailed routing.

Repair found the one slew net of route-3, and hold repair added 123 buffers
(325 cells added or resized, 649 nets to reroute). Global routing ran in full
(259,505 guides), and detailed routing then treated the whole block as new
work against the wires already there:

::

   Completing 100% with 911080 violations.
   Segmentation fault   openroad -exit -no_init -threads 4 .../flow/scripts/eco.tcl

The database was not written, so route-3's stands. The slew miss is fixed in
the flow instead (run route-4). An ECO that reroutes only the touched nets is
still open, and it is needed for the functional changes to come.
