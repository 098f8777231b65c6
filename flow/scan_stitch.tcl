# Scan chains stitched by location
# Sourced with a placed design loaded. Every scan flop joins one of 16 chains, and each chain keeps
# to one clock domain: the axi_clk flops form the last chain and the clk flops share the other 15
# in equal lengths. A chain follows a serpentine through bands of rows, west to east in even bands
# and back in odd ones, and is cut from that order. SDFH flops have only QN, so each flop inverts
# the bit it passes on, and a chain of odd length inverts the pattern at its scan_out.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16
set band_height 2.16
# The clock tree stage reorders the chains and writes scan_chains.txt again from this file's copy,
# scan_chains_stitched.txt, which stays as the stitching left it.
set chain_file $::flow_build/scan_chains.txt

# Clock source of a register
# The clock net is followed up through clock gates, buffers and inverters to a port.
proc clock_source {net} {
    for {set depth 0} {$depth < 20} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "scan stitch: clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "scan stitch: clock net [$net getName] is driven by $master ([$inst getName])"
        }
    }
    error "scan stitch: no clock port found above [$net getName]"
}

# Loads of a net, through inverters and buffers
proc flop_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "D"} {
            lappend found $inst
        } elseif {[regexp {^(BUF|INV)} $master]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend found {*}[flop_loads $output]
            }
        }
    }
    return $found
}

# Scan flops by domain, with their places
set domains {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master]} continue
    if {![string match SDFH* $master]} {
        error "scan stitch: [$inst getName] is a $master, and only rising-edge SDFH flops are expected"
    }
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
        error "scan stitch: [$inst getName] already has its SI connected"
    }
    if {![$inst isPlaced]} {
        error "scan stitch: [$inst getName] is not placed"
    }
    set domain [clock_source [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    dict lappend domains $domain [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
if {[lsort [dict keys $domains]] ne {axi_clk clk}} {
    error "scan stitch: scan flops on clocks [dict keys $domains], expected clk and axi_clk"
}

# Synchronizers
# A synchronizer's first stage is followed in its chain by its second stage, which it already
# feeds. Its output then reaches nothing but that flop, and no chain ends on it.
set follower {}
foreach inst [$block getInsts] {
    if {![string match *first_stage* [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} continue
    set loads [flop_loads [[$inst findITerm QN] getNet]]
    if {[llength $loads] != 1} {
        error "scan stitch: synchronizer [$inst getName] feeds [llength $loads] flops"
    }
    dict set follower [$inst getName] [lindex $loads 0]
}
if {[dict size $follower] != 2} {
    error "scan stitch: found [dict size $follower] synchronizers, expected 2"
}

# Serpentine order
# A unit is one flop, or a synchronizer's first and second stage, and stays whole in one chain.
proc serpentine {flops} {
    global band_height follower
    set second_stages {}
    dict for {name second} $follower {
        lappend second_stages [$second getName]
    }
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        if {[$inst getName] in $second_stages} continue
        set band [expr {int(floor($y / $band_height))}]
        set key [expr {$band % 2 ? -$x : $x}]
        set unit [list $inst]
        if {[dict exists $follower [$inst getName]]} {
            lappend unit [dict get $follower [$inst getName]]
        }
        lappend keyed [list $band $key $unit]
    }
    set units {}
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend units [lindex $item 2]
    }
    return $units
}

# Cut into chains of nearly equal length
proc cut_chains {units count} {
    set total 0
    foreach unit $units {
        incr total [llength $unit]
    }
    set chains {}
    set chain {}
    set index 0
    foreach unit $units {
        lappend chain {*}$unit
        set boundary [expr {round(double($total) * ([llength $chains] + 1) / $count)}]
        incr index [llength $unit]
        if {$index >= $boundary && [llength $chains] < $count - 1} {
            lappend chains $chain
            set chain {}
        }
    }
    lappend chains $chain
    return $chains
}

set chains [cut_chains [serpentine [dict get $domains clk]] [expr {$chain_count - 1}]]
lappend chains {*}[cut_chains [serpentine [dict get $domains axi_clk]] 1]
set chain_domains [concat [lrepeat [expr {$chain_count - 1}] clk] axi_clk]

# Chain ends
# scan_in gets a buffer at the port. scan_out already has its port buffer, driven by the RTL's
# tie-low, and that buffer now takes the chain's last QN.
set port_buffer [$db findMaster BUFx4_ASAP7_75t_L]
proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $iterm connect $net
    }
    return $net
}

set ties {}
set lengths {}
set chain_text [open $chain_file w]
puts $chain_text "# chain  domain  length  inverts  then the flops from scan_in to scan_out"
for {set index 0} {$index < $chain_count} {incr index} {
    set chain [lindex $chains $index]
    set domain [lindex $chain_domains $index]
    if {![llength $chain]} {
        error "scan stitch: chain $index is empty"
    }

    # Input buffer
    set input_bterm [$block findBTerm "scan_in\[$index\]"]
    set input_net [$input_bterm getNet]
    if {$input_net eq "NULL"} {
        set input_net [odb::dbNet_create $block "scan_in\[$index\]"]
        $input_bterm connect $input_net
    }
    if {[llength [$input_net getITerms]]} {
        error "scan stitch: scan_in\[$index\] already has loads"
    }
    set buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$index"]
    set pin_box [[lindex [$input_bterm getBPins] 0] getBBox]
    $buffer setLocation [expr {[$pin_box xMax] + round(2 * $dbu)}] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input_net
    set previous [odb::dbNet_create $block "scan_in_buffered_$index"]
    [$buffer findITerm Y] connect $previous

    # Flops
    foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set previous [net_of [$inst findITerm QN] "[$inst getName]_QN"]
    }

    # Output
    set output_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set driver [$output_net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "scan stitch: scan_out\[$index\] is not driven by its port buffer"
    }
    set buffer_input [[$driver getInst] findITerm A]
    set tie_net [$buffer_input getNet]
    if {$tie_net ne "NULL"} {
        set tie_driver [$tie_net getFirstOutput]
        if {$tie_driver eq "NULL" || ![string match TIE* [[[$tie_driver getInst] getMaster] getName]]} {
            error "scan stitch: the buffer of scan_out\[$index\] takes [$tie_net getName], not a tie cell"
        }
        $buffer_input disconnect
        lappend ties $tie_net
    }
    $buffer_input connect $previous

    set names {}
    foreach inst $chain {
        lappend names [string map {\\ {}} [$inst getName]]
    }
    set length [llength $chain]
    lappend lengths $length
    puts $chain_text "$index $domain $length [expr {$length % 2}] [join $names { }]"
}
close $chain_text
file copy -force $chain_file $::flow_build/scan_chains_stitched.txt

# Ties left without loads
foreach net [lsort -unique $ties] {
    set driver [$net getFirstOutput]
    if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
    }
}

puts "scan stitch: [llength $lengths] chains of [join $lengths { }] flops"
