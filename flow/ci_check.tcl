# CI checks on the globally placed design
# With CHECK_SDC set to a mode's file, only that file's names and setup are checked; without it the flow's
# SDC, the placement, the macros and the supply are.
source [file dirname [info script]]/common.tcl
load_stage 4_1_global_place

set failures 0
proc fail {message} {
    incr ::failures
    puts "FAIL $message"
}

# Every name in the SDC matches an object
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : $flow_sdc}]
utl::teeStringBegin
read_sdc $sdc
set log [utl::teeStringEnd]
foreach line [split $log \n] {
    if {[regexp {WARNING STA-} $line]} {
        fail "[file tail $sdc]: $line"
    }
}

# Every endpoint constrained, every register clocked
# In scan shift, OpenSTA passes no clock through a clock gate whose SE is held at 1, so the registers
# behind the gates show as unclocked there. Sign-off times them; here that mode's setup is not checked.
# Until the chains are stitched, the scan flops' open SI pins are unconstrained endpoints, and only they
# are let pass.
if {![string match *scan_shift* $sdc]} {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    set log [string trim [utl::teeStringEnd]]
    set open_inputs 0
    set reported {}
    foreach line [split $log \n] {
        set pin [string trim $line]
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} [file dirname $pin]]]
        if {[file tail $pin] eq "SI" && $inst ne "NULL" && [[$inst findITerm SI] getNet] eq "NULL"} {
            incr open_inputs
        } elseif {![regexp {^Warning: There are [0-9]+ unconstrained endpoints\.$} $line]} {
            lappend reported $line
        }
    }
    if {[llength $reported]} {
        fail "[file tail $sdc]: check_setup reports\n[join $reported \n]"
    }
    if {$open_inputs} {
        puts "note [file tail $sdc]: $open_inputs scan inputs open until the chains are stitched"
    }
}

if {[info exists ::env(CHECK_SDC)]} {
    puts "[file tail $sdc]: $failures failures"
    exit [expr {$failures > 0}]
}

# Legal placement
if {[catch {check_placement -verbose} message]} {
    fail "placement: $message"
}

# Macros inside the core, on the grid, apart and facing a channel
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        fail "macro $name is [$inst getOrient]"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
if {[llength $macros] != 9} {
    fail "expected 9 macros, found [llength $macros]"
}

# Supply
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            fail "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "grid: $net $message"
    }
}

puts "CI checks: $failures failures"
exit [expr {$failures > 0}]
