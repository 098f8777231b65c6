# Floorplan and scan targets of the placed design
#
# CHECK_DB names the database: at the floorplan the outline and utilization are checked, after placement
# the rest. With CHECK_DEF, only the pin sides of that DEF are checked. REQUIRE_CHAINS=1 turns
# unstitched scan chains into a failure.
set project_root [file normalize [file dirname [info script]]/../..]
set flow_build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "$project_root/build/flow"}]
source $project_root/flow/targets.tcl

set failures 0
proc fail {message} {
    incr ::failures
    puts "FAIL $message"
}
proc pass {message} {
    puts "ok   $message"
}
proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# The L: box, notch corner and core margin
proc outline {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set points [[$block getDieAreaPolygon] getPoints]
    set notch {}
    for {set index 0} {$index < [$points size]} {incr index} {
        set point [$points get $index]
        set x [$point getX]
        set y [$point getY]
        if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
            set notch [list [microns $x] [microns $y]]
        }
    }
    if {$notch eq ""} {
        error "the die is not an L"
    }
    set margin [microns [expr {[[$block getCoreArea] xMin] - [$die xMin]}]]
    return [list [microns [$die dx]] [microns [$die dy]] {*}$notch $margin]
}

# Pin sides
# edge, layers and pattern for each interface; every signal pin must match one
set pin_rules {
    notch {M4 M6} ret_*
    north {M5} desc_*
    south {M3 M5} tex_*
    west {M4 M6} s_axi_*
    west {M4 M6} {clk axi_clk rst_n axi_rst_n}
    west {M4 M6} scan_*
}
proc check_pins {{whole_design 1}} {
    global pin_rules
    set block [ord::get_db_block]
    lassign [outline] width height notch_x notch_y
    set checked 0
    set failed $::failures
    set texel_x {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set rule {}
        foreach {edge layers patterns} $pin_rules {
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    set rule [list $edge $layers]
                }
            }
        }
        if {$rule eq ""} {
            fail "pins: $name belongs to no interface"
            continue
        }
        lassign $rule edge layers
        set boxes {}
        foreach bpin [$bterm getBPins] {
            lappend boxes {*}[$bpin getBoxes]
        }
        if {![llength $boxes]} {
            fail "pins: $name is not placed"
            continue
        }
        foreach box $boxes {
            set layer [[$box getTechLayer] getName]
            set x1 [microns [$box xMin]]
            set y1 [microns [$box yMin]]
            set x2 [microns [$box xMax]]
            set y2 [microns [$box yMax]]
            switch $edge {
                west { set on_edge [expr {$x1 == 0}] }
                south { set on_edge [expr {$y1 == 0}] }
                north { set on_edge [expr {$y2 == $height && $x2 <= $notch_x}] }
                notch { set on_edge [expr {$x2 == $notch_x && $y1 >= $notch_y}] }
            }
            if {!$on_edge} {
                set actual [expr {$x1 == 0 ? "west" : $y1 == 0 ? "south" : $y2 == $height ? "north" : $x2 == $width ? "east" : $x2 == $notch_x ? "notch" : $y2 == $notch_y ? "notch's south" : "inner"}]
                fail "pins: $name on the $actual edge, expected $edge"
            }
            if {$layer ni $layers} {
                fail "pins: $name on $layer, expected [join $layers { or }]"
            }
        }
        if {[regexp {^tex_data\[([0-9]+)\]$} $name -> bit]} {
            dict lappend texel_x [expr {$bit / 32}] [expr {([$box xMin] + [$box xMax]) / 2}]
        }
        incr checked
    }
    if {$whole_design && [dict size $texel_x] != 16} {
        fail "pins: [dict size $texel_x] texels found on the south edge, expected 16"
    }
    set previous -1
    foreach texel [lsort -integer [dict keys $texel_x]] {
        set positions [lsort -integer [dict get $texel_x $texel]]
        if {[lindex $positions 0] <= $previous} {
            fail "pins: texel $texel overlaps texel [expr {$texel - 1}] along the south edge"
        }
        set previous [lindex $positions end]
    }
    if {$::failures == $failed} {
        pass "pins: $checked signal pins on their edges and layers"
    }
}

if {[info exists ::env(CHECK_DEF)]} {
    read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
    read_def $::env(CHECK_DEF)
    check_pins 0
    puts "floorplan check ([file tail $::env(CHECK_DEF)], pins only): $failures failures"
    exit [expr {$failures > 0}]
}

read_db $::env(CHECK_DB)
puts "database: [file tail $::env(CHECK_DB)]"
lassign [outline] width height notch_x notch_y margin

# Utilization at the floorplan
if {[file tail $::env(CHECK_DB)] eq "2_floorplan.odb"} {
    set block [ord::get_db_block]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_WELLTAP"} continue
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set core_area [expr {($width - 2 * $margin) * ($height - 2 * $margin) - ($width - $notch_x) * ($height - $notch_y)}]
    set utilization [expr {100 * $area / $core_area}]
    if {abs($utilization - 100 * $target_utilization) > 0.5} {
        fail [format "utilization: %.2f%% of the L at the floorplan, target %.0f%%" $utilization [expr {100 * $target_utilization}]]
    } else {
        pass [format "utilization: %.2f%% of the L's %.1f um2 core at the floorplan" $utilization $core_area]
    }
    if {abs($width / $height - 1.2) > 0.002 || abs($notch_x / $width - 0.6) > 0.002 || abs($notch_y / $height - 0.6) > 0.004} {
        fail [format "outline: W %.3f, H %.3f, notch at (%.3f, %.3f) um is not the 1.2 by 0.6 L" $width $height $notch_x $notch_y]
    } else {
        pass [format "outline: W %.3f um, H %.3f um, notch at (%.3f, %.3f) um" $width $height $notch_x $notch_y]
    }
    puts "floorplan check: $failures failures"
    exit [expr {$failures > 0}]
}

# Placed design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
check_pins

# Macros: one row south of the inner corner, R0 or MY, pins facing a channel
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set row_bottom {}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    lappend row_bottom [$box yMin]
    if {[$inst getOrient] ni {R0 MY}} {
        fail "macros: $name is [$inst getOrient], expected R0 or MY"
    }
    if {[microns [$box yMax]] > $notch_y - $margin || [microns [$box yMax]] < $notch_y - $margin - 5} {
        fail "macros: $name is not just south of the notch"
    }

    # The channel in front of the pins, up to the next macro or the core edge
    set pins_west [expr {[$inst getOrient] eq "R0"}]
    set free [expr {$pins_west ? [$box xMin] - [[$block getCoreArea] xMin] : [[$block getCoreArea] xMax] - [$box xMax]}]
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other eq $inst || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
        if {$pins_west && [$other_box xMax] <= [$box xMin]} {
            set free [expr {min($free, [$box xMin] - [$other_box xMax])}]
        } elseif {!$pins_west && [$other_box xMin] >= [$box xMax]} {
            set free [expr {min($free, [$other_box xMin] - [$box xMax])}]
        }
    }
    set needed [expr {$pin_channel + 2 * $macro_halo}]
    if {[microns $free] < $needed - 0.001} {
        fail [format "macros: %s has %.2f um in front of its pins, needs %.2f" $name [microns $free] $needed]
    }
}
if {[llength $macros] != 9 || [llength [lsort -unique $row_bottom]] != 1} {
    fail "macros: expected nine in one row, found [llength $macros] at [llength [lsort -unique $row_bottom]] heights"
} else {
    set west [lindex [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros] 0]
    if {![string match *u_desc* [$west getName]]} {
        fail "macros: [$west getName] closes the row's west end, not the descriptor macro"
    }
    pass "macros: [llength $macros] in one row, orientations and pin channels checked"
}

# Keep-outs: no cell within a macro's halo
set halo [expr {round($macro_halo * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMin] < [$keep xMax] + $halo && [$box xMax] > [$keep xMin] - $halo &&
                [$box yMin] < [$keep yMax] + $halo && [$box yMax] > [$keep yMin] - $halo} {
            incr intruders
            if {$intruders <= 10} {
                fail "keep-outs: [$inst getName] inside the halo of [$macro getName]"
            }
        }
    }
}
if {$intruders == 0} {
    pass "keep-outs: no cell within [format %.2f $macro_halo] um of a macro"
}

# Scan chains
set scan_flops 0
set stitched 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    incr scan_flops
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
        incr stitched
    }
}
if {$scan_flops == 0} {
    fail "chains: no scan flops"
} elseif {$stitched == 0} {
    if {[info exists ::env(REQUIRE_CHAINS)] && $::env(REQUIRE_CHAINS)} {
        fail "chains: $scan_flops scan flops, none stitched"
    } else {
        puts "note chains: not stitched yet ($scan_flops scan flops)"
    }
} elseif {$stitched < $scan_flops} {
    fail "chains: [expr {$scan_flops - $stitched}] of $scan_flops scan flops are not stitched"
} else {
    # Follow each chain from its input to its output. A link may pass buffers and inverters, and the
    # flop's QN also feeds the function, so the next link is the one SI pin or scan output that a
    # net reaches through buffers and inverters alone.
    proc chain_links {net} {
        set found {}
        set nets [list $net]
        for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
            set next_nets {}
            foreach current $nets {
                foreach bterm [$current getBTerms] {
                    if {[string match scan_out* [$bterm getName]]} {
                        lappend found [$bterm getName]
                    }
                }
                foreach iterm [$current getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set inst [$iterm getInst]
                    set master [[$inst getMaster] getName]
                    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                        lappend found $inst
                    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                        foreach output [$inst getITerms] {
                            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                                lappend next_nets [$output getNet]
                            }
                        }
                    }
                }
            }
            set nets $next_nets
        }
        return $found
    }
    # Clock port of a flop, through clock gates, buffers and inverters
    proc clock_port {inst} {
        set net [[$inst findITerm CLK] getNet]
        for {set depth 0} {$depth < 30 && $net ne "NULL"} {incr depth} {
            foreach bterm [$net getBTerms] {
                return [$bterm getName]
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set source [$driver getInst]
            set input [expr {[string match ICG* [[$source getMaster] getName]] ? "CLK" : "A"}]
            if {[$source findITerm $input] eq "NULL"} break
            set net [[$source findITerm $input] getNet]
        }
        return unknown
    }
    set failed $failures
    set chained 0
    for {set chain 0} {$chain < 16} {incr chain} {
        set domains {}
        set net [[$block findBTerm scan_in\[$chain\]] getNet]
        set length 0
        while 1 {
            set links [chain_links $net]
            if {[llength $links] != 1} {
                fail "chains: chain $chain reaches [llength $links] links after $length flops"
                break
            }
            set link [lindex $links 0]
            if {$link eq "scan_out\[$chain\]"} break
            if {[string match scan_out* $link]} {
                fail "chains: chain $chain ends at $link"
                break
            }
            incr length
            lappend domains [clock_port $link]
            set net [[$link findITerm QN] getNet]
        }
        if {[llength [lsort -unique $domains]] > 1} {
            fail "chains: chain $chain mixes the clocks [lsort -unique $domains]"
        }
        incr chained $length
    }
    if {$chained != $scan_flops} {
        fail "chains: 16 chains hold $chained of $scan_flops scan flops"
    } elseif {$failures == $failed} {
        pass "chains: 16 chains hold all $scan_flops scan flops"
    }
}

# Routing layers: signals up to M7, M8 and M9 for the supply alone
set top_level [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]
if {$top_signal_layer ne "M7"} {
    fail "layers: the flow routes signals up to $top_signal_layer, expected M7"
}
set high 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
            set layer [$decoder getLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                incr high
                fail "layers: [$net getName] is routed on [$layer getName]"
                break
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} {
                incr high
                fail "layers: [$net getName] has a special wire on [[$box getTechLayer] getName]"
            }
        }
    }
}
if {$high == 0} {
    pass "layers: no signal above $top_signal_layer"
}

puts "floorplan check: $failures failures"
exit [expr {$failures > 0}]
