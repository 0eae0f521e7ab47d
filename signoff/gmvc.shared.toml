# Top-level sign-off: parts shared by the base and ECO configurations

# Scan ports in functional mode, which the specification leaves free: the clk chains take the
# intersection unit's budget and the ring_clk chains (10, 15, 20, 25 and 30) the ring's
[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]",
        "scan_in[7]", "scan_in[8]", "scan_in[9]", "scan_in[11]", "scan_in[12]", "scan_in[13]", "scan_in[14]",
        "scan_in[16]", "scan_in[17]", "scan_in[18]", "scan_in[19]", "scan_in[21]", "scan_in[22]",
        "scan_in[23]", "scan_in[24]", "scan_in[26]", "scan_in[27]", "scan_in[28]", "scan_in[29]",
        "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]",
        "scan_out[6]", "scan_out[7]", "scan_out[8]", "scan_out[9]", "scan_out[11]", "scan_out[12]",
        "scan_out[13]", "scan_out[14]", "scan_out[16]", "scan_out[17]", "scan_out[18]", "scan_out[19]",
        "scan_out[21]", "scan_out[22]", "scan_out[23]", "scan_out[24]", "scan_out[26]", "scan_out[27]",
        "scan_out[28]", "scan_out[29]"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["scan_in[10]", "scan_in[15]", "scan_in[20]", "scan_in[25]", "scan_in[30]", "scan_out[10]",
        "scan_out[15]", "scan_out[20]", "scan_out[25]", "scan_out[30]"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[mode]]
name = "func"
sdc = ["constraints/gmvc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gmvc.shift.sdc"]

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
reason = "scan flops are swapped in and stitched after placement, and the RTL ties the top's own scan_out bits low"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each asynchronous reset input reaches only its own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers in shift, so the tester drives both resets straight to the reset pipelines"

# Ring and core crossings of the top's ring node
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.snapshot_request", "u_ring.clear_request"]
reason = "ring control bits enter the core domain through two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.acknowledge", "u_ring.core_in_reset"]
reason = "the snapshot acknowledge and the core-in-reset flag enter the ring domain through two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_ring.hold"]
reason = "the counter snapshot holds still while the synchronized acknowledge is high, and only then is copied"

# Reserved request bits
[[allow]]
what = "unread_input"
names = ["req_data[64]", "req_data[65]", "req_data[66]", "req_data[67]", "req_data[68]", "req_data[69]", "req_data[70]", "req_data[71]", "req_data[72]", "req_data[73]", "req_data[74]", "req_data[75]", "req_data[76]", "req_data[77]", "req_data[78]", "req_data[79]", "req_data[80]", "req_data[81]", "req_data[82]", "req_data[83]", "req_data[84]", "req_data[85]", "req_data[86]", "req_data[87]", "req_data[88]", "req_data[89]", "req_data[90]", "req_data[91]", "req_data[92]", "req_data[93]", "req_data[94]", "req_data[95]", "req_data[96]", "req_data[97]", "req_data[98]", "req_data[99]", "req_data[100]", "req_data[101]", "req_data[102]", "req_data[103]", "req_data[104]", "req_data[105]", "req_data[106]", "req_data[107]", "req_data[108]", "req_data[109]", "req_data[110]", "req_data[111]", "req_data[112]", "req_data[113]", "req_data[114]", "req_data[115]", "req_data[116]", "req_data[117]", "req_data[118]", "req_data[119]", "req_data[120]", "req_data[121]", "req_data[122]", "req_data[123]", "req_data[124]", "req_data[125]", "req_data[126]", "req_data[127]"]
reason = "bits 127:64 of the request are reserved and ignored, as the interface specification's request table states"
