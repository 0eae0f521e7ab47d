# Bank partition views from the placement

source flow/bank/settings.tcl
source flow/bank/backend.tcl
set_thread_count $threads
set views_dir $out_dir/place_views
file mkdir $views_dir
set view $::env(BANK_VIEW)

read_db $out_dir/3_place.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

if {$view eq "abstract"} {
    # Write the abstract with every routing layer blocked
    set raw_lef $views_dir/$design.blocked.lef
    write_abstract_lef -bloat_occupied_layers $raw_lef

    # Open the top's M6 tracks
    # The M6 obstruction becomes one strip for each pair of neighbouring partition tracks, as wide
    # as their wires, so that the top's track between them keeps its width and spacing.
    set half_width [expr {[[[ord::get_db_tech] findLayer M6] getWidth] / 2}]
    lassign [lmap track $m6_tracks { expr {round($track * $dbu)} }] lower_track upper_track
    set group [expr {round($m6_group * $dbu)}]
    set die_x [expr {[[$block getDieArea] xMax] / double($dbu)}]
    set die_y [[$block getDieArea] yMax]
    set strips {}
    for {set base [expr {-$group}]} {$base < $die_y} {incr base $group} {
        set low [expr {max(0, $base + $upper_track - $half_width)}]
        set high [expr {min($die_y, $base + $group + $lower_track + $half_width)}]
        if {$high > $low} {
            lappend strips [format "     RECT  0 %.3f %.3f %.3f ;" [expr {$low / double($dbu)}] $die_x [expr {$high / double($dbu)}]]
        }
    }
    set file [open $raw_lef]
    set text [read $file]
    close $file
    set obs [string first "  OBS" $text]
    if {![regexp -indices -start $obs {\n    LAYER M6 ;\n(     RECT [^\n]*\n)+} $text found]} {
        error "views: the abstract has no M6 obstruction"
    }
    lassign $found first last
    set text [string replace $text $first $last "\n    LAYER M6 ;\n[join $strips \n]\n"]
    set file [open $views_dir/$design.lef w]
    puts -nonewline $file $text
    close $file
    file delete $raw_lef
    puts "views: M6 obstruction in [llength $strips] strips, the top's tracks left open"

    # Check that each supply is one pin with all its M6 straps
    foreach net [list $power_net $ground_net] {
        set straps 0
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} { incr straps }
            }
        }
        regexp "\n  PIN $net\n(.*?)\n  END $net\n" $text -> pin
        set ports [regexp -all {\n    PORT\n} $pin]
        set shapes [regexp -all {\n\s+RECT } $pin]
        puts "views: $net has $ports port with $shapes shapes for $straps M6 straps"
        if {$ports != 1 || $shapes != $straps} { error "views: $net is not one pin with all its straps" }
    }
    puts "views: wrote $views_dir/$design.lef"
} else {
    # Read this corner alone
    # With several corners in one session, every model takes the slow clock-to-output.
    read_corners [list [dict get {ss slow tt typical ff fast} $view]]
    source $platform_dir/setRC.tcl
    set_routing_layers -signal $min_routing_layer-$max_routing_layer

    # Read the constraints without their driving cells
    # The model would count the clock port's driver into every arc.
    set file [open $sdc_file]
    set lines [lsearch -all -inline -not -regexp [split [read $file] \n] {^\s*set_driving_cell\s}]
    close $file
    set sdc_file $views_dir/${design}_$view.sdc
    set file [open $sdc_file w]
    puts $file [join $lines \n]
    close $file
    # Keep the clocks ideal, as the placement timed them, and leave the scan enable free
    read_sdc $sdc_file
    unset_case_analysis [get_ports $scan_enable_port]
    estimate_parasitics -placement -spef_file $views_dir/${design}_$view.spef

    # Write the timing model
    write_timing_model -library_name ${design}_$view -cell_name $design $views_dir/${design}_$view.lib
    puts "views: wrote $views_dir/${design}_$view.lib"
}
