# Functional mode
set timing_mode func
set constraints_dir [file dirname [file normalize [info script]]]
source $constraints_dir/clocks.sdc
source $constraints_dir/derates.sdc

# Scan is off in functional use, so the test inputs are held low.
set_case_analysis 0 [get_ports {scan_mode scan_en}]

source $constraints_dir/ports.sdc
