# Top-level GDS merge with another partition layout

source [file join [file dirname [info script]] settings.tcl]

# Copy the top's final files unchanged
set base_dir $::env(TOP_BASE)
foreach name {6_final.odb 6_final.def 6_final.v 6_final.spef} {
  file copy -force $base_dir/$name $results_dir/$name
}
puts "merge: copied the top's final files from $base_dir"

# Merge the cell, SRAM and partition layouts into the GDS, as the final stage does
# The partition's abstract is the base build's, and only its GDS is taken from BANK_GDS.
set cell_gds [lmap vt {R L SL} { string cat $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds }]
set bank_gds $::env(BANK_GDS)
set status [catch {
  exec klayout -zz -r [file join [file dirname [info script]] stream.py] \
    -rd tech=$platform_dir/KLayout/asap7.lyt \
    -rd lefs=[join [concat [list $tech_lef] $cell_lefs $sram_lefs [list $bank_lef]]] \
    -rd cells=[join $cell_gds] \
    -rd bank_gds=$bank_gds \
    -rd bank=$bank_master \
    -rd macros=[join [lsort -unique [lmap {column master orient count} $sram_columns { set master }]]] \
    -rd top=gmvc \
    -rd def_file=$results_dir/6_final.def \
    -rd gds_file=$results_dir/6_final.gds 2>@1
} output]
foreach line [split $output \n] {
  if {[string match stream:* $line]} {
    puts $line
  }
}
if {$status} {
  error "merge: the GDS merge failed"
}
puts "merge: wrote $results_dir/6_final.gds with $bank_gds"
