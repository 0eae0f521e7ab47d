# Bank partition final database

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] backend.tcl]
set_thread_count $threads
set report_dir $out_dir/reports
file mkdir $report_dir

# Read the routed and repaired partition
read_db $out_dir/5_2_repair.odb
set block [ord::get_db_block]

# Check both supply grids
foreach net [list $power_net $ground_net] {
    check_power_grid -net $net -error_file $report_dir/6_final_grid_$net.rpt
    puts "finish: $net grid connected"
}

# Save the final database and netlist
# They are written before extraction, which drops the router's patches from the database.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
    }
}
write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog -remove_cells $physical $out_dir/6_final.v
puts "finish: wrote $out_dir/6_final.def and 6_final.v"

# Merge the cell layouts into the GDS
stream_gds

# Extract the routed wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/6_final.spef

# Time the extracted layout at both corners
read_corners {slow fast}
read_spef $out_dir/6_final.spef
read_constraints
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
    > $report_dir/6_final_setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
    > $report_dir/6_final_hold_paths.rpt
report_clock_skew -digits 1 > $report_dir/6_final_skew.rpt
report_clock_latency -digits 1 > $report_dir/6_final_latency.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_final_limits.rpt
stage_summary final 6_final {slow fast}

# Report the area
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
puts [format "finish: die %.3f x %.3f um, core %.1f um2" [expr {[$die dx] / double($dbu)}] \
    [expr {[$die dy] / double($dbu)}] [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]]
report_design_area
