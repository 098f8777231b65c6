# Routed timing of one sign-off mode at both corners, from the final database and its SPEF
source [file dirname [info script]]/common.tcl
source $project_root/tools/stage_report.tcl
set mode $::env(REPORT_MODE)
load_stage 6_final
set ::clock_tree_built 1
foreach corner {slow fast} {
    read_spef -corner $corner $flow_build/6_final.spef
}
read_sdc $project_root/constraints/$mode.sdc
set_propagated_clock [all_clocks]

set file $flow_build/reports/6_final.$mode.timing.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 1 > $file
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 >> $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
puts [slack_table "6_final $mode"]

# Reset inputs' hold paths
# func drops them, since there the resets reach only the synchronizers' first stages. In the scan
# modes the bypass makes each reset a synchronous input of every flop in its domain.
foreach port {rst_n axi_rst_n} {
    set ends [find_timing_paths -from [get_ports $port] -path_delay min -endpoint_path_count 1 \
                  -group_path_count 100000 -unique_paths_to_endpoint]
    if {[llength $ends] == 0} {
        puts [format "6_final %s: %s hold, no path timed" $mode $port]
        continue
    }
    set worst [get_property [lindex $ends 0] slack]
    foreach end $ends {
        set worst [expr {min($worst, [get_property $end slack])}]
    }
    puts [format "6_final %s: %s hold, %d endpoints timed, worst slack %.1f ps" $mode $port [llength $ends] $worst]
    report_checks -from [get_ports $port] -path_delay min -digits 1 >> $file
}
