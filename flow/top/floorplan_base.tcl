# Top-level floorplan of the base outline

# Measure the partition
# Its M4 pins and its M6 straps and pins give the grids that the top's tracks must meet.
set bank [[ord::get_db] findMaster $bank_master]
set bank_width [expr {[$bank getWidth] / double($dbu)}]
set bank_height [expr {[$bank getHeight] / double($dbu)}]
set m4_reference ""
foreach mterm [$bank getMTerms] {
  if {$m4_reference eq "" && [$mterm getSigType] eq "SIGNAL"} {
    set m4_reference [pin_centre $bank [$mterm getName] M4]
  }
}
set m6_reference [pin_centre $bank VDD M6]
if {$m4_reference eq "" || $m6_reference eq ""} {
  error "$bank_master needs M4 signal pins and M6 VDD straps to be aligned to the top's tracks"
}
puts [format "floorplan: partition %s: %.3f x %.3f um" $bank_master $bank_width $bank_height]

# Find the lowest partition origin at or above a height (dbu) that puts its M4 pins on the
# top's M4 tracks and its M6 shapes on the top's M6 tracks. A copy mirrored about the x axis
# has its shapes at the partition height less their own height.
proc bank_row_origin {target flipped m6_offset} {
  upvar dbu dbu bank bank m4_reference m4 m6_reference m6
  set o4 [expr {round($::m4_offset * $dbu)}]
  set p4 [expr {round($::m4_pitch * $dbu)}]
  set p6 [expr {round($::m6_pitch * $dbu)}]
  set height [$bank getHeight]
  set local4 [expr {$flipped ? $height - $m4 : $m4}]
  set local6 [expr {$flipped ? $height - $m6 : $m6}]
  for {set y $target} {$y < $target + $p4 * $p6} {incr y} {
    set on_m4 [expr {($y + $local4 - $o4) % $p4 == 0}]
    set on_m6 [expr {$m6_offset eq "" || ($y + $local6 - $m6_offset) % $p6 == 0}]
    if {$on_m4 && $on_m6} {
      return $y
    }
  }
  error "No origin puts the [expr {$flipped ? "mirrored " : ""}]partition on both M4 and M6 tracks"
}

# Derive the partition rows and the top's M6 track offset
derive_rows bank_row_origin $channel_width

# Derive the partition columns
set west_x $core_x0
set west_wall [expr {$west_x + $bank_width}]
set east_x [snap_up [expr {$west_wall + $spine_width}] $site_width $core_x0]
set east_wall $east_x

# Derive die and core
derive_die
puts [format "floorplan: spine %.3f um wide between x %.3f and %.3f, channel %.3f um" \
  [expr {$east_wall - $west_wall}] $west_wall $east_wall [expr {$north_y - $south_y - $bank_height}]]

# Make die, rows and tracks
make_die_rows
odb::dbTrackGrid_destroy [$block findTrackGrid [[ord::get_db_tech] findLayer M6]]
make_tracks M6 -x_offset $m5_offset -x_pitch $m5_pitch -y_offset $m6_offset -y_pitch $m6_pitch
puts [format "floorplan: M6 tracks from y %.3f every %.3f um" $m6_offset $m6_pitch]

# Place the partitions
foreach {name corner orient} $bank_places {
  set x [expr {[string match *west $corner] ? $west_x : $east_x}]
  set y [expr {[string match south* $corner] ? $south_y : $north_y}]
  place_block [$block findInst $name] $x $y $orient
}

# Place the SRAM columns
# Each column is filled from the bottom with the next instances of its macro by name. A column
# whose pins face east is followed by the pin channel, and one facing west by the next column
# back to back.
set column_x [snap_up [expr {$west_wall + $wall_setback}] $site_width $core_x0]
puts [format "floorplan: west set-back %.3f um" [expr {$column_x - $west_wall}]]
foreach {column master orient count} $sram_columns {
  if {![info exists waiting($master)]} {
    set named [lmap cell [get_cells -hier -filter "ref_name == $master"] {
      list [get_full_name $cell] [sta::sta_to_db_inst $cell]
    }]
    set waiting($master) [lmap entry [lsort -dictionary -index 0 $named] { lindex $entry 1 }]
  }
  set height [expr {[[[ord::get_db] findMaster $master] getHeight] / double($dbu)}]
  set column_height [expr {$count * $height + ($count - 1) * $stack_gap}]
  set bottom [snap_down [expr {$core_y1 - $north_setback - $column_height}] $macro_y_grid $core_y0]
  for {set slot 0} {$slot < $count} {incr slot} {
    set waiting($master) [lassign $waiting($master) inst]
    if {$inst eq ""} {
      error "Column $column needs $count $master and the netlist has fewer"
    }
    place_block $inst $column_x [expr {$bottom + $slot * ($height + $stack_gap)}] $orient
  }
  set column_end [expr {$column_x + $sram_width}]
  set gap [expr {$orient eq "MY" ? $pin_channel : $back_gap}]
  set column_x [snap_up [expr {$column_x + $sram_width + $gap}] $site_width $core_x0]
}
foreach master [array names waiting] {
  if {[llength $waiting($master)]} {
    error "No column left for [llength $waiting($master)] $master"
  }
}
puts [format "floorplan: east set-back %.3f um" [expr {$east_wall - $column_end}]]

# Give every macro its halo and cut the rows around it
cut_macro_rows

# Block the partitions and the channels
# The top places no cells under a partition. The channels between them keep rows for their
# taps and for the buffers that repair may put on the ring, scan and reset wires from the west
# pins, so their blockage is soft and holds off only global placement.
block_partitions
set channel_y0 [expr {$south_y + $bank_height}]
set channel_y1 $north_y
create_blockage -soft -region [list $core_x0 $channel_y0 [expr {$west_wall + $halo_x}] $channel_y1]
create_blockage -soft -region [list [expr {$east_wall - $halo_x}] $channel_y0 $core_x1 $channel_y1]

# Place the clocks on the nearest tracks
# clk enters on the spine's centre line and ring_clk in the middle of the west channel.
set clk_x [snap_up [expr {($west_wall + $east_wall) / 2.0}] $m5_pitch $m5_offset]
set ring_clk_y [snap_up [expr {($channel_y0 + $channel_y1) / 2.0}] $m4_pitch $m4_offset]
place_clock_pins $clk_x $ring_clk_y

# Place the other pins where release 1.3 has them
# The block stays pin-compatible with release 1.3, so each pin takes its layer, place, size and
# status from the list written from that release's layout.
set pin_shapes [dict create]
set pin_file [open $pin_list]
foreach line [split [read $pin_file] \n] {
  if {![regexp {^shape gmvc } $line]} {
    continue
  }
  lassign [regexp -all -inline {\S+} $line] - - name direction port status x y orientation layer x1 y1 x2 y2
  if {[dict exists $pin_shapes $name]} {
    error "floorplan: $name has more than one shape in $pin_list"
  }
  dict set pin_shapes $name [list $status $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
}
close $pin_file
set dbu [$block getDefUnits]
set tech [ord::get_db_tech]
dict for {name shape} $pin_shapes {
  lassign $shape status layer x1 y1 x2 y2
  if {$name in {clk ring_clk}} {
    continue
  }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "floorplan: $name in $pin_list is no port of the netlist"
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] {*}[lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }]
  $bpin setPlacementStatus $status
}

# Check every pin against the list, the clocks too
set placed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $pin_shapes $name]} {
    error "floorplan: $name is not in $pin_list"
  }
  set box [$bterm getBBox]
  set found [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { format %.3f [expr {$value / double($dbu)}] }]
  set listed [lmap value [lrange [dict get $pin_shapes $name] 2 end] { format %.3f $value }]
  if {$found ne $listed} {
    error "floorplan: $name stands at $found, listed at $listed"
  }
  incr placed
}
if {$placed != [dict size $pin_shapes]} {
  error "floorplan: $placed pins placed, [dict size $pin_shapes] listed in $pin_list"
}
puts "floorplan: $placed pins as in release 1.3"
