# Bank partition metal-only ECO

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] backend.tcl]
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

# Object lookups that stop the stage on a wrong name
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "eco: no net $name" }
    return $net
}

proc find_iterm {inst_name pin_name} {
    set iterm [[find_inst $inst_name] findITerm $pin_name]
    if {$iterm eq "NULL"} { error "eco: $inst_name has no pin $pin_name" }
    return $iterm
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return "NULL"
}

# Worst slack through a set of pins, in ps, or "-" where no path passes
proc worst_slack {pins side corner} {
    if {![llength $pins]} { return "-" }
    foreach pin $pins {
        if {![llength [get_pins -quiet $pin]]} { error "eco: no pin $pin" }
    }
    set paths [find_timing_paths -through [get_pins $pins] -path_delay $side -scenes $corner \
        -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
    set worst "-"
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "-" || $slack < $worst} { set worst $slack }
    }
    return [expr {$worst eq "-" ? "-" : [format %.1f $worst]}]
}

# Take a pin off its net and onto another, keeping the old net among the touched ones
proc move_pin {iterm net} {
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        puts "eco: cleared dont_touch on [$inst getName]"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] $old
        held_net $old { $iterm disconnect }
    }
    if {$net ne "NULL"} {
        held_net $net { $iterm connect $net }
        dict set ::touched [$net getName] $net
    }
}

# Change a net's pins although it is dont_touch, as the spares' tie nets are, and mark it again
proc held_net {net script} {
    set held [$net isDoNotTouch]
    if {$held} { $net setDoNotTouch 0 }
    uplevel 1 $script
    if {$held} { $net setDoNotTouch 1 }
}

# A spare inverter whose input still hangs on its tie cell and whose output drives nothing
proc free_inverter {name} {
    set inst [find_inst $name]
    set master [[$inst getMaster] getName]
    if {![string match INV* $master]} { error "eco: $name is a $master, not an inverter" }
    set input [$inst findITerm A]
    set output [$inst findITerm Y]
    set tie [$input getNet]
    set tie_cell [expr {$tie eq "NULL" || [driver_of $tie] eq "NULL" ? "" : [[[[driver_of $tie] getInst] getMaster] getName]}]
    if {![string match TIE* $tie_cell]} {
        error "eco: $name is in use, its input is not on a tie cell"
    }
    if {[$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} {
        error "eco: $name is in use, its output drives [[$output getNet] getName]"
    }
    return $inst
}

# Survey the spare groups
# Without an edit list the stage stops here, after listing each group's free spares and the
# nets beside it that have room for an inverter pair.
set min_slack [expr {[info exists ::env(ECO_MIN_SLACK)] ? $::env(ECO_MIN_SLACK) : 100.0}]
if {$edits_file eq ""} {
    set reach [expr {8.0 * $dbu}]
    set groups {}
    foreach inst [$block getInsts] {
        if {![regexp {^(spare_g\d+)_(.+)$} [$inst getName] -> group role]} continue
        dict lappend groups $group $inst
    }
    set centres {}
    set free {}
    dict for {group insts} $groups {
        set sum_x 0
        set sum_y 0
        foreach inst $insts {
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
            if {![catch {free_inverter [$inst getName]}]} { dict lappend free $group [$inst getName] }
        }
        dict set centres $group [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
    }
    set candidates {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
        set driver [driver_of $net]
        if {$driver eq "NULL" || [string match spare_* [[$driver getInst] getName]]} continue
        set loads [lmap load [$net getITerms] { expr {[$load isInputSignal] ? [pin_name $load] : [continue]} }]
        if {![llength $loads] || [llength $loads] > 4 || [lsearch -regexp $loads {/(CLK|SE|SI)$}] >= 0} continue
        lassign [[$driver getInst] getLocation] x y
        dict for {group centre} $centres {
            lassign $centre centre_x centre_y
            if {abs($x - $centre_x) + abs($y - $centre_y) > $reach} continue
            set setup [worst_slack $loads max slow]
            set hold [worst_slack $loads min fast]
            if {$setup eq "-" || $setup < $min_slack || $hold eq "-" || $hold < 0} continue
            dict lappend candidates $group [list [$net getName] [pin_name $driver] [llength $loads] $setup $hold]
        }
    }
    set report [open $report_dir/eco_spares.rpt w]
    dict for {group centre} $centres {
        lassign $centre x y
        puts $report [format "%s at %.1f %.1f um, free inverters: %s" $group [expr {$x / double($dbu)}] \
            [expr {$y / double($dbu)}] [expr {[dict exists $free $group] ? [dict get $free $group] : "none"}]]
        if {![dict exists $candidates $group]} continue
        foreach candidate [lrange [lsort -real -decreasing -index 3 [dict get $candidates $group]] 0 4] {
            puts $report [format "  %-40s driver %-30s %d loads, setup slow %s ps, hold fast %s ps" {*}$candidate]
        }
    }
    close $report
    puts "eco: [dict size $groups] spare groups listed in $report_dir/eco_spares.rpt"
    exit 0
}

# Keep every instance's master, place and orientation, to compare after routing
set placement {}
foreach inst [$block getInsts] {
    dict set placement [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Read the edit list
# Words are split at white space alone, so that escaped names stay as the database spells them.
set edits {}
set handle [open $edits_file]
set number 0
while {[gets $handle line] >= 0} {
    incr number
    set line [string trim [regsub {#.*} $line {}]]
    if {$line eq ""} continue
    lappend edits [list $number {*}[regexp -all -inline {\S+} $line]]
}
close $handle
puts "eco: [llength $edits] edits in $edits_file"

# Measure the start and each edit's pins before any edit
stage_summary eco_start eco_start {slow fast}
set touched {}
set measured {}
foreach edit $edits {
    set words [lassign $edit number command]
    switch -- $command {
        insert_inverter_pair {
            lassign $words net_name spare_a spare_b load
            set net [find_net $net_name]
            if {$load eq ""} {
                set pins [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [pin_name $iterm] : [continue]} }]
            } else {
                set pins [list $load]
            }
        }
        connect - disconnect { set pins [list [join [lrange $words 0 1] /]] }
        default { set pins {} }
    }
    lappend measured [list $number $pins [worst_slack $pins max slow] [worst_slack $pins min fast]]
}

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

# Make the edits
global_route -start_incremental
foreach edit $edits {
    set words [lassign $edit number command]
    switch -- $command {
        insert_inverter_pair {
            if {[llength $words] < 3 || [llength $words] > 4} { error "eco: line $number: insert_inverter_pair NET SPARE_A SPARE_B \[INST/PIN\]" }
            lassign $words net_name spare_a spare_b load
            set net [find_net $net_name]
            if {[$net getSigType] ne "SIGNAL"} { error "eco: line $number: $net_name is a [$net getSigType] net" }
            if {[llength [$net getBTerms]]} { error "eco: line $number: $net_name reaches a port" }
            set driver [driver_of $net]
            if {$driver eq "NULL"} { error "eco: line $number: $net_name has no driving cell" }
            set first [free_inverter $spare_a]
            set second [free_inverter $spare_b]
            if {$load eq ""} {
                set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
            } else {
                set split [string last / $load]
                set loads [list [find_iterm [string range $load 0 $split-1] [string range $load $split+1 end]]]
                if {[[lindex $loads 0] getNet] ne $net} { error "eco: line $number: $load is not on $net_name" }
            }
            set middle [odb::dbNet_create $block ${spare_a}_y]
            set end [odb::dbNet_create $block ${spare_b}_y]
            move_pin [$first findITerm A] $net
            move_pin [$first findITerm Y] $middle
            move_pin [$second findITerm A] $middle
            move_pin [$second findITerm Y] $end
            foreach iterm $loads { move_pin $iterm $end }
            puts "eco: line $number: [pin_name $driver] -> $spare_a -> $spare_b -> [llength $loads] loads of $net_name"
        }
        connect {
            if {[llength $words] != 3} { error "eco: line $number: connect INST PIN NET" }
            lassign $words inst_name pin net_name
            move_pin [find_iterm $inst_name $pin] [find_net $net_name]
            puts "eco: line $number: $inst_name/$pin onto $net_name"
        }
        disconnect {
            if {[llength $words] != 2} { error "eco: line $number: disconnect INST PIN" }
            lassign $words inst_name pin
            move_pin [find_iterm $inst_name $pin] NULL
            puts "eco: line $number: $inst_name/$pin taken off its net"
        }
        net {
            if {[llength $words] != 1} { error "eco: line $number: net NAME" }
            if {[$block findNet $words] ne "NULL"} { error "eco: line $number: net $words exists" }
            odb::dbNet_create $block $words
            puts "eco: line $number: new net $words"
        }
        reroute {
            if {[llength $words] != 1} { error "eco: line $number: reroute NET" }
            dict set touched $words [find_net $words]
            puts "eco: line $number: $words to be routed again"
        }
        default { error "eco: line $number: unknown edit $command" }
    }
}

# Remove the wires of every touched net, so that the router lays them again
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: wires removed from [dict size $touched] nets: [lsort [dict keys $touched]]"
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
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $placement $name]} {
        puts "eco: ERROR $name was added"
        incr changed
    } elseif {[dict get $placement $name] ne $now} {
        puts "eco: ERROR $name changed from [dict get $placement $name] to $now"
        incr changed
    }
    dict unset placement $name
}
foreach name [dict keys $placement] {
    puts "eco: ERROR $name was removed"
    incr changed
}
if {$changed} { error "eco: $changed cells differ from the start" }
check_placement
puts "eco: every cell as at the start"

# Check the rules with the fill in place
drt::check_drc -output_file $report_dir/eco_drc_filled.rpt
set drc_file [open $report_dir/eco_drc_filled.rpt]
set markers [llength [regexp -all -inline -line {^\s*violation type} [read $drc_file]]]
close $drc_file
puts "eco: $markers violations with the fill in place"
if {$markers} { error "eco: $markers violations with the fill in place" }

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
puts "eco: wrote $out_dir/6_final.def and 6_final.v"

# Merge the cell layouts into the GDS
set tech [ord::get_db_tech]
set m6_width [expr {[[$tech findLayer M6] getWidth] / double($dbu)}]
set cell_gds [lmap vt {R L SL} { string cat $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds }]
exec klayout -zz -r [file join [file dirname [info script]] stream.py] \
    -rd tech=$platform_dir/KLayout/asap7.lyt \
    -rd lefs=[join [concat [list $tech_lef] $cell_lefs [list $macro_lef]]] \
    -rd cells=[join $cell_gds] \
    -rd macros=$macro_master \
    -rd top=$design \
    -rd def_file=$out_dir/6_final.def \
    -rd gds_file=$out_dir/6_final.gds \
    -rd supplies=[list $power_net $ground_net] \
    -rd m6_tracks=$m6_tracks \
    -rd m6_group=$m6_group \
    -rd m6_width=$m6_width \
    >@ stdout 2>@ stderr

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

# Report each edit's pins before and after
file delete $report_dir/eco_nets_setup.rpt $report_dir/eco_nets_hold.rpt
set report [open $report_dir/eco_nets.rpt w]
puts $report [format "%-5s %-23s %-23s %s" line "setup slow (ps)" "hold fast (ps)" pins]
puts $report [format "%-5s %-11s %-11s %-11s %-11s" "" before after before after]
foreach entry $measured {
    lassign $entry number pins setup_before hold_before
    if {![llength $pins]} continue
    set live [lmap pin $pins { expr {[llength [get_pins -quiet $pin]] ? $pin : [continue]} }]
    set setup_after [worst_slack $live max slow]
    set hold_after [worst_slack $live min fast]
    set shown [join [lrange $pins 0 2]]
    if {[llength $pins] > 3} { append shown " and [expr {[llength $pins] - 3}] more" }
    puts $report [format "%-5s %-11s %-11s %-11s %-11s %s" $number $setup_before $setup_after $hold_before $hold_after $shown]
    puts "eco: line $number: setup slow $setup_before -> $setup_after ps, hold fast $hold_before -> $hold_after ps"
    if {[llength $live]} {
        report_checks -path_delay max -scenes slow -through [get_pins $live] -fields {slew capacitance fanout} -digits 1 \
            >> $report_dir/eco_nets_setup.rpt
        report_checks -path_delay min -scenes fast -through [get_pins $live] -fields {slew capacitance fanout} -digits 1 \
            >> $report_dir/eco_nets_hold.rpt
    }
}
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
