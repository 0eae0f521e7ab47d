# Guardant-MVC top, functional mode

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

# Request and response ports, clk
set intersection_in [get_ports {req_valid req_data* rsp_ready}]
set intersection_out [get_ports {req_ready rsp_valid rsp_data*}]
set_input_delay {*}$core -max 400 $intersection_in
set_input_delay {*}$core -min 0 $intersection_in
set_output_delay {*}$core -max 400 $intersection_out
set_output_delay {*}$core -min 0 $intersection_out

# Load port, clk
set load_in [get_ports {ld_valid ld_op* ld_addr* ld_data*}]
set_input_delay {*}$core -max 550 $load_in
set_input_delay {*}$core -min 0 $load_in
set_output_delay {*}$core -max 550 [get_ports ld_ready]
set_output_delay {*}$core -min 0 [get_ports ld_ready]

# Control ring, ring_clk
set_input_delay {*}$ring -max 4000 [get_ports ring_in*]
set_input_delay {*}$ring -min 0 [get_ports ring_in*]
set_output_delay {*}$ring -max 4000 [get_ports ring_out*]
set_output_delay {*}$ring -min 0 [get_ports ring_out*]

# Scan chains by clock
# The top's own chains are bits 0 to 10 and each bank's five follow, so the ring_clk chains are
# 10, 15, 20, 25 and 30. The clk chains take the intersection unit's 400 ps in functional mode,
# because the scan pins sit beside its ports.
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
set_input_delay {*}$core -max 400 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 400 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring -max 4000 [get_ports $ring_scan_in]
set_input_delay {*}$ring -min 0 [get_ports $ring_scan_in]
set_output_delay {*}$ring -max 4000 [get_ports $ring_scan_out]
set_output_delay {*}$ring -min 0 [get_ports $ring_scan_out]

# Asynchronous resets
# rst_n must reach its synchronizer and the scan bypass within one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no clock, so it has no hold check.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n gets the same bound, because its synchronizer stands next to that of rst_n.
set_max_delay $core_period -ignore_clock_latency -from [get_ports ring_rst_n]
# ring_rst_n has no clock, so it has no hold check.
set_false_path -hold -from [get_ports ring_rst_n]
# req_ready and rsp_valid drop with rst_n itself, through one gate ahead of each pin. The one-core-period bound above, less their 400 ps output budget, lets the intersection unit see them low within one period of the fall.
# ring_out drops with ring_rst_n itself, through one gate ahead of each pin. It takes one ring period, less its 4 ns output budget, so that the next node sees it low within one ring period of the fall.
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_ports ring_out*]

# Crossings between clk and ring_clk
# Synchronizer inputs and handshake-held data settle within one core period, well before two synchronizer stages release them.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The clocks are asynchronous, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Same bound in the other direction.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The clocks are asynchronous, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
