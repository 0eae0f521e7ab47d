# Bank partition power grid

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common sram_landings.tcl]
set_thread_count $threads

# Read the floorplan
read_db $out_dir/2_floorplan.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Connect every supply pin
add_global_connection -net $power_net -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Find the first strap on each layer
# Straps alternate VDD and VSS at a fixed step from one on the die's centre line, so the set
# maps onto itself under MX and MY. The first strap is the one nearest the core's lower edge.
proc first_strap {span step width} {
    set count [expr {int(floor(($span / 2.0 - $width / 2.0) / $step))}]
    return [list [expr {$span / 2.0 - $count * $step}] [expr {2 * $count + 1}]]
}
set die_x [expr {[$die xMax] / double($dbu)}]
set die_y [expr {[$die yMax] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
lassign [first_strap $die_x $m5_strap_step $m5_strap_width] m5_first m5_count
lassign [first_strap $die_y $m6_strap_step $m6_strap_width] m6_first m6_count

# Keep the outer straps inside the core on both sides
while {$m5_first - $m5_strap_width / 2 < $core_left || $die_x - $m5_first + $m5_strap_width / 2 > $core_right} {
    set m5_first [expr {$m5_first + $m5_strap_step}]
    incr m5_count -2
}
while {$m6_first - $m6_strap_width / 2 < $core_bottom || $die_y - $m6_first + $m6_strap_width / 2 > $core_top} {
    set m6_first [expr {$m6_first + $m6_strap_step}]
    incr m6_count -2
}
puts [format "pdn: %d M5 straps from x %.3f every %.3f um, %d M6 straps from y %.3f every %.3f um" \
    $m5_count $m5_first $m5_strap_step $m6_count $m6_first $m6_strap_step]

# Define the core grid
define_pdn_grid -name core -voltage_domains CORE -pins M6 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width \
    -pitch [expr {2 * $m5_strap_step}] -spacing [expr {$m5_strap_step - $m5_strap_width}] \
    -offset [expr {$m5_first - $core_left}] -number_of_straps $m5_count
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width \
    -pitch [expr {2 * $m6_strap_step}] -spacing [expr {$m6_strap_step - $m6_strap_width}] \
    -offset [expr {$m6_first - $core_bottom}] -number_of_straps $m6_count
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6} -cut_pitch $m5_m6_cut_pitch

# Join the SRAMs' M4 supply stripes to the M5 straps that cross them
define_pdn_grid -name sram -macro -cells $macro_master -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid sram -layers {M4 M5} -cut_pitch $m4_m5_cut_pitch

# Build the grid
pdngen

# Lengthen the SRAM pads into landings
add_sram_landings $block [list $macro_master] [list $power_net $ground_net] $m4_landing_length

# Check the straps against the centre lines
proc strap_centres {net layer_name vertical} {
    set centres {}
    foreach swire [[$::block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
            if {$vertical} {
                lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
            } else {
                lappend centres [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
    }
    return [lsort -unique -integer $centres]
}
foreach {layer vertical span} [list M5 1 [$die xMax] M6 0 [$die yMax]] {
    foreach net [list $power_net $ground_net] {
        set centres [strap_centres $net $layer $vertical]
        set mirrored [lsort -integer [lmap centre $centres { expr {$span - $centre} }]]
        if {$centres ne $mirrored} {
            puts "$centres\n$mirrored"
            error "pdn: $net straps on $layer are not symmetric about the centre line"
        }
        puts "pdn: [llength $centres] $net straps on $layer, symmetric"
    }
}

# Check that each supply has one pin with all its M6 shapes
foreach net [list $power_net $ground_net] {
    set term [$block findBTerm $net]
    set pins [$term getBPins]
    set shapes [llength [lindex [lmap pin $pins { $pin getBoxes }] 0]]
    puts "pdn: $net has [llength $pins] pin with $shapes shapes"
}

# Save the grid
write_db $out_dir/2_pdn.odb
write_def $out_dir/2_pdn.def
puts "pdn: wrote $out_dir/2_pdn.def"
