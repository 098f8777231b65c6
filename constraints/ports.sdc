# Port drivers, loads and budgets by interface

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival axi_clk]

proc set_port_budget {clock budget pattern} {
    if {$::timing_mode eq "scan_shift"} {
        set budget 3000
    }
    set inputs [get_ports -quiet -filter "direction == input" $pattern]
    set outputs [get_ports -quiet -filter "direction == output" $pattern]
    if {[llength $inputs] + [llength $outputs] == 0} {
        error "no port matches $pattern"
    }
    if {[llength $inputs]} {
        set_input_delay {*}$clock -max $budget $inputs
        set_input_delay {*}$clock -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$clock -max $budget $outputs
        set_output_delay {*}$clock -min 0 $outputs
    }
}

# Returns from the L1 cache
set_port_budget $core_clock 375 ret_*

# Descriptors from the texture address unit
set_port_budget $core_clock 470 desc_*

# Texels to the filter
set_port_budget $core_clock 420 tex_*

# AXI4-Lite register port
set_port_budget $axi_clock 1000 s_axi_*

# Scan ports
# Chains shift at 10 ns. In the at-speed modes the chain ends get half a core cycle.
set_port_budget $core_clock [expr {0.5 * 937}] scan_*

# Resets
# rst_n and axi_rst_n are asynchronous and enter two-flop synchronizers. A zero input delay on each
# one's own clock gives it a clocked arrival.
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$axi_clock 0 [get_ports axi_rst_n]
# The resets keep a bound of one core period to their synchronizers, and through the scan bypass to every flop.
# Their hold check stays in the scan modes, where the bypass makes each one a synchronous input of every
# flop in its domain.
set_max_delay 937 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
