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

# Derive the partition rows and the top's M6 track offset from a row origin finder
# The south row sets the M6 offset, so that its straps lie on tracks. The north row, mirrored,
# must then meet the same tracks, which holds when the partition's grids are symmetric.
proc derive_rows {row_origin gap} {
  global dbu bank m6_reference m6_pitch edge_margin core_x0 core_y0 m6_offset_dbu south_y north_y m6_offset
  set core_x0 $edge_margin
  set core_y0 $edge_margin
  set south_dbu [uplevel #0 [list $row_origin [expr {round($core_y0 * $dbu)}] 0 ""]]
  set m6_offset_dbu [expr {($south_dbu + $m6_reference) % round($m6_pitch * $dbu)}]
  set north_target [expr {$south_dbu + [$bank getHeight] + round($gap * $dbu)}]
  set north_dbu [uplevel #0 [list $row_origin $north_target 1 $m6_offset_dbu]]
  set south_y [expr {$south_dbu / double($dbu)}]
  set north_y [expr {$north_dbu / double($dbu)}]
  set m6_offset [expr {$m6_offset_dbu / double($dbu)}]
}

# Derive die and core around the partitions, from the east column and the north row
proc derive_die {} {
  global east_x north_y bank_width bank_height core_x0 core_y0 site_width row_height edge_margin
  global core_width core_height die_width die_height core_x1 core_y1
  set core_width [snap_up [expr {$east_x + $bank_width - $core_x0}] $site_width]
  set core_height [snap_up [expr {$north_y + $bank_height - $core_y0}] $row_height]
  set die_width [expr {$core_width + 2 * $edge_margin}]
  set die_height [expr {$core_height + 2 * $edge_margin}]
  set core_x1 [expr {$core_x0 + $core_width}]
  set core_y1 [expr {$core_y0 + $core_height}]
  puts [format "floorplan: die %.3f x %.3f um, core %.3f %.3f %.3f %.3f" \
    $die_width $die_height $core_x0 $core_y0 $core_x1 $core_y1]
}

# Make die, rows and the kit's tracks
proc make_die_rows {} {
  global die_width die_height core_x0 core_y0 core_x1 core_y1 site_name platform_dir
  initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $site_name
  uplevel #0 [list source $platform_dir/openRoad/make_tracks.tcl]
}

# Place clk on the south edge and ring_clk on the west edge, at points on their tracks (um)
proc place_clock_pins {clk_x ring_clk_y} {
  place_pin -pin_name clk -layer M5 -location [list $clk_x 0] -pin_size {0.024 0.240} \
    -force_to_die_boundary
  place_pin -pin_name ring_clk -layer M4 -location [list 0 $ring_clk_y] -pin_size {0.240 0.024} \
    -force_to_die_boundary
}

# Place the partitions, SRAMs and pins of the outline
source [file join [file dirname [info script]] floorplan_$outline.tcl]

# Report and save
report_design_area
write_def $results_dir/2_floorplan.def
