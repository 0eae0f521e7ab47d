# Top-level routing

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] backend.tcl]
set_thread_count $thread_count

# Read the clock trees at both corners
read_db $results_dir/4_cts.odb
read_corners
set_wires
estimate_parasitics -placement
read_constraints

# Route globally
# Over the partitions the abstract leaves the top only M7 and every third M6 track, the one
# between the partition's own pair. A fixed round count keeps the router from ending early with
# a last congested edge at a partition corner, and any overflow left stops the stage here.
set congestion_file $reports_dir/5_route_congestion.rpt
file delete $congestion_file
set start [clock seconds]
global_route -congestion_iterations 100 -congestion_report_file $congestion_file -verbose
set overflow 0
if {[file exists $congestion_file]} {
  set report [open $congestion_file]
  set overflow [llength [regexp -all -inline -line {^violation type} [read $report]]]
  close $report
}
puts "route: global route in [expr {[clock seconds] - $start}] s, $overflow congested edges"
if {$overflow} {
  error "route: global route ends with overflow, see $congestion_file"
}
estimate_parasitics -global_routing
stage_summary route_global 5_route_global

# Repair what the global routes cost
# Only the kind of check that fails is repaired. A full repair_design here buffers thousands of
# nets over the partitions for edges that no limit asks for, and the routes then fill up. Hold
# is repaired up to 10 ps, because extracted wires came out up to 5 ps faster than these routes
# on the input ports' paths.
set hold_margin 10
lassign [slack_figures max slow] setup_wns
lassign [slack_figures min fast] hold_wns
if {$setup_wns < 0 || $hold_wns < $hold_margin} {
  global_route -start_incremental
  if {$setup_wns < 0} {
    repair_failing_setup 10
  }
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  stage_summary route_repaired 5_route_repaired
}
timing_reports 5_route_global

# Keep M6 to M7 vias off the partitions' pin edges
# A via on a partition's M6 pin leaves an M6 line end beside the partition's obstruction strips,
# which breaks the M6 end-of-line keep-out and shows only in the router's final check. Cut
# obstructions along each pin edge make the router leave such a pin on M6 first. They are
# removed again once the wires stand. Partitions with their pins on M5 and M3 need none.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set via_layer [[ord::get_db_tech] findLayer V6]
set reach [expr {round(0.25 * $dbu)}]
set die_centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set via_fences {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master || $spine_direction ne "vertical"} {
    continue
  }
  set box [$inst getBBox]
  set edge [expr {[$box xMax] < $die_centre ? [$box xMax] : [$box xMin]}]
  lappend via_fences [odb::dbObstruction_create $block $via_layer \
    [expr {$edge - $reach}] [$box yMin] [expr {$edge + $reach}] [$box yMax]]
}

# Route in detail
set route_threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : $thread_count}]
set_thread_count $route_threads
lassign [split $signal_layers -] bottom_layer top_layer
set start [clock seconds]
detailed_route -output_drc $reports_dir/5_route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
puts "route: detailed route on $route_threads threads in [expr {[clock seconds] - $start}] s,\
  [detailed_route_num_drvs] violations"
set_thread_count $thread_count
foreach fence $via_fences {
  odb::dbObstruction_destroy $fence
}

# Check antennas
# The kit's technology LEF has no antenna rules, so nothing is expected here.
puts "route: [check_antennas -report_file $reports_dir/5_route_antenna.rpt] antenna violations"

# Fill the rows
filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

# Check the rules again with the fill in place
drt::check_drc -output_file $reports_dir/5_route_drc_filled.rpt
set drc_file [open $reports_dir/5_route_drc_filled.rpt]
set markers [llength [regexp -all -inline -line {^\s*violation type} [read $drc_file]]]
close $drc_file
puts "route: $markers violations with the fill in place"

# Save the routed top
write_db $results_dir/5_route.odb
write_def $results_dir/5_route.def
puts "route: wrote $results_dir/5_route.def"
