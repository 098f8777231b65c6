# Constraints for the physical flow
# Functional clocks and budgets, with scan_mode and scan_en left free so that placement and repair
# see the shift paths and the reset bypass too. Sign-off reads one file a mode instead.
set timing_mode func
set constraints_dir [file dirname [file normalize [info script]]]
source $constraints_dir/clocks.sdc
source $constraints_dir/derates.sdc
source $constraints_dir/ports.sdc
