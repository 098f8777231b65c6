# Setup repair and final legalization
source [file dirname [info script]]/common.tcl
load_stage 4_1_global_place
read_sdc $flow_sdc

# Setup repair
estimate_parasitics -placement
repair_timing -setup

# Legalization
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage_timing 4_place
report_vt_mix 4_place
report_cell_usage -verbose -file $flow_build/reports/4_place.cells.rpt
save_stage 4_place
