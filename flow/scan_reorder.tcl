# Scan chains reordered along the clock tree's leaves
# Sourced once the clock trees are built. Each chain keeps its flops, and so its domain and length,
# but takes them leaf by leaf: flops on one leaf net follow each other, so that most links see no
# clock skew and need no hold buffer. A chain runs east through the leaves in the lower half of its
# area and back west through the upper half, so both its ends stay near the west edge.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_file $::flow_build/scan_chains.txt
# The chains as stitched, which this stage never rewrites, so that a rerun reads what the stitching wrote
set stitched_file $::flow_build/scan_chains_stitched.txt

# Chain list
proc odb_name {name} {
    return [string map {\[ \\\[ \] \\\]} $name]
}
set chains {}
set text [open $stitched_file]
while {[gets $text line] >= 0} {
    if {[string match #* $line]} continue
    set fields [split $line]
    set flops {}
    foreach name [lrange $fields 4 end] {
        set inst [$block findInst [odb_name $name]]
        if {$inst eq "NULL"} {
            error "scan reorder: no flop $name from $stitched_file"
        }
        lappend flops $inst
    }
    lappend chains [list [lindex $fields 0] [lindex $fields 1] $flops]
}
close $text
if {![llength $chains]} {
    error "scan reorder: no chain in $stitched_file"
}

# Synchronizer pairs, kept together as the stitching placed them
proc stays_paired {first second} {
    return [expr {[string match *first_stage* [$first getName]] && [string match *second_stage* [$second getName]]}]
}

# Buffers on a link, from an SI pin back to the flop or port buffer that drives it
proc link_buffers {iterm} {
    set found {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]] || [string match scan_in_buffer_* [$inst getName]]} break
        lappend found $inst
        set net [[$inst findITerm A] getNet]
    }
    return $found
}

proc location {inst} {
    lassign [$inst getLocation] x y
    return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

set old_buffers {}
set cross_links 0
set chain_text [open $chain_file w]
puts $chain_text "# chain  domain  length  inverts  then the flops from scan_in to scan_out"
foreach chain $chains {
    lassign $chain index domain flops

    # Units and their leaves
    set units {}
    for {set position 0} {$position < [llength $flops]} {incr position} {
        set inst [lindex $flops $position]
        set next [lindex $flops [expr {$position + 1}]]
        if {$next ne "" && [stays_paired $inst $next]} {
            lappend units [list $inst $next]
            incr position
        } else {
            lappend units [list $inst]
        }
    }
    set leaves {}
    set ys {}
    foreach unit $units {
        set leaf [[[lindex $unit 0] findITerm CLK] getNet]
        dict lappend leaves [$leaf getName] $unit
        lappend ys [lindex [location [lindex $unit 0]] 1]
    }
    set middle [lindex [lsort -real $ys] [expr {[llength $ys] / 2}]]

    # Leaves east along the lower half, then west along the upper half
    set keyed {}
    dict for {leaf leaf_units} $leaves {
        set sum_x 0.0
        set sum_y 0.0
        foreach unit $leaf_units {
            lassign [location [lindex $unit 0]] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set x [expr {$sum_x / [llength $leaf_units]}]
        set y [expr {$sum_y / [llength $leaf_units]}]
        set upper [expr {$y >= $middle}]
        lappend keyed [list $upper [expr {$upper ? -$x : $x}] $leaf]
    }
    set order {}
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lassign $item upper key leaf
        set within {}
        foreach unit [dict get $leaves $leaf] {
            set x [lindex [location [lindex $unit 0]] 0]
            lappend within [list [expr {$upper ? -$x : $x}] $unit]
        }
        foreach pair [lsort -real -index 0 $within] {
            lappend order {*}[lindex $pair 1]
        }
    }
    incr cross_links [expr {[dict size $leaves] - 1}]

    # Relink
    foreach inst $flops {
        set si [$inst findITerm SI]
        lappend old_buffers {*}[link_buffers $si]
        $si disconnect
    }
    set previous [$block findNet "scan_in_buffered_$index"]
    if {$previous eq "NULL"} {
        error "scan reorder: no scan_in_buffered_$index"
    }
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    set output_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set port_buffer [[$output_net getFirstOutput] getInst]
    set buffer_input [$port_buffer findITerm A]
    lappend old_buffers {*}[link_buffers $buffer_input]
    # The port buffer is dont_touch (stitch stage), which also bars reconnecting its input.
    set touch [$port_buffer isDoNotTouch]
    $port_buffer setDoNotTouch 0
    $buffer_input disconnect
    $buffer_input connect $previous
    $port_buffer setDoNotTouch $touch

    set names {}
    foreach inst $order {
        lappend names [string map {\\ {}} [$inst getName]]
    }
    puts $chain_text "$index $domain [llength $order] [expr {[llength $order] % 2}] [join $names { }]"
}
close $chain_text

# Buffers of the old links that drive nothing now
set removed 0
set remaining [lsort -unique $old_buffers]
while {[llength $remaining]} {
    set kept {}
    foreach inst $remaining {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed
        } else {
            lappend kept $inst
        }
    }
    if {[llength $kept] == [llength $remaining]} break
    set remaining $kept
}
puts "scan reorder: [llength $chains] chains along their clock leaves, $cross_links links between leaves, $removed old link buffers removed"
