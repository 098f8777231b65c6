# Scan stitching after placement, with repair of the new links and legalization
source [file dirname [info script]]/common.tcl
source $project_root/flow/port_buffers.tcl
load_stage 4_place
read_sdc $flow_sdc

source $project_root/flow/scan_stitch.tcl

# Port buffers
# Each data port gets a buffer of its own beside its pin (clock ports aside), so that the port's
# load and drive are one known cell, which sign-off's electrical check asks of every port that
# switches. Placement left 21 ports without one, wired straight to logic.
# Timing repair may remove a buffer that it finds useless, so these are marked dont_touch: they can't
# be removed or resized, while their nets stay free for repair.
set port_buffers_before [llength [[ord::get_db_block] getInsts]]
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
set port_buffers [mark_port_buffers]
puts "stitch: [expr {[llength [[ord::get_db_block] getInsts]] - $port_buffers_before}] port buffers added, $port_buffers BUFx2 cells on port nets kept"

# Long links and the new buffers' nets
estimate_parasitics -placement
repair_design

# Legalization
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing 4_2_stitch
connect_port_buffer_supplies
save_stage 4_2_stitch
