# Constraints for the physical flow
# Functional clocks and budgets, with scan_mode and scan_en left free so that placement and repair
# see the shift paths and the reset bypass too. Sign-off reads one file a mode instead.
set timing_mode func
set constraints_dir [file dirname [file normalize [info script]]]
source $constraints_dir/clocks.sdc
source $constraints_dir/derates.sdc
source $constraints_dir/ports.sdc

# scan_en and scan_mode change only around scan shift, whose 10 ns clock spans ten core periods, so
# their paths to every scan flop and reset get ten cycles for setup.
set_multicycle_path -setup 10 -from [get_ports {scan_en scan_mode}]
# Their hold check stays at the launch edge.
set_multicycle_path -hold 9 -from [get_ports {scan_en scan_mode}]
