# Clock trees, port budgets against them, and timing repair at both corners
source [file dirname [info script]]/common.tcl
source $project_root/tools/stage_report.tcl
source $project_root/flow/port_buffers.tcl
load_stage 4_2_stitch
read_sdc $flow_sdc
set block [ord::get_db_block]
set report_file $flow_build/reports/5_cts.clocks.rpt
file mkdir [file dirname $report_file]
set report [open $report_file w]

# Macro clock pins
# The tree builder would give the macros a tree of their own, clocked well apart from their pin
# registers. Their clock pins are taken off the tree here and put on a leaf of the register tree below.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        lappend macro_clock_pins [list $inst $iterm [[$iterm getNet] getName]]
        $iterm disconnect
    }
}

# Clock trees
# Clock wires are estimated on M5, since the platform's default is a thin layer's resistance.
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
    -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]

# Small gated branches without a tree
# 128 of the 171 clock gates, the slot tracker's mask gates, clock 4 registers each, and the tree
# builder gave each of them three BUFx24 (384 buffers, 168 um2) in the tracker's corner of the die.
# There, on the third route, cell area reached 76 to 86% of each 10 um bin and the router's first
# iteration left 400 to 620 violations a bin, against about 100 elsewhere. A gate with at most 16
# registers behind it drives them itself: its tree's buffers and dummy loads go, and the balancing
# of gated branches below delays its clock pin instead, with smaller buffers ahead of the gate.
set small_gate_limit 16
proc gated_subtree {net} {
    set registers {}
    set cells {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master]} {
            lappend registers $iterm
        } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
            # buffers, and the tree builder's dummy loads (CKINVDCx11 with its output open)
            lappend cells $inst
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lassign [gated_subtree $output] more_registers more_cells
                lappend registers {*}$more_registers
                lappend cells {*}$more_cells
            }
        } else {
            error "cts: unexpected [$inst getName] ($master) behind a clock gate"
        }
    }
    return [list $registers $cells]
}
set small_gates 0
set small_gate_cells 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gclk [[$inst findITerm GCLK] getNet]
    lassign [gated_subtree $gclk] registers cells
    if {[llength $registers] > $small_gate_limit || ![llength $cells]} continue
    foreach iterm $registers {
        $iterm disconnect
        $iterm connect $gclk
    }
    foreach cell $cells {
        set output [[$cell findITerm Y] getNet]
        odb::dbInst_destroy $cell
        if {$output ne "NULL" && ![llength [$output getITerms]]} {
            odb::dbNet_destroy $output
        }
    }
    incr small_gates
    incr small_gate_cells [llength $cells]
}
puts $report "small gated branches without a tree: $small_gates gates, $small_gate_cells buffers and dummy loads removed"

# Leaf buffers beside their registers
# Behind a write queue entry's clock gate the tree builder gives each leaf buffer a point of its
# topology, which can lie far from the registers that it drives: the entry's data registers spread
# over half the die, toward the staging banks that they feed. On the third route 55 leaf nets had a
# register 30 to 70 um from their buffer, and 132 register clock pins behind those gates missed the
# kit's 60 ps clock slew at TT. A leaf buffer with a register more than 25 um away moves to the
# middle of its registers' bounding box, which lengthens only the single wire that feeds it. In a
# trial on that route's stitched database, this moved 72 leaf buffers and left 3 leaf nets with a
# register over 30 um away, none over 37 um (after legalisation; clock pin slews were not measured).
set leaf_moves 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} continue
    lassign [$buffer getLocation] buffer_x buffer_y
    set xs {}
    set ys {}
    set far 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set sink [$iterm getInst]
        if {![string match SDF* [[$sink getMaster] getName]]} continue
        lassign [$sink getLocation] x y
        lappend xs $x
        lappend ys $y
        set far [expr {max($far, abs($x - $buffer_x) + abs($y - $buffer_y))}]
    }
    if {[llength $xs] < 2 || $far <= 25 * [$block getDbUnitsPerMicron]} continue
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    $buffer setLocation [expr {([lindex $xs 0] + [lindex $xs end]) / 2}] [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
    incr leaf_moves
}
puts $report "leaf buffers moved beside their registers: $leaf_moves"

# Macro clock pins on the register tree
# Each macro gets a buffer of its own beside its clock pins, fed from the node above the leaf that
# clocks the nearest register of its wrapper. The macro is then clocked with its pin registers, and
# the leaf keeps its slew.
set macro_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
proc distance {inst x y} {
    lassign [$inst getLocation] inst_x inst_y
    return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}
set macros {}
foreach item $macro_clock_pins {
    lassign $item inst iterm source
    dict lappend macros [$inst getName] $iterm
}
set index 0
dict for {name iterms} $macros {
    set inst [$block findInst $name]
    set prefix [string range $name 0 [string last . $name]]
    lassign [[lindex $iterms 0] getAvgXY] found x y
    set nearest ""
    foreach other [$block getInsts] {
        if {![string match SDF* [[$other getMaster] getName]]} continue
        if {[string first $prefix [$other getName]] != 0} continue
        if {$nearest eq "" || [distance $other $x $y] < [distance $nearest $x $y]} {
            set nearest $other
        }
    }
    if {$nearest eq ""} {
        error "cts: no register in the wrapper of $name"
    }
    set feed [[$nearest findITerm CLK] getNet]
    set leaf_driver [$feed getFirstOutput]
    if {$leaf_driver ne "NULL" && [string match BUF* [[[$leaf_driver getInst] getMaster] getName]]} {
        set feed [[[$leaf_driver getInst] findITerm A] getNet]
    }
    set buffer [odb::dbInst_create $block $macro_buffer clock_macro_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    set net [odb::dbNet_create $block clock_macro_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm connect $net
    }
    incr index
}

detailed_placement
estimate_parasitics -placement
puts $report [clock_table "Clock trees as built"]
flush $report

# Gated branches balanced to the free registers
# The tree builder balances the branches behind clock gates only coarsely, and a large write queue
# entry's registers came out 100 ps before the ungated ones. Each gate whose registers arrive early
# gets buffers ahead of its clock pin, which also gives its enable path that much more time.
set delay_cell BUFx4_ASAP7_75t_L
set gated_registers {}
proc collect_sinks {net gate} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV)} $master]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                collect_sinks $output $gate
            }
        } elseif {[string match SDF* $master]} {
            dict set ::gated_registers [$inst getName] $gate
        }
    }
}
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
        collect_sinks [[$inst findITerm GCLK] getNet] [$inst getName]
    }
}

proc gate_gaps {} {
    set sums {}
    set counts {}
    dict for {pin time} [dict get [clock_arrivals] clk slow] {
        set name [[sta::sta_to_db_inst [$pin instance]] getName]
        set group [expr {[dict exists $::gated_registers $name] ? [dict get $::gated_registers $name] : ""}]
        dict set sums $group [expr {([dict exists $sums $group] ? [dict get $sums $group] : 0.0) + $time}]
        dict incr counts $group
    }
    set target [expr {[dict get $sums ""] / [dict get $counts ""]}]
    set gaps {}
    dict for {group sum} $sums {
        if {$group eq ""} continue
        dict set gaps $group [sta::time_sta_ui [expr {$target - $sum / [dict get $counts $group]}]]
    }
    return $gaps
}

set step 20.0
set gate_buffers 0
for {set round 0} {$round < 3} {incr round} {
    set gaps [gate_gaps]
    set early 0
    dict for {gate gap} $gaps {
        set count [expr {int(round($gap / $step))}]
        if {$count < 1} continue
        incr early
        set inst [$block findInst $gate]
        lassign [$inst getLocation] x y
        set location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell $delay_cell -load_pins [get_pins "[$inst getName]/CLK"] \
                -location $location -buffer_name gate_delay_$gate_buffers
            incr gate_buffers
        }
    }
    puts $report [format "gated branches, round %d: %d of %d gates early, largest gap %.1f ps" $round $early [dict size $gaps] \
        [tcl::mathfunc::max {*}[dict values $gaps]]]
    flush $report
    if {!$early} break
    estimate_parasitics -placement
}
puts $report "gated branches: $gate_buffers delay buffers ($delay_cell)"
detailed_placement
estimate_parasitics -placement
puts $report [clock_table "Clock trees with gated branches balanced"]
flush $report

# axi_clk balanced to clk
# Every register access crosses between the two clocks, so the axi_clk tree, with its few
# registers, gets a string of buffers at its root until its mean insertion delay meets clk's at
# the slow corner. One buffer is measured first, the rest follow from its delay.
set delay_cell BUFx4_ASAP7_75t_L
set root_net [$block findNet axi_clk]
set pin_box [[lindex [[$block findBTerm axi_clk] getBPins] 0] getBBox]
set dbu [$block getDbUnitsPerMicron]
set root_location [list [expr {double([$pin_box xMax]) / $dbu + 3.0}] [expr {double([$pin_box yMin]) / $dbu}]]
proc mean_gap {} {
    set summary [clock_insertion]
    return [expr {[lindex [dict get $summary clk slow] 0] - [lindex [dict get $summary axi_clk slow] 0]}]
}
set added 0
set gap [mean_gap]
puts $report [format "axi_clk before balancing: %.1f ps earlier than clk at the slow corner" $gap]
while {$gap > 0 && $added < 40} {
    if {$added == 0} {
        set count 1
    } else {
        set count [expr {int(round($gap / $buffer_delay))}]
        if {$count == 0} break
    }
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $delay_cell -net axi_clk -location $root_location -buffer_name clock_delay_$added
        incr added
    }
    estimate_parasitics -placement
    set last_gap $gap
    set gap [mean_gap]
    set buffer_delay [expr {($last_gap - $gap) / $count}]
    if {$buffer_delay <= 0} {
        error "cts: a buffer at the axi_clk root added no delay"
    }
}
puts $report [format "axi_clk root: %d delay buffers (%s), %.1f ps from clk at the slow corner" $added $delay_cell $gap]
flush $report
detailed_placement
estimate_parasitics -placement
puts $report [clock_table "Clock trees balanced"]
flush $report

# Scan chains along the leaves
source $project_root/flow/scan_reorder.tcl

write_db $flow_build/5_1_cts_tree.odb
if {[info exists ::env(CTS_TREE_ONLY)]} {
    exit
}

# Port budgets against the built trees
source $project_root/flow/backend.sdc
estimate_parasitics -placement
puts $report [slack_table "Before repair"]
flush $report

# Timing repair at both corners
# With the SDC's derates, clock reconvergence pessimism removal makes each timing update take 50 s
# instead of 0.5 s at this size, so setup repair runs without it and errs on the safe side by the
# derates on the part of the tree that launch and capture share. Hold repair needs it: without it,
# every scan link between two flops of one leaf would get a buffer.
# REPAIR_TNS_PERCENT (all endpoints by default, none at 0) and REPAIR_HOLD=0 shorten a trial run.
set tns_percent [expr {[info exists ::env(REPAIR_TNS_PERCENT)] ? $::env(REPAIR_TNS_PERCENT) : 100}]
if {$tns_percent > 0} {
    sta::set_crpr_enabled 0
    repair_timing -setup -repair_tns $tns_percent -verbose
    sta::set_crpr_enabled 1
}
if {![info exists ::env(REPAIR_HOLD)] || $::env(REPAIR_HOLD)} {
    with_port_buffers_free {repair_hold 5}
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts $report [clock_table "Clock trees after repair"]
puts $report [slack_table "After repair"]
puts $report [design_table 5_cts]
close $report
puts [read [open $report_file]]
report_stage_timing 5_cts
save_stage 5_cts
