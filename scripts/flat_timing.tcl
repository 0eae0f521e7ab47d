# Flat timing across both levels

# Return a setting from the environment, or its default
proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "flat_timing: FAIL, $message"
  exit 1
}

# Return the clocks setting, propagated or ideal
proc clock_setting {} {
  set clocks [setting FLAT_CLOCKS propagated]
  if {$clocks ni {propagated ideal}} {
    fail "FLAT_CLOCKS is $clocks, neither propagated nor ideal"
  }
  return $clocks
}

# Return the bank instance that holds a register, or the top
proc level_of {name instances top} {
  foreach instance $instances {
    if {[string match $instance/* $name]} {
      return $instance
    }
  }
  return $top
}

# Return the kit's Liberty files of a corner, cells and SRAMs
proc corner_libs {corner} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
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
  return $libs
}

# Read the kit's LEF, cells and SRAMs
proc read_kit_lefs {} {
  set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $lef_dir/fakeram_256x64.lef
  read_lef $lef_dir/fakeram7_128x64.lef
}

# Read each path of a report: its group, slack, clock latency at both registers and end points
# The latency is the arrival at the register's first pin on the path less the time of its clock edge.
# An ideal clock's latency is its network delay, because the report puts the capturing register's
# pin after the clock uncertainty.
proc read_paths {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set paths {}
  foreach block [lrange [split [string map [list "\nStartpoint: " "\x01"] "\n$text"] "\x01"] 1 end] {
    set lines [split "Startpoint: $block" "\n"]
    set group ""
    set slack ""
    set edges {}
    set arrivals {}
    set start ""
    set end ""
    regexp {^Startpoint: (\S+)} [lindex $lines 0] -> start
    foreach line $lines {
      if {[regexp {^Endpoint: (\S+)} $line -> end] || [regexp {^Path Group: (\S+)} $line -> group]} continue
      if {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> time]} {
        lappend edges $time
        set register [expr {[llength $edges] == 1 ? $start : $end}]
        continue
      }
      if {[llength $edges] == [llength $arrivals] + 1
          && [regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[v^]\s+(\S+)/} $line -> time instance] && $instance eq $register} {
        lappend arrivals $time
        continue
      }
      if {[llength $edges] == [llength $arrivals] + 1
          && [regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+clock network delay \(ideal\)} $line -> time]} {
        lappend arrivals $time
        continue
      }
      regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack
    }
    if {$slack eq "" || $group eq "" || $end eq "" || [llength $edges] != 2 || [llength $arrivals] != 2} {
      fail "cannot read the path from $start in $file"
    }
    set launch [expr {[lindex $arrivals 0] - [lindex $edges 0]}]
    set capture [expr {[lindex $arrivals 1] - [lindex $edges 1]}]
    lappend paths [list $group $slack [expr {$capture - $launch}] $launch $capture $start $end]
  }
  if {![llength $paths] && ![string match "*No paths found*" $text]} {
    fail "cannot read $file"
  }
  return $paths
}

# Return the registers on the port paths of a bank instance, found by walking its netlist
# from each port through the logic up to the first registers. Clock and scan ports are left out,
# because scan_en reaches every register of the partition. The walk stays inside the instance and
# stops at the SRAMs.
proc port_registers {instance registers} {
  set found [dict create]
  set forward {}
  set backward {}
  foreach pin [get_pins $instance/*] {
    set port [get_property $pin name]
    if {$port in {clk ring_clk} || [string match scan_* $port]} continue
    if {[get_property $pin direction] eq "input"} {
      lappend forward [get_nets $instance/$port]
    } else {
      lappend backward [get_nets $instance/$port]
    }
  }
  foreach {nets direction next} [list $forward input output $backward output input] {
    set seen [dict create]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne $direction} continue
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        if {[dict exists $registers $name]} {
          dict set found $name 1
          continue
        }
        if {[get_property [get_lib_cells -of_objects $cell] is_memory]} continue
        foreach other [get_pins -of_objects $cell -filter "direction == $next"] {
          set other_net [get_nets -of_objects $other]
          if {$other_net ne ""} {
            lappend nets $other_net
          }
        }
      }
    }
  }
  return [lsort [dict keys $found]]
}

# Read the result lines of one session's summary
proc read_summary {file} {
  if {![file readable $file]} {
    fail "missing $file"
  }
  set channel [open $file]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  return $lines
}

# Write rows as a simple table
proc write_rst {file title header rows} {
  set widths {}
  for {set column 0} {$column < [llength $header]} {incr column} {
    set width [string length [lindex $header $column]]
    foreach row $rows {
      set width [expr {max($width, [string length [lindex $row $column]])}]
    }
    lappend widths $width
  }
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  set table [open $file w]
  puts $table $title
  puts $table ""
  puts $table $rule
  foreach row [concat [list $header] [list {}] $rows] {
    if {![llength $row]} {
      puts $table $rule
      continue
    }
    set cells {}
    foreach cell $row width $widths {
      lappend cells [format "%-*s" $width $cell]
    }
    puts $table [string trimright [join $cells "  "]]
  }
  puts $table $rule
  close $table
  puts "flat_timing: wrote $file"
}

# Write the tables of boundary paths and scan flop counts from the sessions' summaries
# Setup counts at SS and hold at FF. Every placement must have both directions in every mode, and
# a negative slack fails.
proc write_table {} {
  set out_dir [setting FLAT_OUT build/scripts/flat_timing]
  set instances [setting FLAT_INSTANCES "u_bank0 u_bank1 u_bank2 u_bank3"]
  set clock_mode [clock_setting]
  set labels {in "top to bank" out "bank to top"}
  set rows {}
  set problems {}

  # Check that every session timed the clocks asked for
  foreach mode [setting FLAT_MODES "func shift"] {
    foreach corner {SS FF} {
      set ideal [expr {"$corner $mode $::ideal_summary" in [read_summary $out_dir/${corner}_${mode}_summary.txt]}]
      if {$ideal != ($clock_mode eq "ideal")} {
        lappend problems "$corner $mode was not timed with $clock_mode clocks"
      }
    }
  }
  foreach mode [setting FLAT_MODES "func shift"] {
    set worst [dict create]
    foreach {check corner} {setup SS hold FF} {
      foreach line [read_summary $out_dir/${corner}_${mode}_summary.txt] {
        if {[regexp {^\S+ \S+ boundary (\S+) (in|out) (setup|hold) (\S+) slack (-?[0-9.]+) .* from (\S+) to (\S+)$} \
              $line -> instance direction line_check group slack start end] && $line_check eq $check} {
          set key "$instance $direction $check"
          if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 1]} {
            dict set worst $key [list $group $slack $start $end]
          }
        }
      }
    }
    foreach instance $instances {
      foreach direction {in out} {
        foreach {check corner} {setup SS hold FF} {
          set key "$instance $direction $check"
          set path [dict get $labels $direction]
          if {![dict exists $worst $key]} {
            lappend problems "no $check path $instance $path in $corner $mode"
            lappend rows [list $mode $instance $path "$check $corner" "no path" "" "" ""]
            continue
          }
          lassign [dict get $worst $key] group slack start end
          if {$slack < 0} {
            lappend problems "$check slack $slack ps on $instance $path in $corner $mode"
          }
          lappend rows [list $mode $instance $path "$check $corner" [format %+.1f $slack] $group $start $end]
          puts [format "flat_timing: %s %s %s %s %s %+.1f ps" $mode $instance $path $check $corner $slack]
        }
      }
    }
  }

  set title "Worst boundary paths of each placement, setup at SS and hold at FF"
  if {$clock_mode eq "ideal"} {
    append title ", with ideal clocks and placement parasitics"
  }
  write_rst $out_dir/boundary_paths.rst $title \
    {Mode Instance Path Check "Slack (ps)" Clock Startpoint Endpoint} $rows

  # Tabulate the scan flops with a timed path to SI or D
  set rows {}
  foreach mode [setting FLAT_MODES "func shift"] {
    foreach corner {SS FF} {
      set found 0
      foreach line [read_summary $out_dir/${corner}_${mode}_summary.txt] {
        if {[regexp {^\S+ \S+ scan_flops (\S+) timed (\d+) of (\d+)$} $line -> level timed count]} {
          lappend rows [list $mode $corner $level $timed $count [expr {$count - $timed}]]
          puts "flat_timing: $mode $corner scan flops of $level timed $timed of $count"
          set found [expr {$found || $level eq "all"}]
        }
      }
      if {!$found} {
        lappend problems "no scan flop count in $corner $mode"
      }
    }
  }
  write_rst $out_dir/scan_flops.rst "Scan flops (SDF*) with a timed path to SI or D" \
    {Mode Corner Level Timed "Scan flops" Untimed} $rows

  # Tabulate the longest leg of each port family in each placement
  if {$clock_mode eq "ideal"} {
    set legs_file $out_dir/SS_func_legs.txt
    if {[catch {open $legs_file} file]} {
      fail "no legs: $file"
    }
    set longest [dict create]
    foreach line [split [read $file] \n] {
      if {$line eq ""} continue
      if {![regexp {^(\S+) (input|output) ([A-Za-z_]+)(\[\d+\])? (-?[0-9.]+)$} $line -> instance direction family - leg]} {
        close $file
        fail "cannot read the leg line '$line'"
      }
      set key [list $family $direction]
      if {![dict exists $longest $key $instance] || $leg > [dict get $longest $key $instance]} {
        dict set longest $key $instance $leg
      }
    }
    close $file
    set rows {}
    foreach key [lsort [dict keys $longest]] {
      set row $key
      foreach instance $instances {
        lappend row [expr {[dict exists $longest $key $instance] ? [format %.1f [dict get $longest $key $instance]] : "none"}]
      }
      lappend rows $row
    }
    write_rst $out_dir/legs.rst "Longest leg at the partition pins by port family, SS, ideal clocks (ps)" \
      [concat Ports Direction $instances] $rows
    puts "flat_timing: wrote $out_dir/legs.rst"
  }

  if {[llength $problems]} {
    fail [join $problems ", "]
  }
  puts "flat_timing: boundary paths and scan flop counts PASS"
}

# Summary line of a session with ideal clocks
set ideal_summary "clocks ideal parasitics estimated"

if {[setting FLAT_STEP time] eq "table"} {
  if {[catch write_table message]} {
    fail $message
  }
  exit 0
}

# Estimate the parasitics of one level from its placement, for the sessions with ideal clocks
# The placement is read from DEF, because a layout database opens only in the tool that wrote it.
# The routing layers are those of the level's placement.
if {[setting FLAT_STEP time] eq "estimate"} {
  if {[catch {
    set level [setting FLAT_LEVEL top]
    set top [setting FLAT_TOP gmvc]
    set block [setting FLAT_BLOCK gmvc_bank]
    set out_dir [setting FLAT_OUT build/scripts/flat_timing_placed]
    set lefs {}
    if {$level eq "top"} {
      set design $top
      set def [setting FLAT_TOP_DEF build/gmvc/3_place.def]
      lappend lefs [setting FLAT_BLOCK_LEF build/gmvc_bank/views/gmvc_bank.lef]
      set layers {-signal M2-M7 -clock M4-M7}
    } elseif {$level eq "block"} {
      set design $block
      set def [setting FLAT_BLOCK_DEF build/gmvc_bank/3_place.def]
      set layers {-signal M2-M6}
    } else {
      fail "FLAT_LEVEL is $level, neither top nor block"
    }
    set sdc constraints/$design.func.sdc
    set libs [corner_libs SS]
    set spef $out_dir/${design}_place.spef
    puts "flat_timing: estimating the parasitics of $design from $def"

    # Check the inputs
    foreach file [concat $libs $lefs [list $def $sdc]] {
      if {![file readable $file]} {
        fail "missing $file"
      }
    }
    file mkdir $out_dir
    file delete $spef

    # Read the placed level
    read_kit_lefs
    foreach lef $lefs {
      read_lef $lef
    }
    foreach lib $libs {
      read_liberty $lib
    }
    read_def $def

    # Read the functional constraints with ideal clocks
    set ::clock_tree_built 0
    read_sdc $sdc

    # Estimate and write the parasitics
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_routing_layers {*}$layers
    estimate_parasitics -placement -spef_file $spef

    # Count the nets written
    if {![file readable $spef]} {
      fail "no SPEF written for $design"
    }
    set channel [open $spef]
    set nets [regexp -all -line {^\*D_NET } [read $channel]]
    close $channel
    if {!$nets} {
      fail "$spef holds no net"
    }
    puts "flat_timing: wrote $spef, $nets nets"
  } message]} {
    fail $message
  }
  exit 0
}

if {[catch {
  set corner [string toupper [setting FLAT_CORNER SS]]
  set mode [setting FLAT_MODE func]
  set top [setting FLAT_TOP gmvc]
  set block [setting FLAT_BLOCK gmvc_bank]
  set clock_mode [clock_setting]
  set sdc [setting FLAT_SDC constraints/$top.$mode.sdc]
  if {$clock_mode eq "ideal"} {
    set top_netlist [setting FLAT_TOP_NETLIST build/gmvc/3_place.v]
    set block_netlist [setting FLAT_BLOCK_NETLIST build/gmvc_bank/3_place.v]
    set out_dir [setting FLAT_OUT build/scripts/flat_timing_placed]
    set top_spef $out_dir/${top}_place.spef
    set block_spef $out_dir/${block}_place.spef
  } else {
    set top_netlist [setting FLAT_TOP_NETLIST build/gmvc/6_final.v]
    set block_netlist [setting FLAT_BLOCK_NETLIST build/gmvc_bank/6_final.v]
    set out_dir [setting FLAT_OUT build/scripts/flat_timing]
    set top_spef [setting FLAT_TOP_SPEF build/gmvc/6_final.spef]
    set block_spef [setting FLAT_BLOCK_SPEF build/gmvc_bank/6_final.spef]
  }
  puts "flat_timing: $top with $block linked, corner $corner, mode $mode"
  # With ideal clocks, both corners read the same placement estimates, which the estimate step
  # writes into the output folder.
  if {$clock_mode eq "ideal"} {
    puts "flat_timing: clocks ideal, parasitics estimated from the placement"
  }

  # Pick the Liberty of the corner
  # SS is timed with the slow Liberty and the max RC parasitics, FF with the fast Liberty and min RC.
  # The SRAMs have a typical view only, which the SDC derates.
  if {$corner ni {SS FF}} {
    fail "corner $corner is neither SS nor FF"
  }
  set libs [corner_libs $corner]

  # Check the inputs
  # An empty FLAT_TOP_SPEF times the top's nets without parasitics, for a top that is not yet routed.
  set inputs [concat $libs [list $top_netlist $block_netlist $block_spef $sdc]]
  if {$top_spef ne ""} {
    lappend inputs $top_spef
  }
  foreach file $inputs {
    if {![file readable $file]} {
      fail "missing $file"
    }
  }
  file mkdir $out_dir
  set prefix $out_dir/${corner}_$mode
  file delete ${prefix}_summary.txt

  # Read the libraries and link both levels
  # A timer on the layout database links only cells that it has from LEF, so it gets the kit's LEF
  # too, and it keeps the bank instances only when it links with their hierarchy. OpenROAD's own
  # hierarchical link ran this script but gave all four banks the same clock latency, against sta
  # and the router's timer, which agree: time with one of those two.
  set link_options {}
  if {[info commands read_lef] ne ""} {
    set link_options -hier
    read_kit_lefs
  }
  puts "flat_timing: reading [llength $libs] Liberty files"
  foreach lib $libs {
    read_liberty $lib
  }
  puts "flat_timing: reading $block_netlist and $top_netlist"
  read_verilog $block_netlist
  read_verilog $top_netlist
  link_design {*}$link_options $top

  # Find the bank instances, whose modules a hierarchical link renames to BLOCK_INSTANCE after the first
  set instances {}
  foreach cell [get_cells -filter "is_hierarchical == 1"] {
    set name [get_full_name $cell]
    if {[get_property $cell ref_name] in [list $block ${block}_$name]} {
      lappend instances $name
    }
  }
  set instances [lsort $instances]
  if {![llength $instances]} {
    fail "$top holds no instance of $block"
  }
  set expected [lsort [setting FLAT_INSTANCES $instances]]
  if {$instances ne $expected} {
    fail "$top holds the instances $instances of $block, not $expected"
  }
  puts "flat_timing: [llength $instances] instances of $block: $instances"

  # Read the parasitics of each level
  if {$top_spef eq ""} {
    puts "flat_timing: no SPEF for $top, so its own nets carry no parasitics"
  } else {
    puts "flat_timing: reading $top_spef"
    read_spef $top_spef
  }
  foreach instance $instances {
    puts "flat_timing: reading $block_spef for $instance"
    read_spef -path $instance $block_spef
  }

  # Read the constraints of the mode, with the clock tree in place or with ideal clocks
  # The SDC's port delays follow the mean clock arrival once the tree is built, and refer to the
  # clock alone while it is ideal.
  set ::clock_tree_built [expr {$clock_mode eq "propagated"}]
  puts "flat_timing: reading $sdc"
  read_sdc $sdc
  if {$clock_mode eq "propagated"} {
    set_propagated_clock [all_clocks]
  }

  # Free scan_en in shift
  # Some timers pass no clock edge through a clock gate whose test enable a case analysis holds
  # at 1, which leaves most scan flops and every SRAM untimed, so shift times both values.
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    puts "flat_timing: scan_en left free"
  }

  # Report the worst paths
  puts "flat_timing: timing"
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > ${prefix}_setup.rpt
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > ${prefix}_hold.rpt
  set results [list \
    [format "setup_wns %.1f" [worst_slack -max]] \
    [format "setup_tns %.1f" [total_negative_slack -max]] \
    [format "hold_wns %.1f" [worst_slack -min]] \
    [format "hold_tns %.1f" [total_negative_slack -min]]]
  if {$clock_mode eq "ideal"} {
    set results [linsert $results 0 $::ideal_summary]
  }

  # Sort the registers by level
  set registers [dict create]
  foreach cell [all_registers -cells -edge_triggered] {
    dict lappend registers [level_of [get_full_name $cell] $instances $top] $cell
  }
  if {![dict exists $registers $top]} {
    fail "$top has no registers of its own"
  }

  # Count the scan flops with a timed path to SI or D, by level
  set scan_flops [dict create]
  foreach level [concat $top $instances] {
    dict set scan_flops $level {0 0}
  }
  foreach level [dict keys $registers] {
    foreach cell [dict get $registers $level] {
      if {![string match SDF* [get_property $cell ref_name]]} continue
      set timed 0
      foreach name {SI D} {
        set pin [get_pins -of_objects $cell -filter "lib_pin_name == $name"]
        if {[llength $pin] != 1} {
          fail "[get_full_name $cell] has no pin $name"
        }
        # An unconstrained pin reads INF, which Tcl also takes for a number
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack]} {
          fail "cannot read the slack '$slack' of [get_full_name $pin]"
        }
        if {abs($slack) < 1e29} {
          set timed 1
        }
      }
      lassign [dict get $scan_flops $level] count timed_count
      dict set scan_flops $level [list [incr count] [incr timed_count $timed]]
    }
  }
  set all_count 0
  set all_timed 0
  foreach level [dict keys $scan_flops] {
    lassign [dict get $scan_flops $level] count timed_count
    lappend results "scan_flops $level timed $timed_count of $count"
    incr all_count $count
    incr all_timed $timed_count
  }
  if {!$all_count} {
    fail "no scan flop (SDF*) found"
  }
  lappend results "scan_flops all timed $all_timed of $all_count"

  # Time the boundary paths, top register to bank register and back
  set missing {}
  foreach instance $instances {
    if {![dict exists $registers $instance]} {
      fail "$instance has no registers"
    }
    foreach {direction from to} [list in $top $instance out $instance $top] {
      foreach {check delay} {setup max hold min} {
        set file ${prefix}_${instance}_${direction}_$check.rpt
        report_checks -from [dict get $registers $from] -to [dict get $registers $to] -path_delay $delay \
          -format full_clock -digits 1 > $file
        set paths [read_paths $file]
        if {![llength $paths]} {
          lappend results "boundary $instance $direction $check none"
          lappend missing "$instance $direction $check"
        }
        foreach path $paths {
          lassign $path group slack skew launch capture start end
          lappend results [format "boundary %s %s %s %s slack %.1f skew %.1f launch %.1f capture %.1f from %s to %s" \
            $instance $direction $check $group $slack $skew $launch $capture $start $end]
        }
      }
    }
  }

  # Measure the legs at the partition pins, at SS with ideal clocks
  # An input leg is the latest arrival at the leaf pins behind a partition pin. An output leg is the
  # period less the setup uncertainty and the required time at the pin's leaf driver. Each is what
  # the partition's budget of that port stands for. Clock, ring and scan ports are left out.
  if {$clock_mode eq "ideal" && $corner eq "SS" && $mode eq "func"} {
    set period [get_property [get_clocks clk] period]
    set uncertainty [setting FLAT_SETUP_UNCERTAINTY 30]
    set legs [open ${prefix}_legs.txt w]
    set counted 0
    foreach instance $instances {
      foreach pin [get_pins $instance/*] {
        set port [get_property $pin lib_pin_name]
        if {[regexp {^(clk|ring_|scan_)} $port]} continue
        set direction [get_property $pin direction]
        set net [get_nets -quiet $instance/$port]
        if {$net eq ""} continue
        set worst ""
        foreach leaf [get_pins -quiet -of_objects $net] {
          if {[get_property $leaf is_hierarchical] || [get_property $leaf direction] ne $direction} continue
          foreach edge {rise fall} {
            set arrival [get_property $leaf arrival_max_$edge]
            if {![string is double -strict $arrival] || abs($arrival) > 1e29} continue
            if {$direction eq "input"} {
              set leg $arrival
            } else {
              set slack [get_property $leaf slack_max_$edge]
              if {![string is double -strict $slack] || abs($slack) > 1e29} continue
              set leg [expr {$period - $uncertainty - $arrival - $slack}]
            }
            if {$worst eq "" || $leg > $worst} {
              set worst $leg
            }
          }
        }
        if {$worst eq ""} continue
        puts $legs [format "%s %s %s %.1f" $instance $direction $port $worst]
        incr counted
      }
    }
    close $legs
    if {!$counted} {
      fail "no leg measured at the partition pins"
    }
    lappend results "legs $counted pins in ${prefix}_legs.txt"
  }

  # Measure the clock tree
  # Sessions with ideal clocks leave out both measurements. There is no tree yet, and a clock pin's
  # arrival still holds the port driver's delay into the unbuffered clock net (over 5 ns at SS).
  if {$clock_mode eq "propagated"} {
    # Measure the clock latency at the registers of each level
    # A register counts midway between its early and late arrival. SRAM clock pins are left out,
    # because the tree builder balances them apart from the registers.
    set macro_cells {fakeram*}
    set latencies [dict create]
    set clock_pins [dict create]
    foreach pin [all_registers -clock_pins -edge_triggered] {
      set cell [get_cells -of_objects $pin]
      set cell_name [get_property $cell ref_name]
      if {[string match $macro_cells $cell_name]} continue
      dict set clock_pins [get_full_name $cell] $pin
      set clocks [get_property $pin clocks]
      if {![llength $clocks]} continue
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {![string is double -strict $early] || ![string is double -strict $late]} continue
      set key "[get_full_name [lindex $clocks 0]] [level_of [get_full_name $cell] $instances $top]"
      dict lappend latencies $key [expr {($early + $late) / 2.0}]
    }
    foreach key [lsort [dict keys $latencies]] {
      set values [dict get $latencies $key]
      set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
      lappend results [format "latency %s min %.1f mean %.1f max %.1f registers %d" $key \
        [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] [llength $values]]
    }

    # Measure the clock arrival at the registers behind the partition ports of each placement
    # Each register counts midway between its early and late arrival, as above.
    set port_report [open ${prefix}_port_registers.rpt w]
    puts $port_report "# instance clock register early late (ps)"
    foreach instance $instances {
      set cells [port_registers $instance $clock_pins]
      set arrivals [dict create]
      foreach cell $cells {
        set pin [dict get $clock_pins $cell]
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} continue
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} continue
        set clock [get_full_name $clocks]
        dict lappend arrivals $clock [expr {($early + $late) / 2.0}]
        puts $port_report [format "%s %s %s %.1f %.1f" $instance $clock $cell $early $late]
      }
      if {![dict exists $arrivals clk]} {
        fail "$instance shows no port registers on clk"
      }
      foreach clock [lsort [dict keys $arrivals]] {
        set values [dict get $arrivals $clock]
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
        lappend results [format "ports %s %s registers %d min %.1f mean %.1f max %.1f skew %.1f" \
          $instance $clock [llength $values] $low $mean $high [expr {$high - $low}]]
      }
    }
    close $port_report
  }

  # Write and judge the results
  set summary [open ${prefix}_summary.txt w]
  foreach line $results {
    puts $summary "$corner $mode $line"
    puts "flat_timing: $corner $mode $line"
  }
  close $summary
  # A placement has had no hold repair yet, which the clock tree stage makes, so its hold is reported alone
  set failed {}
  foreach line $results {
    if {[regexp {^(setup|hold)_wns (-?[0-9.]+)} $line -> check slack] && $slack < 0} {
      if {$check eq "hold" && $clock_mode eq "ideal"} {
        puts "flat_timing: $corner $mode hold $slack ps before hold repair, not judged"
        continue
      }
      lappend failed "$check $slack ps"
    }
  }
  if {[llength $failed]} {
    fail "$corner $mode: worst [join $failed {, }] (paths in ${prefix}_setup.rpt and ${prefix}_hold.rpt)"
  }
  if {[llength $missing]} {
    fail "$corner $mode: no boundary path for [join $missing {, }]"
  }
  # Every scan flop is on a chain, so in shift each must have a timed path to SI or D
  if {$mode eq "shift" && $all_timed < $all_count} {
    fail "$corner $mode: [expr {$all_count - $all_timed}] of $all_count scan flops have no timed path to SI or D"
  }
  puts "flat_timing: $corner $mode PASS"
} message]} {
  fail $message
}
exit 0
