# Hand-off read-back

proc setting {name {default ""}} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}
set corner [setting READBACK_CORNER]
set design [setting READBACK_TOP]
set netlists [setting READBACK_NETLISTS]
set hierarchical [setting READBACK_HIER 0]
set view_lefs [setting READBACK_LEFS]
set view_libs [setting READBACK_LIBS]
set spefs [setting READBACK_SPEFS]
set block_spefs [setting READBACK_BLOCK_SPEFS]
set sdcs [setting READBACK_SDCS]

# List the kit views of the corner
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set kit_lefs [concat \
    [lmap vt {R L SL} { string cat $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }] \
    [lmap name {fakeram_256x64 fakeram7_128x64} { string cat $platform_dir/lef/$name.lef }]]
set kit_libs {}
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF_%_nldm_220122.lib.gz SIMPLE_%_nldm_211120.lib.gz AO_%_nldm_211120.lib.gz
                   OA_%_nldm_211120.lib.gz SEQ_%_nldm_220123.lib} {
        lappend kit_libs $lib_dir/asap7sc7p5t_[string map [list % ${vt}_$corner] $group]
    }
}
lappend kit_libs $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_128x64.lib

# Mark where each view is read, so that warnings in the log can be traced to it
proc view_begin {kind file} {
    puts "readback: begin $kind $file"
}
proc view_end {kind file message} {
    puts "readback: end $kind $file, $message"
}

# Read the kit and the abstracts
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef $kit_lefs {
    read_lef $lef
}
set lef_pins [dict create]
foreach lef $view_lefs {
    view_begin lef $lef
    read_lef $lef
    set masters {}
    foreach master [[lindex [[ord::get_db] getLibs] end] getMasters] {
        if {![$master isBlock]} {
            error "readback: [$master getName] of $lef is not a block"
        }
        set pins {}
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} {
                lappend pins [$term getName]
            }
        }
        dict set lef_pins [$master getName] [lsort $pins]
        lappend masters [$master getName]
    }
    view_end lef $lef "blocks $masters"
}

# Read the Liberty of the corner and hold each model's pins to its abstract
foreach lib $kit_libs {
    read_liberty $lib
}
foreach lib $view_libs {
    view_begin liberty $lib
    set file [open $lib]
    set found [regexp {library\s*\(\s*"?([^")\s]+)} [read $file 4096] -> library]
    close $file
    if {!$found} {
        error "readback: $lib names no library"
    }
    read_liberty $lib
    set cells [lmap cell [get_lib_cells $library/*] { get_name $cell }]
    if {![llength $cells]} {
        error "readback: $lib has no cell"
    }
    foreach cell $cells {
        set pins [lsort [lmap pin [get_lib_pins $library/$cell/*] { get_name $pin }]]
        if {![dict exists $lef_pins $cell]} {
            error "readback: $cell of $lib has no abstract"
        }
        if {$pins ne [dict get $lef_pins $cell]} {
            error "readback: the pins of $cell differ between $lib and its abstract"
        }
    }
    view_end liberty $lib "cells $cells, [llength $pins] signal pins as in the abstract"
}

# Read the netlists and link the last, the top
# A hierarchical link keeps each partition as a module of its own netlist, and renames the
# module of every copy after the first to the module name and the instance name.
foreach netlist $netlists {
    view_begin netlist $netlist
    read_verilog $netlist
    if {$netlist ne [lindex $netlists end]} {
        view_end netlist $netlist "read"
        continue
    }
    link_design {*}[expr {$hierarchical ? "-hier" : ""}] $design
    set blocks [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict incr blocks [[$inst getMaster] getName]
        }
    }
    set modules [dict create]
    set hierarchy [expr {$hierarchical ? [get_cells -hier -filter "is_hierarchical == 1" *] : {}}]
    foreach cell $hierarchy {
        set name [get_full_name $cell]
        set module [get_property $cell ref_name]
        if {[string match *_$name $module]} {
            set module [string range $module 0 end-[string length _$name]]
        }
        dict lappend modules $module $name
    }
    set message "linked $design, [llength [get_cells -hier *]] instances, [llength [all_inputs]] inputs,\
        [llength [all_outputs]] outputs, blocks {$blocks}"
    if {$hierarchical} {
        append message ", modules {[join [lmap {module cells} $modules { string cat "$module [llength $cells]" }] {, }]}"
    }
    view_end netlist $netlist $message
}

# Read the parasitics, a partition's once for each of its instances
set reads [lmap spef $spefs { list $spef {} }]
foreach {module spef} $block_spefs {
    if {![dict exists $modules $module]} {
        error "readback: $design holds no instance of $module"
    }
    lappend reads [list $spef [dict get $modules $module]]
}
foreach read $reads {
    lassign $read spef instances
    view_begin spef $spef
    if {[llength $instances]} {
        foreach instance $instances {
            read_spef -path $instance $spef
        }
        set message "read for [join $instances {, }]"
    } else {
        read_spef $spef
        set message "read"
    }
    if {$read eq [lindex $reads end]} {
        with_output_to_variable text { report_parasitic_annotation }
        append message ". All read: [join [split [string trim $text] \n] { }]"
    }
    view_end spef $spef $message
}

# Read each mode's constraints on a fresh link
foreach sdc $sdcs {
    link_design {*}[expr {$hierarchical ? "-hier" : ""}] $design
    view_begin sdc $sdc
    read_sdc $sdc
    view_end sdc $sdc "[llength [all_clocks]] clocks, [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"
}
puts "readback: done"
