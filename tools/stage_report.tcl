# Clock insertion delay and skew at the registers, by clock and corner

# {clock {corner {pin seconds}}}: late arrival of the rising edge at each register clock pin.
# Macros are left out, since their clock pins hang on the register tree's leaves.
proc clock_arrivals {} {
    sta::find_timing_cmd 0
    set found {}
    foreach pin [sta::all_registers -clock_pins] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
        set vertex [lindex [$pin vertices] 0]
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} continue
            dict set found $clock $corner $pin [$path arrival]
        }
        $paths finish
    }
    return $found
}

# {clock {corner {mean min max count}}} in ps
proc clock_insertion {} {
    set summary {}
    dict for {clock corners} [clock_arrivals] {
        dict for {corner pins} $corners {
            set times [dict values $pins]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            dict set summary $clock $corner [list [sta::time_sta_ui $mean] \
                [sta::time_sta_ui [tcl::mathfunc::min {*}$times]] [sta::time_sta_ui [tcl::mathfunc::max {*}$times]] [llength $times]]
        }
    }
    return $summary
}

# Table per corner
proc clock_table {title} {
    set lines [list "$title" [format "%-8s %-8s %8s %9s %9s %9s %8s" corner clock registers "mean ps" "min ps" "max ps" "skew ps"]]
    set summary [clock_insertion]
    foreach corner {slow fast} {
        foreach clock [lsort [dict keys $summary]] {
            if {![dict exists $summary $clock $corner]} continue
            lassign [dict get $summary $clock $corner] mean min max count
            lappend lines [format "%-8s %-8s %8d %9.1f %9.1f %9.1f %8.1f" $corner $clock $count $mean $min $max [expr {$max - $min}]]
        }
    }
    return [join $lines "\n"]
}

# Setup and hold per corner, in ps
proc slack_table {title} {
    set lines [list "$title" [format "%-8s %12s %12s %12s %12s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]]
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        lappend lines [format "%-8s %12.1f %12.1f %12.1f %12.1f" $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    }
    return [join $lines "\n"]
}

# Cell counts and the cells' share of the row area, taps, fill and decap aside
proc design_table {title} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set counts {cells 0 buffers 0 clock_buffers 0 hold_buffers 0 delay_cells 0}
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set type [$master getType]
        if {$type in {CORE_SPACER CORE_WELLTAP} || [string match DECAP* [$master getName]]} continue
        if {[$master isBlock]} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        dict incr counts cells
        set name [$inst getName]
        if {[regexp {^(BUF|HB)} [$master getName]]} {
            dict incr counts buffers
            if {[string match clkbuf* $name] || [string match clkload* $name] || [string match clock_delay* $name]} {
                dict incr counts clock_buffers
            } elseif {[string match hold* $name]} {
                dict incr counts hold_buffers
            }
            if {[string match HB* [$master getName]]} {
                dict incr counts delay_cells
            }
        }
    }
    set core 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set core [expr {$core + double([$box dx]) * [$box dy] / $dbu / $dbu}]
    }
    return [format "%s: %d cells, %d buffers (%d clock, %d hold, %d of them delay cells), cell area %.0f um2, %.1f%% of the rows" \
        $title [dict get $counts cells] [dict get $counts buffers] [dict get $counts clock_buffers] [dict get $counts hold_buffers] \
        [dict get $counts delay_cells] \
        $area [expr {100 * $area / $core}]]
}
