# gatesyn synthesis, slow corner

# Read the key=value words
foreach word $argv {
    if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
        error "synth.tcl: expected key=value, got '$word'"
    }
    set option($key) $value
}
foreach key {top out sdc files} {
    if {![info exists option($key)]} { error "synth.tcl: $key= is missing" }
}
foreach {key default} {blackbox {} block_lib {} async_flops 0 threads 4} {
    if {![info exists option($key)]} { set option($key) $default }
}
set top $option(top)
set out $option(out)
file mkdir $out
set_thread_count $option(threads)
puts "synth: $top into $out with $option(threads) threads"

# Read the standard cells, RVT and LVT at SS
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set cell_libs {}
foreach vt {RVT LVT} {
    lappend cell_libs \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty {*}$cell_libs

# Read the SRAMs and any hardened block last, since the first library sets the units
set macro_libs [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_128x64.lib]
read_liberty {*}$macro_libs
foreach lib $option(block_lib) {
    puts "synth: hardened block timing from $lib"
    read_liberty $lib
}

# Record the libraries for the equivalence check
set record [open $out/synth_libs.txt w]
puts $record [join [concat $cell_libs $macro_libs $option(block_lib)] \n]
close $record

# Keep the platform's bars, and keep flops to the plain twins of the scan flops
# DFFHQx4 and DFFLQx4 have Q where their scan twins have QN, so the scan swap could not replace them.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}
# The reset synchronizers assert asynchronously, so only the top may use the one flop with a clear. It has no scan twin and stays off the chains.
if {!$option(async_flops)} {
    lappend dont_use DFFASRHQN*
}
set_dont_use $dont_use

# Free the one clock gate that synthesis may insert
unset_dont_use ICGx1_ASAP7_75t_R

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL
foreach module $option(blackbox) {
    puts "synth: $module is a hardened block"
    read_rtl -blackbox $module
}
read_rtl -top $top {*}$option(files)
link_design $top

# Keep instantiated clock gates, also those held open
set gates {}
foreach cell [get_cells -hierarchical *] {
    if {[string match ICG* [get_property $cell ref_name]]} {
        lappend gates $cell
    }
}
if {[llength $gates]} {
    set_dont_touch $gates
}
puts "synth: [llength $gates] clock gates kept"

# Read the constraints
read_sdc -read_dir /opt/signoff $option(sdc)

# Gate register sets of 16 bits or more that share a load enable
# Sets of 8 to 15 bits gated no more bits in the bank than sets of 16, and took 351 gates
# against 190. Registers behind a clock gate of the RTL get no second one.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 16 -not_behind_gates

# Synthesize with stages for the equivalence check
file delete -force $out/stages
synthesize -stages $out/stages

# Write the netlist and reports
write_netlist $out/$top.synth.v
report_results > $out/synth_results.rpt
report_estimate > $out/synth_estimate.rpt
report_checks -path_count 20 > $out/synth_paths.rpt
report_checks -path_count 200 -format end > $out/synth_ends.rpt
report_cell_usage > $out/synth_cells.rpt
report_self_check > $out/synth_self_check.rpt

# Count cells by kind
set counts [dict create logic 0 flops 0 clock_gates 0 buffers 0 ties 0 macros 0 blocks 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[string match fakeram* $master]} {
        dict incr counts macros
    } elseif {$master in $option(blackbox)} {
        dict incr counts blocks
    } elseif {[regexp {^(DFF|SDF)} $master]} {
        dict incr counts flops
    } elseif {[string match ICG* $master]} {
        dict incr counts clock_gates
    } elseif {[regexp {^(BUF|HB)} $master]} {
        dict incr counts buffers
    } elseif {[string match TIE* $master]} {
        dict incr counts ties
    } else {
        dict incr counts logic
    }
}
set summary [open $out/synth_counts.txt w]
dict for {kind count} $counts {
    puts $summary "$kind $count"
    puts "synth: $kind $count"
}
close $summary
puts "synth: worst setup slack [worst_slack -max] ps"
