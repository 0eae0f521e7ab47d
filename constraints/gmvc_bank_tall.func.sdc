# Bank partition of the tall outline, functional mode

# Base constraints
# The partition is synthesized once from the base outline's constraints. Its layout and sign-off in
# the tall outline take them whole, and only the port budgets below replace theirs.
source constraints/gmvc_bank.func.sdc

# Miss requests, clk
# The fill server's capture flops in the band are up to 241 ps from the farthest copy at placement.
# The budget keeps 59 ps over that. The other groups keep the base figures, whose margins over the
# tall outline's legs are at least 44 ps.
set miss_out [get_ports {ms_valid ms_mshr* ms_key* ms_fill*}]
set_output_delay {*}$core -max 300 $miss_out
set_output_delay {*}$core -min 0 $miss_out
