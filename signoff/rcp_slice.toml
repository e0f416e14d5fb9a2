include = "signoff/rcp_slice.limits.toml"
design = "designs/rcp_slice.json"

# BUILD PRODUCTS
[files]
synth = "build/rcp_slice/synth/rcp_slice.v"
def = "build/rcp_slice/results/asap7/rcp_slice/base/6_final.def"
gds = "build/rcp_slice/results/asap7/rcp_slice/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["sdc/rcp_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/rcp_slice_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["sdc/rcp_slice_bist.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL declares the scan ports with outputs tied low, and the layout swaps the flops and stitches the chains"

# PORT BUDGETS
# Derived in Japonica-RCP timing budgets, section Slice ports. The top keeps 600 ps of each cycle for its
# boundary register and up to 240 um of lane, and the slice the rest.
[[timing.port]]
name = ["rst_n", "rsp_*", "msg_*", "cfg_*", "bist_*"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# POWER
# PLACEHOLDER. The slice is fed only where the top's M7 straps cross its own M6 straps. The x values stand for
# the top's M7 VDD and VSS straps at a 10 um pitch, and the y values for the slice's M6 straps. Both are fixed by
# the layouts, and this list is rewritten from them.
[power]
sources.VDD = [
  ["M6", 5.0, 10.0], ["M6", 15.0, 10.0], ["M6", 25.0, 10.0], ["M6", 35.0, 10.0],
  ["M6", 45.0, 10.0], ["M6", 55.0, 10.0], ["M6", 65.0, 10.0], ["M6", 75.0, 10.0],
  ["M6", 5.0, 60.0], ["M6", 15.0, 60.0], ["M6", 25.0, 60.0], ["M6", 35.0, 60.0],
  ["M6", 45.0, 60.0], ["M6", 55.0, 60.0], ["M6", 65.0, 60.0], ["M6", 75.0, 60.0],
  ["M6", 5.0, 110.0], ["M6", 15.0, 110.0], ["M6", 25.0, 110.0], ["M6", 35.0, 110.0],
  ["M6", 45.0, 110.0], ["M6", 55.0, 110.0], ["M6", 65.0, 110.0], ["M6", 75.0, 110.0],
]
sources.VSS = [
  ["M6", 10.0, 12.16], ["M6", 20.0, 12.16], ["M6", 30.0, 12.16], ["M6", 40.0, 12.16],
  ["M6", 50.0, 12.16], ["M6", 60.0, 12.16], ["M6", 70.0, 12.16],
  ["M6", 10.0, 62.16], ["M6", 20.0, 62.16], ["M6", 30.0, 62.16], ["M6", 40.0, 62.16],
  ["M6", 50.0, 62.16], ["M6", 60.0, 62.16], ["M6", 70.0, 62.16],
  ["M6", 10.0, 112.16], ["M6", 20.0, 112.16], ["M6", 30.0, 112.16], ["M6", 40.0, 112.16],
  ["M6", 50.0, 112.16], ["M6", 60.0, 112.16], ["M6", 70.0, 112.16],
]
