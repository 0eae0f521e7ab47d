# Top-level power grid

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common sram_landings.tcl]
set_thread_count $thread_count

# Read the floorplan
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs [list $bank_lef]] {
  read_lef $lef
}
read_def $results_dir/2_floorplan.def
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Add one strap layer of the core grid
proc add_straps {layer strap} {
  add_pdn_stripe -grid top -layer $layer -width [dict get $strap width] \
    -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] \
    -offset [dict get $strap offset] -snap_to_grid -extend_to_core_ring
}

# Make the core grid
# Rails and M5/M6 straps exist only where the spine has rows. M7 runs over the whole core and
# meets every partition's M6 straps, and M8/M9 form the mesh that the bumps feed. No strap
# reaches the die edge, so the grid has no supply pins and is fed at its sources alone.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_straps M5 $m5_strap
add_straps M6 $m6_strap
add_straps M7 $m7_strap
add_straps M8 $m8_strap
add_straps M9 $m9_strap
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Join the SRAMs' M4 stripes to the M5 straps above them
define_pdn_grid -macro -name sram -cells {fakeram_256x64 fakeram7_128x64} \
  -voltage_domains CORE -halo [concat $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

# Land the M7 straps on the partitions' M6 straps
define_pdn_grid -macro -name partition -cells $bank_master \
  -voltage_domains CORE -halo [concat $macro_halo $macro_halo]
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# Keep the spine's M5 and M6 straps off the partitions
# The straps would otherwise run on through a partition wherever its abstract leaves M5 or M6
# open. Temporary obstructions over each partition and its halo stop them, and are removed once
# the grid is built.
set fences {}
lassign $macro_halo halo_x halo_y
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} {
    continue
  }
  set box [$inst getBBox]
  foreach layer {M5 M6} {
    lappend fences [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
      [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]]
  }
}

# Build the grid
pdngen
foreach fence $fences {
  odb::dbObstruction_destroy $fence
}

# Lengthen the SRAM pads into landings
add_sram_landings $block {fakeram_256x64 fakeram7_128x64} {VDD VSS} $m4_landing_length

# Check the grid
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -dont_require_terminals \
    -error_file $reports_dir/grid_$net.rpt
}

# Collect the M9 straps of a net as x centre and y extent
proc m9_straps {net} {
  upvar dbu dbu
  set straps {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
  return $straps
}

# Lay out the bumps
# The bumps form a checkerboard of VDD and VSS at half the bump pitch, so each rail has a bump
# every 50 um along both axes. The array is centred on the M9 mesh with every pad inside it.
foreach net {VDD VSS} {
  set straps($net) [m9_straps $net]
}
set mesh_x0 [tcl::mathfunc::min {*}[lmap strap [concat $straps(VDD) $straps(VSS)] { lindex $strap 0 }]]
set mesh_x1 [tcl::mathfunc::max {*}[lmap strap [concat $straps(VDD) $straps(VSS)] { lindex $strap 0 }]]
set mesh_y0 [tcl::mathfunc::max {*}[lmap strap [concat $straps(VDD) $straps(VSS)] { lindex $strap 1 }]]
set mesh_y1 [tcl::mathfunc::min {*}[lmap strap [concat $straps(VDD) $straps(VSS)] { lindex $strap 2 }]]
set step [expr {$bump_pitch / 2.0}]
set half [expr {$bump_pad / 2.0}]
set columns [expr {int(floor(($mesh_x1 - $mesh_x0) / $step)) + 1}]
set rows [expr {int(floor(($mesh_y1 - $mesh_y0 - $bump_pad) / $step)) + 1}]
set x0 [expr {($mesh_x0 + $mesh_x1 - ($columns - 1) * $step) / 2.0}]
set y0 [expr {($mesh_y0 + $mesh_y1 - ($rows - 1) * $step) / 2.0}]
puts [format "pdn: bumps %d x %d from %.3f %.3f every %.1f um" $columns $rows $x0 $y0 $step]

# Take the points on the M9 straps under each pad
foreach net {VDD VSS} {
  set points($net) {}
  set bumps($net) 0
}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set x [expr {$x0 + $column * $step}]
    set y [expr {$y0 + $row * $step}]
    incr bumps($net)
    foreach strap $straps($net) {
      lassign $strap centre bottom top
      if {abs($centre - $x) > $half} {
        continue
      }
      for {set point [expr {$y - $half + $source_step / 2.0}]} {$point < $y + $half} \
        {set point [expr {$point + $source_step}]} {
        if {$point > $bottom && $point < $top} {
          lappend points($net) [format {["M9", %.3f, %.3f]} $centre $point]
        }
      }
    }
  }
}

# Write the sources for sign-off and for the flow's own drop estimate
set sources [open $results_dir/power_sources.toml w]
puts $sources "\[power\]"
foreach net {VDD VSS} {
  if {![llength $points($net)]} {
    error "No M9 strap of $net lies under a bump"
  }
  puts $sources "sources.$net = \[\n  [join $points($net) ",\n  "]\n\]"
  set estimate [open $results_dir/$net.vsrc w]
  set volts [expr {$net eq "VDD" ? $supply_voltage : 0.0}]
  foreach point $points($net) {
    scan $point {["M9", %f, %f]} x y
    puts $estimate [format "%.3f, %.3f, %.3f, %.2f" $x $y [dict get $m9_strap width] $volts]
  }
  close $estimate
  puts "pdn: $net $bumps($net) bumps, [llength $points($net)] source points"
}
close $sources

# Place the pins that cross a partition row
# They take the free tracks between the straps, so they wait for the grid.
if {[info exists crossing_pin_layer]} {
  source [file join [file dirname [info script]] pins_tall.tcl]
}

# Save the grid
write_def $results_dir/2_pdn.def
