# Top with the hold-off change: the fill ECO's routed top rewired from spare
# cells, against the patched sources that make eco-tree writes into
# build/eco/tree_hold_off, with the slices of the rounding ECO
name = "txf_top-hold-off"
include = "signoff/txf_top.limits.toml"
design = "designs/txf_top_hold_off.json"

# The combine's final layout; CI's early check gives its placed views (-D combine=base)
[vars]
combine = "eco_closure"

[files]
synth = "build/txf_top/results/asap7/txf_top/eco_hold_off/1_2_yosys.v"
odb = "build/txf_top/results/asap7/txf_top/eco_hold_off/6_final.odb"
gds = "build/txf_top/results/asap7/txf_top/eco_hold_off/6_final.gds"

# A metal-only change on the fill ECO's database. Three spare flops take the
# names of the new registers, which the clock tree and the placement see as
# cells that leave and come back at the same leaves and places.
[frozen]
start = "build/txf_top/results/asap7/txf_top/eco_fill/6_final.odb"
keep = ["ports", "pins", "outline", "clock_tree", "placement", "base_layers"]
except = ["spare_*", "u_ring.u_segment.segment_hold_off*", "u_ring.u_segment.mode_request[3]*", "u_ring.u_core.mode[3]*"]
reason = "the edit renames three spare flops (spare_GROUP_INDEX) to the synthesised names of u_ring.u_segment.segment_hold_off, u_ring.u_segment.mode_request[3] and u_ring.u_core.mode[3], so that equivalence pairs them by name; each keeps its master, place and clock leaf, and only its name changes"

# The three renamed flops count as three cells removed and three added;
# nothing else may be added, removed, resized or moved.
[[goal]]
figure = "cells_changed"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 6

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "txf_slice"
lef = "build/txf_slice/results/asap7/txf_slice/eco_rounding/txf_slice.lef"
gds = "build/txf_slice/results/asap7/txf_slice/eco_rounding/6_final.gds"
lib = { slow = "build/txf_slice/results/asap7/txf_slice/eco_rounding/txf_slice_slow.lib", fast = "build/txf_slice/results/asap7/txf_slice/eco_rounding/txf_slice_fast.lib", typical = "build/txf_slice/results/asap7/txf_slice/eco_rounding/txf_slice_typical.lib" }

[[macro]]
name = "txf_combine"
lef = "build/txf_combine/results/asap7/txf_combine/$combine/txf_combine.lef"
gds = "build/txf_combine/results/asap7/txf_combine/$combine/6_final.gds"
lib = { slow = "build/txf_combine/results/asap7/txf_combine/$combine/txf_combine_slow.lib", fast = "build/txf_combine/results/asap7/txf_combine/$combine/txf_combine_fast.lib", typical = "build/txf_combine/results/asap7/txf_combine/$combine/txf_combine_typical.lib" }

# Scan chains are stitched by the flow after global placement; the RTL has
# the ports, with scan_out tied low, so they are compared in functional mode.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "chains stitched after global placement by the project's scan scripts"

# Clock-domain crossings between clk and clk_ring (specification, Register
# ring and Resets). Mode bit 3 stays in the core domain, so only the gates-on
# bit needs a synchroniser entry; its staged copy is one of mode_request.
[[crossing]]
scheme = "other"
from = ["rst_n", "rst_ring_n"]
modes = ["capture"]
reason = "in capture the reset synchronisers are bypassed, and the tester holds both resets steady through the capture pulses"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_ring_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through a two-stage reset synchroniser in its own domain"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.sync_second", "u_ring_reset.sync_second"]
modes = ["func"]
reason = "each domain's synchronised reset reaches the other domain only through a two-stage reset synchroniser there"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_core.acknowledge", "u_ring.u_core.mode[0]", "u_ring.u_segment.request"]
reason = "request and acknowledge toggles of the ring handshake, and the gates-on mode bit, a level that only a ring update changes"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_segment.request_capture", "u_ring.u_segment.mode_request", "u_ring.u_core.snapshot"]
reason = "held steady from the request toggle until the acknowledge returns; the receiving registers load only when the synchronised toggle arrives"

[[crossing]]
scheme = "other"
from = ["scan_in"]
modes = ["func"]
reason = "outside the test modes the scan inputs reach only unselected scan flop inputs (scan_en low); the SDC cuts their paths"

[[mode]]
name = "func"
sdc = ["constraints/txf_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txf_top.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/txf_top.sdc"]
