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
