# Floorplan and routing targets
# The scan netlist and the macros fill 53% of the L's core at the floorplan. Rows beside a macro's
# pins keep 14 um between halos, room for its hold buffers and enough for a tap. Signals use M1 to M7,
# and M8 and M9 carry only the supply.
set target_utilization 0.53
set macro_halo 1.08
set pin_channel 14.04
set top_signal_layer M7

# Outline frozen at RTL freeze
# The box height that the floorplan sized for the scan netlist of commit 219173b at 53%. The width,
# the notch and the core follow from it, and the floorplan stops if the netlist no longer fills the
# core to within a point of the target.
set frozen_height 149.850
