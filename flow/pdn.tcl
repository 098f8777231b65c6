# Power grid: rails, straps, macro grid and the M8/M9 mesh under the package bumps
source [file dirname [info script]]/common.tcl
load_stage 2_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [[odb::dbStringProperty_find $block outline] getValue] width height notch_x notch_y margin

# Supply nets
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# M1 and M2 rails, the kit's M5 and M6 straps, then M7 to M9. The M6 to M7 and M7 to M8 vias get a
# cut pitch of 0.078 um and the M8 to M9 vias 0.114 um, because pdngen's default arrays break
# the cut spacing rules there.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
# M8 and M9 carry no signal, so each has a strap of each net every 5.4 um: on the third route the
# static drop grew with the distance from the bumps (1.5 mV beside the (25,25) bump, 18 mV in the
# column beside the notch, 35 to 80 um from the nearest VDD bumps), which is the top mesh's lateral
# resistance at one 1.6 um strap of a net every 10.8 um. The spacing of 1.1 um keeps the deck's
# 1.0 um between edges of 1 um and longer (M8.S.8, M9.S.8), and the width stays under 2 um (M8.W.5).
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid
# The macros' supply pins are M4 stripes across their full width. M5 straps over each macro meet
# them and rise to the core grid's M6.
# The halo is where the core grid's straps stop short of a macro. At the rows' 1.08 um keep-out,
# the M5 straps stopped 0.3 to 0.5 um short of the last rail under each macro and of the row ends
# beside it, and the trial's worst drop on both rails was at cells on those rails (a clock buffer at
# a row end beside a macro's pins for VDD, the rail under the macro row for VSS). At 0.3 um the
# straps reach those rails and stay 1.2 um from the macro grid's first strap.
define_pdn_grid -name macros -macro -cells $macro_master -halo {0.3 0.3 0.3 0.3} -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Straps at the rows' ends beside the macros
# The core grid's M5 straps keep their 5.4 um pitch whatever the macros' places, so a row that ends
# at a macro's keep-out can run up to 5.4 um of M1 and M2 rail past its last strap. The trial's
# worst VDD drop was at such a row end, where the clock buffer of a macro's clock pins and the
# write data registers stand beside the macro's pins. Each side of a macro with rows gets one M5
# strap of each net 0.4 and 0.66 um inside the rows' end, joined to every rail of its net that it
# crosses by the grid's own via stack and to the M6 straps by the grid's M5 to M6 via. A strap that
# would come within 0.1 um of another M5 shape (the grid keeps 0.072) is left out and counted.
proc rail_end_straps {} {
    global block dbu
    set tech [ord::get_db_tech]
    set m3 [$tech findLayer M3]
    set m5 [$tech findLayer M5]
    foreach name {VIA23_1_3_36_36 VIA34_1_2_58_52 VIA45_1_2_58_58 via5_6_120_288_1_2_58_322} {
        set via($name) [$block findVia $name]
        if {$via($name) eq "NULL"} {
            error "pdn: the grid has no via $name for the straps at the rows' ends"
        }
    }
    # Shapes of the grid by net: M2 rails, M5 and M6 straps
    set m5_shapes {}
    foreach net {VDD VSS} {
        set rails($net) {}
        set m6($net) {}
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                set layer [[$box getTechLayer] getName]
                set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                switch $layer {
                    M2 { lappend rails($net) $shape }
                    M5 { lappend m5_shapes $shape }
                    M6 { lappend m6($net) $shape }
                }
            }
        }
    }
    # Row ends beside a macro: {x side} -> {y_min y_max}
    set ends {}
    set reach [expr {round(1.3 * $dbu)}]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [$inst getBBox]
        }
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        foreach x [list [$box xMin] [$box xMax]] side {1 -1} {
            foreach macro $macros {
                if {[$box yMin] >= [$macro yMax] || [$box yMax] <= [$macro yMin]} continue
                set gap [expr {$side > 0 ? $x - [$macro xMax] : [$macro xMin] - $x}]
                if {$gap < 0 || $gap > $reach} continue
                set key [list $x $side]
                if {[dict exists $ends $key]} {
                    lassign [dict get $ends $key] y1 y2
                    dict set ends $key [list [expr {min($y1, [$box yMin])}] [expr {max($y2, [$box yMax])}]]
                } else {
                    dict set ends $key [list [$box yMin] [$box yMax]]
                }
            }
        }
    }
    set width [expr {round(0.12 * $dbu)}]
    set clearance [expr {round(0.1 * $dbu)}]
    set added 0
    set skipped 0
    dict for {key span} $ends {
        lassign $key x side
        lassign $span y1 y2
        foreach net {VDD VSS} inset {0.4 0.66} {
            # The strap's inner edge stands inset um from the rows' end.
            set offset [expr {round($inset * $dbu)}]
            set sx1 [expr {$side > 0 ? $x + $offset : $x - $offset - $width}]
            set sx2 [expr {$sx1 + $width}]
            set free 1
            foreach shape $m5_shapes {
                lassign $shape ax1 ay1 ax2 ay2
                if {$ax1 < $sx2 + $clearance && $ax2 > $sx1 - $clearance && $ay1 < $y2 && $ay2 > $y1} {
                    set free 0
                    break
                }
            }
            if {!$free} {
                incr skipped
                continue
            }
            set cx [expr {($sx1 + $sx2) / 2}]
            set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
            set low ""
            set high ""
            foreach rail $rails($net) {
                lassign $rail rx1 ry1 rx2 ry2
                if {$rx1 > $sx1 || $rx2 < $sx2 || $ry1 < $y1 || $ry2 > $y2} continue
                set cy [expr {($ry1 + $ry2) / 2}]
                foreach name {VIA23_1_3_36_36 VIA34_1_2_58_52 VIA45_1_2_58_58} {
                    odb::dbSBox_create $swire $via($name) $cx $cy STRIPE
                }
                # The M3 patch that the grid's own stacks carry for the layer's minimum area
                odb::dbSBox_create $swire $m3 [expr {$cx - 45}] [expr {$cy - 17}] [expr {$cx + 45}] [expr {$cy + 17}] DRCFILL
                if {$low eq "" || $cy < $low} { set low $cy }
                if {$high eq "" || $cy > $high} { set high $cy }
            }
            if {$low eq ""} {
                odb::dbSWire_destroy $swire
                incr skipped
                continue
            }
            foreach strap $m6($net) {
                lassign $strap mx1 my1 mx2 my2
                set cy [expr {($my1 + $my2) / 2}]
                if {$mx1 > $sx1 || $mx2 < $sx2 || $cy < $low || $cy > $high} continue
                odb::dbSBox_create $swire $via(via5_6_120_288_1_2_58_322) $cx $cy STRIPE
            }
            odb::dbSBox_create $swire $m5 $sx1 [expr {$low - 60}] $sx2 [expr {$high + 60}] STRIPE
            lappend m5_shapes [list $sx1 [expr {$low - 60}] $sx2 [expr {$high + 60}]]
            incr added
        }
    }
    puts [format "pdn: %d straps at %d row ends beside macros, %d left out" $added [dict size $ends] $skipped]
}
rail_end_straps

# Package bumps
# Bumps stand on a 50 um grid from (25, 25) um at the box's south-west corner, VDD where i + j is
# even. A bump whose centre lies inside the L feeds the block through a 16 um M9 landing pad of
# bars, cut to the core. The other rail's M9 straps and their M8 vias are cut back around each pad,
# and the pads are the block's supply pins.
set pad_half 8.0
set pad_bars 5
set bar_height 2.4
set bar_slot 1.0
set pad_clearance 1.2
set m9 [[ord::get_db_tech] findLayer M9]
proc inside_l {x y} {
    global width height notch_x notch_y
    return [expr {$x > 0 && $x < $width && $y > 0 && $y < $height && !($x >= $notch_x && $y >= $notch_y)}]
}
proc to_dbu {value} {
    return [expr {round($value * $::dbu)}]
}
proc overlaps {box x1 y1 x2 y2} {
    return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

set core_left $margin
set core_right [expr {$width - $margin}]
set core_bottom $margin
set core_top [expr {$height - $margin}]
set bumps {}
for {set i 0} {25 + 50 * $i < $width} {incr i} {
    for {set j 0} {25 + 50 * $j < $height} {incr j} {
        set x [expr {25 + 50 * $i}]
        set y [expr {25 + 50 * $j}]
        set net [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
        lappend bumps [list $i $j $x $y $net [inside_l $x $y]]
    }
}

foreach net {VDD VSS} {
    set bterm [odb::dbBTerm_create [$block findNet $net] $net]
    $bterm setIoType INOUT
    $bterm setSigType [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
    $bterm setSpecial
}

set bump_file [open $flow_build/bumps.txt w]
puts $bump_file "# bump  x_um  y_um  net  role  pad (x1 y1 x2 y2 um, cut to the core)"
foreach bump $bumps {
    lassign $bump i j x y net feeds
    if {!$feeds} {
        puts $bump_file [format "(%d,%d) %7.2f %7.2f  %s  neighbour" $i $j $x $y $net]
        continue
    }
    set pads {}
    foreach {left bottom right top} [list $core_left $core_bottom $core_right [expr {$notch_y - $margin}] \
            $core_left [expr {$notch_y - $margin}] [expr {$notch_x - $margin}] $core_top] {
        set x1 [expr {max($x - $pad_half, $left)}]
        set y1 [expr {max($y - $pad_half, $bottom)}]
        set x2 [expr {min($x + $pad_half, $right)}]
        set y2 [expr {min($y + $pad_half, $top)}]
        if {$x1 < $x2 && $y1 < $y2} {
            lappend pads [list $x1 $y1 $x2 $y2]
        }
    }

    # Cut back the other rail
    # Its M8 to M9 vias under the pad go first. A strap piece left without a via is dropped.
    set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
    foreach pad $pads {
        lassign $pad x1 y1 x2 y2
        set keep_x1 [to_dbu [expr {$x1 - $pad_clearance}]]
        set keep_y1 [to_dbu [expr {$y1 - $pad_clearance}]]
        set keep_x2 [to_dbu [expr {$x2 + $pad_clearance}]]
        set keep_y2 [to_dbu [expr {$y2 + $pad_clearance}]]
        set vias {}
        set straps {}
        foreach swire [[$block findNet $other] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                    if {[[$via getTopLayer] getName] ne "M9"} continue
                    if {[overlaps $box $keep_x1 $keep_y1 $keep_x2 $keep_y2]} {
                        odb::dbSBox_destroy $box
                    } else {
                        lappend vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                } elseif {[[$box getTechLayer] getName] eq "M9" && [overlaps $box $keep_x1 $keep_y1 $keep_x2 $keep_y2]} {
                    lappend straps [list $swire $box]
                }
            }
        }
        foreach strap $straps {
            lassign $strap swire box
            set shape [$box getWireShapeType]
            set strap_x1 [$box xMin]
            set strap_x2 [$box xMax]
            set pieces {}
            if {[$box yMin] < $keep_y1} {
                lappend pieces [list [$box yMin] $keep_y1]
            }
            if {[$box yMax] > $keep_y2} {
                lappend pieces [list $keep_y2 [$box yMax]]
            }
            odb::dbSBox_destroy $box
            foreach piece $pieces {
                lassign $piece piece_y1 piece_y2
                foreach via $vias {
                    lassign $via via_x1 via_y1 via_x2 via_y2
                    if {$via_x1 < $strap_x2 && $via_x2 > $strap_x1 && $via_y1 < $piece_y2 && $via_y2 > $piece_y1} {
                        odb::dbSBox_create $swire $m9 $strap_x1 $piece_y1 $strap_x2 $piece_y2 $shape
                        break
                    }
                }
            }
        }
    }

    # Landing pad and supply pin
    # The kit's deck allows no M9 shape wider than its maximum width (M9.W.5), so the pad is five
    # bars across the bump, 2.4 um high with 1.0 um slots, joined by the net's own M9 straps. The
    # bars hold the bump's centre and the rows 6 um above and below it, where the power sources lie.
    # The net's straps that cross the pad are carried through its whole height, since the grid's
    # straps end short of the core's edge and a bar there would be left unjoined.
    set net_straps {}
    foreach strap_wire [[$block findNet $net] getSWires] {
        foreach box [$strap_wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend net_straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
    set bpin [odb::dbBPin_create [$block findBTerm $net]]
    foreach pad $pads {
        lassign $pad x1 y1 x2 y2
        set joined 0
        foreach strap $net_straps {
            lassign $strap strap_x1 strap_y1 strap_x2 strap_y2
            if {$strap_x1 >= [to_dbu $x1] && $strap_x2 <= [to_dbu $x2] && $strap_y2 > [to_dbu $y1] && $strap_y1 < [to_dbu $y2]} {
                odb::dbSBox_create $swire $m9 $strap_x1 [to_dbu $y1] $strap_x2 [to_dbu $y2] STRIPE
                incr joined
            }
        }
        if {!$joined} {
            error "pdn: no $net strap crosses the pad of bump ($i,$j)"
        }
        for {set bar 0} {$bar < $pad_bars} {incr bar} {
            set bar_y1 [expr {max($y - $pad_half + $bar * ($bar_height + $bar_slot), $y1)}]
            set bar_y2 [expr {min($y - $pad_half + $bar * ($bar_height + $bar_slot) + $bar_height, $y2)}]
            if {$bar_y2 - $bar_y1 < $bar_height / 2} continue
            odb::dbSBox_create $swire $m9 [to_dbu $x1] [to_dbu $bar_y1] [to_dbu $x2] [to_dbu $bar_y2] STRIPE
            odb::dbBox_create $bpin $m9 [to_dbu $x1] [to_dbu $bar_y1] [to_dbu $x2] [to_dbu $bar_y2]
        }
    }
    $bpin setPlacementStatus FIRM
    set pad_text {}
    foreach pad $pads {
        lappend pad_text [format "%.3f %.3f %.3f %.3f" {*}$pad]
    }
    puts $bump_file [format "(%d,%d) %7.2f %7.2f  %s  feeds     %s" $i $j $x $y $net [join $pad_text "  "]]
}
close $bump_file
puts "bumps:"
puts [read [open $flow_build/bumps.txt]]

# Grid checks
foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage 3_pdn
