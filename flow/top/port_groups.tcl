# Top-level port path groups

source [file join [file dirname [info script]] settings.tcl]

# Read the placed top
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs [list $bank_lef]] {
  read_lef $lef
}
foreach lib [concat $slow_libs $sram_libs $bank_libs] {
  read_liberty $lib
}
set stage [expr {[info exists ::env(PORT_GROUPS_STAGE)] ? $::env(PORT_GROUPS_STAGE) : "3_place"}]
read_def $results_dir/$stage.def
read_sdc $sdc_file
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
set dbu [[ord::get_db_block] getDefUnits]

# Locate a port, or the cell of a pin (um)
proc pin_place {pin} {
  upvar dbu dbu
  if {[get_property $pin is_port]} {
    set box [[[ord::get_db_block] findBTerm [get_full_name $pin]] getBBox]
  } else {
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Time each group at the slow corner with ideal clocks
# Each row gives the worst path of the group, the Manhattan distance from its start to its end
# and the wire that the path crosses before its first cell.
set groups [list \
  "req_data into the request register" [list -from [get_ports req_data*]] \
  "rsp_ out" [list -to [get_ports rsp_*]] \
  "ld_op and ld_addr into the fill server" [list -from [get_ports {ld_op* ld_addr*}]] \
  "ports_open to ld_ready" [list -from [get_cells ports_open*] -to [get_ports ld_ready]] \
  "ports_open to req_ready" [list -from [get_cells ports_open*] -to [get_ports req_ready]] \
  "reset into ports_open" [list -to [get_pins -of_objects [get_cells ports_open*] -filter "direction == input"]] \
]
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[lmap source [get_property $clock sources] { get_full_name $source }]
}
set report [open $results_dir/reports/${stage}_port_groups.txt w]
puts $report [format "%-40s %10s %10s %s" group "slack ps" "span um" "start -> end"]
foreach {name options} $groups {
  set ends [find_timing_paths {*}$options -path_delay max -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    error "port groups: no path for $name"
  }
  set end [lindex $ends 0]
  # Take the path from its start, past the ideal clock's source port
  set points [lreverse [[$end path] pins]]
  while {[get_full_name [lindex $points 0]] in $clock_ports} {
    set points [lrange $points 1 end]
  }
  set first [lindex $points 0]
  set last [lindex $points end]
  lassign [pin_place $first] x0 y0
  lassign [pin_place $last] x1 y1
  set span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set line [format "%-40s %10.1f %10.1f %s -> %s" $name [expr {[$end slack] * 1e12}] $span \
    [get_full_name $first] [get_full_name $last]]
  puts "port_groups: $line"
  puts $report $line
}
close $report
