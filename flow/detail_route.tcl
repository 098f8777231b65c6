# Detailed routing of the globally routed database, with its guides
# DROUTE_END_ITER (40 by default) is the router's last iteration, counted from 0, so 0 runs only
# the first. ROUTE_KEEP_VIOLATIONS=1 saves the database with the violations that remain, so that a
# trial run reaches fill, GDS and the sign-off command, which then counts them; without it the
# stage fails on any violation.
source [file dirname [info script]]/common.tcl
load_stage 6_1_global_route
set report_file $flow_build/reports/6_2_route.rpt
file mkdir [file dirname $report_file]
set report [open $report_file w]
set end_iteration [expr {[info exists ::env(DROUTE_END_ITER)] && $::env(DROUTE_END_ITER) ne "" ? $::env(DROUTE_END_ITER) : 40}]
set keep [expr {[info exists ::env(ROUTE_KEEP_VIOLATIONS)] && $::env(ROUTE_KEEP_VIOLATIONS) eq "1"}]

set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer
detailed_route -output_drc $flow_build/reports/6_2_route_drc.rpt -droute_end_iter $end_iteration -verbose 1
set violations [detailed_route_num_drvs]
check_antennas -report_file $flow_build/reports/6_2_antennas.rpt
puts $report "detailed route: $violations violations after at most $end_iteration iterations"
close $report
puts [read [open $report_file]]
if {$violations > 0 && !$keep} {
    save_stage 6_2_route_failed
    error "route: $violations violations remain after detailed routing"
}
save_stage 6_2_route
