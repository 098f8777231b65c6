# Setup and hold of a saved stage in one of the sign-off modes, estimated from placement
source [file dirname [info script]]/common.tcl
set stage $::env(REPORT_STAGE)
set mode $::env(REPORT_MODE)
load_stage $stage
read_sdc $project_root/constraints/$mode.sdc
estimate_parasitics -placement

set file $flow_build/reports/$stage.$mode.timing.rpt
file mkdir [file dirname $file]
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $file
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 >> $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $stage $mode $worst $total $hold]
