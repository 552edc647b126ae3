eco-fill: fill arbitration on the routed route-10 top, stopped
==============================================================

``make eco-txf_top`` at commit cc869b0: the patched copy with both ECOs, the
synthesis of the patched top RTL as the variant ``eco_fill`` against the
rounding slices' views, and the edit ``eco/fill/txf_top.tcl`` on the
route-10 ``6_final.odb``, with the stage of that commit.

Change
------

``fill_ready`` is held low for up to two cycles while a split level issues
its passes, so that they issue back to back; the interface's Fills section
in the patch gives the rule, an example and the hold counter at each reset.
The top bench of the patch adds a ``holds`` run. The patch changes
``rtl/txf_fill_intake.sv``, ``rtl/txf_issue.sv`` and ``rtl/txf_top.sv``.

The edit adds three registers (a 2-bit hold count and a waiting flag) and
17 gates beside the intake's claim register, hangs the registers on that
register's clock leaf, and splices them into its scan chain:

::

   [INFO FLW-0908] eco fill: 3 registers and 17 gates added beside u_fill.claim$_SDFF_PN0_, in the chain after u_ring.u_core.u_request_sync.sync_first$_SDFF_PN0_
   [INFO FLW-0866] eco: cells added 20, removed 0, resized 0, moved 0; 30 nets to reroute

What happened
-------------

Detailed routing over the whole die started from 460 markers, and in its
second pass stopped on a pin that the edit did not touch:

::

   [ERROR DRT-1231] Pin u_front.third_q\[12\]$_DFFE_PP_/SI does not have access point
   Error: eco.tcl, 491 DRT-1231

No variant was written, so the ECO revision's top is not built and not
signed off. Two faults are open. The stage must destroy the wires of such a
pin's net and route again, as the known remedy for DRT-1231 after an ECO
says. The splice puts the new registers between the two stages of the
ring's request synchroniser, which the project's chains keep together, so
the edit needs another place in the chain. The patched RTL's benches, the
equivalence of the edit and the ECO's scan and four-state simulations were
run only in a scratch copy, whose results are not recorded here.
