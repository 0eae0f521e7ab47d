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

# Find the centre line of the first shape of a partition pin on a layer, in y or in x (dbu)
proc pin_centre {master pin layer {axis y}} {
  foreach mpin [[$master findMTerm $pin] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq $layer} {
        return [expr {([$box ${axis}Min] + [$box ${axis}Max]) / 2}]
      }
    }
  }
  return ""
}

# Fix a macro with its lower-left corner at a point (um)
proc place_block {inst x y orient} {
  upvar dbu dbu
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s %s at %.3f %.3f" [$inst getName] $orient $x $y]
}

# Give every macro its halo and cut the rows around it
proc cut_macro_rows {} {
  upvar dbu dbu block block macro_halo macro_halo halo_x halo_x halo_y halo_y
  lassign $macro_halo halo_x halo_y
  set halo_x_dbu [expr {round($halo_x * $dbu)}]
  set halo_y_dbu [expr {round($halo_y * $dbu)}]
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
      odb::dbBox_create $inst $halo_x_dbu $halo_y_dbu $halo_x_dbu $halo_y_dbu
    }
  }
  cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
}

# Block the partitions and their halos to the top's cells
proc block_partitions {} {
  upvar dbu dbu bank_master bank_master halo_x halo_x halo_y halo_y
  foreach inst [get_cells -hier -filter "ref_name == $bank_master"] {
    set box [[sta::sta_to_db_inst $inst] getBBox]
    set x0 [expr {[$box xMin] / double($dbu) - $halo_x}]
    set y0 [expr {[$box yMin] / double($dbu) - $halo_y}]
    set x1 [expr {[$box xMax] / double($dbu) + $halo_x}]
    set y1 [expr {[$box yMax] / double($dbu) + $halo_y}]
    create_blockage -region [list $x0 $y0 $x1 $y1]
  }
}

# Place the partitions, SRAMs and pins of the outline
source [file join [file dirname [info script]] floorplan_$outline.tcl]

# Report and save
report_design_area
write_def $results_dir/2_floorplan.def
