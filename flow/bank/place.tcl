# Bank partition placement

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common clock_gates.tcl]
source [file join [file dirname [info script]] .. common spares.tcl]
source [file join [file dirname [info script]] .. common scan_chains.tcl]
source $::env(PNR_HOOKS)
set_thread_count $threads

# Read the power grid, libraries and constraints
read_db $out_dir/2_pdn.odb
foreach lib $slow_libs { read_liberty $lib }
read_liberty $macro_lib
read_sdc $sdc_file
# Leave the scan enable free while placing. Held at 0, it makes every SI a don't-care, and
# timing repair then rebuilds logic through the chains and changes their polarity.
unset_case_analysis [get_ports $scan_enable_port]
set_dont_use $dont_use
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set report_dir $out_dir/reports
file mkdir $report_dir

proc area_um2 {master} {
    return [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
}

# Measure the netlist as synthesized
set synth_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area_um2 $master]}]
    } else {
        set synth_area [expr {$synth_area + [area_um2 $master]}]
    }
}

# Insert the taps
# The tap also serves as the end cap, so every row piece, the short ones beside the SRAMs
# too, starts and ends with a tap.
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
    -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]
add_global_connection -net $power_net -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

# Report utilization at synthesis
set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} { lappend taps $inst }
}
set tap_area [expr {[llength $taps] * [area_um2 [$db findMaster $tap_master]]}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set synth_utilization [expr {100 * ($synth_area + $tap_area + $macro_area) / $core_area}]
puts [format "place: %d taps; cells %.1f, taps %.1f, macros %.1f um2 in a core of %.1f um2: %.2f%% at synthesis" \
    [llength $taps] $synth_area $tap_area $macro_area $core_area $synth_utilization]

# Swap functional flops for their scan twins
# The twin keeps the flop's name and its D, CLK and QN nets, and gets SE on scan_en. SI is
# tied after global placement, when the chains are stitched by location.
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
set swapped {}
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set twin_name ""
    foreach {pattern twin} $scan_twins {
        if {[regexp $pattern $master_name]} {
            set twin_name [regsub $pattern $master_name $twin]
        }
    }
    set name [$inst getName]
    if {$twin_name eq ""} {
        if {[string match {DFF*} $master_name]} {
            lappend kept [list $name $master_name "no scan twin"]
        }
        continue
    }
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster $twin_name] $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable_net
    lappend swapped [list $name $master_name $twin_name]
}
global_connect
set list_file [open $out_dir/scan_flops.txt w]
foreach entry $swapped { puts $list_file "scan [join $entry { }]" }
foreach entry $kept { puts $list_file "kept [join $entry { }]" }
close $list_file
puts "place: [llength $swapped] flops swapped for scan twins, [llength $kept] kept (see scan_flops.txt)"
connect_gate_test_enables $block $scan_enable_net

# Place globally
global_placement -timing_driven -density $place_density
place_sram_gates $block clk

# Add the spare groups over the core
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lassign [lmap value $macro_halo { expr {round($value * $dbu)} }] halo_x halo_y
    lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
set clock_net [[$block findBTerm clk] getNet]
set spare_groups [insert_spare_groups $block [list [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]] \
    $spare_pitch $spare_cells $spare_flop $spare_tie $clock_net $scan_enable_net $keepouts]
set spare_area [expr {[llength $spare_groups] * [spare_group_area $spare_cells $spare_flop $spare_tie]}]
puts [format "place: %.1f um2 of spare cells; utilization at synthesis with the spares %.2f%%" $spare_area \
    [expr {100 * ($synth_area + $spare_area + $tap_area + $macro_area) / $core_area}]]

# Stitch the chains by location
stitch_scan_chains $block $scan_chains $scan_band east $sync_first_stage $out_dir/scan_chains.txt 1

# Buffer the ports and repair slew, load and fanout
estimate_parasitics -placement
buffer_ports -buffer_cell $repair_buffer_cell
repair_design

# Repair setup at the slow corner
# Repair only the cells of failing paths. Sizing every cell together swapped up to a quarter
# of them to SLVT for slack that no path needed.
repair_failing_setup 0
detailed_placement
check_placement
estimate_parasitics -placement

# Report timing
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
    > $report_dir/3_place_setup_paths.rpt
report_checks -path_delay max -path_group clk -group_path_count 1 -format end -digits 1 \
    > $report_dir/3_place_setup_worst.rpt
report_checks -path_delay max -path_group clk -group_path_count 100000 -slack_max 0 -format end -digits 1 \
    > $report_dir/3_place_setup_ends.rpt
set clk_wns ""
set clk_tns 0.0
set clk_failing 0
foreach file {3_place_setup_worst.rpt 3_place_setup_ends.rpt} {
    set ends [open $report_dir/$file]
    foreach line [split [read $ends] "\n"] {
        if {![regexp {\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> slack]} continue
        if {$clk_wns eq "" || $slack < $clk_wns} { set clk_wns $slack }
        if {$file eq "3_place_setup_ends.rpt"} {
            set clk_tns [expr {$clk_tns + $slack}]
            incr clk_failing
        }
    }
    close $ends
}

# Count the cells
set counts [dict create logic 0 buffers 0 flops 0 scan_flops 0 clock_gates 0 taps 0 macros 0]
set slvt 0
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        dict incr counts macros
        continue
    }
    if {$name eq $tap_master} {
        dict incr counts taps
        continue
    }
    set placed_area [expr {$placed_area + [area_um2 $master]}]
    if {[string match {*_SL} $name]} { incr slvt }
    if {[string match {SDF*} $name]} {
        dict incr counts scan_flops
    } elseif {[string match {DFF*} $name]} {
        dict incr counts flops
    } elseif {[string match {ICG*} $name]} {
        dict incr counts clock_gates
    } elseif {[regexp {^(BUF|HB)} $name]} {
        dict incr counts buffers
    } else {
        dict incr counts logic
    }
}
set cells [expr {[dict get $counts logic] + [dict get $counts buffers] + [dict get $counts flops] \
    + [dict get $counts scan_flops] + [dict get $counts clock_gates]}]
set placed_utilization [expr {100 * ($placed_area + $tap_area + $macro_area) / $core_area}]
set summary [open $report_dir/3_place_summary.txt w]
foreach channel [list stdout $summary] {
    puts $channel [format "place: clk WNS %.1f ps, TNS %.1f ps, %d failing ends; worst slack overall %.1f ps" \
        $clk_wns $clk_tns $clk_failing [worst_slack -max]]
    dict for {kind count} $counts { puts $channel "place: $kind $count" }
    puts $channel [format "place: %d cells, %d SLVT (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
    puts $channel [format "place: utilization %.2f%% at synthesis, %.2f%% placed" $synth_utilization $placed_utilization]
}
close $summary
report_design_area
report_spare_share $block $tap_master $report_dir/3_place_spares.txt

# Save the placement
write_db $out_dir/3_place.odb
write_def $out_dir/3_place.def
write_verilog $out_dir/3_place.v
puts "place: wrote $out_dir/3_place.def"
