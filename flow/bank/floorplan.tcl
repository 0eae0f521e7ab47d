# Bank partition floorplan

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common spares.tcl]
set_thread_count $threads
file mkdir $out_dir

# Read the libraries, netlist and constraints
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
foreach lib $slow_libs { read_liberty $lib }
read_liberty $macro_lib
read_verilog $netlist
link_design $design
read_sdc $sdc_file
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc to_dbu {microns} { return [expr {round($microns * $::dbu)}] }
proc to_um {units} { return [expr {double($units) / $::dbu}] }

# Measure the netlist
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set tap_area [expr {[to_um [[[ord::get_db] findMaster $tap_master] getWidth]] * $row_height}]
puts [format "floorplan: %d instances, cell area %.1f um2, %d macros, macro area %.1f um2" \
    [llength [$block getInsts]] $cell_area [llength $macros] $macro_area]

# Size the core
# The south margin is the first whole number of rows that puts the pins of an SRAM standing on
# the core's south edge onto M4 tracks. The die then grows to an odd number of M6 groups in
# height and M5 pitches in width.
set t4 [to_dbu [lindex $m4_track 0]]
set p4 [to_dbu [lindex $m4_track 1]]
set pin_offset [to_dbu $macro_pin_offset]
set row_dbu [to_dbu $row_height]
set site_dbu [to_dbu $site_width]
set margin_dbu [to_dbu $core_margin]
set margin_x [expr {$site_dbu * int(ceil(double($margin_dbu) / $site_dbu))}]
set margin_y [expr {$row_dbu * int(ceil(double($margin_dbu) / $row_dbu))}]
while {($margin_y + $pin_offset - $t4) % $p4} { incr margin_y $row_dbu }

proc die_span {core_end step} {
    # Smallest odd number of steps that holds the core and the upper margin
    set count [expr {int(ceil(double($core_end + $::margin_dbu) / $step))}]
    if {$count % 2 == 0} { incr count }
    return [expr {$count * $step}]
}

# Take the held core, and count the taps and spare groups that it will hold
# Estimate the taps as two end caps a row and taps every two distances, staggered by one
# distance between rows. Each row beside the tag SRAM is cut in two and takes one more.
set rows $core_rows
set sites $core_sites
set core_h [expr {$rows * $row_dbu}]
set core_w [expr {$sites * $site_dbu}]
set cut_rows [expr {int(ceil(($macro_height + 2 * [lindex $macro_halo 1]) / $row_height))}]
set per_row [expr {1.5 + [to_um $core_w] / (2.0 * $tap_distance)}]
set tap_count [expr {round($rows * $per_row) + $cut_rows}]
set group_area [spare_group_area $spare_cells $spare_flop $spare_tie]
set groups [expr {int(ceil([to_um $core_w] / $spare_pitch) * ceil([to_um $core_h] / $spare_pitch))}]
set spare_area [expr {$groups * $group_area}]
set die_h [die_span [expr {$margin_y + $core_h}] [to_dbu $die_height_step]]
set die_w [die_span [expr {$margin_x + $core_w}] [to_dbu $die_width_step]]
set utilization [expr {($cell_area + $spare_area + $macro_area + $tap_count * $tap_area) / ([to_um $core_w] * [to_um $core_h])}]
puts [format "floorplan: core %.3f x %.3f um (%d rows of %d sites) at (%.3f, %.3f), die %.3f x %.3f um" \
    [to_um $core_w] [to_um $core_h] $rows $sites [to_um $margin_x] [to_um $margin_y] [to_um $die_w] [to_um $die_h]]
puts [format "floorplan: about %d taps, %.1f um2; up to %d spare groups, %.1f um2; utilization at synthesis %.2f%%" \
    $tap_count [expr {$tap_count * $tap_area}] $groups $spare_area [expr {100 * $utilization}]]

# Make the die, core and rows
initialize_floorplan -site $site \
    -die_area [list 0 0 [to_um $die_w] [to_um $die_h]] \
    -core_area [list [to_um $margin_x] [to_um $margin_y] \
        [to_um [expr {$margin_x + $core_w}]] [to_um [expr {$margin_y + $core_h}]]]

# Lay the tracks
# Tracks are made through odb, so that no later step moves them. M1 to M3 follow the rows
# and sites, M4 to M6 the symmetric grid.
foreach grid [$block getTrackGrids] { odb::dbTrackGrid_destroy $grid }
proc add_tracks {layer_name direction offset pitch} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$::block findTrackGrid $layer]
    if {$grid eq "NULL"} { set grid [odb::dbTrackGrid_create $::block $layer] }
    set die [$::block getDieArea]
    set first [expr {$offset % $pitch}]
    if {$direction eq "x"} {
        $grid addGridPatternX $first [expr {([$die xMax] - $first) / $pitch + 1}] $pitch
    } else {
        $grid addGridPatternY $first [expr {([$die yMax] - $first) / $pitch + 1}] $pitch
    }
}
set m13_offset [expr {$margin_x + [to_dbu 0.009]}]
add_tracks M1 x $m13_offset [to_dbu 0.036]
add_tracks M1 y $m13_offset [to_dbu 0.036]
foreach m2_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    add_tracks M2 y [expr {$margin_y + [to_dbu $m2_offset]}] $row_dbu
}
add_tracks M2 x $m13_offset [to_dbu 0.036]
# A north pin edge takes M3 on its own symmetric grid, counted from the die's corner.
if {[info exists m3_track]} {
    add_tracks M3 x [to_dbu [lindex $m3_track 0]] [to_dbu [lindex $m3_track 1]]
} else {
    add_tracks M3 x $m13_offset [to_dbu 0.036]
}
add_tracks M3 y $m13_offset [to_dbu 0.036]
add_tracks M4 y $t4 $p4
add_tracks M4 x $m13_offset [to_dbu 0.036]
add_tracks M5 x [to_dbu [lindex $m5_track 0]] [to_dbu [lindex $m5_track 1]]
add_tracks M5 y [to_dbu [lindex $m5_track 0]] [to_dbu [lindex $m5_track 1]]
foreach m6_offset $m6_tracks {
    add_tracks M6 y [to_dbu $m6_offset] [to_dbu $m6_group]
}
add_tracks M6 x [to_dbu [lindex $m5_track 0]] [to_dbu [lindex $m5_track 1]]

# Find the SRAMs by role
foreach {role pattern} $macro_roles {
    set found [lsearch -all -inline -glob [lmap inst $macros { $inst getName }] $pattern]
    if {[llength $found] != 1} {
        error "floorplan: expected one SRAM matching $pattern for $role, found [llength $found]"
    }
    set macro_name($role) [lindex $found 0]
}

# Place the SRAMs
# way0 takes the south-west corner and way1 stands above it on the west edge. The tag SRAM
# stands on the south edge east of them, behind a logic channel that takes the ways' read data.
set macro_w [to_dbu $macro_width]
set macro_h [to_dbu $macro_height]
set way0_x $margin_x
set way0_y $margin_y
set way1_x $margin_x
set way1_y [expr {$way0_y + $macro_h + [to_dbu $way_gap]}]
while {($way1_y - $margin_y) % $row_dbu || ($way1_y + $pin_offset - $t4) % $p4} {
    incr way1_y
}
set tag_x [expr {$margin_x + $site_dbu * int(ceil(double($macro_w + [to_dbu $tag_channel]) / $site_dbu))}]
set tag_y $margin_y

# Keep the M5 straps off the ends of the tag SRAM's supply stripes
# A strap that covers only the end of a stripe is too narrow for a via there, so the SRAM moves
# east by sites until every strap crosses its stripes fully or misses them.
set strap_half [to_dbu [expr {$m5_strap_width / 2}]]
set strap_step [to_dbu $m5_strap_step]
set inset [to_dbu $macro_stripe_inset]
proc cuts_stripe_end {left right} {
    global die_w strap_step strap_half
    foreach edge [list $left $right] {
        set offset [expr {($edge - $die_w / 2 + $strap_step / 2) % $strap_step - $strap_step / 2}]
        if {abs($offset) < $strap_half} { return 1 }
    }
    return 0
}
while {[cuts_stripe_end [expr {$tag_x + $inset}] [expr {$tag_x + $macro_w - $inset}]]} {
    incr tag_x $site_dbu
}
foreach role {way0 way1 tag} {
    set x [set ${role}_x]
    set y [set ${role}_y]
    place_macro -macro_name $macro_name($role) -location [list [to_um $x] [to_um $y]] \
        -orientation $macro_orientation -exact
    [$block findInst $macro_name($role)] setPlacementStatus FIRM
    puts [format "floorplan: %-4s %s at (%.3f, %.3f) %s" $role $macro_name($role) [to_um $x] [to_um $y] $macro_orientation]
}

# Cut the rows around the SRAMs
cut_rows -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

# Block narrow channels
# Any gap between two SRAMs, or between an SRAM and the core edge, that is too narrow for
# useful logic gets a hard blockage, so that the placer leaves no stranded cells there.
set core [$block getCoreArea]
set narrow [to_dbu $narrow_channel]
set boxes [lmap inst $macros { $inst getBBox }]
set blockages 0
foreach box $boxes {
    # Measure the gaps to the core edge
    set gaps [list \
        [list [$core xMin] [$box yMin] [$box xMin] [$box yMax]] \
        [list [$box xMax] [$box yMin] [$core xMax] [$box yMax]] \
        [list [$box xMin] [$core yMin] [$box xMax] [$box yMin]] \
        [list [$box xMin] [$box yMax] [$box xMax] [$core yMax]]]
    # Measure the gaps to the other SRAMs
    foreach other $boxes {
        if {$other eq $box} continue
        if {[$other yMin] < [$box yMax] && [$other yMax] > [$box yMin] && [$other xMin] >= [$box xMax]} {
            lappend gaps [list [$box xMax] [expr {max([$box yMin], [$other yMin])}] \
                [$other xMin] [expr {min([$box yMax], [$other yMax])}]]
        }
        if {[$other xMin] < [$box xMax] && [$other xMax] > [$box xMin] && [$other yMin] >= [$box yMax]} {
            lappend gaps [list [expr {max([$box xMin], [$other xMin])}] [$box yMax] \
                [expr {min([$box xMax], [$other xMax])}] [$other yMin]]
        }
    }
    foreach gap $gaps {
        lassign $gap x1 y1 x2 y2
        set size [expr {min($x2 - $x1, $y2 - $y1)}]
        if {$size <= 0 || $size >= $narrow} continue
        set covered 0
        foreach other $boxes {
            if {[$other xMin] < $x2 && [$other xMax] > $x1 && [$other yMin] < $y2 && [$other yMax] > $y1} { set covered 1 }
        }
        if {$covered} continue
        odb::dbBlockage_create $block $x1 $y1 $x2 $y2
        incr blockages
        puts [format "floorplan: blockage (%.3f %.3f) (%.3f %.3f)" [to_um $x1] [to_um $y1] [to_um $x2] [to_um $y2]]
    }
}
puts "floorplan: $blockages channel blockages"

# Collect the port bits of each group in interface order
proc port_bits {names} {
    set bits {}
    foreach name $names {
        set ports [get_ports -quiet [list $name "${name}\[*\]"]]
        set ordered [lsort -unique -dictionary [lmap port $ports { get_full_name $port }]]
        lappend bits {*}$ordered
    }
    return $bits
}
set functional_bits [port_bits $functional_ports]
set control_bits [port_bits $control_ports]
set scan_bits {}
dict for {clock indexes} $scan_chains {
    foreach index $indexes { lappend scan_bits "scan_in\[$index\]" "scan_out\[$index\]" }
}
set all_bits [concat $functional_bits $control_bits $scan_bits]
foreach port [get_ports *] {
    if {[get_full_name $port] ni $all_bits} { error "floorplan: port [get_full_name $port] has no place" }
}

# Place port bits on the next places of the pin edge, and return the last place (um)
# Each place is a y on the east edge or an x on the north edge, with its layer.
proc place_bits {bits} {
    global slots slot_index die_w die_h pin_edge pin_length pin_width
    foreach bit $bits {
        if {$slot_index >= [llength $slots]} { error "floorplan: the $pin_edge edge is full at $bit" }
        lassign [lindex $slots $slot_index] place layer
        incr slot_index
        if {$pin_edge eq "east"} {
            set location [list [expr {[to_um $die_w] - $pin_length / 2}] [to_um $place]]
            set size [list $pin_length [dict get $pin_width $layer]]
        } else {
            set location [list [to_um $place] [expr {[to_um $die_h] - $pin_length / 2}]]
            set size [list [dict get $pin_width $layer] $pin_length]
        }
        place_pin -pin_name $bit -layer $layer -location $location -pin_size $size
    }
    return [to_um $place]
}

# Place the functional pins from the corner, then the control pins after their gap
# The places are sorted from the corner, and the last functional and control places are kept (um).
proc place_field {} {
    global slots slot_index functional_bits control_bits control_gap functional_end control_end
    set slots [lsort -integer -decreasing -index 0 $slots]
    set slot_index 0
    set functional_end [place_bits $functional_bits]
    set control_start [expr {$functional_end - $control_gap}]
    while {[to_um [lindex $slots $slot_index 0]] > $control_start} { incr slot_index }
    set control_end [place_bits $control_bits]
}

if {$pin_edge eq "north"} {
    source [file join [file dirname [info script]] pins_north.tcl]
} else {
    # List the pin places on the east edge, from the north corner down
    # M4 takes every other track. M6 takes both partition tracks of a group, except near the
    # straps, which sit on the top's tracks every m6_strap_step from the centre line.
    set top_limit [expr {$die_h - [to_dbu $pin_corner_space]}]
    set slots {}
    for {set y $t4} {$y < $die_h} {incr y [expr {$p4 * $m4_pin_step}]} {
        if {$y <= $top_limit} { lappend slots [list $y M4] }
    }
    set strap_step [to_dbu $m6_strap_step]
    set keepout [to_dbu $m6_strap_keepout]
    foreach m6_offset $m6_tracks {
        for {set y [to_dbu $m6_offset]} {$y < $die_h} {incr y [to_dbu $m6_group]} {
            set from_strap [expr {abs(($y - $die_h / 2 + $strap_step / 2) % $strap_step - $strap_step / 2)}]
            if {$y <= $top_limit && $from_strap > $keepout} { lappend slots [list $y M6] }
        }
    }

    # Place the pins
    place_field
    puts [format "floorplan: %d functional pins from y %.3f to %.3f, %d control pins down to y %.3f" \
        [llength $functional_bits] [to_um $top_limit] $functional_end [llength $control_bits] $control_end]

    # Place the scan pins
    # The clk chains are cut from the north in strips of equal count, so each pair aims at the
    # middle of an equal share of the core's height.
    set core_top [expr {$margin_y + $core_h}]
    set chain_count [llength [dict get $scan_chains clk]]
    dict for {clock indexes} $scan_chains {
        if {$clock eq "clk"} continue
        foreach index $indexes { place_bits [list "scan_in\[$index\]" "scan_out\[$index\]"] }
    }
    set strip 0
    foreach index [dict get $scan_chains clk] {
        set aim [expr {$core_top - ($strip + 0.5) * $core_h / $chain_count}]
        set below [expr {[lindex $slots [expr {$slot_index - 1}] 0] - [to_dbu $chain_pin_gap]}]
        set aim [expr {min($aim, $below)}]
        while {$slot_index < [llength $slots] && [lindex $slots $slot_index 0] > $aim} { incr slot_index }
        set chain_end [place_bits [list "scan_in\[$index\]" "scan_out\[$index\]"]]
        puts [format "floorplan: chain %d pins at y %.3f" $index $chain_end]
        incr strip
    }
}

# Save the floorplan
write_db $out_dir/2_floorplan.odb
write_def $out_dir/2_floorplan.def
puts "floorplan: wrote $out_dir/2_floorplan.def"
