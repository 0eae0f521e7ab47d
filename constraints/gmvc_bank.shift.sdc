# Bank partition, scan shift

# Clocks
source constraints/core_clock.tcl
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Shift mode holds the scan enable high.
set_case_analysis 1 [get_ports scan_en]
# Shift mode also holds the test mode high, which bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_mode]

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

# Core-clock ports
# Every port gets 40% of the shift period outside the bank.
set core_in [get_ports {lk_valid lk_key* lk_fill* lk_slot* lk_vtx* fl_valid fl_record* ms_credit rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_out [get_ports {lk_credit rs_* ms_valid ms_mshr* ms_key* ms_fill* scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core -max 4000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0 $core_out

# Ring-clock ports
set ring_in_ports [get_ports {ring_in* ring_rst_n scan_in[4]}]
set ring_out_ports [get_ports {ring_out* scan_out[4]}]
set_input_delay {*}$ring -max 4000 $ring_in_ports
set_input_delay {*}$ring -min 0 $ring_in_ports
set_output_delay {*}$ring -max 4000 $ring_out_ports
set_output_delay {*}$ring -min 0 $ring_out_ports

# Crossings between clk and ring_clk
# The clocks stay asynchronous in shift, and the functional crossings keep their one-core-period bound.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The clocks are asynchronous, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Same bound in the other direction.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The clocks are asynchronous, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
