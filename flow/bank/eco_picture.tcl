# Picture of a metal-only change of the routed partition: the cells around it, with every net
# whose wiring the change laid again highlighted

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
read_def $out_dir/6_final.def

# ECO_PICTURE_NETS lists the nets and ECO_PICTURE_CELLS the cells whose pins changed;
# ECO_PICTURE_AREA gives the window in um as x0 y0 x1 y1
foreach name {ECO_PICTURE_NETS ECO_PICTURE_CELLS ECO_PICTURE_AREA ECO_PICTURE_FILE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "picture: ERROR, $name is not given"
        exit 1
    }
}
set block [ord::get_db_block]
foreach name $::env(ECO_PICTURE_NETS) {
    if {[$block findNet $name] eq "NULL"} {
        puts "picture: ERROR, no net $name in $out_dir/6_final.def"
        exit 1
    }
}
foreach name $::env(ECO_PICTURE_CELLS) {
    if {[$block findInst $name] eq "NULL"} {
        puts "picture: ERROR, no cell $name in $out_dir/6_final.def"
        exit 1
    }
}

proc draw {picture nets cells area} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    foreach layer {M1 M2 M3 M4 M5 V1 V2 V3 V4} {
        gui::set_display_controls "Layers/$layer" visible true
    }
    # Other nets stay hidden, so that the highlighted ones stand out over the cells
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    foreach name $nets {
        select -type Net -name $name -highlight 0
    }
    foreach name $cells {
        select -type Inst -name $name -highlight 1
    }
    save_image -area $area -width 1200 $picture
}
gui::show [list draw $::env(ECO_PICTURE_FILE) $::env(ECO_PICTURE_NETS) $::env(ECO_PICTURE_CELLS) \
    $::env(ECO_PICTURE_AREA)] false
puts "picture: wrote $::env(ECO_PICTURE_FILE) with [llength $::env(ECO_PICTURE_NETS)] nets and\
    [llength $::env(ECO_PICTURE_CELLS)] cells highlighted"
