# Spare cell steps shared by both levels

# Sum the area of one spare group (um2)
proc spare_group_area {spare_cells spare_flop spare_tie} {
    set db [ord::get_db]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set area 0.0
    foreach master_name [concat [dict values $spare_cells] [lindex $spare_flop 1] $spare_tie] {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "spares: no master $master_name" }
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    return $area
}

# Test whether a point lies in any keep-out box
proc spare_point_blocked {x y keepouts} {
    foreach box $keepouts {
        lassign $box kx0 ky0 kx1 ky1
        if {$x >= $kx0 && $x <= $kx1 && $y >= $ky0 && $y <= $ky1} { return 1 }
    }
    return 0
}

# Choose the spare group sites
# Each tile of the grid takes its centre, or, where that lies over a macro, the free sample
# point of the tile nearest to it. Free sample points that are then still further than half
# a tile diagonal from every site, as in the set-backs and pin channels beside the SRAMs, get
# a site of their own, the furthest first.
proc spare_sites {regions pitch_dbu keepouts sample_dbu} {
    set sites {}
    set samples {}
    foreach region $regions {
        lassign $region x0 y0 x1 y1
        for {set y [expr {$y0 + $sample_dbu / 2}]} {$y < $y1} {incr y $sample_dbu} {
            for {set x [expr {$x0 + $sample_dbu / 2}]} {$x < $x1} {incr x $sample_dbu} {
                if {![spare_point_blocked $x $y $keepouts]} { lappend samples [list $x $y] }
            }
        }
        set columns [expr {max(1, int(ceil(double($x1 - $x0) / $pitch_dbu)))}]
        set rows [expr {max(1, int(ceil(double($y1 - $y0) / $pitch_dbu)))}]
        set tile_w [expr {double($x1 - $x0) / $columns}]
        set tile_h [expr {double($y1 - $y0) / $rows}]
        for {set row 0} {$row < $rows} {incr row} {
            for {set column 0} {$column < $columns} {incr column} {
                set cx [expr {$x0 + round(($column + 0.5) * $tile_w)}]
                set cy [expr {$y0 + round(($row + 0.5) * $tile_h)}]
                if {![spare_point_blocked $cx $cy $keepouts]} {
                    lappend sites [list $cx $cy]
                    continue
                }
                set best ""
                foreach sample $samples {
                    lassign $sample sx sy
                    if {abs($sx - $cx) > $tile_w / 2 || abs($sy - $cy) > $tile_h / 2} continue
                    set distance [expr {hypot($sx - $cx, $sy - $cy)}]
                    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $sx $sy] }
                }
                if {$best ne ""} { lappend sites [lrange $best 1 2] }
            }
        }
    }
    set reach [expr {$pitch_dbu * sqrt(2) / 2}]
    while {1} {
        set worst ""
        foreach sample $samples {
            lassign $sample sx sy
            set nearest ""
            foreach site $sites {
                set distance [expr {hypot($sx - [lindex $site 0], $sy - [lindex $site 1])}]
                if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
            }
            if {$nearest > $reach && ($worst eq "" || $nearest > [lindex $worst 0])} {
                set worst [list $nearest $sx $sy]
            }
        }
        if {$worst eq ""} break
        lappend sites [lrange $worst 1 2]
    }
    return $sites
}

# Create the spare groups
# Each group stands on one row at its site, left to right, and detailed placement legalizes it
# with the rest. Gate inputs and the flop's D go to the group's tie cell. The gates and the tie
# are dont_touch, so that repair leaves them alone. The flop is not: the clock tree builder
# refuses a dont_touch sink.
proc insert_spare_groups {block regions pitch spare_cells spare_flop spare_tie clock_net enable_net keepouts} {
    set db [ord::get_db]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set pitch_dbu [expr {round($pitch * $dbu)}]
    set core [$block getCoreArea]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set roles [concat $spare_cells $spare_flop [list tie $spare_tie]]
    set width 0
    foreach {role master_name} $roles {
        incr width [[$db findMaster $master_name] getWidth]
    }

    set index 0
    set groups {}
    foreach site [spare_sites $regions $pitch_dbu $keepouts [expr {2 * $dbu}]] {
        lassign $site x y

        # Snap the group onto a row inside the core
        set left [expr {max([$core xMin], min([$core xMax] - $width, $x - $width / 2))}]
        set bottom [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
        set group [format "spare_g%03d" $index]
        incr index

        # Make the tie and its net
        set tie [odb::dbInst_create $block [$db findMaster $spare_tie] ${group}_tie]
        set tie_net [odb::dbNet_create $block ${group}_tie_lo]
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} { $iterm connect $tie_net }
        }

        # Make the cells and tie their inputs
        set cursor $left
        foreach {role master_name} $roles {
            if {$role eq "tie"} {
                set inst $tie
            } else {
                set inst [odb::dbInst_create $block [$db findMaster $master_name] ${group}_$role]
            }
            $inst setLocation $cursor $bottom
            $inst setPlacementStatus PLACED
            incr cursor [[$inst getMaster] getWidth]
            if {$role eq "tie"} continue
            if {$role eq [lindex $spare_flop 0]} {
                [$inst findITerm D] connect $tie_net
                [$inst findITerm SE] connect $enable_net
                [$inst findITerm CLK] connect $clock_net
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { $iterm connect $tie_net }
            }
            $inst setDoNotTouch 1
        }
        $tie setDoNotTouch 1
        $tie_net setDoNotTouch 1
        lappend groups [list $group [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    global_connect
    puts [format "spares: %d groups over a grid of at most %.1f um" [llength $groups] $pitch]
    return $groups
}

# Mark the spare groups dont_touch again, as insert_spare_groups made them
# A DEF carries no dont_touch, so a stage that reads one must call this before any repair, or
# repair gives each spare input a tie cell of its own.
proc hold_spare_groups {block flop_role} {
    set cells 0
    set nets 0
    foreach inst [$block getInsts] {
        if {![regexp {^spare_g[0-9]+_(.+)$} [$inst getName] -> role] || $role eq $flop_role} continue
        $inst setDoNotTouch 1
        incr cells
    }
    foreach net [$block getNets] {
        if {![regexp {^spare_g[0-9]+_tie_lo$} [$net getName]]} continue
        $net setDoNotTouch 1
        incr nets
    }
    puts "spares: $cells cells and $nets tie nets dont_touch"
    return $cells
}

# Report the spare cells' share of the level's cells and area
proc report_spare_share {block tap_master report_file} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set cells 0
    set area 0.0
    set spare_cells 0
    set spare_area 0.0
    set groups {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getName] eq $tap_master || [$master isFiller]} continue
        set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        incr cells
        set area [expr {$area + $cell_area}]
        if {[regexp {^(spare_g[0-9]+)_} [$inst getName] -> group]} {
            incr spare_cells
            set spare_area [expr {$spare_area + $cell_area}]
            dict set groups $group 1
        }
    }
    set line [format "spares: %d groups, %d cells of %d (%.2f%%), %.1f um2 of %.1f um2 cell area (%.2f%%)" \
        [dict size $groups] $spare_cells $cells [expr {100.0 * $spare_cells / max($cells, 1)}] \
        $spare_area $area [expr {100.0 * $spare_area / max($area, 1e-9)}]]
    puts $line
    set file [open $report_file w]
    puts $file $line
    close $file
}
