# Metal-only ECO steps shared by both levels

# Look up objects, stopping on a wrong name
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc find_iterm {inst_name pin_name} {
  set iterm [[find_inst $inst_name] findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin_name"
  }
  return $iterm
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc drivers_of {net} {
  return [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
}

proc loads_of {net} {
  return [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}

# Test for a net driven by tie cells alone
proc tie_net {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return 0
  }
  set drivers [drivers_of $net]
  foreach driver $drivers {
    if {![string match TIE* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
  }
  return [llength $drivers]
}

# Worst slack through a set of pins, in ps, or "-" where no path passes
# This replaces the timer's own worst_slack command, so the file is sourced by the ECO stages alone.
proc worst_slack {pins side corner} {
  if {![llength $pins]} {
    return "-"
  }
  foreach pin $pins {
    if {![llength [get_pins -quiet $pin]]} {
      error "eco: no pin $pin"
    }
  }
  set worst "-"
  foreach path [find_timing_paths -through [get_pins $pins] -path_delay $side -scenes $corner \
      -sort_by_slack -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "-" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "-" ? "-" : [format %.1f $worst]}]
}

# Change a net's pins although it is dont_touch, as the spares' tie nets are, and mark it again
proc held_net {net script} {
  set held [$net isDoNotTouch]
  if {$held} {
    $net setDoNotTouch 0
  }
  uplevel 1 $script
  if {$held} {
    $net setDoNotTouch 1
  }
}

# Take a pin off its net and onto another, keeping both nets among the touched ones
# A tie cell whose input leaves it keeps its place, so the log names what it still drives.
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    puts "eco: cleared dont_touch on [$inst getName]"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] $old
    held_net $old { $iterm disconnect }
    if {[tie_net $old]} {
      set left [llength [loads_of $old]]
      foreach driver [drivers_of $old] {
        set tie [[$driver getInst] getName]
        if {$left} {
          puts "eco: tie cell $tie stays in place, driving $left other spare inputs on [$old getName]"
        } else {
          puts "eco: tie cell $tie stays in place, driving nothing"
        }
      }
    }
  }
  if {$net ne "NULL"} {
    held_net $net { $iterm connect $net }
    dict set ::touched [$net getName] $net
  }
}

# Find a spare whose every input hangs on a tie net and whose output drives nothing
proc free_spare {name} {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && ![tie_net $net]} {
      error "eco: $name is in use, its input $pin is not on a tie cell's net"
    }
    if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
      error "eco: $name is in use, its output $pin drives [$net getName]"
    }
  }
  return $inst
}

proc free_inverter {name} {
  set inst [free_spare $name]
  set master [[$inst getMaster] getName]
  if {![string match INV* $master]} {
    error "eco: $name is a $master, not an inverter"
  }
  return $inst
}

# Sort the spares into their groups by name
proc spare_groups {} {
  set groups {}
  foreach inst [$::block getInsts] {
    if {[regexp {^(spare_g\d+)_} [$inst getName] -> group]} {
      dict lappend groups $group $inst
    }
  }
  return $groups
}

# Find each group's centre, the mean of its cells' origins
proc spare_centres {groups} {
  set centres {}
  dict for {group insts} $groups {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    dict set centres $group [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
  }
  return $centres
}

# List each group's free inverters and count its other free gates
proc free_spares {groups} {
  set free {}
  dict for {group insts} $groups {
    set inverters {}
    set others 0
    foreach inst $insts {
      set master [[$inst getMaster] getName]
      if {[string match TIE* $master] || [catch {free_spare [$inst getName]}]} {
        continue
      }
      if {[string match INV* $master]} {
        lappend inverters [$inst getName]
      } else {
        incr others
      }
    }
    dict set free $group [list $inverters $others]
  }
  return $free
}

# Collect the nets within reach of each group that keep the slack for an inverter pair
# Each entry of nets holds the net, its driver and its load pins.
proc spare_candidates {centres nets reach min_slack} {
  set candidates {}
  foreach entry $nets {
    lassign $entry net driver load_pins
    lassign [[$driver getInst] getLocation] x y
    dict for {group centre} $centres {
      lassign $centre centre_x centre_y
      if {abs($x - $centre_x) + abs($y - $centre_y) > $reach} {
        continue
      }
      set setup [worst_slack $load_pins max slow]
      set hold [worst_slack $load_pins min fast]
      if {$setup eq "-" || $setup < $min_slack || $hold eq "-" || $hold < 0} {
        continue
      }
      dict lappend candidates $group [list [$net getName] [pin_name $driver] [llength $load_pins] $setup $hold]
    }
  }
  return $candidates
}

# List a group's best five nets
proc report_candidates {report candidates group} {
  if {![dict exists $candidates $group]} {
    return
  }
  foreach candidate [lrange [lsort -real -decreasing -index 3 [dict get $candidates $group]] 0 4] {
    puts $report [format "  %-40s driver %-30s %d loads, setup slow %s ps, hold fast %s ps" {*}$candidate]
  }
}

# Keep every instance's master, place and orientation
proc placement_snapshot {} {
  set placement {}
  foreach inst [$::block getInsts] {
    dict set placement [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $placement
}

# Stop on any cell added, removed, moved, turned or resized since the snapshot
proc compare_placement {placement} {
  set changed 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $placement $name]} {
      puts "eco: ERROR $name was added"
      incr changed
    } elseif {[dict get $placement $name] ne $now} {
      puts "eco: ERROR $name changed from [dict get $placement $name] to $now"
      incr changed
    }
    dict unset placement $name
  }
  foreach name [dict keys $placement] {
    puts "eco: ERROR $name was removed"
    incr changed
  }
  if {$changed} {
    error "eco: $changed cells differ from the start"
  }
}

# Read the edit list
# Words are split at white space alone, so that escaped names stay as the database spells them.
proc read_edits {edits_file} {
  set edits {}
  set handle [open $edits_file]
  set number 0
  while {[gets $handle line] >= 0} {
    incr number
    set line [string trim [regsub {#.*} $line {}]]
    if {$line ne ""} {
      lappend edits [list $number {*}[regexp -all -inline {\S+} $line]]
    }
  }
  close $handle
  puts "eco: [llength $edits] edits in $edits_file"
  return $edits
}

# Measure each edit's pins before any edit
proc measure_edits {edits} {
  set measured {}
  foreach edit $edits {
    set words [lassign $edit number command]
    switch -- $command {
      insert_inverter_pair {
        lassign $words net_name spare_a spare_b load
        if {$load eq ""} {
          set pins [lmap iterm [loads_of [find_net $net_name]] { pin_name $iterm }]
        } else {
          set pins [list $load]
        }
      }
      connect - disconnect {
        set pins [list [join [lrange $words 0 1] /]]
      }
      default {
        set pins {}
      }
    }
    lappend measured [list $number $pins [worst_slack $pins max slow] [worst_slack $pins min fast]]
  }
  return $measured
}

# Make the edits, collecting the nets whose pins change in ::touched
proc apply_edits {edits} {
  set ::touched {}
  foreach edit $edits {
    set words [lassign $edit number command]
    switch -- $command {
      insert_inverter_pair {
        if {[llength $words] < 3 || [llength $words] > 4} {
          error "eco: line $number: insert_inverter_pair NET SPARE_A SPARE_B \[INST/PIN\]"
        }
        lassign $words net_name spare_a spare_b load
        set net [find_net $net_name]
        if {[$net getSigType] ne "SIGNAL"} {
          error "eco: line $number: $net_name is a [$net getSigType] net"
        }
        if {[llength [$net getBTerms]]} {
          error "eco: line $number: $net_name reaches a port"
        }
        set drivers [drivers_of $net]
        if {[llength $drivers] != 1} {
          error "eco: line $number: $net_name has [llength $drivers] driving cells"
        }
        set driver [lindex $drivers 0]
        set first [free_inverter $spare_a]
        set second [free_inverter $spare_b]
        if {$load eq ""} {
          set loads [loads_of $net]
        } else {
          set split [string last / $load]
          set loads [list [find_iterm [string range $load 0 $split-1] [string range $load $split+1 end]]]
          if {[[lindex $loads 0] getNet] ne $net} {
            error "eco: line $number: $load is not on $net_name"
          }
        }
        set middle [odb::dbNet_create $::block ${spare_a}_y]
        set end [odb::dbNet_create $::block ${spare_b}_y]
        move_pin [$first findITerm A] $net
        move_pin [$first findITerm Y] $middle
        move_pin [$second findITerm A] $middle
        move_pin [$second findITerm Y] $end
        foreach iterm $loads {
          move_pin $iterm $end
        }
        puts "eco: line $number: [pin_name $driver] -> $spare_a -> $spare_b -> [llength $loads] loads of $net_name"
      }
      connect {
        if {[llength $words] != 3} {
          error "eco: line $number: connect INST PIN NET"
        }
        lassign $words inst_name pin net_name
        move_pin [find_iterm $inst_name $pin] [find_net $net_name]
        puts "eco: line $number: $inst_name/$pin onto $net_name"
      }
      disconnect {
        if {[llength $words] != 2} {
          error "eco: line $number: disconnect INST PIN"
        }
        lassign $words inst_name pin
        move_pin [find_iterm $inst_name $pin] NULL
        puts "eco: line $number: $inst_name/$pin taken off its net"
      }
      net {
        if {[llength $words] != 1} {
          error "eco: line $number: net NAME"
        }
        if {[$::block findNet $words] ne "NULL"} {
          error "eco: line $number: net $words exists"
        }
        odb::dbNet_create $::block $words
        puts "eco: line $number: new net $words"
      }
      reroute {
        if {[llength $words] != 1} {
          error "eco: line $number: reroute NET"
        }
        dict set ::touched $words [find_net $words]
        puts "eco: line $number: $words to be routed again"
      }
      default {
        error "eco: line $number: unknown edit $command"
      }
    }
  }
}

# Remove the wires of every touched net, so that the router lays them again
proc remove_touched_wires {} {
  foreach net [dict values $::touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: wires removed from [dict size $::touched] nets: [lsort [dict keys $::touched]]"
}

# Count the router's markers with the fill in place, stopping on any
proc check_filled_drc {reports_dir} {
  drt::check_drc -output_file $reports_dir/eco_drc_filled.rpt
  set drc_file [open $reports_dir/eco_drc_filled.rpt]
  set markers [llength [regexp -all -inline -line {^\s*violation type} [read $drc_file]]]
  close $drc_file
  puts "eco: $markers violations with the fill in place"
  if {$markers} {
    error "eco: $markers violations with the fill in place"
  }
}

# List the tap, filler and decap masters, which the netlist leaves out
proc physical_masters {} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  return $physical
}

# Write each edit's slack before and after, and its paths
proc report_edits {measured reports_dir} {
  file delete $reports_dir/eco_nets_setup.rpt $reports_dir/eco_nets_hold.rpt
  set report [open $reports_dir/eco_nets.rpt w]
  puts $report [format "%-5s %-23s %-23s %s" line "setup slow (ps)" "hold fast (ps)" pins]
  puts $report [format "%-5s %-11s %-11s %-11s %-11s" "" before after before after]
  foreach entry $measured {
    lassign $entry number pins setup_before hold_before
    if {![llength $pins]} {
      continue
    }
    set live [lmap pin $pins { expr {[llength [get_pins -quiet $pin]] ? $pin : [continue]} }]
    set setup_after [worst_slack $live max slow]
    set hold_after [worst_slack $live min fast]
    set shown [join [lrange $pins 0 2]]
    if {[llength $pins] > 3} {
      append shown " and [expr {[llength $pins] - 3}] more"
    }
    puts $report [format "%-5s %-11s %-11s %-11s %-11s %s" $number $setup_before $setup_after $hold_before $hold_after $shown]
    puts "eco: line $number: setup slow $setup_before -> $setup_after ps, hold fast $hold_before -> $hold_after ps"
    if {[llength $live]} {
      report_checks -path_delay max -scenes slow -through [get_pins $live] -fields {slew capacitance fanout} -digits 1 \
        >> $reports_dir/eco_nets_setup.rpt
      report_checks -path_delay min -scenes fast -through [get_pins $live] -fields {slew capacitance fanout} -digits 1 \
        >> $reports_dir/eco_nets_hold.rpt
    }
  }
  close $report
}
