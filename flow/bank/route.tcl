# Bank partition routing

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] backend.tcl]
set_thread_count $threads
set report_dir $out_dir/reports
file mkdir $report_dir

# Read the clock tree at the slow and fast corners
read_db $out_dir/4_cts.odb
read_corners {slow fast}
set_dont_use $dont_use
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
estimate_parasitics -placement
read_constraints

# Route globally
# Any overflow stops the stage here, before the detailed route.
set start [clock seconds]
global_route -congestion_report_file $report_dir/5_route_congestion.rpt -verbose
puts "route: global route in [expr {[clock seconds] - $start}] s, no overflow"
estimate_parasitics -global_routing
stage_summary route_global 5_route_global {slow fast}

# Repair what the global routes cost
lassign [slack_figures max slow] setup_wns
lassign [slack_figures min fast] hold_wns
if {$setup_wns < 0 || $hold_wns < 0} {
    global_route -start_incremental
    repair_design
    repair_failing_setup 10
    repair_timing -hold -hold_margin 10
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    stage_summary route_repaired 5_route_repaired {slow fast}
}
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
    > $report_dir/5_route_global_setup_paths.rpt

# Route in detail
set route_threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : $threads}]
set_thread_count $route_threads
set start [clock seconds]
detailed_route -output_drc $report_dir/5_route_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
set violations [detailed_route_num_drvs]
puts "route: detailed route on $route_threads threads in [expr {[clock seconds] - $start}] s, $violations violations"
set_thread_count $threads

# Check antennas
# The kit's technology LEF has no antenna rules, so this is expected to find nothing.
set antennas [check_antennas -report_file $report_dir/5_route_antenna.rpt]
puts "route: $antennas antenna violations"

# Fill the rows
filler_placement $fill_cells
add_global_connection -net $power_net -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
check_placement

# Check the rules again with the fill in place
drt::check_drc -output_file $report_dir/5_route_drc_filled.rpt
set drc_file [open $report_dir/5_route_drc_filled.rpt]
set markers [llength [regexp -all -inline -line {^\s*violation type} [read $drc_file]]]
close $drc_file
puts "route: $markers violations with the fill in place"

# Save the routed partition
write_db $out_dir/5_route.odb
write_def $out_dir/5_route.def
puts "route: wrote $out_dir/5_route.def"
