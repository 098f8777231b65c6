# Functional mode
set timing_mode func
set constraints_dir [file dirname [file normalize [info script]]]
source $constraints_dir/clocks.sdc
source $constraints_dir/derates.sdc

# Scan is off in functional use, so the test inputs are held low.
set_case_analysis 0 [get_ports {scan_mode scan_en}]

source $constraints_dir/ports.sdc

# In functional use the resets reach only the synchronizers' first stages, which may go metastable,
# so their hold check is dropped.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
