# Scan shift mode
set timing_mode scan_shift
set constraints_dir [file dirname [file normalize [info script]]]
source $constraints_dir/clocks.sdc
source $constraints_dir/derates.sdc

# Shift holds scan_mode and scan_en high, which selects SI at every scan flop and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports {scan_mode scan_en}]

source $constraints_dir/ports.sdc
