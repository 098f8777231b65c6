# Flow constraints once the clock trees are built
# Port budgets then count from the registers' mean clock arrival, so the flow SDC is read again.
set ::clock_tree_built 1
source [file dirname [file normalize [info script]]]/../constraints/flow.sdc
set_propagated_clock [all_clocks]

# The flow SDC's hold multicycle of scan_en and scan_mode counts launch (clk) cycles, which puts the
# hold edge of their paths into axi_clk registers nine clk cycles late. There we count axi_clk cycles.
set_multicycle_path -hold -end 9 -from [get_ports {scan_en scan_mode}] -to [get_clocks axi_clk]
