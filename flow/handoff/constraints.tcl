# Hand-off constraints of one level

set level $::env(HANDOFF_LEVEL)
set flow_dir [file join [file dirname [info script]] .. [dict get {gmvc_bank bank gmvc top} $level]]
source $flow_dir/settings.tcl
source $flow_dir/backend.tcl

# Read the final layout at both corners
if {$level eq "gmvc_bank"} {
    set results $out_dir
    read_db $results/6_final.odb
    read_corners {slow fast}
} else {
    set results $results_dir
    read_db $results/6_final.odb
    read_corners
}
read_spef $results/6_final.spef

# Resolve the port budgets against the built tree
# The SDC counts each budget from the register nearest the mean clock arrival. The written file
# names that register's clock pin as the reference pin, so it needs no helper to be read. Case
# analysis stays as the mode sets it.
set ::clock_tree_built 1
read_sdc $sdc_file
set out_file $::env(HANDOFF_SDC)
write_sdc -digits 4 $out_file.new

# Drop the library from the driving cells
# The written lines name the slow library, which would tie the file to one corner.
set file [open $out_file.new]
set written [regsub -all -line {^(set_driving_cell) -library \S+} [read $file] {\1}]
close $file
file delete $out_file.new

# Check that the budgets kept their reference pins
set file [open $sdc_file]
set source_text [read $file]
close $file
set delays [regexp -all -line {^set_(input|output)_delay } $written]
set referenced [regexp -all -line {^set_(input|output)_delay .*-reference_pin } $written]
puts "constraints: $level [file tail $sdc_file], $delays port delays, $referenced with a reference pin"
if {[string match *at_mean_arrival* $source_text] && $referenced == 0} {
    error "constraints: no port delay of $out_file has a reference pin"
}
set file [open $out_file w]
puts -nonewline $file $written
close $file
puts "constraints: wrote $out_file"
