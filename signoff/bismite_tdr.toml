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
lib = { slow = "build/flow/views/fakeregfile_128x64.lib", typical = "build/flow/views/fakeregfile_128x64.lib", fast = "build/flow/views/fakeregfile_128x64.lib" }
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

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches the chains after placement"

[power]
mode = "func"
workload = "test=workload"
