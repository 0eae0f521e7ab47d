# Bank partition back-end helpers

# Tool hooks
source $::env(PNR_HOOKS)

# Corner libraries
# The SRAMs have a typical view only, which is read at every corner.
set fast_libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }]
set typical_libs [lmap lib $slow_libs { string map {_SS_ _TT_} $lib }]
set corner_libs [dict create slow $slow_libs typical $typical_libs fast $fast_libs]

proc read_corners {corners} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [dict get $::corner_libs $corner] { read_liberty -corner $corner $lib }
        read_liberty -corner $corner $::macro_lib
    }
}

# Read the constraints behind the clock tree
# The port budgets then count from the mean arrival at the registers. The scan enable stays
# free, so that the shift paths into SI keep their hold repair.
proc read_constraints {} {
    set ::clock_tree_built 1
    read_sdc $::sdc_file
    unset_case_analysis [get_ports $::scan_enable_port]
}

# Worst slack, total negative slack and failing ends of one side at one corner
proc slack_figures {side corner} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack \
            -group_path_count 8 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_delay $side -scenes $corner \
            -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [get_property $path slack]}]
        incr failing
    }
    return [list $worst $total $failing]
}

# Count the standard cells and the SLVT share
proc cell_figures {} {
    set cells 0
    set slvt 0
    set area 0.0
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
        incr cells
        if {[string match {*_SL} $name]} { incr slvt }
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    return [list $cells $slvt $area]
}

# Print and keep the stage summary
proc stage_summary {stage file corners} {
    set lines {}
    foreach corner $corners {
        lassign [slack_figures max $corner] wns tns failing
        lappend lines [format "%s: setup %s WNS %.1f ps, TNS %.1f ps, %d failing ends" $stage $corner $wns $tns $failing]
    }
    foreach corner $corners {
        lassign [slack_figures min $corner] wns tns failing
        lappend lines [format "%s: hold %s WNS %.1f ps, TNS %.1f ps, %d failing ends" $stage $corner $wns $tns $failing]
    }
    lassign [cell_figures] cells slvt area
    lappend lines [format "%s: %d cells, %.1f um2, %d SLVT (%.1f%%)" $stage $cells $area $slvt [expr {100.0 * $slvt / $cells}]]
    set summary [open $::report_dir/${file}_summary.txt w]
    foreach line $lines {
        puts $line
        puts $summary $line
    }
    close $summary
}

# Merge the cell layouts into the final GDS
# The stream script's path is taken while this file is read, because [info script] within the
# procedure names the stage that calls it.
set stream_script [file join [file dirname [info script]] stream.py]

proc stream_gds {} {
    set tech [ord::get_db_tech]
    set m6_width [expr {[[$tech findLayer M6] getWidth] / double([$tech getDbUnitsPerMicron])}]
    set cell_gds [lmap vt {R L SL} { string cat $::platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds }]
    exec klayout -zz -r $::stream_script \
        -rd tech=$::platform_dir/KLayout/asap7.lyt \
        -rd lefs=[join [concat [list $::tech_lef] $::cell_lefs [list $::macro_lef]]] \
        -rd cells=[join $cell_gds] \
        -rd macros=$::macro_master \
        -rd top=$::design \
        -rd def_file=$::out_dir/6_final.def \
        -rd gds_file=$::out_dir/6_final.gds \
        -rd supplies=[list $::power_net $::ground_net] \
        -rd m6_tracks=$::m6_tracks \
        -rd m6_group=$::m6_group \
        -rd m6_width=$m6_width \
        >@ stdout 2>@ stderr
}
