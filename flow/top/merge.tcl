# Top-level GDS merge with another partition layout

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stream.tcl]

# Copy the top's final files unchanged
set base_dir $::env(TOP_BASE)
foreach name {6_final.odb 6_final.def 6_final.v 6_final.spef} {
  file copy -force $base_dir/$name $results_dir/$name
}
puts "merge: copied the top's final files from $base_dir"

# Merge the cell, SRAM and partition layouts into the GDS, as the final stage does
# The partition's abstract is the base build's, and only its GDS is taken from BANK_GDS.
set bank_gds $::env(BANK_GDS)
stream_gds merge $bank_gds
puts "merge: wrote $results_dir/6_final.gds with $bank_gds"
