eco-fill: fill arbitration on the routed top
=============================================

``make eco-txf_top -o final-txf_top -o eco-txf_slice -o eco-tree`` with
eight threads, on the final top of run eco-closure: the patched copy with
both ECOs (``make eco-tree``), the synthesis of the patched top RTL as the
variant ``eco_fill`` against the rounding slices' views, the edit
``eco/fill/txf_top.tcl`` and the variant's views. Then ``signoff run
signoff/txf_top_eco.toml -j 7 --record``. Stage and edit are as committed
with this record.

Change
------

``fill_ready`` is held low for up to two cycles while a split level issues
its passes, so that they issue back to back. The interface's Fills section
in the patch gives the rule, an example and the hold counter at each reset.
The patch changes ``rtl/txf_fill_intake.sv``, ``rtl/txf_issue.sv`` and
``rtl/txf_top.sv``, and the top bench gains a ``holds`` run, which fails on
the base RTL.

The edit adds three registers (a 2-bit hold count and a waiting flag) and
17 gates beside the intake's claim register, and hangs the registers on
that register's clock leaf. They join chain 21 after the nearest register
of the same clock whose scan link feeds the chain alone, and two HB4xp67
delay cells take the hold of the two new links at the ends of the splice:

::

   [INFO FLW-0859] eco: u_fill.hold_count_q\[0\]$_SDFF_PN0_ in chain 21 after u_front.u_level.u_weights_x.weight0\[5\]$_DFF_P_, before u_front.u_level.u_weights_x.weight2\[5\]$_DFF_P_
   [INFO FLW-0889] eco: eco_delay1 (HB4xp67_ASAP7_75t_R) in front of u_fill.hold_count_q\[0\]$_SDFF_PN0_/SI
   [INFO FLW-0889] eco: eco_delay2 (HB4xp67_ASAP7_75t_R) in front of u_front.u_level.u_weights_x.weight2\[5\]$_DFF_P_/SI
   [INFO FLW-0869] eco: routed at 1033 s, 0 violations
   [INFO FLW-0883] eco: cells added 22, removed 0, resized 0, moved 0; nets rerouted 33, and the router changed the wires of 154 others

How it got there
----------------

=========== ============ =================================================================
base        stage log    outcome
=========== ============ =================================================================
route-10    cc869b0      stopped in detailed routing: DRT-1231 at ``u_front.third_q[12]/SI``, untouched
route-10    c155302      routed with 0 violations once that pin's net (``net6932``) was in ``ECO_REROUTE``; equiv, rtl and frozen pass (``--only``), scan shift passes
eco-closure this record  without delay cells: every check passes but slack, hold -6.8 ps at FF into ``hold_count_q[0]/SI`` and -0.4 ps at TT into ``weight2[5]/SI``
eco-closure this record  with the two delay cells: SIGNOFF PASS, 30 checks
=========== ============ =================================================================

The first stop came from a pin whose access point the router could not
find once every guide had been redone. The splice of the first attempt sat
between the two stages of a synchroniser, which the edit now skips. The
hold misses came from the two new links, which run between registers on
different leaves of the tree with no delay of their own.

Equivalence
-----------

Sign-off proves the edited netlist against the synthesis of the patched
RTL (equiv) and against the patched RTL itself (rtl), with ``scan_en`` at 0:

======================= ======================================================
check                   result
======================= ======================================================
equiv                   68 of 68 outputs and 2,587 of 2,587 registers' next states, clocks and resets; 1,334 of 1,334 bank inputs
rtl                     68 of 68 outputs; 2,613 of 2,631 registers' next states proved, the other 18 (``u_front.u_level.u_weights_x``, untouched by the ECO, as in the base) rest on 64 random runs of 20,000 cycles with no difference
frozen                  ports, pins, outline and clock tree unchanged, with the three new registers as the only new sinks
======================= ======================================================

Results
-------

==================================== ================ ================
figure                               eco-closure      eco-fill
==================================== ================ ================
cells added / moved / resized        n/a              22 / 0 / 0
router violations                    0                0
setup, func, SS                      +13.8 ps         +9.3 ps
hold, worst                          +3.8 ps          +4.4 ps
latency (bench)                      20 cycles        20 cycles
cycles per 1,000 pixels (bench)      2,000            2,000
control mutants (bench)              16 of 20         17 of 20
power, workload                      115.4 mW         115.4 mW
==================================== ================ ================

The bench's twelve runs pass, ``holds`` among them, with 100% of lines and
branches. ``scripts/scan_shift.sh txf_top`` passes on the ECO netlists (25
chains, capture with the other domain's reset low), and
``scripts/four_state.sh`` passes in the patched copy. The changed area is in
``runs/eco_fill_top.png`` (``make picture LEVEL=txf_top
PICTURE_VARIANT=eco_fill PICTURE_BASE=eco_closure``).

Open
----

The edit's own search for a splice point (``spliceable`` and ``scan_only``)
repeats the stage's choice of a neighbour, because ``eco_splice_scan``
moves the first pin of a scan link, and a buffer there that also drives
logic would take that logic along. The stage should move the successor's
``SI`` pin in that case, and the edit should then leave the choice to it.
Sign-off's DRC deck ran on 101 of the die's 504 windows.
