# Floorplan and routing targets
# The scan netlist and the macros fill 53% of the L's core at the floorplan. Rows beside a macro's
# pins keep 14 um between halos, room for its hold buffers and enough for a tap. Signals use M1 to M7,
# and M8 and M9 carry only the supply.
set target_utilization 0.53
set macro_halo 1.08
set pin_channel 14.04
set top_signal_layer M7
