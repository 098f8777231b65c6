# Libraries, corners and parasitics shared by the stages

set project_root [file normalize [file dirname [info script]]/..]
set flow_build $::env(FLOW_BUILD)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set flow_sdc $project_root/constraints/flow.sdc
set macro_master fakeregfile_128x64

source $project_root/flow/targets.tcl

# Physical views
proc read_physical_views {} {
    read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $::platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $::platform_dir/lef/$::macro_master.lef
}

# Timing views
# Standard cells come first, so that the SDC's units are theirs (ps and fF). The macro has a
# typical view only, which serves both corners under its 10% derate. OpenSTA warns (STA-1140) when
# the second corner reads that same file, which is expected here.
# The kit's fast RVT SIMPLE library is a later release with more XOR and half-adder arcs than the
# slow one, which OpenSTA reports once for each arc (STA-1111).
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
define_corners slow fast
foreach corner {slow fast} tag {SS FF} {
    foreach vt {LVT RVT SLVT} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    read_liberty -corner $corner $flow_build/views/$macro_master.lib
    suppress_message STA 1140
}
unsuppress_message STA 1140

# Repair cells and parasitic estimates, once the design is linked
# The flow adds no cells that synthesis may not use: tiny drives, scan flops and clock gates come only
# from our own scripts, and DFFHQx4 has no scan twin. M8 and M9 carry only supply straps. The platform
# gives them no resistance, which stops the grid analysis, so they get the extraction rules' values.
proc set_design_settings {} {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
    source $::platform_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-01
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-01
}

# Hold repair with the kit's delay cells
# The flow bars every *xp* cell, and with it the kit's HB delay cells. Hold repair alone gets them:
# one delay cell covers the 25 to 30 ps that a return port input needs under its 0 ps hold budget,
# where BUFx2 took two or three cells a bit, crowded along the notch's edge. They are barred again
# afterwards, so that no other repair uses a delay cell as a buffer.
# The resizer first prunes its buffer list to a few cells of each drive and footprint, and with the
# pruning on it chose BUFx2_ASAP7_75t_R for hold and used no delay cell (3,791 BUFx2 at the clock
# tree stage of the third route). With the pruning off, a hold repair on that route's extracted
# database chose HB4xp67_ASAP7_75t_L, inserted only delay cells (128) and left hold at +5.0 ps. The
# pruning is off only for hold repair.
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
proc repair_hold {margin} {
    unset_dont_use $::hold_delay_cells
    set_opt_config -disable_buffer_pruning true
    repair_timing -hold -hold_margin $margin -verbose
    set_opt_config -disable_buffer_pruning false
    set_dont_use $::hold_delay_cells
}

# Stage databases
# Cells added by repair get their supply pins connected before the save. A database is written under
# a temporary name and renamed, so a failed stage leaves none.
proc load_stage {name} {
    read_db $::flow_build/$name.odb
    set_design_settings
}

proc save_stage {name} {
    global_connect
    write_db $::flow_build/$name.odb.partial
    file rename -force $::flow_build/$name.odb.partial $::flow_build/$name.odb
}

proc report_stage_timing {name} {
    set file $::flow_build/reports/$name.timing.rpt
    file mkdir [file dirname $file]
    report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $file
    report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 >> $file
    set worst [sta::worst_slack_cmd max]
    set total [sta::total_negative_slack_cmd max]
    puts [format "%s: setup WNS %.1f ps, TNS %.1f ps" $name [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
}

# Threshold voltage mix of the standard cells, taps aside
proc report_vt_mix {name} {
    set counts {L 0 R 0 SL 0}
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
            dict incr counts $vt
        }
        incr total
    }
    puts [format "%s: %d cells, LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $name $total \
        [expr {100.0 * [dict get $counts L] / $total}] [expr {100.0 * [dict get $counts R] / $total}] \
        [expr {100.0 * [dict get $counts SL] / $total}]]
    return [expr {double([dict get $counts SL]) / $total}]
}
