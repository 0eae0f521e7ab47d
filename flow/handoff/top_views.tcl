# Top-level hand-off views

source [file join [file dirname [info script]] .. top settings.tcl]
source [file join [file dirname [info script]] .. top backend.tcl]
set design gmvc
set views_dir $results_dir/views
file mkdir $views_dir
set view $::env(TOP_VIEW)

read_db $results_dir/6_final.odb
set block [ord::get_db_block]

if {$view eq "abstract"} {
    # Give each supply one pin that holds all its M9 straps
    # The bumps feed the grid from above, so the routed top has no supply pins. They are made in
    # this session alone, where the abstract needs them, and the database is not written back.
    set straps [dict create]
    foreach {net use} {VDD POWER VSS GROUND} {
        set net_object [$block findNet $net]
        if {[$block findBTerm $net] ne "NULL"} {
            error "views: $net already has a pin"
        }
        set term [odb::dbBTerm_create $net_object $net]
        $term setSigType $use
        $term setIoType INOUT
        set pin [odb::dbBPin_create $term]
        $pin setPlacementStatus FIRM
        dict set straps $net 0
        foreach swire [$net_object getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                    odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                    dict incr straps $net
                }
            }
        }
    }

    # Write the abstract with every layer in use blocked
    # It keeps a temporary name until the check below passes, so that make never takes a failed
    # abstract for a finished one.
    set lef_file $views_dir/$design.lef
    write_abstract_lef -bloat_occupied_layers $lef_file.new

    # Check that each supply is one pin with all its M9 straps
    set file [open $lef_file.new]
    set text [read $file]
    close $file
    dict for {net count} $straps {
        if {![regexp "\n  PIN $net\n(.*?)\n  END $net\n" $text -> pin]} {
            error "views: the abstract has no pin $net"
        }
        set ports [regexp -all {\n    PORT\n} $pin]
        set shapes [regexp -all {\n\s+RECT } $pin]
        puts "views: $net has $ports port with $shapes shapes for $count M9 straps"
        if {$ports != 1 || $shapes != $count || $count == 0} {
            error "views: $net is not one pin with all its straps"
        }
    }
    file rename -force $lef_file.new $lef_file
    puts "views: wrote $lef_file"
} else {
    # Read this corner alone
    # With several corners in one session, every model takes the slow clock-to-output.
    set corner [dict get {ss slow tt typical ff fast} $view]
    dict set corner_libs typical [concat \
        [lmap lib $slow_libs { string map {_SS_ _TT_} $lib }] \
        $sram_libs \
        [lmap lib $bank_libs { string map {_ss.lib _tt.lib} $lib }]]
    define_corners $corner
    foreach lib [dict get $corner_libs $corner] {
        read_liberty -corner $corner $lib
    }
    read_spef $results_dir/6_final.spef

    # Read the constraints without their driving cells
    # The model would count the clock port's driver into every arc.
    set file [open $sdc_file]
    set lines [lsearch -all -inline -not -regexp [split [read $file] \n] {^\s*set_driving_cell\s}]
    close $file
    set sdc_file $views_dir/${design}_$view.sdc
    set file [open $sdc_file w]
    puts $file [join $lines \n]
    close $file
    read_constraints

    # Write the timing model
    set lib_file $views_dir/${design}_$view.lib
    write_timing_model -library_name ${design}_$view -cell_name $design $lib_file
    puts "views: wrote $lib_file"
}
