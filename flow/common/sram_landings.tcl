# M4 landings under the SRAM supply vias

# Lengthen each M4-M5 via pad on an SRAM's M4 supply stripe into a landing along the stripe
# The kit's SRAMs have no layout, so the deck reads each pad without its stripe, and a pad as tall
# as the stripe but short breaks M4.W.3. A landing long enough is legal on its own.
proc add_sram_landings {block masters nets length} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set m4 [[ord::get_db_tech] findLayer M4]
    set half_landing [expr {round($length * $dbu / 2)}]
    set spacing [$m4 getSpacing]

    # Collect the SRAMs' M4 supply stripes
    set stripes [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $masters} continue
        set transform [$inst getTransform]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} continue
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[[$box getTechLayer] getName] ne "M4"} continue
                    set rect [$box getBox]
                    $transform apply $rect
                    dict lappend stripes [$net getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
                }
            }
        }
    }

    # Lay a landing under every pad that sits on a stripe
    foreach net $nets {
        set db_net [$block findNet $net]
        set pads {}
        foreach swire [$db_net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] || [set via [$box getBlockVia]] eq "NULL"} continue
                if {[[$via getBottomLayer] getName] eq "M4" && [[$via getTopLayer] getName] eq "M5"} {
                    lappend pads [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $box]
                }
            }
        }
        if {![dict exists $stripes $net]} {
            error "pdn: no SRAM M4 stripe on $net"
        }
        set landings [odb::dbSWire_create $db_net ROUTED]
        set count 0
        set dropped 0
        foreach pad $pads {
            lassign $pad pad_left pad_bottom pad_right pad_top pad_box
            foreach stripe [dict get $stripes $net] {
                lassign $stripe left bottom right top
                if {$pad_left < $left || $pad_right > $right || $pad_bottom < $bottom || $pad_top > $top} continue
                # Centre the landing on the pad, or slide it inward to one M4 spacing from a stripe's end
                # The macro's pins start just past its stripes' ends, and the router's wires on them came
                # 24 nm from a landing that reached the end (M4.S.2).
                set centre [expr {($pad_left + $pad_right) / 2}]
                set start [expr {min(max($centre - $half_landing, $left + $spacing), $right - $spacing - 2 * $half_landing)}]
                set end [expr {$start + 2 * $half_landing}]
                # Drop a via too close to a stripe's end for a landing. Its strap keeps the vias on
                # the macro's other stripes.
                if {$start < $left + $spacing || $start > $pad_left || $end < $pad_right} {
                    puts [format "pdn: dropped the %s via at (%.3f, %.3f), too close to its stripe's end" \
                        $net [expr {$centre / double($dbu)}] [expr {$bottom / double($dbu)}]]
                    odb::dbSBox_destroy $pad_box
                    incr dropped
                    break
                }
                odb::dbSBox_create $landings $m4 $start $bottom $end $top STRIPE
                incr count
                break
            }
        }
        if {$count == 0} {
            error "pdn: no M4 landing on the SRAM $net stripes"
        }
        puts "pdn: $count M4 landings on the SRAM $net stripes, $dropped vias dropped"
    }
}
