# Timing ECO on the routed database
# Each round extracts the routed wires, times both corners on them and stops when setup and hold
# are met. Otherwise it repairs slew, capacitance, setup and hold on the extracted parasitics, lets
# only new and changed cells move, destroys the wires of every net whose pins changed or moved,
# and routes again incrementally. ECO_ROUNDS (0 by default) bounds the rounds: on the fourth route a
# round of 69 changed cells took the router over 100 minutes without converging (runs/route_fourth).
# Threshold-voltage swaps then mend port-register skew, slew, setup and hold on the last extraction without
# any routing (flow/vt_swap.tcl); ECO_VT_SWAPS=0 leaves them out.
source [file dirname [info script]]/common.tcl
source $project_root/tools/stage_report.tcl
source $project_root/flow/port_buffers.tcl
load_stage 6_2_route
source $project_root/flow/backend.sdc
set report_file $flow_build/reports/6_3_eco.rpt
file mkdir [file dirname $report_file]
set report [open $report_file w]
set rounds [expr {[info exists ::env(ECO_ROUNDS)] && $::env(ECO_ROUNDS) ne "" ? $::env(ECO_ROUNDS) : 0}]
set vt_swaps [expr {![info exists ::env(ECO_VT_SWAPS)] || $::env(ECO_VT_SWAPS) ne "0"}]
# Margins in ps that the swaps leave in setup and hold slack at either corner. Sign-off extracts the
# wires again with its own tool; on the signed-off build of 46df5da its worst setup and hold slack
# equalled this stage's to 0.1 ps.
# flow/openroad_fixed.sh passes on only the variables that a script names as env(NAME).
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] && $::env(ECO_SETUP_MARGIN) ne "" ? $::env(ECO_SETUP_MARGIN) : 20.0}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] && $::env(ECO_HOLD_MARGIN) ne "" ? $::env(ECO_HOLD_MARGIN) : 6.0}]
# DROUTE_END_ITER and ROUTE_KEEP_VIOLATIONS act as in the detailed routing stage. With the latter,
# routing violations that the detailed routing stage kept are routed again here before the rounds,
# and what remains after them is saved and left to sign-off to count.
set end_iteration [expr {[info exists ::env(DROUTE_END_ITER)] && $::env(DROUTE_END_ITER) ne "" ? $::env(DROUTE_END_ITER) : 40}]
set keep [expr {[info exists ::env(ROUTE_KEEP_VIOLATIONS)] && $::env(ROUTE_KEEP_VIOLATIONS) eq "1"}]
set block [ord::get_db_block]

set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer
set_global_routing_layer_adjustment M2-$top_signal_layer 0.25
# Extraction
# extract_parasitics drops the router's patches (the small rectangles that it adds for minimum area
# and end-of-line rules) from the database that it runs on, and this stage saved its database after
# extracting: the continued third route's sign-off found no patch in the final database and 10,318
# corner spacings on M2 to M6 that the router had cleared. The wires are therefore extracted from a
# copy of the database, in an OpenROAD process of its own, and this stage reads only the SPEF.
proc extract_routed {} {
    set copy $::flow_build/6_3_eco_extract.odb
    set script $::flow_build/6_3_eco_extract.tcl
    write_db $copy
    set file [open $script w]
    puts $file "read_db $copy"
    puts $file "define_process_corner -ext_model_index 0 X"
    puts $file "extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules"
    puts $file "write_spef $::flow_build/6_3_eco.spef"
    close $file
    exec openroad -no_init -no_splash -exit $script >@ stdout 2>@ stderr
    file delete $copy $script
    foreach corner {slow fast} {
        read_spef -corner $corner $::flow_build/6_3_eco.spef
    }
    read_constraints
}

# Port budgets count from a reference register that at_mean_arrival chooses, when the SDC is read,
# as the one nearest the mean clock arrival. The sign-off reads its parasitics first and the SDC
# after them. Read before the extraction, on the fourth route the SDC chose the clock pin of
# g_lane[0].u_lane.b_base[0][0] for clk, where it chooses u_ingress.g_bank[0].g_entry[5].data[65]
# after it (the sign-off, with only FF loaded, chose u_ingress.g_bank[1].g_entry[1].data[123]), and
# this stage read the hold slack of scan_in[12] into a scan input at FF as +2.42 ps, over its 2 ps
# margin, where it reads +0.02 ps with the SDC read after the parasitics and the sign-off read
# +0.05 ps (runs/eco_reference). So the SDC is read again after every extraction.
proc read_constraints {} {
    uplevel #0 [list source $::project_root/flow/backend.sdc]
}

# {name {master x y}} of every placed standard cell
proc cell_snapshot {} {
    set cells {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
        dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation]]
    }
    return $cells
}

# {net {pins}} of every signal net
proc net_snapshot {} {
    set nets {}
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return $nets
}

proc worst {path_delay} {
    return [sta::time_sta_ui [sta::worst_slack_cmd $path_delay]]
}

# The router can stop with DRT-1231 (a pin without an access point) on cells that the ECO didn't
# touch, whose pins the wires around them now hide. The wires of every net on those cells go too,
# and the router runs again, up to three times.
proc route_again {label} {
    set log $::flow_build/reports/6_3_eco_route.log
    for {set attempt 0} {1} {incr attempt} {
        # tee takes the command as a list and substitutes nothing in it.
        set command [list detailed_route -output_drc $::flow_build/reports/6_3_eco_drc.rpt \
            -droute_end_iter $::end_iteration -verbose 1]
        set failed [catch {tee -file $log $command} message]
        if {!$failed} break
        set pins [regexp -all -inline {Pin (\S+) does not have access point} [read [open $log]]]
        if {![string match *DRT-1231* $message] || ![llength $pins] || $attempt >= 3} {
            error "eco: detailed route stopped in $label: $message"
        }
        set cleared {}
        foreach {line pin} $pins {
            set inst [$::block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
            if {$inst eq "NULL"} {
                error "eco: no instance for the pin $pin that the router could not reach"
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [dict exists $cleared [$net getName]]} continue
                dict set cleared [$net getName] 1
                set wire [$net getWire]
                if {$wire ne "NULL"} {
                    odb::dbWire_destroy $wire
                }
            }
        }
        puts $::report "$label: DRT-1231 on [expr {[llength $pins] / 2}] pins, wires of [dict size $cleared] nets removed, routed again"
        flush $::report
    }
    set violations [detailed_route_num_drvs]
    puts $::report "$label: detailed route left $violations violations"
    flush $::report
    if {$violations > 0 && !$::keep} {
        close $::report
        save_stage 6_3_eco_failed
        error "eco: $violations routing violations after $label"
    }
}

# Violations kept by the detailed routing stage
set kept 0
set route_report $flow_build/reports/6_2_route.rpt
if {[file exists $route_report]} {
    regexp {detailed route: ([0-9]+) violations} [read [open $route_report]] -> kept
}
# ECO_ROUTE_KEPT=0 leaves them to the rounds' routing, for a trial run short of time.
if {$kept > 0 && (![info exists ::env(ECO_ROUTE_KEPT)] || $::env(ECO_ROUTE_KEPT) ne "0")} {
    route_again "continued routing of the $kept kept violations"
}

# Slew and capacitance limits count too: the continued third route's sign-off found 48 pins over
# the 0.32 ns slew limit at SS and 74 at FF on its extracted wires, where the global route's
# estimate had left none, and a round that only looked at slack would stop with them in place.
proc electrical_misses {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

set round 0
while 1 {
    extract_routed
    puts $report [slack_table "Routed and extracted, round $round"]
    set misses [electrical_misses]
    puts $report [format "pins over the slew limit %d, over the capacitance limit %d" \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    flush $report
    if {([worst max] >= 0.0 && [worst min] >= 0.0 && $misses == 0) || $round >= $rounds} break
    incr round

    set before [cell_snapshot]
    set terms_before [net_snapshot]
    global_route -start_incremental
    # A small margin, since the sign-off extracts the wires again with its own tool.
    repair_design -slew_margin 5 -cap_margin 5
    if {[worst max] < 0.0} {
        sta::set_crpr_enabled 0
        repair_timing -setup -repair_tns 100 -verbose
        sta::set_crpr_enabled 1
    }
    with_port_buffers_free {repair_hold 5}

    # Cells that stayed as they were keep their places; new and resized ones are legalised round them.
    set after [cell_snapshot]
    set locked {}
    dict for {name state} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $state} {
            set inst [$block findInst $name]
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Nets whose pins changed (a cell added, removed or swapped on them) or whose cells moved lose
    # their wires and are routed again.
    set moved [cell_snapshot]
    set changed_cells 0
    set touched {}
    dict for {name state} $moved {
        if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
        incr changed_cells
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    set terms_after [net_snapshot]
    dict for {name terms} $terms_after {
        if {![dict exists $terms_before $name] || [dict get $terms_before $name] ne $terms} {
            dict set touched $name [$block findNet $name]
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts $report [format "round %d: %d cells new, changed or moved, %d nets rerouted" $round $changed_cells [dict size $touched]]
    flush $report
    global_route -end_incremental -congestion_report_file $flow_build/reports/6_3_eco_congestion.rpt
    route_again "round $round"
}

# Antennas
# Diodes where the routed wires break the ratio, and the router again, for up to three rounds.
# ECO_ANTENNA_ROUNDS (3 by default) bounds the rounds; 0 only reports, for a trial run short of time.
set antenna_limit [expr {[info exists ::env(ECO_ANTENNA_ROUNDS)] && $::env(ECO_ANTENNA_ROUNDS) ne "" ? $::env(ECO_ANTENNA_ROUNDS) : 3}]
set antenna_rounds 0
while {$antenna_rounds < $antenna_limit && [check_antennas]} {
    incr antenna_rounds
    repair_antennas
    route_again "antenna round $antenna_rounds"
}
check_antennas -report_file $flow_build/reports/6_3_eco_antennas.rpt

# Threshold-voltage swaps
# On the extraction of the routed wires as they now stand: antenna rounds route again, and then the
# wires are extracted once more. The port-register target is 4 ps inside sign-off's 5% of the
# period, and each swap is judged again on the extracted wires as the design then stands. With 2 ps
# on e35a473's build, the stage and the sign-off both read the worst port register 43.8 ps from the
# mean, 3.0 ps inside the limit. A trial session of this stage on the same routed database, with
# 4 ps and also a 10 ps margin on the slew limit, swapped seven clock buffers where the stage had
# swapped two and read 42.7 ps; its setup at SS stayed 19.2 ps, hold at FF 4.4 ps and hold at SS
# fell from 6.8 to 6.6 ps (runs/hold_paths). The slew margin left 576 pins over it after four
# driver swaps, so the slew swaps still work to the limit itself.
if {$vt_swaps} {
    source $project_root/flow/vt_swap.tcl
    if {$antenna_rounds > 0} {
        extract_routed
    }
    # get_property gives the period in the SDC's unit (ps).
    set period [get_property [get_clocks clk] period]
    set target [expr {0.05 * $period - 4.0}]
    lassign [vt_mend_port_skew $target 4] swaps worst over registers
    puts $report [format "port-register skew: %d clock buffers swapped; worst of %d port registers %.1f ps from the mean, %d over the %.1f ps target" \
        $swaps $registers $worst $over $target]
    lassign [vt_mend_slew] swaps left
    puts $report [format "slew: %d drivers swapped, %d pins over the limit left" $swaps $left]
    # Setup before hold: the hold swaps keep 10 ps of setup, or the setup margin if larger, through
    # every cell that they slow, and the setup swaps keep the hold margin.
    lassign [vt_mend_setup $setup_margin $hold_margin] swaps left kept
    puts $report [format "setup: %d cells swapped, %d endpoints under the %.1f ps margin left" $swaps $left $setup_margin]
    foreach {name from to gain} $kept {
        puts $report [format "setup swap: %s %s to %s, %+.1f ps at its endpoint" $name $from $to $gain]
    }
    # The port buffers may change flavour too: a buffer stays a buffer of the same footprint.
    set setup_floor [expr {max(10.0, $setup_margin)}]
    with_port_buffers_free {lassign [vt_mend_hold $hold_margin $setup_floor] swaps left}
    puts $report [format "hold: %d cells swapped, %d endpoints under the %.1f ps margin left" $swaps $left $hold_margin]
    puts $report [vt_mix_line]
    flush $report
}
puts $report [design_table 6_3_eco]
flush $report
connect_port_buffer_supplies
save_stage 6_3_eco

# Timing and clock trees of the saved database in a process of its own: after the hold swaps (49
# kept on the fourth route, each tried by replace_cell and some put back) the session's own figures
# were seen to go wrong (setup -512.5 ps at the slow corner, where a fresh session on the same
# database and parasitics read +3.7 ps).
set script $flow_build/6_3_eco_timing.tcl
set file [open $script w]
puts $file "source $project_root/flow/common.tcl"
puts $file "source $project_root/tools/stage_report.tcl"
puts $file "load_stage 6_3_eco"
puts $file "foreach corner {slow fast} { read_spef -corner \$corner $flow_build/6_3_eco.spef }"
puts $file "source $project_root/flow/backend.sdc"
puts $file "puts \[slack_table {Saved database, timed afresh}\]"
puts $file "puts \[clock_table {Clock trees after the ECO}\]"
puts $file "report_check_types -max_slew -max_capacitance -violators"
close $file
set output [exec openroad -no_init -no_splash -exit $script 2>@ stderr]
file delete $script
foreach line [split $output \n] {
    if {![regexp {^\[(INFO|WARNING) } $line]} {
        puts $report $line
    }
}
close $report
puts [read [open $report_file]]
