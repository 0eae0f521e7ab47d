# Power of a placed level on the bench workload's register activity

set view $::env(TRIAL_VIEW)
set build [file normalize build]
set activity_file $::env(TRIAL_ACTIVITY)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
file mkdir $build/trial

# Read the typical corner, as the power check does
foreach vt {RVT LVT SLVT} {
  foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}_TT_nldm_*] { read_liberty $lib }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_128x64.lib
if {$view eq "bank"} {
  read_db $build/gmvc_bank/3_place.odb
  read_sdc constraints/gmvc_bank.func.sdc
  set layers M2-M6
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
}
source $platform_dir/setRC.tcl
set_routing_layers -signal $layers
estimate_parasitics -placement

# Read the workload's activity, taken at 1 ns, as transitions per cycle of clk
# Only registers, clock gates, SRAMs and ports are annotated. Combinational cells are renamed
# between netlists, so their activity is propagated from the registers.
set period [get_property [get_clocks clk] period]
set scale 1e-9
set lines [exec grep {^set "::so::activity(} $activity_file]
namespace eval ::so {}
foreach line [split $lines "\n"] { eval $line }
set annotated 0
set pins 0
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {![regexp {^(SDF|DFF|ICG|fakeram)} $master]} continue
  foreach pin [get_pins -of_objects $inst] {
    incr pins
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists ::so::activity($name)]} {
      lassign $::so::activity($name) density duty
      set_power_activity -pins $pin -activity [expr {$density * $scale}] -duty $duty -clock clk
      incr annotated
    }
  }
}
foreach port [get_ports *] {
  set name [string map {\\ {} / .} [get_full_name $port]]
  if {[info exists ::so::activity($name)]} {
    lassign $::so::activity($name) density duty
    set_power_activity -input_ports $port -activity [expr {$density * $scale}] -duty $duty -clock clk
  }
}
puts [format "power: %s at %.1f ps, %d of %d register, gate and SRAM pins annotated" $view $period $annotated $pins]
report_power -digits 5 > $build/trial/${view}_power.rpt
puts [exec cat $build/trial/${view}_power.rpt]
