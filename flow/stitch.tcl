# Scan stitching after placement, with repair of the new links and legalization
source [file dirname [info script]]/common.tcl
load_stage 4_place
read_sdc $flow_sdc

source $project_root/flow/scan_stitch.tcl

# Port buffers
# Each data port gets a buffer of its own beside its pin (clock ports aside), so that the port's
# load and drive are one known cell, which sign-off's electrical check asks of every port that
# switches. Placement left 21 ports without one, wired straight to logic.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# Long links and the new buffers' nets
estimate_parasitics -placement
repair_design

# Legalization
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing 4_2_stitch
save_stage 4_2_stitch
