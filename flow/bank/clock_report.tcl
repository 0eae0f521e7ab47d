# Bank partition clock report

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] .. common clock_report.tcl]
set_thread_count $threads
set report_dir $out_dir/reports
file mkdir $report_dir

# Read the routed partition with its parasitics at both corners
require_file $out_dir/6_final.odb
require_file $out_dir/6_final.spef
read_db $out_dir/6_final.odb
read_corners {slow fast}
read_spef $out_dir/6_final.spef
read_constraints

clock_report $design $report_dir/clock_report.txt {slow SS fast FF}
