# Scan flop swap
# scan_replace does not work on ASAP7, so every flop becomes its SDFH (or SDFL) twin here. SE takes
# scan_en, and SI stays open until the chains are stitched after placement. Both D flops and scan
# flops have only QN except DFFHQx4, whose Q is rebuilt with an inverter after the scan flop's QN.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set inverted 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFF[HL])Q(N?)x([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> kind negated drive vt]} {
        set master [$inst getMaster]
        if {[$master isSequential] && ![$master isBlock] && ![string match ICG* $master_name]} {
            error "scan swap: $master_name ([$inst getName]) has no scan twin"
        }
        continue
    }
    set scan_kind [expr {$kind eq "DFFH" ? "SDFH" : "SDFL"}]
    set scan_master [$db findMaster ${scan_kind}x${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "scan swap: no ${scan_kind}x${drive} for [$inst getName]"
    }

    set name [$inst getName]
    set data [[$inst findITerm D] getNet]
    set clock [[$inst findITerm CLK] getNet]
    set output [[$inst findITerm [expr {$negated eq "N" ? "QN" : "Q"}]] getNet]
    if {$output eq "NULL"} {
        error "scan swap: [$inst getName] drives nothing"
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $scan_master $name]
    [$scan findITerm D] connect $data
    [$scan findITerm CLK] connect $clock
    [$scan findITerm SE] connect $scan_enable
    if {$negated eq "N"} {
        [$scan findITerm QN] connect $output
    } else {
        set inverse [odb::dbNet_create $block ${name}_QN]
        [$scan findITerm QN] connect $inverse
        set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$vt] ${name}_Q]
        [$inverter findITerm A] connect $inverse
        [$inverter findITerm Y] connect $output
        incr inverted
    }
    incr swapped
}
puts "scan swap: $swapped flops replaced, $inverted of them with an inverter for Q"
