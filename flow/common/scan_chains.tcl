# Scan stitching shared by both levels

# Collect the scan flops of one clock with their centres
proc scan_flops_of_clock {clock} {
    set flops {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {[$inst findITerm SI] eq "NULL"} continue
        set box [$inst getBBox]
        lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
    }
    return $flops
}

# Split a list into a number of consecutive pieces whose sizes differ by at most one
proc split_even {items count} {
    set pieces {}
    set total [llength $items]
    for {set piece 0} {$piece < $count} {incr piece} {
        set first [expr {$piece * $total / $count}]
        set last [expr {($piece + 1) * $total / $count - 1}]
        lappend pieces [lrange $items $first $last]
    }
    return $pieces
}

# Order the flops of a clock into balanced chains by location (dbu)
# The flops are cut by height into as many strips of equal count as there are chains, from
# the north. Each strip is swept in an even number of bands, so that its chain starts and ends
# on the side where the scan pins are.
proc order_scan_chains {flops chain_count band_height start_side} {
    set chains {}
    set strips [split_even [lsort -integer -decreasing -index 1 $flops] $chain_count]
    foreach strip $strips {
        set height [expr {[lindex $strip 0 1] - [lindex $strip end 1]}]
        set bands [expr {2 * max(1, round($height / (2.0 * $band_height)))}]
        set order {}
        set band_index 0
        foreach band [split_even $strip $bands] {
            set toward_pins [expr {$band_index % 2 == 1}]
            set decreasing [expr {($start_side eq "east") != $toward_pins}]
            set sorted [lsort -integer [expr {$decreasing ? "-decreasing" : "-increasing"}] -index 0 $band]
            lappend order {*}[lmap entry $sorted { lindex $entry 2 }]
            incr band_index
        }
        lappend chains $order
    }
    return $chains
}

# Move a synchronizer's first stage off the end of a chain
# Its output may still be settling when the scan output is sampled, so the last flop that is
# not one goes to the end instead.
proc keep_first_stage_off_end {flops patterns} {
    for {set position [expr {[llength $flops] - 1}]} {$position > 0} {incr position -1} {
        set first_stage 0
        foreach pattern $patterns {
            if {[string match $pattern [[lindex $flops $position] getName]]} { set first_stage 1 }
        }
        if {!$first_stage} break
    }
    return [concat [lreplace $flops $position $position] [list [lindex $flops $position]]]
}

# Join scan_in, the flops and scan_out of one chain
# QN feeds the next SI, so the chain inverts at every flop. The constant that drove scan_out
# in the netlist is removed with any cell left without loads.
proc connect_scan_chain {block index flops} {
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        }
        set previous [$output getNet]
    }
    set port [$block findBTerm "scan_out\[$index\]"]
    set stale [list [$port getNet]]
    $port disconnect
    $port connect $previous

    while {[llength $stale]} {
        set stale [lassign $stale net]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} { incr loads }
        }
        if {$loads} continue
        foreach iterm [$net getITerms] {
            set driver [$iterm getInst]
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend stale [$input getNet] }
            }
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $net
    }
}

# Stitch every chain of a level and write their order
# Chains maps each clock to its chain indexes. The length of the wires from pin to pin along
# each chain is reported, as a measure of the ordering.
proc stitch_scan_chains {block chains band_height start_side first_stage order_file with_clock} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set file [open $order_file w]
    set lengths {}
    dict for {clock indexes} $chains {
        set flops [scan_flops_of_clock $clock]
        if {[llength $flops] < [llength $indexes]} { error "scan: $clock has [llength $flops] scan flops" }
        set ordered [order_scan_chains $flops [llength $indexes] [expr {$band_height * $dbu}] $start_side]
        foreach index $indexes order $ordered {
            set order [keep_first_stage_off_end $order $first_stage]
            connect_scan_chain $block $index $order
            set wire 0.0
            set previous ""
            foreach inst $order {
                lassign [$inst getLocation] x y
                if {$previous ne ""} {
                    set wire [expr {$wire + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
                }
                set previous [list $x $y]
                puts $file [expr {$with_clock ? "$index $clock [$inst getName]" : "$index [$inst getName]"}]
            }
            dict set lengths $index [llength $order]
            puts [format "scan: chain %d on %s, %d flops, %.0f um from flop to flop, %s to %s" \
                $index $clock [llength $order] [expr {$wire / $dbu}] \
                [[lindex $order 0] getName] [[lindex $order end] getName]]
        }
    }
    close $file
    return $lengths
}
