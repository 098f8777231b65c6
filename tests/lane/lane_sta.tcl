# Stage timing of one decode lane at the slow corner (OpenSTA, or OpenROAD with RESIZE=1)
set resize [expr {[info exists ::env(RESIZE)] && $::env(RESIZE)}]
if {$resize} {
  set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
}
foreach library $::env(LIBRARIES) {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design tdr_decode_lane

# Clock and corner
create_clock -name clk -period 937 [get_ports clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_input_delay $::env(INPUT_DELAY) -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_load 5 [all_outputs]

# Sizing and buffering without placement, so wires count as zero. The trial netlist has no sizing
# of its own, and a 300 ps margin asks the resizer for all it can do.
if {$resize} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
  repair_design
  repair_timing -setup -setup_margin 300
  report_design_area
}

# Stage registers
# The trial netlist loses the register names, so the stages are told apart by their connections.
# Stage A registers are reached from the ports, stage C registers drive texel, and stage B is the
# rest.
proc is_register {cell} {
  return [string match "DFF*" [get_property [get_property $cell liberty_cell] name]]
}

set data_inputs [delete_from_list [all_inputs] [get_ports {clk advance scan_en rst}]]
set a_cells {}
foreach path [find_timing_paths -from $data_inputs -group_path_count 100000 -endpoint_path_count 1] {
  lappend a_cells [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
}
set a_cells [lsort -unique $a_cells]

set c_cells {}
foreach port [get_ports texel*] {
  set driver [get_pins -of_objects [get_nets [get_full_name $port]] -filter "direction == output"]
  set cell [get_cells -of_objects $driver]
  if {![is_register $cell]} {
    set input_net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    set cell [get_cells -of_objects [get_pins -of_objects $input_net -filter "direction == output"]]
  }
  if {![is_register $cell]} {
    error "texel port [get_full_name $port] is not driven by a register"
  }
  lappend c_cells [get_full_name $cell]
}
set b_cells {}
set register_count 0
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {![is_register $cell]} {
    continue
  }
  incr register_count
  if {[lsearch -exact $a_cells $name] < 0 && [lsearch -exact $c_cells $name] < 0} {
    lappend b_cells $name
  }
}
puts "registers: A [llength $a_cells], B [llength $b_cells], C [llength $c_cells]"
if {[llength $a_cells] == 0 || [llength $b_cells] == 0 || [llength $c_cells] != 32} {
  error "the stage registers were not told apart"
}
if {[llength $a_cells] + [llength $b_cells] + [llength $c_cells] != $register_count} {
  error "a register sits in two stages"
}

proc data_pins {cells} {
  set pins {}
  foreach cell $cells {
    lappend pins [get_pins $cell/D]
  }
  return $pins
}

proc clock_pins {cells} {
  set pins {}
  foreach cell $cells {
    lappend pins [get_pins $cell/CLK]
  }
  return $pins
}

# One report a stage
puts "\nstage A: staging read register to stage A"
report_checks -from $data_inputs -to [data_pins $a_cells] -format full -digits 3
puts "\nstage B: stage A to stage B"
report_checks -from [clock_pins $a_cells] -to [data_pins $b_cells] -format full -digits 3
puts "\nstage C: stage B to stage C"
report_checks -from [clock_pins $b_cells] -to [data_pins $c_cells] -format full -digits 3

# Summary in ps, the arrival at stage A counting the input delay
foreach stage {A B C} from [list $data_inputs [clock_pins $a_cells] [clock_pins $b_cells]] to [list [data_pins $a_cells] [data_pins $b_cells] [data_pins $c_cells]] {
  set path [lindex [find_timing_paths -from $from -to $to -group_path_count 1] 0]
  puts [format "stage %s: arrival %.0f, slack %.0f" $stage [get_property [lindex [get_property $path points] end] arrival] [get_property $path slack]]
}
