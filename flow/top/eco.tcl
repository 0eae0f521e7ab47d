# Top-level metal-only ECO

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] stream.tcl]
source [file join [file dirname [info script]] .. common eco_edits.tcl]
set_thread_count $thread_count
set start_dir $results_dir/start
set edits_file [expr {[info exists ::env(TOP_ECO_EDITS)] ? $::env(TOP_ECO_EDITS) : ""}]
set spef_file [expr {[info exists ::env(TOP_ECO_SPEF)] && $::env(TOP_ECO_SPEF) ne "" ? $::env(TOP_ECO_SPEF) : "$start_dir/6_final.spef"}]

# Read the routed start and its parasitics at both corners
read_db $start_dir/6_final.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
read_corners
set_wires
read_spef $spef_file
read_constraints
puts "eco: read $start_dir/6_final.odb and $spef_file"

# Survey the spare groups
# Without an edit list the stage stops here, after listing each group's free spares and the
# nets beside it that have room for an inverter pair. Nets on a partition or SRAM pin are left
# out, because their timing is budgeted at the macro.
set min_slack [expr {[info exists ::env(TOP_ECO_MIN_SLACK)] ? $::env(TOP_ECO_MIN_SLACK) : 100.0}]
if {$edits_file eq ""} {
  set groups [spare_groups]
  set centres [spare_centres $groups]
  set free [free_spares $groups]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
      continue
    }
    set drivers [drivers_of $net]
    if {[llength $drivers] != 1} {
      continue
    }
    set driver [lindex $drivers 0]
    set driver_inst [$driver getInst]
    if {[string match spare_* [$driver_inst getName]] || [[$driver_inst getMaster] isBlock]} {
      continue
    }
    set loads [loads_of $net]
    if {![llength $loads] || [llength $loads] > 4} {
      continue
    }
    set load_pins [lmap load $loads { pin_name $load }]
    if {[lsearch -regexp $load_pins {/(CLK|SE|SI)$}] >= 0} {
      continue
    }
    if {[llength [lmap load $loads { expr {[[[$load getInst] getMaster] isBlock] ? $load : [continue]} }]]} {
      continue
    }
    lappend nets [list $net $driver $load_pins]
  }
  set candidates [spare_candidates $centres $nets [expr {8.0 * $dbu}] $min_slack]
  set report [open $reports_dir/eco_spares.rpt w]
  dict for {group centre} $centres {
    lassign $centre x y
    lassign [dict get $free $group] inverters others
    puts $report [format "%s at %.1f %.1f um, free inverters: %s, other free gates: %d" $group \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
      [expr {[llength $inverters] ? [join $inverters] : "none"}] $others]
    report_candidates $report $candidates $group
  }
  close $report
  puts "eco: [dict size $groups] spare groups listed in $reports_dir/eco_spares.rpt"
  exit 0
}

# Keep the placement to compare after routing
set placement [placement_snapshot]

# Read the edit list and measure the start and each edit's pins
set edits [read_edits $edits_file]
stage_summary eco_start eco_start
set measured [measure_edits $edits]

# Make the edits and remove the touched nets' wires
global_route -start_incremental
apply_edits $edits
remove_touched_wires
global_route -end_incremental

# Keep M6 to M7 vias off the partitions' pin edges, as the routing stage does
set via_layer [[ord::get_db_tech] findLayer V6]
set via_reach [expr {round(0.25 * $dbu)}]
set die_centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set via_fences {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} {
    continue
  }
  set box [$inst getBBox]
  set edge [expr {[$box xMax] < $die_centre ? [$box xMax] : [$box xMin]}]
  lappend via_fences [odb::dbObstruction_create $block $via_layer \
    [expr {$edge - $via_reach}] [$box yMin] [expr {$edge + $via_reach}] [$box yMax]]
}

# Route the touched nets in detail
# A pin without an access point (DRT-1231) on a net that no edit touched stops the router. Such
# nets need a reroute line, which removes their wires too.
lassign [split $signal_layers -] bottom_layer top_layer
set start [clock seconds]
if {[catch {detailed_route -output_drc $reports_dir/eco_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer} message]} {
  puts "eco: detailed route stopped: $message"
  error "eco: the router stopped, add a reroute line for each net it names and run the stage again"
}
set violations [detailed_route_num_drvs]
puts "eco: detailed route in [expr {[clock seconds] - $start}] s, $violations violations"
foreach fence $via_fences {
  odb::dbObstruction_destroy $fence
}
if {$violations} {
  error "eco: the router left $violations violations, see $reports_dir/eco_drc.rpt"
}
puts "eco: [check_antennas -report_file $reports_dir/eco_antenna.rpt] antenna violations"

# Check that no cell was added, removed, moved, turned or resized
compare_placement $placement
check_placement
puts "eco: every cell as at the start"

# Check the rules with the fill in place
check_filled_drc $reports_dir

# Save the final database and netlist
# They are written before extraction, which drops the router's patches from the database.
write_db $results_dir/6_final.odb
write_def $results_dir/6_final.def
write_verilog -remove_cells [physical_masters] $results_dir/6_final.v
puts "eco: wrote $results_dir/6_final.def and 6_final.v"

# Merge the cell, SRAM and partition layouts into the GDS
set bank_gds [expr {[info exists ::env(BANK_GDS)] ? $::env(BANK_GDS) : "build/gmvc_bank/6_final.gds"}]
stream_gds eco $bank_gds

# Extract the routed wires and time the edited layout
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/6_final.spef
read_spef $results_dir/6_final.spef
timing_reports eco
stage_summary eco eco

# Report each edit's pins before and after
report_edits $measured $reports_dir
