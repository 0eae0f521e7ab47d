# Guardant-MVC top, scan shift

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
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports ld_*]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Scan chains by clock
# The top's own chains are bits 0 to 10 and each bank's five follow, so the ring_clk chains are
# 10, 15, 20, 25 and 30.
set core_chains {0 1 2 3 4 5 6 7 8 9 11 12 13 14 16 17 18 19 21 22 23 24 26 27 28 29}
set ring_chains {10 15 20 25 30}
set core_scan_in {}
set core_scan_out {}
foreach chain $core_chains {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set ring_scan_in {}
set ring_scan_out {}
foreach chain $ring_chains {
  lappend ring_scan_in "scan_in\[$chain\]"
  lappend ring_scan_out "scan_out\[$chain\]"
}

# Core-clock ports
# Every port gets 40% of the shift period outside the block.
set core_in [get_ports [concat {req_valid req_data* rsp_ready ld_valid ld_op* ld_addr* ld_data*} $core_scan_in]]
set core_out [get_ports [concat {req_ready rsp_valid rsp_data* ld_ready} $core_scan_out]]
set_input_delay {*}$core -max 4000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0 $core_out

# Ring-clock ports
set ring_in_ports [get_ports [concat {ring_in*} $ring_scan_in]]
set ring_out_ports [get_ports [concat {ring_out*} $ring_scan_out]]
set_input_delay {*}$ring -max 4000 $ring_in_ports
set_input_delay {*}$ring -min 0 $ring_in_ports
set_output_delay {*}$ring -max 4000 $ring_out_ports
set_output_delay {*}$ring -min 0 $ring_out_ports

# Asynchronous resets
# With the bypass on, rst_n drives the reset pipeline directly and must reach it within one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no clock, so it has no hold check.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n gets the same bound, because its bypass stands next to that of rst_n.
set_max_delay $core_period -ignore_clock_latency -from [get_ports ring_rst_n]
# ring_rst_n has no clock, so it has no hold check.
set_false_path -hold -from [get_ports ring_rst_n]
# req_ready, rsp_valid and ring_out drop with their reset input itself, through one gate ahead of each pin. They take one shift period, less the outputs' 4 ns budget, so that the tester sees them low within one shift period of the fall.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n] -to [get_ports {req_ready rsp_valid}]
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_ports ring_out*]

# Crossings between clk and ring_clk
# The clocks stay asynchronous in shift, and the functional crossings keep their one-core-period bound.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The clocks are asynchronous, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Same bound in the other direction.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The clocks are asynchronous, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
