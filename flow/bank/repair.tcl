# Bank partition repair after routing

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] backend.tcl]
set_thread_count $threads
set report_dir $out_dir/reports
file mkdir $report_dir

# Read the routed partition
read_db $out_dir/5_route.odb
set_dont_use $dont_use
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# Time the extracted wires at the slow and fast corners
# The wires are extracted before the corners are made and read back from the file, so that the
# fast corner is annotated too.
set extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
extract_parasitics {*}$extract_args
write_spef $out_dir/5_2_repair.spef
read_corners {slow fast}
read_spef $out_dir/5_2_repair.spef
read_constraints
stage_summary repair_start 5_2_repair_start {slow fast}

# Size and buffer only where a check fails
# The fill is taken out for the new cells and laid again after. The spare cells are dont_touch
# and stay free for changes after release.
lassign [slack_figures max slow] setup_wns
set hold_wns [expr {min([lindex [slack_figures min fast] 0], [lindex [slack_figures min slow] 0])}]
if {$setup_wns < 0 || $hold_wns < $post_route_hold_margin} {
    puts [format "repair: setup %.1f ps, hold %.1f ps, repairing" $setup_wns $hold_wns]
    remove_fillers
    repair_routed $post_route_setup_margin $post_route_hold_margin $extract_args \
        [list -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer]
    filler_placement $fill_cells
    global_connect
    check_placement
    drt::check_drc -output_file $report_dir/5_2_repair_drc.rpt
    set drc_file [open $report_dir/5_2_repair_drc.rpt]
    set markers [llength [regexp -all -inline -line {^\s*violation type} [read $drc_file]]]
    close $drc_file
    puts "repair: $markers violations with the fill in place"
    extract_parasitics {*}$extract_args
    write_spef $out_dir/5_2_repair.spef
    read_spef $out_dir/5_2_repair.spef
    read_constraints
    stage_summary repair_end 5_2_repair_end {slow fast}
} else {
    puts [format "repair: setup %.1f ps, hold %.1f ps, nothing to repair" $setup_wns $hold_wns]
}

# Save the repaired partition
write_db $out_dir/5_2_repair.odb
write_def $out_dir/5_2_repair.def
puts "repair: wrote $out_dir/5_2_repair.def"
