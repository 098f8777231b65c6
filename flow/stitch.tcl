# Scan stitching after placement, with repair of the new links and legalization
source [file dirname [info script]]/common.tcl
load_stage 4_place
read_sdc $flow_sdc

source $project_root/flow/scan_stitch.tcl

# Long links and port buffers
estimate_parasitics -placement
repair_design

# Legalization
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing 4_2_stitch
save_stage 4_2_stitch
