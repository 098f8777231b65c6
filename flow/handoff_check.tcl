# Hand-off timing models against the block's flat timing, one corner and mode a session
# HANDOFF_CHECK=flat times the final netlist with the hand-off parasitics and the hand-off SDC of
# the mode that HANDOFF_MODE names at the corner, which is the sign-off run's own (in scan_shift with
# scan_en free, as the model was written), and writes each port's worst setup and hold slack, with
# the arrival of the registers that the port budgets count from (the SDC's reference pins).
# HANDOFF_CHECK=model times a one-instance top around the corner's Liberty model, with the same
# clocks, uncertainty, drivers, loads and budgets, the budgets moved by those reference arrivals so
# that each port's outside path is the flat one. It writes each port's slack twice: with the top's
# uncertainty alone, and with the block's derates set at the top as well.
# tools/model_compare.py then sets the two against each other.
set project_root [file normalize [file dirname [info script]]/..]
set flow_build $::env(FLOW_BUILD)
set handoff $flow_build/handoff
set corner $::env(HANDOFF_CORNER)
set check $::env(HANDOFF_CHECK)
set mode $::env(HANDOFF_MODE)
if {$mode ni {func scan_shift scan_capture}} {
    error "handoff_check: HANDOFF_MODE is func, scan_shift or scan_capture, not $mode"
}
set model [expr {$mode eq "func" ? "bismite_tdr_$corner" : "bismite_tdr_${mode}_$corner"}]
source $project_root/flow/handoff_common.tcl
read_corner_libraries $corner
set clocks {clk axi_clk}

# Every data port's worst setup and hold slack, in ps, from the paths that start or end at it; INF
# where no path is constrained (an input that feeds nothing, an output tied to a constant). Supply
# ports, which have no signal direction, are left out.
proc port_slacks {file label} {
    set ports {}
    foreach object [get_ports *] {
        set direction [get_property $object direction]
        if {$direction in {input output}} {
            dict set ports [get_full_name $object] [list $object $direction]
        }
    }
    foreach port [lsort -dictionary [dict keys $ports]] {
        if {$port in $::clocks} continue
        lassign [dict get $ports $port] object direction
        set line "$label $port $direction"
        foreach side {max min} {
            set ends [find_timing_paths [expr {$direction eq "input" ? "-from" : "-to"}] $object \
                          -path_delay $side -group_path_count 1]
            set worst ""
            foreach end $ends {
                set slack [get_property $end slack]
                if {$worst eq "" || $slack < $worst} { set worst $slack }
            }
            if {$worst eq ""} {
                append line " INF"
            } else {
                append line [format " %.2f" $worst]
            }
        }
        puts $file $line
    }
}

if {$check eq "flat"} {
    read_liberty $flow_build/views/fakeregfile_128x64.lib
    read_db $flow_build/6_final.odb
    # The sign-off's constraints are in ns and fF
    set sdc $handoff/bismite_tdr_${mode}_[dict get {slow SS fast FF} $corner].sdc
    set file [open $sdc]
    set text [read $file]
    close $file
    set references {}
    foreach {- clock pin} [regexp -all -inline -line \
            {^set_input_delay .*-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
        dict set references $clock $pin 1
    }
    set_cmd_units -time ns -capacitance fF
    read_sdc $sdc
    set_cmd_units -time ps -capacitance fF
    if {$mode eq "scan_shift"} {
        unset_case_analysis [get_ports scan_en]
        set_false_path -from [get_ports scan_en]
    }
    read_spef $handoff/bismite_tdr.spef
    # Timing is brought up to date first: a pin's arrival read before the graph exists crashes OpenSTA.
    sta::worst_slack_cmd max
    set file [open $handoff/check_flat_${mode}_$corner.txt w]
    puts $file "# flat timing of the final netlist, $corner corner, $mode mode (flow/handoff_check.tcl)"
    foreach clock $clocks {
        if {![dict exists $references $clock] || [dict size [dict get $references $clock]] != 1} {
            error "handoff_check: expected one reference pin for $clock in $sdc"
        }
        set pin [get_pins [lindex [dict keys [dict get $references $clock]] 0]]
        puts $file [format "reference %s %.2f %.2f %s" $clock [get_property $pin arrival_max_rise] \
                        [get_property $pin arrival_min_rise] [get_full_name $pin]]
    }
    port_slacks $file flat
    close $file
    exit
}

if {$check ne "model"} {
    error "handoff_check: HANDOFF_CHECK is flat or model, not $check"
}

# The flat session's reference arrivals
set file [open $handoff/check_flat_${mode}_$corner.txt]
foreach line [split [read $file] "\n"] {
    if {[lindex $line 0] eq "reference"} {
        lassign $line - clock late early
        set arrival($clock,max) $late
        set arrival($clock,min) $early
    }
}
close $file
foreach clock $clocks {
    if {![info exists arrival($clock,max)]} {
        error "handoff_check: no reference arrival for $clock in check_flat_${mode}_$corner.txt"
    }
}

# The kit's technology and the block's abstract, which OpenROAD needs to link the top
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $handoff/bismite_tdr.lef
read_liberty $handoff/$model.lib
read_verilog $handoff/bismite_tdr_top.v
link_design bismite_tdr_top
set ::clock_tree_built 1

# Port budgets at the top
# In the block, an input's budget counts from the reference register's clock arrival, late for a
# setup check and early for a hold check, and an output's required time likewise (OpenSTA took the
# late arrival for the setup check and the early one for the hold check at tex_data[0]). At the top
# the model's pins are the clock's end, so each budget moves by that arrival.
rename set_input_delay sdc_set_input_delay
rename set_output_delay sdc_set_output_delay
proc shifted {command sign arguments} {
    set sides {max min}
    set clock ""
    set rest {}
    for {set i 0} {$i < [llength $arguments]} {incr i} {
        set word [lindex $arguments $i]
        switch -- $word {
            -clock { incr i; set clock [lindex $arguments $i] }
            -max { set sides max }
            -min { set sides min }
            default {
                if {[string index $word 0] eq "-"} { error "handoff_check: $command $word is not handled" }
                lappend rest $word
            }
        }
    }
    if {$clock eq "" || [llength $rest] != 2} { error "handoff_check: $command $arguments is not handled" }
    lassign $rest delay ports
    foreach side $sides {
        $command -clock $clock -$side [expr {$delay + $sign * $::arrival($clock,$side)}] $ports
    }
}
proc set_input_delay {args} { shifted sdc_set_input_delay 1 $args }
proc set_output_delay {args} { shifted sdc_set_output_delay -1 $args }
# The mode's SDC without its derates, which the top's second pass sets
rename set_timing_derate sdc_set_timing_derate
proc set_timing_derate {args} {}
read_mode_constraints $mode
rename set_timing_derate {}
rename sdc_set_timing_derate set_timing_derate
rename set_input_delay {}
rename set_output_delay {}
rename sdc_set_input_delay set_input_delay
rename sdc_set_output_delay set_output_delay
set_propagated_clock [all_clocks]
foreach clock $clocks {
    puts [format "handoff_check: %s budgets moved by %.2f ps (setup) and %.2f ps (hold)" $clock \
              $arrival($clock,max) $arrival($clock,min)]
}

set file [open $handoff/check_model_${mode}_$corner.txt w]
puts $file "# the $corner model in a one-instance top, $mode mode (flow/handoff_check.tcl)"
port_slacks $file model
# The block's derates, set at the top on every cell and net, the model's arcs included
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
port_slacks $file derated
close $file
