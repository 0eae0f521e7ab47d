# Worst setup ends of a placed level, by placement estimate and by global route

set view $::env(TRIAL_VIEW)
set build [file normalize build]
set out_dir $build/trial
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# Read the slow corner and the placement
foreach vt {RVT LVT SLVT} {
  foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_*] { read_liberty $lib }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_128x64.lib
if {$view eq "bank"} {
  read_db $build/gmvc_bank/3_place.odb
  read_sdc constraints/gmvc_bank.func.sdc
  set layers M2-M6
  set clock_layers M2-M6
} else {
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {R L SL} { read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef }
  read_lef $lef_dir/fakeram_256x64.lef
  read_lef $lef_dir/fakeram7_128x64.lef
  read_lef $build/gmvc_bank/place_views/gmvc_bank.lef
  read_liberty $build/gmvc_bank/place_views/gmvc_bank_ss.lib
  read_def $build/gmvc/3_place.def
  read_sdc constraints/gmvc.func.sdc
  set layers M2-M7
  set clock_layers M4-M7
}
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set_routing_layers -signal $layers -clock $clock_layers

# Take the worst clk ends by placement estimate
estimate_parasitics -placement
set ends {}
foreach path [find_timing_paths -path_delay max -path_group clk -group_path_count 200 -endpoint_path_count 1] {
  lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
set placed_wns [worst_slack -max]

# Route globally and time the same ends again
global_route -congestion_iterations 100 -verbose
estimate_parasitics -global_routing
set table [open $out_dir/${view}_gr_check.txt w]
set worst_shift 0.0
set total_shift 0.0
foreach entry $ends {
  lassign $entry name placed
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports $name] }
  set routed [get_property $pin slack_max]
  set shift [expr {$routed - $placed}]
  set worst_shift [expr {min($worst_shift, $shift)}]
  set total_shift [expr {$total_shift + $shift}]
  puts $table [format "%s %.1f %.1f %+.1f" $name $placed $routed $shift]
}
close $table
report_checks -path_delay max -path_group clk -group_path_count 5 -endpoint_path_count 1 -fields {input_pins fanout} \
  -digits 1 > $out_dir/${view}_gr_paths.rpt
puts [format "gr_check: %s worst slack %.1f ps placed, %.1f ps on global routes; over the %d worst clk ends the slack moved by %+.1f ps at most, %+.1f ps on average" \
  $view $placed_wns [worst_slack -max] [llength $ends] $worst_shift [expr {$total_shift / [llength $ends]}]]
