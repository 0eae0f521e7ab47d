# Top-level placement

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common clock_gates.tcl]
source [file join [file dirname [info script]] .. common spares.tcl]
source [file join [file dirname [info script]] .. common scan_chains.tcl]
source $::env(PNR_HOOKS)
set_thread_count $thread_count

# Read the power grid
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs [list $bank_lef]] {
  read_lef $lef
}
foreach lib [concat $slow_libs $sram_libs $bank_libs] {
  read_liberty $lib
}
read_def $results_dir/2_pdn.def
read_sdc $sdc_file
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Set wire and layer values
source $rc_script
set_layer_rc -layer M8 -resistance $m8_resistance -capacitance 1e-10
set_layer_rc -layer M9 -resistance $m9_resistance -capacitance 1e-10
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Insert the taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

# Check that every row piece has a tap
# Row pieces beside the macros can be shorter than the tap pitch, and a piece without a tap
# leaves its cells beyond the reach that sign-off allows.
set tap [[ord::get_db] findMaster $tap_master]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap} {
    lassign [$inst getLocation] x y
    dict lappend taps_by_row $y $x
  }
}
set untapped 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {!$found} {
    puts "place: row [$row getName] at [$box xMin] [$box yMin] has no tap"
    incr untapped
  }
}
if {$untapped} {
  error "$untapped row pieces have no tap"
}

# Replace a flop by its scan twin and tie its scan enable
proc swap_to_scan {inst scan_master enable_net} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $enable_net
  return $scan
}

# Swap the flops for scan flops
# The twin keeps the drive strength, threshold flavour and QN output, so capture mode is
# unchanged.
set enable_net [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master -> base flavour]} {
    continue
  }
  set excluded [expr {![dict exists $scan_twins $base]}]
  foreach pattern $scan_exclude {
    if {[string match $pattern [$inst getName]]} {
      set excluded 1
    }
  }
  if {$excluded} {
    if {[string match DFF* $base]} {
      lappend kept [$inst getName]
    }
    continue
  }
  swap_to_scan $inst [[ord::get_db] findMaster [dict get $scan_twins $base]$flavour] $enable_net
  incr swapped
}
puts "place: scan flops $swapped swapped, [llength $kept] kept off the chains"
connect_gate_test_enables $block $enable_net
foreach name $kept {
  puts "place: kept $name"
}

# Place the cells
# The placement blockages over the partitions and channels keep every cell in the spine.
global_placement -timing_driven -density $place_density
place_sram_gates $block clk

# Add the spare groups over the spine and the two channels
# A vertical spine lies between the partition columns, and each channel between the two
# partitions of one side. A horizontal spine, the band, lies between the rows, and each channel
# between the two partitions of one row.
set core [$block getCoreArea]
set west_wall [$core xMin]
set east_wall [$core xMax]
set channel_y0 [$core yMin]
set channel_y1 [$core yMax]
set keepouts {}
lassign [lmap value $macro_halo { expr {round($value * $dbu)} }] halo_x halo_y
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$master getName] eq $bank_master} {
    if {[$box xMax] < ([$core xMin] + [$core xMax]) / 2} {
      set west_wall [expr {max($west_wall, [$box xMax])}]
    } else {
      set east_wall [expr {min($east_wall, [$box xMin])}]
    }
    if {[$box yMax] < ([$core yMin] + [$core yMax]) / 2} {
      set channel_y0 [expr {max($channel_y0, [$box yMax])}]
    } else {
      set channel_y1 [expr {min($channel_y1, [$box yMin])}]
    }
  }
  lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
if {$spine_direction eq "vertical"} {
  set spare_regions [list \
    [list $west_wall [$core yMin] $east_wall [$core yMax]] \
    [list [$core xMin] $channel_y0 $west_wall $channel_y1] \
    [list $east_wall $channel_y0 [$core xMax] $channel_y1]]
} else {
  set spare_regions [list \
    [list [$core xMin] $channel_y0 [$core xMax] $channel_y1] \
    [list $west_wall [$core yMin] $east_wall $channel_y0] \
    [list $west_wall $channel_y1 $east_wall [$core yMax]]]
}
set spare_groups [insert_spare_groups $block $spare_regions $spare_pitch $spare_cells $spare_flop $spare_tie \
  [[$block findBTerm clk] getNet] $enable_net $keepouts]

# Stitch the chains by location
# The scan pins are on the west edge, so each chain starts and ends on the spine's west side.
stitch_scan_chains $block $scan_chains [expr {$scan_band_rows * $row_height}] west $synchronizer_first_stage \
  $reports_dir/scan_chains.rpt 0

# Buffer the ports
# An RVT buffer is named because the default choice is the fastest, SLVT one, which would spend
# the SLVT share on some 500 ports whose budgets leave plenty of slack.
estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer

# Buffer the input ports that meet logic unbuffered, and keep the port buffers through repair
# The buffer command leaves out some inputs whose constraints give a strong outside driver, and
# sign-off wants a buffer between every port and its logic.
if {$port_buffers_kept} {
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set logic 0
    set buffered 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[string match $buffer_masters [$master getName]]} {
        set buffered 1
      } elseif {![$master isBlock] && ![$master isSequential]} {
        set logic 1
      }
    }
    if {$logic && !$buffered} {
      insert_buffer -buffer_cell $port_buffer -net [$net getName]
      puts "place: [$bterm getName] buffered"
    }
  }
  set kept 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[string match $buffer_masters [[[$iterm getInst] getMaster] getName]]} {
        [$iterm getInst] setDoNotTouch 1
        incr kept
      }
    }
  }
  puts "place: $kept port buffers kept through repair"
}

# Repair at the slow corner
# Every cell is free here. Repair of the failing paths alone stopped 18 ps short on the port
# paths, whose budgets are absolute, and the routed top then met by 1.7 ps only.
repair_design
repair_timing -setup -setup_margin $setup_margin

# Legalize
detailed_placement
check_placement -verbose

# Connect the supplies of the taps, scan flops and buffers
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Save the placement and its netlist
write_def $results_dir/3_place.def
write_verilog $results_dir/3_place.v

# Measure the spine
# Its walls are the partitions' inner edges across the spine's direction.
set axis [expr {$spine_direction eq "vertical" ? "x" : "y"}]
set low_wall 0
set high_wall [[$block getDieArea] ${axis}Max]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    set box [$inst getBBox]
    if {[$box ${axis}Max] < [[$block getDieArea] ${axis}Max] / 2} {
      set low_wall [expr {max($low_wall, [$box ${axis}Max])}]
    } else {
      set high_wall [expr {min($high_wall, [$box ${axis}Min])}]
    }
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box ${axis}Min] >= $low_wall && [$box ${axis}Max] <= $high_wall} {
    set row_area [expr {$row_area + [$box area]}]
  }
}
set cells 0
set slvt 0
set cell_area 0.0
set tap_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[$master isCore]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  } elseif {[$master getName] ne $bank_master} {
    set sram_area [expr {$sram_area + $area}]
  }
}
set core [$block getCoreArea]
set spine_length [expr {$axis eq "x" ? [$core dy] : [$core dx]}]
set spine_area [expr {double($high_wall - $low_wall) * $spine_length}]

# Report the figures
report_spare_share $block $tap_master $reports_dir/3_place_spares.txt
set square [expr {double($dbu) * $dbu}]
set spine_across [expr {($high_wall - $low_wall) / double($dbu)}]
set spine_length [expr {$spine_length / double($dbu)}]
set spine_size [expr {$axis eq "x" ? [list $spine_across $spine_length] : [list $spine_length $spine_across]}]
set lines [list \
  [format "Spine: %.3f x %.3f um" {*}$spine_size] \
  [format "Standard cells: %d (%.1f um2), of which SLVT %d (%.1f%%)" \
    $cells [expr {$cell_area / $square}] $slvt [expr {100.0 * $slvt / max($cells, 1)}]] \
  [format "Utilization of the spine's rows: %.1f%% (cells and taps)" \
    [expr {100.0 * ($cell_area + $tap_area) / $row_area}]] \
  [format "Utilization of the spine: %.1f%% (cells, taps and SRAMs)" \
    [expr {100.0 * ($cell_area + $tap_area + $sram_area) / $spine_area}]]]
set report [open $reports_dir/3_place.rpt w]
foreach line $lines {
  puts "place: $line"
  puts $report $line
}
close $report

# Estimate the static drop from the bump sources
# This uses the slow corner's Liberty power and leaves out the partitions' own current, so it
# only shows that the spine's grid is sound.
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $results_dir/$net.vsrc
}

# Find the worst and total setup slack of one clock's endpoints, less those matching a pattern
proc clock_slack {clock skip} {
  upvar reports_dir reports_dir
  set ends $reports_dir/3_place_ends_$clock.rpt
  report_checks -path_delay max -path_group $clock -format end -group_path_count 1000000 \
    -endpoint_path_count 1 > $ends
  set file [open $ends]
  set text [read $file]
  close $file
  set worst ""
  set total 0.0
  set count 0
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+).*\s(-?[\d.]+) \((MET|VIOLATED)\)$} $line -> endpoint slack]} {
      continue
    }
    set skipped 0
    foreach pattern $skip {
      if {[string match $pattern $endpoint]} {
        set skipped 1
      }
    }
    if {$skipped} {
      continue
    }
    incr count
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  return [format "WNS %s ps, TNS %.1f ps over %d endpoints" $worst $total $count]
}

# Report timing at the slow corner
# Scan inputs of the flops and the scan outputs carry no function while scan_en is low, so the
# functional figures leave them out.
estimate_parasitics -placement
set report [open $reports_dir/3_place.rpt a]
foreach clock {clk ring_clk} {
  foreach {label skip} {all {} functional {*/SI scan_out*}} {
    set line "Setup on $clock, $label endpoints: [clock_slack $clock $skip]"
    puts "place: $line"
    puts $report $line
  }
}
close $report
set timing $reports_dir/3_place_timing.rpt
report_worst_slack -max > $timing
report_tns >> $timing
foreach clock {clk ring_clk} {
  report_checks -path_delay max -path_group $clock -group_path_count 20 -endpoint_path_count 1 \
    -format end -digits 1 >> $timing
}
report_checks -path_delay max -group_path_count 10 -digits 1 >> $timing
report_checks -path_delay max -group_path_count 5 -digits 1 \
  -from [all_registers -clock clk -clock_pins] -to [get_pins -hierarchical */D] >> $timing
