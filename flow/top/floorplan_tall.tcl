# Top-level floorplan of the tall outline

# Measure the partition
# Its M5 and M3 pins give the grids that each copy's x origin must meet, and its M6 straps the
# grid of the rows' y origins.
set bank [[ord::get_db] findMaster $bank_master]
set bank_width [expr {[$bank getWidth] / double($dbu)}]
set bank_height [expr {[$bank getHeight] / double($dbu)}]
set references [dict create]
foreach mterm [$bank getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach layer {M5 M3} {
    if {![dict exists $references $layer]} {
      set centre [pin_centre $bank [$mterm getName] $layer x]
      if {$centre ne ""} {
        dict set references $layer [list [$mterm getName] $centre]
      }
    }
  }
}
set m6_reference [pin_centre $bank VDD M6]
if {[dict size $references] != 2 || $m6_reference eq ""} {
  error "floorplan: $bank_master needs M5 and M3 signal pins and M6 VDD straps to be aligned to the top's tracks"
}
puts [format "floorplan: partition %s: %.3f x %.3f um" $bank_master $bank_width $bank_height]

# Find the lowest row origin at or above a height (dbu) that puts the M6 straps on a track grid
proc row_origin {target flipped m6_offset} {
  upvar dbu dbu bank bank m6_reference m6
  set p6 [expr {round($::m6_pitch * $dbu)}]
  set local6 [expr {$flipped ? [$bank getHeight] - $m6 : $m6}]
  for {set y $target} {$y < $target + $p6} {incr y} {
    if {$m6_offset eq "" || ($y + $local6 - $m6_offset) % $p6 == 0} {
      return $y
    }
  }
  error "floorplan: no origin puts the [expr {$flipped ? "mirrored " : ""}]partition's M6 straps on the top's tracks"
}

# Find the lowest column origin at or above a point (dbu) that puts each listed pin grid on its track grid
# Each grid is a layer, the local centre of one of its pins, and the top's track offset and pitch.
proc column_origin {target flipped grids} {
  upvar bank bank
  set span 1
  foreach grid $grids {
    set span [expr {$span * [lindex $grid 3]}]
  }
  for {set x $target} {$x < $target + $span} {incr x} {
    set met 1
    foreach grid $grids {
      lassign $grid layer local offset pitch
      set centre [expr {$flipped ? [$bank getWidth] - $local : $local}]
      if {($x + $centre - $offset) % $pitch} {
        set met 0
        break
      }
    }
    if {$met} {
      return $x
    }
  }
  error "floorplan: no origin puts the [expr {$flipped ? "mirrored " : ""}]partition's pins on the top's tracks"
}

# Derive the partition rows and the top's M6 track offset
derive_rows row_origin $band_height

# Derive the partition columns and the top's M3 track offset
# The west column meets the top's M5 tracks and sets the M3 offset. The east column, mirrored,
# must meet both, which holds because the partition's M5 and M3 grids are symmetric.
set m5_grid [list M5 [lindex [dict get $references M5] 1] [expr {round($m5_offset * $dbu)}] [expr {round($m5_pitch * $dbu)}]]
set m3_pitch_dbu [expr {round($m3_pitch * $dbu)}]
set west_dbu [column_origin [expr {round($core_x0 * $dbu)}] 0 [list $m5_grid]]
set m3_offset_dbu [expr {($west_dbu + [lindex [dict get $references M3] 1]) % $m3_pitch_dbu}]
set m3_grid [list M3 [lindex [dict get $references M3] 1] $m3_offset_dbu $m3_pitch_dbu]
set east_target [expr {$west_dbu + [$bank getWidth] + round($channel_width * $dbu)}]
set east_dbu [column_origin $east_target 1 [list $m5_grid $m3_grid]]
set west_x [expr {$west_dbu / double($dbu)}]
set east_x [expr {$east_dbu / double($dbu)}]
set m3_offset [expr {$m3_offset_dbu / double($dbu)}]

# Derive die and core
derive_die
set band_y0 [expr {$south_y + $bank_height}]
set band_y1 $north_y
set channel_x0 [expr {$west_x + $bank_width}]
set channel_x1 $east_x
puts [format "floorplan: band %.3f um tall between y %.3f and %.3f, channels %.3f um between x %.3f and %.3f" \
  [expr {$band_y1 - $band_y0}] $band_y0 $band_y1 [expr {$channel_x1 - $channel_x0}] $channel_x0 $channel_x1]

# Make die, rows and tracks
make_die_rows
foreach layer {M3 M6} {
  odb::dbTrackGrid_destroy [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
}
make_tracks M3 -x_offset $m3_offset -x_pitch $m3_pitch -y_offset $m3_offset -y_pitch $m3_pitch
make_tracks M6 -x_offset $m5_offset -x_pitch $m5_pitch -y_offset $m6_offset -y_pitch $m6_pitch
puts [format "floorplan: M3 tracks from x %.3f and M6 tracks from y %.3f" $m3_offset $m6_offset]

# Place the partitions
# FLOORPLAN_COPY_SHIFT moves one copy by a distance (um), only to show the track check failing.
set shift [expr {[info exists ::env(FLOORPLAN_COPY_SHIFT)] ? $::env(FLOORPLAN_COPY_SHIFT) : ""}]
foreach {name corner orient} $bank_places {
  set x [expr {[string match *west $corner] ? $west_x : $east_x}]
  set y [expr {[string match south* $corner] ? $south_y : $north_y}]
  if {[lindex $shift 0] eq $name} {
    set x [expr {$x + [lindex $shift 1]}]
  }
  place_block [$block findInst $name] $x $y $orient
}

# Check every copy's pins against the top's tracks
# A pin off track would surface only at routing, so the floorplan stops here.
set track_grids [dict create \
  M5 [list [expr {round($m5_offset * $dbu)}] [expr {round($m5_pitch * $dbu)}]] \
  M3 [list $m3_offset_dbu $m3_pitch_dbu]]
set checked 0
foreach {name corner orient} $bank_places {
  set inst [$block findInst $name]
  set transform [$inst getTransform]
  foreach iterm [$inst getITerms] {
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        if {![dict exists $track_grids $layer]} {
          continue
        }
        set rect [odb::Rect]
        $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $transform apply $rect
        set centre [expr {([$rect xMin] + [$rect xMax]) / 2}]
        lassign [dict get $track_grids $layer] offset pitch
        if {($centre - $offset) % $pitch} {
          error [format "floorplan: %s pin %s on %s at x %.3f is off the top's tracks" \
            $name [[$iterm getMTerm] getName] $layer [expr {$centre / double($dbu)}]]
        }
        incr checked
      }
    }
  }
}
puts "floorplan: $checked M5 and M3 pin shapes of the four copies on the top's tracks"

# Place the SRAM pairs in the band
# Each pair stands centred in the band's height, the west pair from the west edge and the east
# pair from the east edge, each column filled from the bottom in order of instance name.
foreach {side master count} $sram_pairs {
  set named [lmap cell [get_cells -hier -filter "ref_name == $master"] {
    list [get_full_name $cell] [sta::sta_to_db_inst $cell]
  }]
  set waiting [lmap entry [lsort -dictionary -index 0 $named] { lindex $entry 1 }]
  if {[llength $waiting] != 2 * $count} {
    error "floorplan: the $side pair needs [expr {2 * $count}] $master, the netlist has [llength $waiting]"
  }
  set height [expr {[[[ord::get_db] findMaster $master] getHeight] / double($dbu)}]
  set column_height [expr {$count * $height + ($count - 1) * $stack_gap}]
  set bottom [snap_down [expr {($band_y0 + $band_y1 - $column_height) / 2.0}] $macro_y_grid $core_y0]
  set pair_width [expr {2 * $sram_width + $pin_channel}]
  if {$side eq "west"} {
    set column_x [snap_up [expr {$core_x0 + $pair_setback}] $site_width $core_x0]
  } else {
    set column_x [snap_down [expr {$core_x1 - $pair_setback - $pair_width}] $site_width $core_x0]
  }
  foreach orient {MY R0} {
    for {set slot 0} {$slot < $count} {incr slot} {
      set waiting [lassign $waiting inst]
      place_block $inst $column_x [expr {$bottom + $slot * ($height + $stack_gap)}] $orient
    }
    set column_x [snap_up [expr {$column_x + $sram_width + $pin_channel}] $site_width $core_x0]
  }
}

# Give every macro its halo and cut the rows around it
cut_macro_rows

# Block the partitions
# The channels keep their rows, so that the port registers can stand at their mouths.
block_partitions

# Place the clocks on the nearest tracks
# clk enters in the middle of the south channel and ring_clk in the middle of the band's west end.
set clk_x [snap_up [expr {($channel_x0 + $channel_x1) / 2.0}] $m5_pitch $m5_offset]
set band_middle [snap_up [expr {($band_y0 + $band_y1) / 2.0}] $m4_pitch $m4_offset]
place_clock_pins $clk_x $band_middle

# Place the west pins around the band's middle
# They take every other M4 track outward from ring_clk, alternately above and below it.
set west_bits {}
foreach pattern $west_pins {
  foreach port [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]] {
    if {$port ni $west_bits} {
      lappend west_bits $port
    }
  }
}
set step [expr {$west_pin_step * $m4_pitch}]
set index 1
foreach bit $west_bits {
  set offset [expr {(($index + 1) / 2) * $step * ($index % 2 ? 1 : -1)}]
  place_pin -pin_name $bit -layer $west_pin_layer -location [list 0 [expr {$band_middle + $offset}]] \
    -pin_size {0.240 0.024} -force_to_die_boundary
  incr index
}
puts [format "floorplan: %d west pins within %.3f um of the band's middle" [llength $west_bits] \
  [expr {(($index) / 2) * $step}]]
