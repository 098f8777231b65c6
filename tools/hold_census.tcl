# Hold buffers per 10 um bin of a database, as the route records show them
# openroad -exit tools/hold_census.tcl with CENSUS_DB set to an .odb. Prints one line per bin row,
# top first, with the count of cells named hold* in each 10 um bin ('.' where a macro covers the
# bin's centre), then the totals by master.
read_db $::env(CENSUS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set columns [expr {int(ceil([$die dx] / 10.0 / $dbu))}]
set rows [expr {int(ceil([$die dy] / 10.0 / $dbu))}]
set counts {}
set masters {}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getBBox]
        continue
    }
    if {![string match hold* [$inst getName]]} continue
    set box [$inst getBBox]
    set column [expr {int(([$box xMin] + [$box xMax]) / 2 / $dbu / 10)}]
    set row [expr {int(([$box yMin] + [$box yMax]) / 2 / $dbu / 10)}]
    dict incr counts "$column,$row"
    dict incr masters [[$inst getMaster] getName]
}
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    set line [format "%4d" [expr {$row * 10}]]
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {round(($column * 10 + 5) * $dbu)}]
        set y [expr {round(($row * 10 + 5) * $dbu)}]
        set covered 0
        foreach macro $macros {
            if {$x >= [$macro xMin] && $x <= [$macro xMax] && $y >= [$macro yMin] && $y <= [$macro yMax]} {
                set covered 1
            }
        }
        if {$covered} {
            append line "    ."
        } else {
            append line [format " %4d" [expr {[dict exists $counts "$column,$row"] ? [dict get $counts "$column,$row"] : 0}]]
        }
    }
    puts $line
}
set total 0
dict for {master count} $masters {
    puts [format "%-24s %6d" $master $count]
    incr total $count
}
puts [format "%-24s %6d" total $total]
