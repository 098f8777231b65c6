# One corner's standard cell libraries, for the sessions that load a single corner
# (flow/handoff.tcl's timing models and flow/handoff_check.tcl). The stages load both corners
# through flow/common.tcl.
proc read_corner_libraries {corner} {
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
}
