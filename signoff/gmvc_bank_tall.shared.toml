# Bank partition sign-off of the tall outline: the base outline's parts, with its own port budgets
# and functional constraints

# Partition budgets. Every port is registered on both sides, so one set holds in all four placements.
# The fill record keeps 550 ps, and the other clk ports take the tall top's longest measured leg
# with a margin (the plan, section Release 1.5: the tall outline). Miss requests take 300 ps out.
[[timing.port]]
name = ["fl_*"]
modes = ["func"]
input_ns = [0.0, 0.550]

[[timing.port]]
name = ["ms_valid", "ms_mshr*", "ms_key*", "ms_fill*"]
modes = ["func"]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["lk_*", "rs_*", "ms_credit", "rst_n", "scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]",
        "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.250]

[[timing.port]]
name = ["ring_*", "scan_in[4]", "scan_out[4]"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[mode]]
name = "func"
sdc = ["constraints/gmvc_bank_tall.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gmvc_bank.shift.sdc"]

# SRAMs of the partition, and the descriptor SRAMs that the top's RTL brings into the bench
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement, and the RTL ties scan_out low"

# Ring and core crossings of the bank's ring node
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_node.snapshot_request", "u_ring.u_node.clear_request", "u_ring.u_node.inject_request"]
reason = "ring control bits enter the core domain through two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_node.acknowledge", "u_ring.u_node.core_in_reset"]
reason = "the snapshot acknowledge and the core-in-reset flag enter the ring domain through two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_node.hold"]
reason = "the counter snapshot holds still while the synchronized acknowledge is high, and only then is copied"

# The partition has no reset synchronizer for scan_mode to bypass
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the partition's resets arrive synchronized from the top, so scan_mode has nothing to bypass here, and the interface specification keeps the port in the partition's scan interface"
