# Top-level repair after routing

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] backend.tcl]
set_thread_count $thread_count

# Read the routed top
read_db $results_dir/5_route.odb
set_wires

# Time the extracted wires at both corners
# The wires are extracted before the corners are made and read back from the file, so that the
# fast corner is annotated too.
set extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
extract_parasitics {*}$extract_args
write_spef $results_dir/5_2_repair.spef
read_corners
read_spef $results_dir/5_2_repair.spef
read_constraints
if {$post_route_max_transition ne ""} {
  set_max_transition $post_route_max_transition [current_design]
}
stage_summary repair_start 5_2_repair_start

# Size and buffer only where a check fails
# The fill is taken out for the new cells and laid again after. The spare cells are dont_touch
# and stay free for changes after release. Slew and load limits count too, since the extracted
# wires can break a limit that the estimates met.
lassign [slack_figures max slow] setup_wns
lassign [slack_figures min fast] hold_wns
set limit_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$setup_wns < 0 || $hold_wns < $post_route_hold_margin || $limit_violations} {
  puts [format "repair: setup %.1f ps, hold %.1f ps, %d slew and load violations, repairing" \
    $setup_wns $hold_wns $limit_violations]
  remove_fillers
  lassign [split $signal_layers -] bottom_layer top_layer
  repair_routed $post_route_setup_margin $post_route_hold_margin $extract_args \
    [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
  filler_placement $fill_cells
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  check_placement
  drt::check_drc -output_file $reports_dir/5_2_repair_drc.rpt
  set drc_file [open $reports_dir/5_2_repair_drc.rpt]
  set markers [llength [regexp -all -inline -line {^\s*violation type} [read $drc_file]]]
  close $drc_file
  puts "repair: $markers violations with the fill in place"
  extract_parasitics {*}$extract_args
  write_spef $results_dir/5_2_repair.spef
  read_spef $results_dir/5_2_repair.spef
  read_constraints
  stage_summary repair_end 5_2_repair_end
  puts "repair: [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}] slew and load violations left"
} else {
  puts [format "repair: setup %.1f ps, hold %.1f ps, nothing to repair" $setup_wns $hold_wns]
}

# Save the repaired top
write_db $results_dir/5_2_repair.odb
write_def $results_dir/5_2_repair.def
puts "repair: wrote $results_dir/5_2_repair.def"
