# Top-level clock report

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] .. common clock_report.tcl]
set_thread_count $thread_count

# Read the routed top with its parasitics and the partition's models at both corners
foreach path [concat [list $results_dir/6_final.odb $results_dir/6_final.spef] $bank_libs $bank_fast_libs] {
  require_file $path
}
if {![llength $bank_libs]} {
  error "clocks: no timing model of the partition"
}
read_db $results_dir/6_final.odb
read_corners
read_spef $results_dir/6_final.spef
read_constraints

clock_report gmvc $reports_dir/clock_report.txt {slow SS fast FF}
