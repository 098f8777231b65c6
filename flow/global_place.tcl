# Global placement, buffering and legalization
source [file dirname [info script]]/common.tcl
load_stage 3_pdn
read_sdc $flow_sdc

# Global placement
# CI places without the timing and routability passes. They take most of this stage's time and change
# none of what CI checks there (names, constraints, macros, supplies, taps).
if {[info exists ::env(FLOW_QUICK_PLACE)] && $::env(FLOW_QUICK_PLACE) eq "1"} {
    global_placement -density 0.62
} else {
    global_placement -timing_driven -routability_driven -density 0.62
}

# Scan chains, stitched by location once the flops have their places
if {[info exists ::env(SCAN_STITCH_TCL)] && $::env(SCAN_STITCH_TCL) ne ""} {
    source $::env(SCAN_STITCH_TCL)
}

# Slew, capacitance and fanout repair
estimate_parasitics -placement
repair_design

# Legalization
detailed_placement
check_placement -verbose

report_stage_timing 4_1_global_place
report_vt_mix 4_1_global_place
save_stage 4_1_global_place
