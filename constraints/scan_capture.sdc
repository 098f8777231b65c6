# Scan capture mode
set timing_mode scan_capture
set constraints_dir [file dirname [file normalize [info script]]]
source $constraints_dir/clocks.sdc
source $constraints_dir/derates.sdc

# Capture runs at speed with the functional paths selected (scan_en low) and the reset synchronizers bypassed (scan_mode high).
set_case_analysis 1 [get_ports scan_mode]
# Capture selects D at every scan flop and lets the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source $constraints_dir/ports.sdc
