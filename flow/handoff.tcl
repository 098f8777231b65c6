# Hand-off views of the final database: netlist, abstract LEF, SPEF, and the Liberty timing models
# With HANDOFF_CORNER set, the session loads that corner's libraries alone and writes its Liberty
# model. With several corners loaded, the fast model takes the slow clock-to-output.
# HANDOFF_MODE names the sign-off mode whose constraints a model session reads (func when unset):
# the functional models take the names without a mode, the others are named with it. The scan_shift
# models are written with scan_en free (read_mode_constraints in flow/handoff_common.tcl). The
# constraints of the hand-off are the sign-off run's own, which flow/flow.mk copies.
set project_root [file normalize [file dirname [info script]]/..]
set flow_build $::env(FLOW_BUILD)
set handoff $flow_build/handoff
file mkdir $handoff
set source_stage [expr {[info exists ::env(HANDOFF_STAGE)] ? $::env(HANDOFF_STAGE) : "6_final"}]
set mode [expr {[info exists ::env(HANDOFF_MODE)] ? $::env(HANDOFF_MODE) : "func"}]
if {$mode ni {func scan_shift scan_capture}} {
    error "handoff: HANDOFF_MODE is func, scan_shift or scan_capture, not $mode"
}
set name [expr {$mode eq "func" ? "bismite_tdr" : "bismite_tdr_$mode"}]

if {![info exists ::env(HANDOFF_CORNER)]} {
    source $project_root/flow/common.tcl
    load_stage $source_stage
    set ::clock_tree_built 1
    source $project_root/constraints/func.sdc
    set_propagated_clock [all_clocks]

    # Netlist and abstract
    write_verilog $handoff/bismite_tdr.v
    write_abstract_lef -bloat_occupied_layers $handoff/bismite_tdr.lef

    # L-shaped obstructions
    # The abstract obstructs the whole bounding box on every layer, notch included, and the notch is
    # the texture cache's. Each box becomes the L's two boxes, the west arm and the south strip. The
    # kit's technology LEF has no OVERLAP layer, so the obstructions alone carry the shape.
    set block [ord::get_db_block]
    lassign [[odb::dbStringProperty_find $block outline] getValue] width height notch_x notch_y
    set box [format "RECT  0 0 %g %g ;" $width $height]
    set arm [format "RECT  0 0 %g %g ;" $notch_x $height]
    set strip [format "RECT  %g 0 %g %g ;" $notch_x $width $notch_y]
    set file [open $handoff/bismite_tdr.lef]
    set lines [split [read $file] "\n"]
    close $file
    set shaped {}
    set count 0
    foreach line $lines {
        if {[string trim $line] eq $box} {
            regexp {^\s*} $line indent
            lappend shaped "$indent$arm" "$indent$strip"
            incr count
        } else {
            lappend shaped $line
        }
    }
    if {$count == 0} {
        error "handoff: no obstruction over the bounding box ($box) in the abstract"
    }
    set file [open $handoff/bismite_tdr.lef w]
    puts -nonewline $file [join $shaped "\n"]
    close $file
    set corners [format "%.3f %.3f %.3f %.3f" $width $height $notch_x $notch_y]
    puts "handoff: $count obstructions cut to the L (width, height, notch x and y: $corners um)"
    set file [open $handoff/bismite_tdr.outline.txt w]
    puts $file $corners
    close $file

    # Parasitics from the platform's extraction rules
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $handoff/bismite_tdr.spef
    exit
}

# One corner's timing model
set corner $::env(HANDOFF_CORNER)
source $project_root/flow/handoff_common.tcl
read_corner_libraries $corner
read_liberty $flow_build/views/fakeregfile_128x64.lib
read_db $flow_build/$source_stage.odb
set ::clock_tree_built 1

# Constraints without the port drivers
# The model's arcs must start at the pins. With the SDC's driving cell on the clock port, the model
# counts that cell's delay (28 ps at the fast corner) into every arc. OpenSTA has no command that
# removes a driving cell (set_drive and set_input_transition leave it in place), so
# set_driving_cell is a no-op while the SDC is read.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_mode_constraints $mode
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

if {[file exists $handoff/bismite_tdr.spef]} {
    read_spef $handoff/bismite_tdr.spef
} else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
}
write_timing_model -library_name ${name}_$corner $handoff/${name}_$corner.lib
