# Placed timing of one level, or of both levels flat, at one corner

proc setting {name default} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return $default
}

set view [setting TRIAL_VIEW bank]
set corner [string toupper [setting TRIAL_CORNER SS]]
set build [file normalize [setting TRIAL_BUILD build]]
set out_dir $build/trial
file mkdir $out_dir
set prefix $out_dir/${view}_$corner
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set bank_views $build/gmvc_bank/place_views
set bank_lib $bank_views/gmvc_bank_[string tolower $corner].lib
puts "trial: $view at $corner from $build"

# Read the corner's Liberty
set libs {}
foreach vt {RVT LVT SLVT} {
  lappend libs \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
lappend libs $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_128x64.lib
foreach lib $libs { read_liberty $lib }

# Read the placed design
# The SRAMs have a typical view only, which every corner reads, as in the flow.
if {$view eq "bank"} {
  read_db $build/gmvc_bank/3_place.odb
  set sdc constraints/gmvc_bank.func.sdc
} elseif {$view eq "top"} {
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {R L SL} { read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef }
  read_lef $lef_dir/fakeram_256x64.lef
  read_lef $lef_dir/fakeram7_128x64.lef
  read_lef $bank_views/gmvc_bank.lef
  set sdc constraints/gmvc.func.sdc
}
if {$view eq "flat"} { set sdc constraints/gmvc.func.sdc }
if {$view eq "top"} {
  read_liberty $bank_lib
  read_def $build/gmvc/3_place.def
}
if {$view eq "flat"} {
  read_verilog $build/gmvc_bank/3_place.v
  read_verilog $build/gmvc/3_place.v
  link_design -hier gmvc
}

# Estimate or read the parasitics
if {$view ne "flat"} {
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}
if {$view eq "flat"} {
  read_spef $build/gmvc/trial/gmvc_place.spef
  foreach instance {u_bank0 u_bank1 u_bank2 u_bank3} {
    read_spef -path $instance $bank_views/gmvc_bank_ss.spef
  }
} else {
  if {$view eq "bank"} {
    set_routing_layers -signal M2-M6
  } else {
    set_routing_layers -signal M2-M7 -clock M4-M7
  }
}

# Read the functional constraints with ideal clocks
read_sdc $sdc
if {$view eq "top" && $corner eq "SS"} {
  file mkdir $build/gmvc/trial
  estimate_parasitics -placement -spef_file $build/gmvc/trial/gmvc_place.spef
} elseif {$view ne "flat"} {
  estimate_parasitics -placement
}

# Sort the registers by level
set top_name [expr {$view eq "bank" ? "gmvc_bank" : "gmvc"}]
set instances [expr {$view eq "flat" ? {u_bank0 u_bank1 u_bank2 u_bank3} : {}}]
proc level_of {name} {
  foreach instance $::instances {
    if {[string match $instance/* $name]} { return $instance }
  }
  return $::top_name
}

# Summarize setup and hold over every endpoint
set lines {}
foreach {check side} {setup max hold min} {
  set slacks {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 -slack_max 100] {
    lappend slacks [list [get_property $path slack] [get_full_name [get_property $path endpoint]] \
      [get_name [get_property $path endpoint_clock]]]
  }
  set ends [open ${prefix}_${check}_ends.txt w]
  foreach entry [lsort -real -index 0 $slacks] { puts $ends [join $entry " "] }
  close $ends
  lappend lines [format "%s wns %.1f tns %.1f" $check [worst_slack -$side] [total_negative_slack -$side]]
  foreach bound {0 -25 -50 -76 25 50 76} {
    set count 0
    foreach entry $slacks { if {[lindex $entry 0] < $bound} { incr count } }
    lappend lines "$check below $bound $count"
  }
}

# Count the cells and the SLVT share
if {$view ne "flat"} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
  }
  lappend lines [format "cells %d slvt %d share %.2f" $cells $slvt [expr {100.0 * $slvt / $cells}]]
}

# Write the worst paths in full
set check_side [expr {$corner eq "SS" ? "max" : "min"}]
report_checks -path_delay $check_side -group_path_count 300 -endpoint_path_count 1 -fields {input_pins fanout} \
  -format full -digits 1 > ${prefix}_paths.rpt

# Time the boundary paths of each placement, top register to bank register and back
if {$view eq "flat"} {
  set registers [dict create]
  foreach cell [all_registers -cells -edge_triggered] {
    dict lappend registers [level_of [get_full_name $cell]] $cell
  }
  foreach instance $instances {
    foreach {direction from to} [list in gmvc $instance out $instance gmvc] {
      report_checks -from [dict get $registers $from] -to [dict get $registers $to] -path_delay $check_side \
        -group_path_count 20 -endpoint_path_count 1 -fields {input_pins fanout} -format full -digits 1 \
        > ${prefix}_${instance}_$direction.rpt
      set paths [find_timing_paths -from [dict get $registers $from] -to [dict get $registers $to] \
        -path_delay $check_side -group_path_count 1 -endpoint_path_count 1]
      foreach path $paths {
        lappend lines [format "boundary %s %s slack %.1f from %s to %s" $instance $direction \
          [get_property $path slack] [get_full_name [get_property $path startpoint]] \
          [get_full_name [get_property $path endpoint]]]
      }
    }
  }
}

# Measure the legs at the partition pins
# An input leg is the latest arrival at the leaf pins behind the partition pin. An output leg is
# the period less the uncertainty and the required time at the pin's leaf driver, which is what
# the partition's output budget stands for. The bank view gives the same figures under its budgets.
if {$corner eq "SS" && $view ne "top"} {
  set legs [open ${prefix}_legs.txt w]
  set pin_sets [expr {$view eq "flat" ? $instances : {""}}]
  foreach instance $pin_sets {
    set pins [expr {$instance eq "" ? [get_ports *] : [get_pins $instance/*]}]
    foreach pin $pins {
      set port [get_property $pin name]
      if {[regexp {^(clk|ring_|scan_)} $port]} continue
      set direction [get_property $pin direction]
      set net [expr {$instance eq "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $instance/$port]}]
      if {$net eq ""} continue
      set worst ""
      foreach leaf [get_pins -quiet -of_objects $net] {
        if {[get_property $leaf is_hierarchical]} continue
        set leaf_direction [get_property $leaf direction]
        if {$direction eq "input" && $leaf_direction eq "input"} {
          foreach edge {rise fall} {
            set time [get_property $leaf arrival_max_$edge]
            if {[string is double -strict $time] && abs($time) < 1e29 && ($worst eq "" || $time > $worst)} { set worst $time }
          }
        }
        if {$direction eq "output" && $leaf_direction eq "output"} {
          foreach edge {rise fall} {
            set time [get_property $leaf arrival_max_$edge]
            set slack [get_property $leaf slack_max_$edge]
            if {![string is double -strict $time] || ![string is double -strict $slack] || abs($slack) > 1e29} continue
            set required [expr {$time + $slack}]
            if {$worst eq "" || $required < $worst} { set worst $required }
          }
        }
      }
      if {$worst eq ""} continue
      puts $legs [format "%s %s %s %.1f" [expr {$instance eq "" ? "bank" : $instance}] $direction $port $worst]
    }
  }
  close $legs
}

set summary [open ${prefix}_summary.txt w]
foreach line $lines {
  puts $summary "$view $corner $line"
  puts "trial: $view $corner $line"
}
close $summary
