# Clocks of Bismite-TDR

# Core and AXI4-Lite clocks
# axi_clk is clk divided by two outside the block, with its rising edges on every other rising edge
# of clk at the pins. Both are defined at their ports with aligned waveforms, so every register
# access between them is timed as a related crossing. Scan shift runs both at 10 ns.
if {$::timing_mode eq "scan_shift"} {
    set core_period 10000
    set axi_period 10000
} else {
    set core_period 937
    set axi_period 1874
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name axi_clk -period $axi_period [get_ports axi_clk]

# Uncertainty
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
