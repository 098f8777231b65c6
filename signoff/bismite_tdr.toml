# Sign-off configuration of Bismite-TDR (one flat level)
include = "signoff/bismite_tdr.limits.toml"
design = "design.json"
patience = 4

# axi_clk is clk divided by two outside the block, with aligned rising edges
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# Staging and descriptor memories
# The kit's view carries 1.345 pJ of internal power per clock edge; the run-time copy drops the
# power groups, so that each macro counts only the specification's 2.5 mW.
[[macro]]
name = "fakeregfile_128x64"
lib = { slow = "build/views/fakeregfile_128x64.lib", typical = "build/views/fakeregfile_128x64.lib", fast = "build/views/fakeregfile_128x64.lib" }
model = ["rtl/models/fakeregfile_128x64.sv"]

[sim]
models = ["tb/models/ICGx1_ASAP7_75t_L.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/scan_capture.sdc"]

# Reset inputs
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each synchronized by two flops in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["scan_shift", "scan_capture"]
reason = "scan_mode bypasses both synchronizers, so the tester drives the resets directly"

# Inputs that no register reads
[[allow]]
what = "unread_input"
names = ["s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "AXI4-Lite carries 32 data bits, four strobes and a byte address, but TIMEOUT holds 16 bits, a counter write ignores its data, and accesses are word-aligned"

# Response bits that never change
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the register port answers only OKAY (0) or SLVERR (2), so bit 0 of each response is tied low"

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches the chains after placement"

[power]
mode = "func"
workload = "test=workload"

# Supply enters only at the package bumps that lie inside the L (the bump list that flow/floorplan.tcl
# writes), five points on each bump's M9 pad
sources.VDD = [
    ["M9", 25.000, 25.000], ["M9", 19.000, 19.000], ["M9", 31.000, 19.000], ["M9", 19.000, 31.000], ["M9", 31.000, 31.000],
    ["M9", 25.000, 125.000], ["M9", 19.000, 119.000], ["M9", 31.000, 119.000], ["M9", 19.000, 131.000], ["M9", 31.000, 131.000],
    ["M9", 75.000, 75.000], ["M9", 69.000, 69.000], ["M9", 81.000, 69.000], ["M9", 69.000, 81.000], ["M9", 81.000, 81.000],
    ["M9", 125.000, 25.000], ["M9", 119.000, 19.000], ["M9", 131.000, 19.000], ["M9", 119.000, 31.000], ["M9", 131.000, 31.000],
    ["M9", 173.194, 75.000], ["M9", 169.000, 69.000], ["M9", 177.388, 69.000], ["M9", 169.000, 81.000], ["M9", 177.388, 81.000],
]
sources.VSS = [
    ["M9", 25.000, 75.000], ["M9", 19.000, 69.000], ["M9", 31.000, 69.000], ["M9", 19.000, 81.000], ["M9", 31.000, 81.000],
    ["M9", 75.000, 25.000], ["M9", 69.000, 19.000], ["M9", 81.000, 19.000], ["M9", 69.000, 31.000], ["M9", 81.000, 31.000],
    ["M9", 75.000, 125.000], ["M9", 69.000, 119.000], ["M9", 81.000, 119.000], ["M9", 69.000, 131.000], ["M9", 81.000, 131.000],
    ["M9", 125.000, 75.000], ["M9", 119.000, 69.000], ["M9", 131.000, 69.000], ["M9", 119.000, 81.000], ["M9", 131.000, 81.000],
    ["M9", 173.194, 25.000], ["M9", 169.000, 19.000], ["M9", 177.388, 19.000], ["M9", 169.000, 31.000], ["M9", 177.388, 31.000],
]

# Coverage exclusions
[[coverage.exclude]]
module = "tdr_slot_tracker"
text = ["else if (replay_valid)"]
reason = "With 8 lanes no slot is released while a read waits in the address register, so a lost read never has another read behind it and the replay entry never fills. The branch serves 16 lanes."

# Faults special to this design: each undoes the fix of one review finding (doc/design_review.rst),
# and the bench run that covers the finding must fail on it.
[[fault]]
name = "s1_byte_order"
patch = "tests/faults/s1_byte_order.patch"
fails = "bench:run/test=vectors"

[[fault]]
name = "s2_release_while_queued"
patch = "tests/faults/s2_release_while_queued.patch"
fails = "bench:run/test=errors,late_block"

[[fault]]
name = "s2_bad_block_holds_release"
patch = "tests/faults/s2_bad_block_holds_release.patch"
fails = "bench:run/test=bad_blocks"

[[fault]]
name = "s3_same_beat_repeat"
patch = "tests/faults/s3_same_beat_repeat.patch"
fails = "bench:run/test=errors,late_block"

[[fault]]
name = "r3_ready_budget"
patch = "tests/faults/r3_ready_budget.patch"
fails = "bench:run/test=bank_pattern"

[[fault]]
name = "r8_ready_in_reset"
patch = "tests/faults/r8_ready_in_reset.patch"
fails = "bench:run/test=core_reset,scan_reset"

[[fault]]
name = "r5_no_replay"
patch = "tests/faults/r5_no_replay.patch"
fails = "bench:run/test=stalls"

[[fault]]
name = "r9_repeat_while_queued"
patch = "tests/faults/r9_repeat_while_queued.patch"
fails = "bench:run/test=errors,late_block"
