# Clock periods and delay bounds of an SDC

# Take the SDC and the shift of core_period in ps, and run from the project's root
lassign $argv sdc shift
set period_file [file normalize constraints/core_clock.tcl]
set budget_helper /opt/signoff/sdc.tcl

# Name the SDC line that called a stub
proc sdc_line {} {
    set frame [info frame -2]
    if {[dict exists $frame line]} {
        return [dict get $frame line]
    }
    return ?
}

# Stub the commands whose values this check does not read
foreach command {
    all_clocks all_inputs all_outputs all_registers current_design get_cells get_clocks get_lib_cells get_nets
    get_pins get_ports create_generated_clock group_path set_case_analysis set_clock_gating_check
    set_clock_groups set_clock_latency set_clock_transition set_clock_uncertainty set_disable_timing
    set_dont_touch set_driving_cell set_false_path set_ideal_network set_input_delay set_input_transition
    set_load set_max_capacitance set_max_fanout set_max_transition set_min_delay set_multicycle_path
    set_output_delay set_propagated_clock set_timing_derate set_units
} {
    proc $command {args} [list return [list $command]]
}

# Budgets count from the clock edge alone, as before the clock tree
proc at_mean_arrival {clock} {
    return [list -clock $clock]
}

proc mean_clock_arrival {clock {corner ""}} {
    return 0.0
}

# Record each clock with its period
proc create_clock {args} {
    set name ""
    set period ""
    for {set index 0} {$index < [llength $args]} {incr index} {
        switch -- [lindex $args $index] {
            -name { set name [lindex $args [incr index]] }
            -period { set period [lindex $args [incr index]] }
            -waveform -
            -comment { incr index }
        }
    }
    puts [list clock [sdc_line] $name $period]
}

# Record each maximum delay, the one word that is a number
proc set_max_delay {args} {
    set values {}
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {[string is double -strict $word]} {
            lappend values $word
        } elseif {$word in {-from -to -through -rise_from -rise_to -fall_from -fall_to -rise_through
                            -fall_through -comment}} {
            incr index
        }
    }
    puts [list max_delay [sdc_line] {*}$values]
}

# Read the core clock file and move its period, skip the budget helper, read another of the
# project's SDCs in place, and refuse any other file
rename source tcl_source
proc source {args} {
    set file [lindex $args end]
    if {$file eq $::budget_helper} {
        puts [list skipped [sdc_line] $file]
        return
    }
    if {[file dirname [file normalize $file]] eq [file normalize constraints] && [file extension $file] eq ".sdc"} {
        puts [list included [sdc_line] $file]
        uplevel #0 [list tcl_source $file]
        return
    }
    if {[file normalize $file] ne $::period_file} {
        error "the SDC sources $file, which this check does not know"
    }
    uplevel #0 [list tcl_source $file]
    set ::core_period [expr {$::core_period + $::shift}]
    puts [list sourced [sdc_line] $file]
}

tcl_source $sdc
puts done
