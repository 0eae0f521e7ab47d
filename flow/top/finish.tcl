# Top-level final database

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] stream.tcl]
set_thread_count $thread_count

# Read the routed and repaired top
read_db $results_dir/5_2_repair.odb
set block [ord::get_db_block]

# Check both supply grids
# The grid has no supply pins, because the bumps feed it from above.
foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals -error_file $reports_dir/6_final_grid_$net.rpt
  puts "finish: $net grid connected"
}

# Save the final database and netlist
# They are written before extraction, which drops the router's patches from the database.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_db $results_dir/6_final.odb
write_def $results_dir/6_final.def
write_verilog -remove_cells $physical $results_dir/6_final.v
puts "finish: wrote $results_dir/6_final.def and 6_final.v"

# Merge the cell, SRAM and partition layouts into the GDS
set bank_gds [expr {[info exists ::env(BANK_GDS)] ? $::env(BANK_GDS) : "build/gmvc_bank/6_final.gds"}]
stream_gds finish $bank_gds

# Extract the routed wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/6_final.spef

# Time the extracted layout at both corners
read_corners
read_spef $results_dir/6_final.spef
read_constraints
timing_reports 6_final
report_clock_latency -digits 1 > $reports_dir/6_final_latency.rpt
stage_summary finish 6_final

# Report the area
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
puts [format "finish: die %.3f x %.3f um, %.1f um2" [expr {[$die dx] / double($dbu)}] \
  [expr {[$die dy] / double($dbu)}] [expr {[$die dx] * [$die dy] / double($dbu * $dbu)}]]
report_design_area
