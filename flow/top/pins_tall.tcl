# Top-level pins across the partition rows

# Find the free tracks between the straps
# A pin takes a track whose wire keeps the layer's spacing from every strap.
set pin_layer [[ord::get_db_tech] findLayer $crossing_pin_layer]
set half_width [expr {round([lindex $crossing_pin_size 0] * $dbu / 2)}]
set clearance [expr {$half_width + [$pin_layer getSpacing]}]
set m7_straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $pin_layer} {
        lappend m7_straps [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set free_tracks {}
foreach x [[$block findTrackGrid $pin_layer] getGridX] {
  set free 1
  foreach strap $m7_straps {
    lassign $strap left right
    if {$x + $clearance > $left && $x - $clearance < $right} {
      set free 0
      break
    }
  }
  if {$free} {
    lappend free_tracks $x
  }
}
puts "pdn: [llength $free_tracks] free $crossing_pin_layer tracks between [llength $m7_straps] straps"

# Find the middle of the channel of each row
proc channel_middle {west east} {
  set block [ord::get_db_block]
  return [expr {([[[$block findInst $west] getBBox] xMax] + [[[$block findInst $east] getBBox] xMin]) / 2}]
}

# Place one edge's pins on the free tracks nearest a point, in interface order from west to east
proc place_crossing_pins {patterns middle edge} {
  global free_tracks crossing_pin_layer crossing_pin_size dbu
  set bits {}
  foreach pattern $patterns {
    lappend bits {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
  }
  set nearest [lsort -integer -index 1 [lmap x $free_tracks { list $x [expr {abs($x - $middle)}] }]]
  if {[llength $nearest] < [llength $bits]} {
    error "pdn: [llength $bits] $edge pins and [llength $nearest] free tracks"
  }
  set tracks [lsort -integer [lmap entry [lrange $nearest 0 [llength $bits]-1] { lindex $entry 0 }]]
  set height [expr {[[[ord::get_db_block] getDieArea] yMax] / double($dbu)}]
  set y [expr {$edge eq "south" ? 0 : $height}]
  foreach bit $bits x $tracks {
    place_pin -pin_name $bit -layer $crossing_pin_layer -location [list [expr {$x / double($dbu)}] $y] \
      -pin_size $crossing_pin_size -force_to_die_boundary
  }
  puts [format "pdn: %d %s pins from x %.3f to %.3f" [llength $bits] $edge \
    [expr {[lindex $tracks 0] / double($dbu)}] [expr {[lindex $tracks end] / double($dbu)}]]
}

# Place the south and north pins
place_crossing_pins $south_pins [channel_middle u_bank0 u_bank1] south
place_crossing_pins $north_pins [channel_middle u_bank2 u_bank3] north

# Check that every signal port has a pin
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pdn: [llength $unplaced] ports without a pin, such as [lindex $unplaced 0]"
}
