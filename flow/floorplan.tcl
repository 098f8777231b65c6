# Floorplan: scan netlist, L-shaped outline, taps, staging macros and pins
source [file dirname [info script]]/common.tcl

# Scan netlist
read_physical_views
read_verilog $flow_build/1_synth.v
link_design bismite_tdr
source $project_root/flow/scan_swap.tcl
write_verilog $flow_build/2_scan.v

# Cell and macro area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Outline
# The die is an L: a box W = 1.2 H wide with the notch at x > 0.6 W and y > 0.6 H. The core is the
# L inset by four rows, and it is sized so that the scan netlist and the macros fill 53% of it.
# Edges snap to the site (0.054 um) and the row (0.27 um).
set margin 1.08
proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}
if {[info exists frozen_height]} {
    set height $frozen_height
} else {
    set height [expr {floor(sqrt(($cell_area + $macro_area) / $target_utilization / 1.008) / 0.27) * 0.27}]
}
while 1 {
    set width [snap [expr {1.2 * $height}] 0.054]
    set notch_x [snap [expr {0.6 * $width}] 0.054]
    set notch_y [snap [expr {0.6 * $height}] 0.27]
    set core_area [expr {($width - 2 * $margin) * ($height - 2 * $margin) - ($width - $notch_x) * ($height - $notch_y)}]
    if {[info exists frozen_height] || ($cell_area + $macro_area) / $core_area <= $target_utilization} break
    set height [expr {$height + 0.27}]
}
if {abs(($cell_area + $macro_area) / $core_area - $target_utilization) > 0.01} {
    error [format "floorplan: the frozen outline is %.2f%% full, more than a point from the target" \
        [expr {100 * ($cell_area + $macro_area) / $core_area}]]
}
set die [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
set core [list $margin $margin [expr {$width - $margin}] $margin [expr {$width - $margin}] [expr {$notch_y - $margin}] \
    [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] [expr {$notch_x - $margin}] [expr {$height - $margin}] $margin [expr {$height - $margin}]]
initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
odb::dbStringProperty_create $block outline [list $width $height $notch_x $notch_y $margin]
source $platform_dir/openRoad/make_tracks.tcl
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
puts [format "outline: W %.3f um, H %.3f um, notch at (%.3f, %.3f) um" $width $height $notch_x $notch_y]
puts [format "outline: L core %.1f um2, cells %.1f um2, macros %.1f um2, utilization %.2f%%" \
    $core_area $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# Staging macros
# They stand in one row whose top meets the notch's south edge, just south of the inner corner where
# the write queues sit. Each bank's lo macro (MY) and hi macro (R0) face each other across a channel
# that holds the bank's write and read registers and the macros' hold buffers. Neighbouring banks
# stand back to back, and the descriptor macro closes the row at its west end, facing west.
# A row shorter than 14 um beside a macro gets no tap, which sets the channel's width.
set channel [expr {$pin_channel + 2 * $macro_halo}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    set name [$inst getName]
    if {[regexp {^u_staging\.u_bank([0-3])_(lo|hi)\.u_macro$} $name -> bank half]} {
        dict set macros $bank $half $inst
    } elseif {[regexp {^u_staging\.u_desc\.u_macro$} $name]} {
        set descriptor_macro $inst
    } else {
        error "floorplan: macro $name is not a staging bank or the descriptor memory"
    }
}
if {[dict size $macros] != 4 || ![info exists descriptor_macro]} {
    error "floorplan: expected four banks and the descriptor macro"
}
set macro_width [expr {double([[$descriptor_macro getMaster] getWidth]) / $dbu}]
set macro_height [expr {double([[$descriptor_macro getMaster] getHeight]) / $dbu}]
set macro_top [expr {$notch_y - $margin}]
set macro_bottom [snap [expr {$macro_top - $macro_height}] 0.27]
if {$macro_bottom + $macro_height > $macro_top} {
    set macro_bottom [expr {$macro_bottom - 0.27}]
}
set x [expr {$width - $margin}]
foreach bank {3 2 1 0} {
    set x [snap [expr {$x - $macro_width}] 0.001]
    place_macro -macro_name [[dict get $macros $bank hi] getName] -location [list $x $macro_bottom] -orientation R0
    set x [snap [expr {$x - $channel - $macro_width}] 0.001]
    place_macro -macro_name [[dict get $macros $bank lo] getName] -location [list $x $macro_bottom] -orientation MY
}
set x [snap [expr {$x - $macro_width}] 0.001]
place_macro -macro_name [$descriptor_macro getName] -location [list $x $macro_bottom] -orientation R0
if {$x - $margin < $pin_channel + $macro_halo} {
    error "floorplan: the macro row leaves [expr {$x - $margin}] um at the west edge"
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Taps and keep-outs
# Rows within the halo of a macro are cut, which keeps cells off the macro edges.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
# Each interface sits on the edge that faces its neighbour. Pins on vertical edges alternate
# between M4 and M6, pins on horizontal edges between M3 and M5 (descriptors on M5 alone).
proc track {layer value} {
    set offset [dict get {M3 0.009 M4 0.012 M5 0.012 M6 0.016} $layer]
    set pitch [dict get {M3 0.036 M4 0.048 M5 0.048 M6 0.064} $layer]
    return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}
proc bus_bits {pattern} {
    set bits {}
    foreach port [get_ports $pattern] {
        lappend bits [get_full_name $port]
    }
    return [lsort -dictionary $bits]
}
set pin_depth 0.24
set pin_width {M3 0.018 M4 0.024 M5 0.024 M6 0.032}
# pins, edge (west, notch, north, south), layers, from, to: pins spread evenly from one end to the other
proc place_edge_pins {pins edge layers from to} {
    global pin_depth pin_width notch_x height
    set count [llength $pins]
    set step [expr {($to - $from) / $count}]
    for {set index 0} {$index < $count} {incr index} {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set position [track $layer [expr {$from + ($index + 0.5) * $step}]]
        set width [dict get $pin_width $layer]
        switch $edge {
            west {
                set location [list [expr {$pin_depth / 2}] $position]
                set size [list $pin_depth $width]
            }
            notch {
                set location [list [expr {$notch_x - $pin_depth / 2}] $position]
                set size [list $pin_depth $width]
            }
            north {
                set location [list $position [expr {$height - $pin_depth / 2}]]
                set size [list $width $pin_depth]
            }
            south {
                set location [list $position [expr {$pin_depth / 2}]]
                set size [list $width $pin_depth]
            }
        }
        place_pin -pin_name [lindex $pins $index] -layer $layer -location $location -pin_size $size
    }
}

# Returns on the notch's west-facing edge, half 0 to the south and half 1 to the north
set return_pins [concat \
    [lrange [bus_bits ret_data*] 0 127] ret_mask\[0\] [lrange [bus_bits ret_slot*] 0 6] [lrange [bus_bits ret_block*] 0 1] \
    ret_valid ret_ready \
    ret_mask\[1\] [lrange [bus_bits ret_slot*] 7 13] [lrange [bus_bits ret_block*] 2 3] [lrange [bus_bits ret_data*] 128 255]]
place_edge_pins $return_pins notch {M4 M6} [expr {$notch_y + 1}] [expr {$height - 1}]

# Descriptors on the north edge of the west arm
place_edge_pins [concat desc_valid desc_ready [bus_bits desc_data*]] north {M5} [expr {0.2 * $notch_x}] [expr {0.9 * $notch_x}]

# Texels on the south edge in texel order from west to east, the handshake and slot between texels 7 and 8
set texel_pins {}
for {set texel 0} {$texel < 16} {incr texel} {
    if {$texel == 8} {
        lappend texel_pins tex_valid tex_ready {*}[bus_bits tex_slot*]
    }
    for {set bit 0} {$bit < 32} {incr bit} {
        lappend texel_pins tex_data\[[expr {32 * $texel + $bit}]\]
    }
}
place_edge_pins $texel_pins south {M3 M5} 1 [expr {$width - 1}]

# Clocks, resets, scan and AXI4-Lite on the west edge, the register port along the west arm
set west_pins [concat [bus_bits scan_in*] [bus_bits scan_out*] scan_en scan_mode rst_n clk axi_clk axi_rst_n]
place_edge_pins $west_pins west {M4 M6} [expr {0.2 * $height}] [expr {0.55 * $height}]
set axi_pins [bus_bits s_axi_*]
place_edge_pins $axi_pins west {M4 M6} [expr {0.6 * $height}] [expr {$height - 1}]

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "floorplan: pins without a place: $unplaced"
}

save_stage 2_floorplan
