# Fill, final database, netlist and DEF, extraction and the final timing at both corners
source [file dirname [info script]]/common.tcl
source $project_root/tools/stage_report.tcl
source $project_root/flow/port_buffers.tcl
load_stage 6_3_eco
set report_file $flow_build/reports/6_final.rpt
file mkdir [file dirname $report_file]
set report [open $report_file w]

# Fill
# Plain fillers close every row. The kit's decaps carry M1 shapes that can break spacing to wires
# already routed, so none go in after routing. The placer matches a filler's threshold voltage to
# its neighbours', so each flavour's fillers are offered.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

# Final views
# The DEF is written beside the GDS, since the layer tech file finds its LEFs relative to the DEF.
connect_port_buffer_supplies
save_stage 6_final
write_def $flow_build/6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog $flow_build/6_final.v -remove_cells $physical_only

# Extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_build/6_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $flow_build/6_final.spef
}
# The SDC comes after the parasitics, as in the sign-off, so that the port budgets' reference
# registers are chosen on the extracted clock trees (flow/eco.tcl, read_constraints).
source $project_root/flow/backend.sdc

puts $report [slack_table "Routed, extracted, flow constraints"]
puts $report [clock_table "Clock trees, routed and extracted"]
puts $report [design_table 6_final]
close $report
puts [read [open $report_file]]
report_stage_timing 6_final
