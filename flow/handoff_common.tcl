# Procedures of the hand-off sessions (flow/handoff.tcl and flow/handoff_check.tcl)

# One corner's standard cell libraries. These sessions load a single corner; the stages load both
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

# A sign-off mode's constraints, as a timing model needs them, read at the global level as the SDC
# files expect
# In scan_shift, scan_en is left free. The mode holds it at 1, and OpenSTA then passes no clock edge
# through a clock gate (ICGx1, whose SE it reaches), so every register behind a gate goes untimed:
# on rel5's layout, the 519 tex_data and tex_slot outputs, 9 of the 16 scan_in ports and 7 of the
# 16 scan_out ports had no constrained path, and a model written so has no arcs there. With scan_en
# free, the shift paths are timed, and so are the functional ones, at the shift clock: a superset
# of the mode's paths. scan_en's own paths are false there, since the mode holds it at 1 throughout
# (left in, a model's setup arc at scan_en showed 133 ps of slack at the slow corner that the
# block's flat timing did not have).
proc read_mode_constraints {mode} {
    if {$mode ne "scan_shift"} {
        uplevel #0 [list source $::project_root/constraints/$mode.sdc]
        return
    }
    set ::handoff_scan_en_dropped 0
    rename ::set_case_analysis ::sdc_set_case_analysis
    proc ::set_case_analysis {value objects} {
        set kept {}
        foreach object $objects {
            if {[get_full_name $object] eq "scan_en"} {
                incr ::handoff_scan_en_dropped
            } else {
                lappend kept $object
            }
        }
        if {[llength $kept]} { ::sdc_set_case_analysis $value $kept }
    }
    uplevel #0 [list source $::project_root/constraints/$mode.sdc]
    rename ::set_case_analysis {}
    rename ::sdc_set_case_analysis ::set_case_analysis
    if {!$::handoff_scan_en_dropped} {
        error "handoff: the scan_shift constraints no longer hold scan_en"
    }
    set_false_path -from [get_ports scan_en]
}
