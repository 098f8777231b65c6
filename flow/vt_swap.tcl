# Threshold-voltage swaps on a routed database
# The kit's L, R and SL flavours of a cell have one abstract: the three LEFs' 212 cells compare
# equal once the flavour's suffix and the implant layer's name are set aside. A swap between
# flavours therefore keeps every pin, wire and router patch where it was and needs no routing; only
# the GDS changes. The ECO stage swaps on the last extraction's parasitics, which a swap leaves
# valid, in this order:
#   - port-register skew: a branch of a register tree whose registers on data ports all arrive on
#     one side of the clock's mean, some of them further than the target, gets its top buffer one
#     flavour faster (late) or slower (early), kept only while setup and hold stay where they were
#     or met;
#   - slew: the driver of a pin over the slew limit, a register too, one flavour faster, kept only
#     while hold through the driver stays met;
#   - setup: an endpoint under the margin at either corner gets faster flavours on its worst data
#     path, the swap that gains most first, kept only while hold through the cell stays met;
#   - hold: an endpoint under the margin at either corner gets slower flavours on its data path,
#     nearest the endpoint first, the launching register last, each kept only while setup through
#     the cell stays at or above a floor.
# The flavours from fastest to slowest are SL, L and R. Times are in the SDC's unit (ps).

set vt_order {SL L R}

proc vt_flavour {master_name} {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> vt]} {
        return $vt
    }
    return ""
}

# The next flavour in a direction (1 slower, -1 faster), or "" at the end of the list
proc vt_next {vt step} {
    set index [expr {[lsearch $::vt_order $vt] + $step}]
    if {$index < 0 || $index >= [llength $::vt_order]} {
        return ""
    }
    return [lindex $::vt_order $index]
}

proc vt_swap {inst vt} {
    set master [[$inst getMaster] getName]
    regsub {_ASAP7_75t_(SL|L|R)$} $master _ASAP7_75t_$vt target
    set lib_cell [lindex [get_lib_cells $target] 0]
    if {$lib_cell eq ""} {
        error "vt_swap: no Liberty cell $target for [$inst getName]"
    }
    set sta_inst [sta::find_instance [vt_sta_name [$inst getName]]]
    if {$sta_inst eq "NULL" || $sta_inst eq ""} {
        error "vt_swap: the timer has no instance [$inst getName]"
    }
    replace_cell $sta_inst $lib_cell
}

# A standard cell that a swap may touch: not a macro, clock gate, tap or a cell that the flow holds
# (the port buffers). With role data, not on a clock net either (registers then qualify only as a
# hold path's launching register or a slew pin's driver); with role clock, only a clock buffer.
proc vt_swappable {inst {role data}} {
    if {$inst eq "NULL" || [$inst isDoNotTouch]} {
        return 0
    }
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]] || [$master getType] ne "CORE"} {
        return 0
    }
    if {[vt_flavour [$master getName]] eq ""} {
        return 0
    }
    set on_clock 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            if {$role eq "data" && !([$master isSequential] && [$iterm isClocked])} {
                return 0
            }
            set on_clock 1
        }
    }
    if {$role eq "clock"} {
        return [expr {$on_clock && [string match BUF* [$master getName]]}]
    }
    return 1
}

proc vt_pin_slack {pin_name min_max} {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
        error "vt_swap: no pin $pin_name"
    }
    return [get_property $pin slack_$min_max]
}

# Worst slack over a cell's output pins, and a register's data inputs as well
proc vt_cell_slack {inst min_max} {
    set worst 1e30
    set register [[$inst getMaster] isSequential]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [$iterm isClocked]} continue
        if {![$iterm isOutputSignal] && !($register && [$iterm isInputSignal])} continue
        set slack [vt_pin_slack [vt_sta_name [$iterm getName]] $min_max]
        if {$slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# The timer's names are the database's without the backslashes before brackets: the database keeps
# a Verilog escaped name's brackets escaped.
proc vt_sta_name {db_name} {
    return [string map {\\ ""} $db_name]
}

proc vt_inst_of_pin {pin_name} {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq "" || [$pin is_top_level_port]} {
        return NULL
    }
    return [sta::sta_to_db_inst [$pin instance]]
}

# Worst setup and hold slack over every endpoint, from a fresh search: OpenSTA's cached worst slack
# was seen to keep its value across replace_cell.
proc vt_worst {min_max} {
    set worst 1e30
    foreach path_end [find_timing_paths -path_delay $min_max -group_path_count 1 -endpoint_path_count 1] {
        set slack [$path_end slack]
        if {$slack < $worst} {
            set worst $slack
        }
    }
    return [sta::time_sta_ui $worst]
}

# Port-register skew
# The registers that a data port reaches or that reach one: sign-off's modes hold scan_en and
# scan_mode by case analysis, which the flow's constraints leave free, so the scan ports are left
# out here, and so are the clocks. {register clock pin name} list.
proc vt_port_registers {} {
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {![string match scan_* [get_full_name $port]]} {
            lappend inputs $port
        }
    }
    set outputs {}
    foreach port [all_outputs] {
        if {![string match scan_* [get_full_name $port]]} {
            lappend outputs $port
        }
    }
    set registers {}
    foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
        if {[$pin is_top_level_port]} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isClocked]} {
                dict set registers [vt_sta_name [$iterm getName]] 1
            }
        }
    }
    return [dict keys $registers]
}

# {clock {corner {clock pin name seconds}}}: the rising edge's latency at every register's clock
# pin, midway between early and late, macros and clock gates aside
proc vt_clock_latencies {} {
    # The path iterators below are empty until timing has been updated.
    sta::find_timing_cmd 0
    set found {}
    foreach pin [sta::all_registers -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        set master [$inst getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} continue
        set vertex [lindex [$pin vertices] 0]
        set times {}
        foreach side {min max} {
            set paths [$vertex path_iterator rise $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} continue
                dict lappend times [list $clock $corner] [$path arrival]
            }
            $paths finish
        }
        dict for {key values} $times {
            lassign $key clock corner
            set middle [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
            dict set found $clock $corner [get_full_name $pin] $middle
        }
    }
    return $found
}

# {pin {offset_ps ...}}: port registers' offsets from their clock's mean at each loaded corner
proc vt_port_offsets {port_pins} {
    set offsets {}
    dict for {clock corners} [vt_clock_latencies] {
        dict for {corner pins} $corners {
            set times [dict values $pins]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            foreach name $port_pins {
                if {[dict exists $pins $name]} {
                    dict lappend offsets $name [expr {[sta::time_sta_ui [dict get $pins $name]] - [sta::time_sta_ui $mean]}]
                }
            }
        }
    }
    return $offsets
}

# The chain of clock buffers above a register, leaf first, up to a clock gate or a port
proc vt_clock_chain {clock_pin_name} {
    set chain {}
    set iterm [[vt_inst_of_pin $clock_pin_name] findITerm [string range $clock_pin_name [expr {[string last / $clock_pin_name] + 1}] end]]
    while 1 {
        set net [$iterm getNet]
        if {$net eq "NULL"} break
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} break
        lappend chain $driver
        set iterm [$driver findITerm A]
        if {$iterm eq "NULL"} break
    }
    return $chain
}

# The worst offset's sign and size over the corners: {side size}, side 1 late and -1 early
proc vt_offset_side {offsets} {
    set size 0.0
    set side 0
    foreach offset $offsets {
        if {abs($offset) > $size} {
            set size [expr {abs($offset)}]
            set side [expr {$offset > 0 ? 1 : -1}]
        }
    }
    return [list $side $size]
}

# Swaps for the branches whose port registers lie further than target_ps from the mean, up to
# passes times. Returns {swaps worst_ps registers_over}.
proc vt_mend_port_skew {target_ps passes} {
    set port_pins [vt_port_registers]
    set swaps 0
    for {set pass 0} {$pass < $passes} {incr pass} {
        set offsets [vt_port_offsets $port_pins]
        # Each buffer's port registers, and the chains of those over the target
        set below {}
        set over {}
        dict for {name values} $offsets {
            set chain [vt_clock_chain $name]
            foreach buffer $chain {
                dict lappend below $buffer $name
            }
            lassign [vt_offset_side $values] side size
            if {$size > $target_ps} {
                lappend over [list $side $chain]
            }
        }
        if {![llength $over]} break
        # For each register over the target, the highest buffer whose port registers all lie on its
        # side of the mean
        set chosen {}
        foreach entry $over {
            lassign $entry side chain
            set pick NULL
            foreach buffer $chain {
                set same 1
                foreach name [dict get $below $buffer] {
                    foreach offset [dict get $offsets $name] {
                        if {$offset * $side <= 0} {
                            set same 0
                        }
                    }
                }
                if {!$same} break
                if {[vt_swappable $buffer clock] && [vt_next [vt_flavour [[$buffer getMaster] getName]] [expr {-$side}]] ne ""} {
                    set pick $buffer
                }
            }
            if {$pick ne "NULL"} {
                dict set chosen $pick $side
            }
        }
        if {![dict size $chosen]} break
        set changed 0
        dict for {buffer side} $chosen {
            set setup [vt_worst max]
            set hold [vt_worst min]
            set vt [vt_flavour [[$buffer getMaster] getName]]
            vt_swap $buffer [vt_next $vt [expr {-$side}]]
            if {[vt_worst max] < min(0.0, $setup) || [vt_worst min] < min(0.0, $hold)} {
                vt_swap $buffer $vt
                continue
            }
            incr swaps
            incr changed
        }
        if {!$changed} break
    }
    set worst 0.0
    set count 0
    dict for {name values} [vt_port_offsets $port_pins] {
        lassign [vt_offset_side $values] side size
        set worst [expr {max($worst, $size)}]
        if {$size > $target_ps} {
            incr count
        }
    }
    return [list $swaps $worst $count [llength $port_pins]]
}

# The cells of an endpoint's worst hold path as it now stands, nearest the endpoint first, up to
# the launching register
proc vt_hold_path_cells {endpoint} {
    set path_end [lindex [find_timing_paths -to [sta::find_pin $endpoint] -path_delay min \
                              -group_path_count 1 -endpoint_path_count 1] 0]
    set cells {}
    if {$path_end eq ""} {
        return $cells
    }
    foreach pin [lrange [[$path_end path] pins] 1 end] {
        set inst [vt_inst_of_pin [get_full_name $pin]]
        if {$inst eq "NULL" || [lsearch -exact $cells $inst] >= 0} continue
        lappend cells $inst
        # The launching register is the last candidate: a scan path from one register's output to
        # the next one's scan input has no other cell.
        if {[[$inst getMaster] isSequential]} break
    }
    return $cells
}

# Hold: endpoints under margin_ps at either corner. Returns {swaps endpoints_left}.
# Each endpoint's worst path is found again after every pass over its cells, since slowing one
# path hands the endpoint to another. On e35a473's build the stage took the cells of the first
# worst path only: u_ingress.g_bank[3].g_entry[4].slot[1] rose from 2.4 to 3.5 ps at FF when the
# buffer from check_slot[8] went from SL to L, the path from check_slot[1] through another SL
# buffer then held it at 3.5 ps, and the stage left it there (runs/hold_paths). A swap is kept
# when setup through the cell holds its floor, the endpoint loses nothing and hold through the cell
# gains; the endpoint itself may not gain while another path holds it.
proc vt_mend_hold {margin_ps setup_floor_ps} {
    set swaps 0
    set endpoints {}
    foreach path_end [find_timing_paths -path_delay min -slack_max $margin_ps -group_path_count 100000 \
                          -endpoint_path_count 1 -sort_by_slack] {
        lappend endpoints [get_full_name [lindex [[$path_end path] pins] 0]]
    }
    set left 0
    foreach endpoint $endpoints {
        # At most eight paths an endpoint
        for {set pass 0} {$pass < 8 && [vt_pin_slack $endpoint min] < $margin_ps} {incr pass} {
            set changed 0
            foreach inst [vt_hold_path_cells $endpoint] {
                if {[vt_pin_slack $endpoint min] >= $margin_ps} break
                if {![vt_swappable $inst]} continue
                # One flavour slower at a time
                while 1 {
                    set vt [vt_flavour [[$inst getMaster] getName]]
                    set slower [vt_next $vt 1]
                    if {$slower eq ""} break
                    set before [vt_pin_slack $endpoint min]
                    set through [vt_cell_slack $inst min]
                    vt_swap $inst $slower
                    if {[vt_cell_slack $inst max] < $setup_floor_ps || [vt_pin_slack $endpoint min] < $before
                        || [vt_cell_slack $inst min] <= $through} {
                        vt_swap $inst $vt
                        break
                    }
                    incr swaps
                    incr changed
                    if {[vt_pin_slack $endpoint min] >= $margin_ps} break
                }
            }
            if {!$changed} break
        }
        if {[vt_pin_slack $endpoint min] < $margin_ps} {
            incr left
        }
    }
    return [list $swaps $left]
}

# Setup: an endpoint under margin_ps at either corner gets faster flavours on its worst data path,
# one cell at a time: each cell of the path as it then stands, the launching register too, is tried
# one flavour faster and put back, and the swap that gains the endpoint most is kept, provided hold
# through the cell stays at or above a floor (or where it was, if below the floor already). Swaps
# from R to L are tried before any from L to SL, so that the SLVT share grows no more than it
# must. Returns {swaps endpoints_left {cell from to gain_ps ...}}.
proc vt_mend_setup {margin_ps hold_floor_ps} {
    set swaps 0
    set kept {}
    set endpoints {}
    foreach path_end [find_timing_paths -path_delay max -slack_max $margin_ps -group_path_count 100000 \
                          -endpoint_path_count 1 -sort_by_slack] {
        lappend endpoints [get_full_name [lindex [[$path_end path] pins] 0]]
    }
    set left 0
    foreach endpoint $endpoints {
        foreach target {L SL} {
            while {[vt_pin_slack $endpoint max] < $margin_ps} {
                set path_end [lindex [find_timing_paths -to [sta::find_pin $endpoint] -path_delay max \
                                          -group_path_count 1 -endpoint_path_count 1] 0]
                if {$path_end eq ""} break
                # The path's cells, the endpoint's register aside, up to the launching register
                set cells {}
                foreach pin [lrange [[$path_end path] pins] 1 end] {
                    set inst [vt_inst_of_pin [get_full_name $pin]]
                    if {$inst eq "NULL" || [lsearch -exact $cells $inst] >= 0} continue
                    lappend cells $inst
                    if {[[$inst getMaster] isSequential]} break
                }
                set before [vt_pin_slack $endpoint max]
                set best NULL
                set best_gain 0.0
                foreach inst $cells {
                    if {![vt_swappable $inst]} continue
                    set vt [vt_flavour [[$inst getMaster] getName]]
                    if {[vt_next $vt -1] ne $target} continue
                    set hold_before [vt_cell_slack $inst min]
                    vt_swap $inst $target
                    set gain [expr {[vt_pin_slack $endpoint max] - $before}]
                    set hold_ok [expr {[vt_cell_slack $inst min] >= min($hold_floor_ps, $hold_before)}]
                    vt_swap $inst $vt
                    if {$hold_ok && $gain > $best_gain} {
                        set best $inst
                        set best_gain $gain
                    }
                }
                if {$best eq "NULL"} break
                lappend kept [$best getName] [vt_flavour [[$best getMaster] getName]] $target $best_gain
                vt_swap $best $target
                incr swaps
            }
        }
        if {[vt_pin_slack $endpoint max] < $margin_ps} {
            incr left
        }
    }
    return [list $swaps $left $kept]
}

# Pins over the slew limit, from OpenSTA's own report
proc vt_slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}

# Slew: the drivers of pins over the limit, one flavour faster at a time, until none of the pins
# that a driver's net reaches is over. Returns {swaps pins_left}.
proc vt_mend_slew {} {
    set swaps 0
    set drivers {}
    foreach pin_name [vt_slew_violators] {
        set inst [vt_inst_of_pin $pin_name]
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm [string range $pin_name [expr {[string last / $pin_name] + 1}] end]]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                dict lappend drivers [$candidate getInst] $pin_name
            }
        }
    }
    dict for {inst pins} $drivers {
        if {![vt_swappable $inst]} continue
        while 1 {
            set vt [vt_flavour [[$inst getMaster] getName]]
            set faster [vt_next $vt -1]
            if {$faster eq ""} break
            vt_swap $inst $faster
            if {[vt_cell_slack $inst min] < 0.0} {
                vt_swap $inst $vt
                break
            }
            incr swaps
            set over 0
            foreach pin [vt_slew_violators] {
                if {[lsearch -exact $pins $pin] >= 0} {
                    set over 1
                    break
                }
            }
            if {!$over} break
        }
    }
    return [list $swaps [llength [vt_slew_violators]]]
}

# Cells by flavour, taps, fill and macros aside
proc vt_mix_line {} {
    set counts {SL 0 L 0 R 0}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        set vt [vt_flavour [$master getName]]
        if {$vt ne ""} {
            dict incr counts $vt
        }
    }
    set total [tcl::mathop::+ {*}[dict values $counts]]
    return [format "cells by flavour: SL %d (%.1f%%), L %d, R %d" [dict get $counts SL] \
        [expr {100.0 * [dict get $counts SL] / $total}] [dict get $counts L] [dict get $counts R]]
}
