# Bank partition pins on the north edge

# List the pin places from the north-east corner westward
# Straps lie every m5_strap_step from the centre line, alternating VDD and VSS.
set right_limit [expr {$die_w - [to_dbu $pin_corner_space]}]
set strap_step [to_dbu $m5_strap_step]
set slots {}
foreach layer $pin_layers {
    lassign [dict get $pin_tracks $layer] offset pitch
    set step [expr {[to_dbu $pitch] * [dict get $pin_step $layer]}]
    set keepout [to_dbu [dict get $pin_keepout $layer]]
    for {set x [to_dbu $offset]} {$x <= $right_limit} {incr x $step} {
        set from_strap [expr {abs(($x - $die_w / 2 + $strap_step / 2) % $strap_step - $strap_step / 2)}]
        if {$from_strap >= $keepout && $x >= [to_dbu $pin_corner_space]} { lappend slots [list $x $layer] }
    }
}

# Place the pins
place_field
set field_end [place_bits $scan_bits]
puts [format "floorplan: %d functional pins from x %.3f to %.3f, %d control and %d scan pins down to x %.3f" \
    [llength $functional_bits] [to_um $right_limit] $functional_end [llength $control_bits] [llength $scan_bits] $field_end]
puts [format "floorplan: north pin field %.3f um long" [expr {[to_um $right_limit] - $field_end}]]
