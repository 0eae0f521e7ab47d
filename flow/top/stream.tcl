# Top-level GDS stream-out

# Locate the stream script
# Its path is taken while this file is read, because [info script] within the procedure names
# the stage that calls it.
set stream_script [file join [file dirname [info script]] stream.py]

# Merge the cell, SRAM and partition layouts into the final GDS
# Of KLayout's output, only the stream script's own lines reach the log.
proc stream_gds {stage bank_gds} {
  set cell_gds [lmap vt {R L SL} { string cat $::platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds }]
  set macros [lsort -unique [lmap {column master orient count} $::sram_columns { set master }]]
  set status [catch {
    exec klayout -zz -r $::stream_script \
      -rd tech=$::platform_dir/KLayout/asap7.lyt \
      -rd lefs=[join [concat [list $::tech_lef] $::cell_lefs $::sram_lefs [list $::bank_lef]]] \
      -rd cells=[join $cell_gds] \
      -rd bank_gds=$bank_gds \
      -rd bank=$::bank_master \
      -rd macros=[join $macros] \
      -rd top=gmvc \
      -rd def_file=$::results_dir/6_final.def \
      -rd gds_file=$::results_dir/6_final.gds 2>@1
  } output]
  foreach line [split $output \n] {
    if {[string match stream:* $line]} {
      puts $line
    }
  }
  if {$status} {
    error "$stage: the GDS merge failed"
  }
}
