# Bank partition metal-only ECO

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] .. common eco_edits.tcl]
set_thread_count $threads
set report_dir $out_dir/reports
file mkdir $report_dir
set start_dir $out_dir/start
set edits_file [expr {[info exists ::env(ECO_EDITS)] ? $::env(ECO_EDITS) : ""}]
set spef_file [expr {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne "" ? $::env(ECO_SPEF) : "$start_dir/6_final.spef"}]

# Read the routed start and its parasitics at the slow and fast corners
read_db $start_dir/6_final.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
read_corners {slow fast}
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
read_spef $spef_file
read_constraints
puts "eco: read $start_dir/6_final.odb and $spef_file"

# Survey the spare groups
# Without an edit list the stage stops here, after listing each group's free spares and the
# nets beside it that have room for an inverter pair.
set min_slack [expr {[info exists ::env(ECO_MIN_SLACK)] ? $::env(ECO_MIN_SLACK) : 100.0}]
if {$edits_file eq ""} {
    set groups [spare_groups]
    set centres [spare_centres $groups]
    set free [free_spares $groups]
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
        set driver [lindex [drivers_of $net] 0]
        if {$driver eq "" || [string match spare_* [[$driver getInst] getName]]} continue
        set loads [lmap load [loads_of $net] { pin_name $load }]
        if {![llength $loads] || [llength $loads] > 4 || [lsearch -regexp $loads {/(CLK|SE|SI)$}] >= 0} continue
        lappend nets [list $net $driver $loads]
    }
    set candidates [spare_candidates $centres $nets [expr {8.0 * $dbu}] $min_slack]
    set report [open $report_dir/eco_spares.rpt w]
    dict for {group centre} $centres {
        lassign $centre x y
        set inverters [lindex [dict get $free $group] 0]
        puts $report [format "%s at %.1f %.1f um, free inverters: %s" $group [expr {$x / double($dbu)}] \
            [expr {$y / double($dbu)}] [expr {[llength $inverters] ? $inverters : "none"}]]
        report_candidates $report $candidates $group
    }
    close $report
    puts "eco: [dict size $groups] spare groups listed in $report_dir/eco_spares.rpt"
    exit 0
}

# Keep the placement to compare after routing
set placement [placement_snapshot]

# Read the edit list and measure the start and each edit's pins
set edits [read_edits $edits_file]
stage_summary eco_start eco_start {slow fast}
set measured [measure_edits $edits]

# Measure each net that an edit names or takes a pin from, through all its pins
set net_names {}
foreach edit $edits {
    set words [lassign $edit number command]
    switch -- $command {
        insert_inverter_pair - reroute { lappend net_names [lindex $words 0] }
        connect {
            lappend net_names [lindex $words 2]
            set iterm [find_iterm [lindex $words 0] [lindex $words 1]]
            if {[$iterm getNet] ne "NULL"} { lappend net_names [[$iterm getNet] getName] }
        }
        disconnect {
            set iterm [find_iterm {*}$words]
            if {[$iterm getNet] ne "NULL"} { lappend net_names [[$iterm getNet] getName] }
        }
    }
}
proc net_pins {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { return {} }
    return [lmap iterm [$net getITerms] { pin_name $iterm }]
}
set net_slacks {}
foreach name [lsort -unique $net_names] {
    set pins [net_pins $name]
    dict set net_slacks $name [list [worst_slack $pins max slow] [worst_slack $pins min fast]]
}

# Make the edits and remove the touched nets' wires
global_route -start_incremental
apply_edits $edits
remove_touched_wires
global_route -end_incremental

# Route the touched nets in detail
set start [clock seconds]
detailed_route -output_drc $report_dir/eco_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
set violations [detailed_route_num_drvs]
puts "eco: detailed route in [expr {[clock seconds] - $start}] s, $violations violations"
if {$violations} { error "eco: the router left $violations violations, see $report_dir/eco_drc.rpt" }
set antennas [check_antennas -report_file $report_dir/eco_antenna.rpt]
puts "eco: $antennas antenna violations"

# Check that no cell was added, removed, moved or turned
compare_placement $placement
check_placement
puts "eco: every cell as at the start"

# Check the rules with the fill in place
check_filled_drc $report_dir

# Save the final database and netlist
# They are written before extraction, which drops the router's patches from the database.
write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog -remove_cells [physical_masters] $out_dir/6_final.v
puts "eco: wrote $out_dir/6_final.def and 6_final.v"

# Merge the cell layouts into the GDS
stream_gds

# Extract the routed wires and time the edited layout
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/6_final.spef
read_spef $out_dir/6_final.spef
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
    > $report_dir/eco_setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
    > $report_dir/eco_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_limits.rpt
stage_summary eco eco {slow fast}

# Report each edit's pins before and after, then each net's
report_edits $measured $report_dir
set report [open $report_dir/eco_nets.rpt a]
puts $report ""
puts $report [format "%-32s %-23s %-23s %s" net "setup slow (ps)" "hold fast (ps)" pins]
puts $report [format "%-32s %-11s %-11s %-11s %-11s" "" before after before after]
dict for {name before} $net_slacks {
    lassign $before setup_before hold_before
    set pins [net_pins $name]
    set setup_after [worst_slack $pins max slow]
    set hold_after [worst_slack $pins min fast]
    puts $report [format "%-32s %-11s %-11s %-11s %-11s %d" $name $setup_before $setup_after $hold_before $hold_after [llength $pins]]
    puts "eco: net $name: setup slow $setup_before -> $setup_after ps, hold fast $hold_before -> $hold_after ps"
}
close $report
