# Clock tree and clock gate report

# Print a report line, with the database's bracket escapes taken out of its names
proc clock_line {text} {
    set line "clocks: [string map {\\ {}} $text]"
    puts $line
    lappend ::clock_report_lines $line
}

proc require_file {path} {
    if {![file readable $path]} { error "clocks: $path is missing" }
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc spread {values} {
    list [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]
}

proc box_centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc manhattan_um {from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc compare_names {first second} {
    string compare [$first getName] [$second getName]
}

# First hierarchy component of an instance name
proc unit_of {name} {
    set dot [string first . $name]
    if {$dot < 0} { return (root) }
    string range $name 0 [expr {$dot - 1}]
}

# Walk a clock's tree from its port through buffers, inverters and clock gates
# Every sink keeps its depth in cells, its inversion and the nearest gate above it.
proc walk_clock_tree {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "clocks: no net on port $port" }
    set tree [dict create buffers {} inverters {} gates {} sinks {} others {} port [box_centre [$bterm getBBox]]]
    set level [list [list [$bterm getNet] 0 0 ""]]
    while {[llength $level]} {
        set next {}
        foreach entry $level {
            lassign $entry net depth inverted gate
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                set name [$master getName]
                set pin [[$iterm getMTerm] getName]
                set sink [list [$inst getName] $pin $depth $inverted $gate]
                if {[$master isBlock]} {
                    set kind [expr {[string match fakeram* $name] ? "sram" : "partition"}]
                    dict lappend tree sinks [list $kind {*}$sink]
                    continue
                }
                set through ""
                if {[regexp {^(BUF|INV)} $name]} {
                    set kind [expr {[string match INV* $name] ? "inverters" : "buffers"}]
                    dict lappend tree $kind $inst
                    set through [list [expr {$depth + 1}] [expr {[string match INV* $name] ? !$inverted : $inverted}] $gate]
                } elseif {[string match ICG* $name] && $pin eq "CLK"} {
                    dict lappend tree gates $inst
                    set through [list [expr {$depth + 1}] $inverted $inst]
                } elseif {$pin eq "CLK"} {
                    dict lappend tree sinks [list register {*}$sink]
                } else {
                    dict lappend tree others "[$inst getName]/$pin"
                }
                if {$through eq ""} continue
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [list [$output getNet] {*}$through]
                    }
                }
            }
        }
        set level $next
    }
    return $tree
}

# Arrival of a sink's active clock edge at one corner, the mean of early and late
# The mean takes out the symmetric early and late derates, so it is the insertion delay itself.
proc sink_arrival {clock pin inverted corner} {
    set pins [get_pins $pin]
    if {[llength $pins] != 1} { error "clocks: pin $pin not found for timing" }
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pins }
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_early rise_late fall_early fall_late]} {
        error "clocks: no $clock arrival at $pin in \"[string trim $text]\""
    }
    lassign [expr {$inverted ? [list $fall_early $fall_late] : [list $rise_early $rise_late]}] early late
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "clocks: arrival $early:$late at $pin at $corner is not a number"
    }
    expr {($early + $late) / 2.0}
}

# Worst slack of the paths that the options select, with its start and end, or nothing
# The slack must be a plain decimal, because Tcl also takes Inf, NaN and hex as doubles.
proc worst_path {side corner args} {
    set worst ""
    foreach path [find_timing_paths {*}$args -path_delay $side -scenes $corner -sort_by_slack \
            -group_path_count 100000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {![regexp {^[-+]?[0-9]+(\.[0-9]*)?([eE][-+]?[0-9]+)?$} $slack]} {
            error "clocks: slack \"$slack\" on a $side path at $corner is not a number"
        }
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
        }
    }
    return $worst
}

# Worst slack on a set of enable pins, with its path's start and end
proc worst_enable_path {pins side corner} {
    set worst [worst_path $side $corner -to $pins]
    if {$worst eq ""} { error "clocks: no $side path to the clock gates' enables at $corner" }
    return $worst
}

# Pins of an instance whose port, less its bit index, is in a list
proc ports_of {inst ports} {
    set pins {}
    foreach pin [get_pins -of_objects [get_cells $inst]] {
        if {[regsub {\[[0-9]+\]$} [get_property $pin name] {}] in $ports} { lappend pins $pin }
    }
    if {![llength $pins]} { error "clocks: $inst has no pin of [join $ports {, }]" }
    return $pins
}

# Print the worst setup and hold slack of one kind of SRAM path at one corner
# A kind with no path is printed and counted, and the report fails once it is written.
proc sram_paths_line {title corner naming args} {
    set parts {}
    foreach {side check} {max setup min hold} {
        set worst [worst_path $side $corner {*}$args]
        if {$worst eq ""} {
            lappend parts "no $check path"
            incr ::sram_faults
            continue
        }
        lassign $worst slack start end
        switch $naming {
            pin { set name [string range $end [expr {[string last / $end] + 1}] end] }
            to { set name "to $end" }
            from { set name "from $start" }
        }
        lappend parts [format "%s %+.1f ps (%s)" $check $slack $name]
    }
    clock_line "$title: [join $parts {, }]"
}

# Time the paths into and out of every SRAM and the enable of its clock gate
proc report_sram_timing {corners} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match fakeram* [[$inst getMaster] getName]]} { lappend macros [$inst getName] }
    }
    if {![llength $macros]} { error "clocks: no SRAM to time" }
    foreach macro [lsort $macros] {
        set inputs [ports_of $macro {ce_in we_in addr_in wd_in}]
        set outputs [ports_of $macro rd_out]
        set gate [expr {[dict exists $::sram_gates $macro] ? [dict get $::sram_gates $macro] : ""}]
        foreach {corner label} $corners {
            sram_paths_line "SRAM $macro inputs at $label" $corner pin -to $inputs
            sram_paths_line "SRAM $macro outputs at $label" $corner to -through $outputs
            if {$gate eq ""} {
                clock_line "SRAM $macro gate enable at $label: no clock gate above the SRAM"
                incr ::sram_faults
                continue
            }
            sram_paths_line "SRAM $macro gate enable at $label" $corner from -to [get_pins $gate/ENA]
        }
    }
}

proc report_one_clock {clock corners} {
    set tree [walk_clock_tree $clock]
    set sinks [lsort -index 1 [dict get $tree sinks]]
    if {![llength $sinks]} { error "clocks: $clock has no sinks" }

    # Count sinks and tree cells
    set kinds {register registers sram "SRAM clock pins" partition "partition clock pins"}
    set counts {}
    foreach {kind label} $kinds {
        set count [llength [lsearch -all -index 0 $sinks $kind]]
        if {$count} { lappend counts "$count $label" }
    }
    clock_line "$clock sinks: [join $counts {, }]"
    set gates [dict get $tree gates]
    clock_line [format "%s tree: %d buffers, %d inverters, %d clock gates" $clock \
        [llength [dict get $tree buffers]] [llength [dict get $tree inverters]] [llength $gates]]
    set others [dict get $tree others]
    if {[llength $others]} {
        clock_line "$clock other loads: [llength $others], first [lrange $others 0 4]"
    }

    # Measure depth by sink kind
    foreach {kind label} $kinds {
        set depths [lmap sink [lsearch -all -inline -index 0 $sinks $kind] { lindex $sink 3 }]
        if {![llength $depths]} continue
        clock_line [format "%s depth to %s: %d to %d cells" $clock $label \
            [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]]
    }

    # Time every sink at each corner
    set arrivals [dict create]
    foreach {corner label} $corners {
        foreach sink $sinks {
            lassign $sink kind inst pin depth inverted
            dict set arrivals $corner $inst/$pin [sink_arrival $clock $inst/$pin $inverted $corner]
        }
    }
    foreach {corner label} $corners {
        foreach {kind name} $kinds {
            set values [lmap sink [lsearch -all -inline -index 0 $sinks $kind] {
                dict get $arrivals $corner [lindex $sink 1]/[lindex $sink 2]
            }]
            if {![llength $values]} continue
            lassign [spread $values] low average high
            set line [format "%s %s latency at %s: min %.1f, mean %.1f, max %.1f ps" $clock $name $label $low $average $high]
            if {$kind eq "register"} {
                append line [format ", skew %.1f ps" [expr {$high - $low}]]
                set register_mean($corner) $average
            }
            clock_line $line
        }
    }
    foreach sink [lsearch -all -inline -index 0 $sinks sram] {
        set pin [lindex $sink 1]/[lindex $sink 2]
        set parts {}
        foreach {corner label} $corners {
            set arrival [dict get $arrivals $corner $pin]
            lappend parts [format "%s %.1f ps (%+.1f)" $label $arrival [expr {$arrival - $register_mean($corner)}]]
        }
        clock_line "$clock SRAM $pin against the registers' mean: [join $parts {, }]"
    }
    if {![llength $gates]} return

    # Group each gate's sinks
    set gated [dict create]
    set units [dict create]
    foreach sink $sinks {
        lassign $sink kind inst pin depth inverted gate
        if {$kind eq "register"} { dict incr units [unit_of $inst] }
        if {$gate ne ""} { dict lappend gated [$gate getName] $sink }
    }

    # Assign each gate to the unit of most of its flops and measure its placement
    set block [ord::get_db_block]
    set port [dict get $tree port]
    set per_gate {}
    set to_flops {}
    set to_port {}
    set unit_gates [dict create]
    set unit_flops [dict create]
    set sram_gates {}
    set idle_gates {}
    foreach gate [lsort -command compare_names $gates] {
        set name [$gate getName]
        set centre [box_centre [$gate getBBox]]
        set gate_sinks [expr {[dict exists $gated $name] ? [dict get $gated $name] : {}}]
        set flops [lsearch -all -inline -index 0 $gate_sinks register]
        foreach sram [lsearch -all -inline -index 0 $gate_sinks sram] {
            lassign $sram kind inst pin
            lassign [[[$block findInst $inst] findITerm $pin] getAvgXY] found x y
            lappend sram_gates [list $name $inst/$pin [manhattan_um $centre [list $x $y]]]
        }
        if {![llength $flops]} {
            if {![llength $gate_sinks]} { lappend idle_gates $name }
            continue
        }
        set votes [dict create]
        set x 0.0
        set y 0.0
        foreach flop $flops {
            dict incr votes [unit_of [lindex $flop 1]]
            lassign [box_centre [[$block findInst [lindex $flop 1]] getBBox]] flop_x flop_y
            set x [expr {$x + $flop_x}]
            set y [expr {$y + $flop_y}]
        }
        set unit [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
        dict incr unit_gates $unit
        dict incr unit_flops $unit [llength $flops]
        lappend per_gate [list [llength $flops] $name]
        set centroid [list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]]
        lappend to_flops [list [manhattan_um $centre $centroid] $name]
        lappend to_port [manhattan_um $centre $port]
    }

    # Report gates by unit, their fan-out and placement
    foreach unit [lsort [dict keys $units]] {
        set count [expr {[dict exists $unit_gates $unit] ? [dict get $unit_gates $unit] : 0}]
        set flops [expr {[dict exists $unit_flops $unit] ? [dict get $unit_flops $unit] : 0}]
        clock_line [format "%s gates in %s: %d, clocking %d of its %d flops" $clock $unit $count $flops [dict get $units $unit]]
    }
    if {[llength $per_gate]} {
        lassign [spread [lmap entry $per_gate { lindex $entry 0 }]] low average high
        set widest [lindex [lsort -index 0 -integer -decreasing $per_gate] 0 1]
        clock_line [format "%s flops per gate: min %d, mean %.1f, max %d (%s)" $clock $low $average $high $widest]
        lassign [spread [lmap entry $to_flops { lindex $entry 0 }]] low flop_mean flop_max
        set farthest [lindex [lsort -index 0 -real -decreasing $to_flops] 0 1]
        lassign [spread $to_port] low port_mean port_max
        clock_line [format "%s gate to its flops' centroid: mean %.1f, max %.1f um (%s)" $clock $flop_mean $flop_max $farthest]
        clock_line [format "%s gate to the %s port: mean %.1f, max %.1f um" $clock $clock $port_mean $port_max]
    }
    foreach entry $sram_gates {
        lassign $entry name pin distance
        clock_line [format "%s SRAM gate %s: %.1f um from %s" $clock $name $distance $pin]
    }
    foreach sram [lsearch -all -inline -index 0 $sinks sram] {
        lassign $sram kind inst pin depth inverted gate
        if {$gate eq ""} {
            clock_line "$clock SRAM $inst/$pin is clocked with no gate above it"
        } else {
            dict set ::sram_gates $inst [$gate getName]
        }
    }
    foreach name $idle_gates {
        clock_line "$clock gate $name drives no sink"
    }

    # Check timing on the gates' enables
    set enables [get_pins [lmap gate $gates { string cat [$gate getName] /ENA }]]
    foreach {corner label} $corners {
        foreach {side check} {max setup min hold} {
            lassign [worst_enable_path $enables $side $corner] slack start end
            clock_line [format "%s gating %s at %s: worst slack %.1f ps, from %s to %s" $clock $check $label $slack $start $end]
        }
    }
}

proc clock_report {design file corners} {
    file delete $file
    set ::clock_report_lines {}
    set ::sram_gates [dict create]
    set ::sram_faults 0
    set scenes [join [lmap {corner label} $corners { string cat "$corner ($label)" }] " and "]
    clock_line "$design, [llength [[ord::get_db_block] getInsts]] instances, timed with parasitics at $scenes"
    foreach clock {clk ring_clk} {
        report_one_clock $clock $corners
    }
    report_sram_timing $corners
    set out [open $file w]
    puts $out [join $::clock_report_lines \n]
    close $out
    puts "clocks: wrote $file"
    if {$::sram_faults} { error "clocks: $::sram_faults SRAM checks found no path" }
}
