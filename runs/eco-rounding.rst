eco-rounding: round to nearest in the slice, on the routed route-3 slice
========================================================================

``make eco-txf_slice`` at commit 59abd23 with the stage of that hour: the
patched copy (``make eco-tree``), the synthesis of the patched RTL as the
variant ``eco_rounding``, the edit ``eco/rounding/txf_slice.tcl`` on the
signed-off route-3 ``6_final.odb``, and the variant's views. Then
``signoff run signoff/txf_slice_eco.toml -j 6 --record`` and
``scripts/scan_shift.sh txf_slice`` on the variant's netlist.

Change
------

The row sum becomes floor((P + r_in + 8) / 16) in the first pass of a row
(``cmd_carry`` low), and the second pass of a split row is unchanged. The
residual register that feeds the existing stage-7 full adders loads 8
instead of 0 in a first pass, so no adder is added. A constant bit in the
Booth correction row was tried and rejected: that row is added in every
pass, so a split row took the half LSB twice, and the patched benches
caught it.

In the routed netlist bit 3 of each channel's residual register was fed by
``AND2x2(carry, next)``. The edit finds the four gates from the register
names, checks their structure, and swaps each for an ``OR2x2`` in place,
with the carry input taken from the existing hold buffer on the carry
register (without it, hold at FF fell to about 9 ps before derating).

============================== ==================================
figure                         value
============================== ==================================
cells added / removed          0 / 0
cells resized / moved          4 / 0
nets rerouted                  10, and the router changed 53 others
router violations              0 (stage's check), routing check of sign-off passes
stage wall time                906 s on 4 threads
setup, func, SS                +185.7 ps before, +184.3 ps after
hold, worst                    +7.7 ps before and after
============================== ==================================

The changed area is drawn in ``runs/eco_rounding_slice.png`` (``make
picture LEVEL=txf_slice PICTURE_VARIANT=eco_rounding``): the four gates
beside the residual registers and their ten rerouted nets.

Equivalence
-----------

The ECO's sign-off proves the edited netlist against the flow's synthesis
of the patched RTL (equiv) and against the patched RTL (rtl). In a
run on a scratch copy of the same edit, equiv proved 73 of 73
outputs and 1,509 of 1,509 registers and rtl 1,868 of 1,868 registers,
with nothing undecided; the base database against the patched synthesis
fails on exactly the four ``residual_in_q[3]`` registers.

Benches and cases
-----------------

The patched top bench passes its 15 runs and the patched slice benches
theirs; the unpatched RTL fails every run on the new cases. The modes
cases hold the white seam (repeat, width 50, base 47, Catmull-Rom) and 16
noise-texture seams, each with an unsplit footprint of the same texels,
and the generator checks that each pair gives equal results. The white
seam alone cannot show a half LSB added twice, because the result clamp at
1023.0 hides it; the noise pairs do. ``scripts/scan_shift.sh txf_slice``
passes on the variant's netlist (four chains of 377 and 378 flops).

Sign-off
--------

See the README's ECO revision table for the run of this record.
