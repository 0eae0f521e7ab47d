# Bank partition, functional mode

# Clocks
source constraints/core_clock.tcl
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Scan is off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# The reset bypass is off in functional operation.
set_case_analysis 0 [get_ports scan_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their arcs carry a 10% derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Fill record, clk
# The fill server in the north of the spine issues the record, whose leg to the farthest bank takes up to 503 ps.
set fill_in [get_ports {fl_valid fl_record*}]
set_input_delay {*}$core -max 550 $fill_in
set_input_delay {*}$core -min 0 $fill_in

# Lookups, credits and core reset, clk
# The crossbar's issue flops at the die centre reach the farthest bank in up to 232 ps. The budget keeps 68 ps over that.
set lookup_in [get_ports {lk_valid lk_key* lk_fill* lk_slot* lk_vtx* ms_credit rst_n}]
set_input_delay {*}$core -max 300 $lookup_in
set_input_delay {*}$core -min 0 $lookup_in

# Results and miss requests, clk
# The top's capture flops at the die centre are up to 193 ps from the farthest bank. The budget keeps 57 ps over that.
set result_out [get_ports {lk_credit rs_* ms_valid ms_mshr* ms_key* ms_fill*}]
set_output_delay {*}$core -max 250 $result_out
set_output_delay {*}$core -min 0 $result_out

# Control ring, ring_clk
# Ring hops are registered at both ends and get 40% of the ring period outside the bank.
set ring_in_ports [get_ports {ring_in* ring_rst_n}]
set_input_delay {*}$ring -max 4000 $ring_in_ports
set_input_delay {*}$ring -min 0 $ring_in_ports
set_output_delay {*}$ring -max 4000 [get_ports ring_out*]
set_output_delay {*}$ring -min 0 [get_ports ring_out*]

# Scan chains, 0 to 3 on clk and 4 on ring_clk
# The clk chains' ports get the lookup and result budgets, since the top wires them across the same channel.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core -max 300 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 250 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max 4000 [get_ports {scan_in[4]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[4]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[4]}]

# Crossings between clk and ring_clk
# Synchronizer inputs and handshake-held data settle within one core period, well before two synchronizer stages release them.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The clocks are asynchronous, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Same bound in the other direction.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The clocks are asynchronous, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
