# Top-level clock trees

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] .. common spares.tcl]
set_thread_count $thread_count

# Read the placement at both corners
read_views
read_corners
read_def $results_dir/3_place.def
read_sdc $sdc_file
free_test_controls
set_wires
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Hold the spare groups as placement made them
hold_spare_groups $block [lindex $spare_flop 0]

# Price clock wires as M5
# The platform's clock estimate is the M1 and M2 figure, about 51 ohm/um. The trunks run on
# M5 at about 19 ohm/um.
set_wire_rc -clock -layer M5

# Take the SRAMs' clock gates off the clock net
# The tree builder would put the SRAMs on one macro tree with the partitions, timed against the
# partitions' insertion delay and well ahead of the fill server's registers. Each SRAM's gate
# stands beside its clock pin, and is hung on the register tree once it stands.
set sram_masters [lsort -unique [lmap {column master orient count} $sram_columns { set master }]]
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} {
    continue
  }
  set driver [[[$inst findITerm clk] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    error "cts: [$inst getName] has no clock gate on its clock pin"
  }
  set iterm [[$driver getInst] findITerm CLK]
  lappend sram_pins $iterm
  $iterm disconnect
}
puts "cts: [llength $sram_pins] SRAM clock gates held off the tree"

# Build the trees
# The partitions' clock pins are balanced against the insertion delay of their timing model.
# The slew aim leaves room under the 60 ps allowed at the register clock pins.
set_max_transition 45 -clock_path [all_clocks]
set start [clock seconds]
build_clock_trees 30 \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L
puts "cts: trees built in [expr {[clock seconds] - $start}] s"
report_cts -out_file $reports_dir/4_cts_tree.rpt

# Collect the tree's nets that drive registers with no clock gate above them
# Each entry is a net and the location of one of its register clock pins. Buffers and an even
# number of inverters may stand between the root and the net.
proc ungated_leaves {root} {
  set leaves {}
  set level [list $root 0]
  while {[llength $level]} {
    set next {}
    foreach {net inverted} $level {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV)} $master]} {
          set flip [expr {[string match INV* $master] ? !$inverted : $inverted}]
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet] $flip
            }
          }
        } elseif {!$inverted && [regexp {^(DFF|SDF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend leaves [list $net {*}[$iterm getAvgXY]]
        }
      }
    }
    set level $next
  }
  return $leaves
}

# Hang each SRAM's gate on the register tree
# Each gate gets a copy of the leaf buffer nearest to it, driven from that buffer's input, so
# that its SRAM is clocked with those registers. Hung on the leaf itself, it slowed the leaf's
# edges past the 60 ps allowed at the registers.
set leaves [ungated_leaves [[$block findBTerm clk] getNet]]

# Size each gate for the SRAM's clock pin
# The pin is 25 fF, and an ICGx1 drove it with 388 ps of slew at SS, over the 320 ps limit.
set sram_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
set index 0
foreach iterm $sram_pins {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance ""
  foreach leaf $leaves {
    lassign $leaf net found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set leaf_buffer [[$best getFirstOutput] getInst]
  set copy [odb::dbInst_create $block [$leaf_buffer getMaster] sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$copy findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$copy findITerm Y] connect $net
  $iterm connect $net
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  [$iterm getInst] swapMaster $sram_gate_master
  incr index
  puts [format "cts: %s clock from a copy of %s, %.1f um from its nearest register" \
    [[$iterm getInst] getName] [$leaf_buffer getName] [expr {$best_distance / double($dbu)}]]
}

# Take the double-spacing rule off the nets into the partitions' clock pins
# These pins sit among the partition's other pins on every other M4 track, and a wide net there
# takes its neighbours' tracks at the partition corner.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} {
    continue
  }
  foreach pin {clk ring_clk} {
    set net [[$inst findITerm $pin] getNet]
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      puts "cts: [$net getName] into [$inst getName]/$pin keeps the default rule"
    }
  }
}

# Take the double-spacing rule off the clock nets into the channels of a band
# The channels between the partitions of a row hold the port registers. A wide clock net there
# found no free horizontal track at a partition wall and left global routing with an overflow.
if {$spine_direction eq "horizontal"} {
  set die_middle [expr {[[$block getDieArea] xMax] / 2}]
  set channel_x0 0
  set channel_x1 [[$block getDieArea] xMax]
  set band_y0 0
  set band_y1 [[$block getDieArea] yMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $bank_master} {
      set box [$inst getBBox]
      if {[$box xMax] < $die_middle} {
        set channel_x0 [expr {max($channel_x0, [$box xMax])}]
      } else {
        set channel_x1 [expr {min($channel_x1, [$box xMin])}]
      }
      if {[$box yMax] < [[$block getDieArea] yMax] / 2} {
        set band_y0 [expr {max($band_y0, [$box yMax])}]
      } else {
        set band_y1 [expr {min($band_y1, [$box yMin])}]
      }
    }
  }
  set freed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      if {![[$iterm getInst] isBlock] && $x >= $channel_x0 && $x <= $channel_x1 && ($y < $band_y0 || $y > $band_y1)} {
        $net setNonDefaultRule NULL
        incr freed
        break
      }
    }
  }
  puts "cts: $freed clock nets into the channels keep the default rule"
}

# Read the constraints again behind the tree
estimate_parasitics -placement
read_constraints
report_clock_latency -digits 1 > $reports_dir/4_cts_latency.rpt
stage_summary cts_tree 4_cts_tree

# Repair slew, load and fanout, then setup and hold at both corners
repair_design {*}$tree_repair_design_options
repair_failing_setup 20
repair_timing -hold -hold_margin 10

# Legalize and connect the new cells' supplies
detailed_placement
check_placement
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
estimate_parasitics -placement

# Compare the macros' clock pins with the registers
# A partition's own registers are clocked its insertion delay after its clock pin.
foreach clock {clk ring_clk} {
  puts [format "cts: %s registers' mean arrival at slow %.1f ps" $clock [mean_clock_arrival $clock slow]]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {clk ring_clk} {
    if {[$inst findITerm $pin] eq "NULL"} {
      continue
    }
    with_output_to_variable arrivals {
      report_arrival -scene slow -digits 3 [get_pins [$inst getName]/$pin]
    }
    if {[regexp {\((?:clk|ring_clk) \^\) r ([-0-9.]+):([-0-9.]+)} $arrivals -> early late]} {
      puts [format "cts: %s/%s arrives at %.1f ps" [$inst getName] $pin [expr {($early + $late) / 2}]]
    }
  }
}

# Report the tree and timing
report_clock_latency -digits 1 >> $reports_dir/4_cts_latency.rpt
timing_reports 4_cts
stage_summary cts 4_cts

# Save the tree
write_db $results_dir/4_cts.odb
write_def $results_dir/4_cts.def
puts "cts: wrote $results_dir/4_cts.def"
