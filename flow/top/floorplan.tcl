# Top-level floorplan

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# Read the design
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs [list $bank_lef]] {
  read_lef $lef
}
foreach lib [concat $slow_libs $sram_libs $bank_libs] {
  read_liberty $lib
}
read_verilog $netlist_file
link_design gmvc

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Round up to a grid
proc snap_up {value grid {origin 0.0}} {
  return [expr {$origin + ceil(($value - $origin) / $grid - 1e-6) * $grid}]
}

# Round down to a grid
proc snap_down {value grid {origin 0.0}} {
  return [expr {$origin + floor(($value - $origin) / $grid + 1e-6) * $grid}]
}

# Find the centre line of the first shape of a partition pin on a layer (dbu)
proc pin_centre {master pin layer} {
  foreach mpin [[$master findMTerm $pin] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq $layer} {
        return [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  return ""
}

# Place the partitions, SRAMs and pins of the outline
source [file join [file dirname [info script]] floorplan_$outline.tcl]

# Report and save
report_design_area
write_def $results_dir/2_floorplan.def
