# Hand-off views of the final database: netlist, abstract LEF, SPEF, SDC, and a Liberty timing model
# With HANDOFF_CORNER set, the session loads that corner's libraries alone and writes its Liberty
# model. With several corners loaded, the fast model takes the slow clock-to-output.
set project_root [file normalize [file dirname [info script]]/..]
set flow_build $::env(FLOW_BUILD)
set handoff $flow_build/handoff
file mkdir $handoff
set source_stage [expr {[info exists ::env(HANDOFF_STAGE)] ? $::env(HANDOFF_STAGE) : "6_final"}]

if {![info exists ::env(HANDOFF_CORNER)]} {
    source $project_root/flow/common.tcl
    load_stage $source_stage
    set ::clock_tree_built 1
    source $project_root/constraints/func.sdc
    set_propagated_clock [all_clocks]

    # Netlist and abstract
    write_verilog $handoff/bismite_tdr.v
    write_abstract_lef -bloat_occupied_layers $handoff/bismite_tdr.lef

    # Constraints as read in functional mode
    write_sdc -no_timestamp $handoff/bismite_tdr.sdc

    # Parasitics from the platform's extraction rules
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $handoff/bismite_tdr.spef
    exit
}

# One corner's timing model
set corner $::env(HANDOFF_CORNER)
set tag [dict get {slow SS fast FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
read_liberty $flow_build/views/fakeregfile_128x64.lib
read_db $flow_build/$source_stage.odb
set ::clock_tree_built 1
source $project_root/constraints/func.sdc
set_propagated_clock [all_clocks]
if {[file exists $handoff/bismite_tdr.spef]} {
    read_spef $handoff/bismite_tdr.spef
} else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
}
write_timing_model -library_name bismite_tdr_$corner $handoff/bismite_tdr_$corner.lib
