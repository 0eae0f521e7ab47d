# Clock gate steps shared by both levels

# Put every clock gate's test enable on the scan enable
# Synthesis ties the test enable of the gates that it inserts low. In shift every gate must be
# open, so that each flop of a chain gets every shift clock.
proc connect_gate_test_enables {block enable_net} {
    set moved 0
    set old_nets {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set test_enable [$inst findITerm SE]
        set net [$test_enable getNet]
        if {$net eq $enable_net} continue
        if {$net ne "NULL"} {
            dict set old_nets [$net getName] $net
            $test_enable disconnect
        }
        $test_enable connect $enable_net
        incr moved
    }

    # Remove tie cells left without loads
    set removed 0
    dict for {name net} $old_nets {
        set loads 0
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads || [llength [$net getBTerms]]} continue
        foreach driver $drivers {
            if {![string match TIE* [[$driver getMaster] getName]]} {
                error "clock gates: [$driver getName] drives the test enable net $name"
            }
            odb::dbInst_destroy $driver
            incr removed
        }
        odb::dbNet_destroy $net
    }
    puts "clock gates: $moved test enables moved to [$enable_net getName], $removed tie cells removed"
    return $moved
}

# Place each SRAM's clock gate beside the SRAM's clock pin
# Detailed placement later legalizes the gate on the nearest free site.
proc place_sram_gates {block clock_pin} {
    set placed 0
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        set pin [$macro findITerm $clock_pin]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
        set gate ""
        foreach iterm [[$pin getNet] getITerms] {
            if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                set gate [$iterm getInst]
            }
        }
        if {$gate eq ""} continue

        # Take the pin's centre and step out of the macro on the pin's side
        set box [$pin getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set outline [$macro getBBox]
        set width [[$gate getMaster] getWidth]
        if {$pin_x - [$outline xMin] < [$outline xMax] - $pin_x} {
            set x [expr {[$outline xMin] - $width}]
        } else {
            set x [$outline xMax]
        }
        $gate setLocation $x $pin_y
        $gate setPlacementStatus PLACED
        incr placed
    }
    puts "clock gates: $placed SRAM clock gates placed beside their macros"
    return $placed
}
