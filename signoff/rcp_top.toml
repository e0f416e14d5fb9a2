include = "signoff/rcp_top.limits.toml"
design = "designs/rcp_top.json"

# BUILD PRODUCTS
[files]
synth = "build/rcp_top/synth/rcp_top.v"
def = "build/rcp_top/results/asap7/rcp_top/base/6_final.def"
gds = "build/rcp_top/results/asap7/rcp_top/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["sdc/rcp_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/rcp_top_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["sdc/rcp_top_bist.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "rcp_slice"
lef = "build/rcp_slice/views/rcp_slice.lef"
gds = "build/rcp_slice/views/rcp_slice.gds"
lib = { slow = "build/rcp_slice/views/rcp_slice_slow.lib", typical = "build/rcp_slice/views/rcp_slice_typ.lib", fast = "build/rcp_slice/views/rcp_slice_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL declares the scan ports with outputs tied low, and the layout swaps the flops and stitches the chains"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode only names the test modes for the tester and for timing; no logic needs it"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "outside pins, asserted asynchronously and released through reset_sync in their own domains"

[[crossing]]
scheme = "qualified"
from = ["*u_cfg_cdc*bundle*", "*u_status_cdc*snapshot*"]
reason = "configuration bundle and BIST snapshot, held while a synchronized toggle tells the other side to take them"

[[crossing]]
scheme = "synchroniser"
from = [
  "*u_cfg_cdc*request*",
  "*u_cfg_cdc*acknowledge*",
  "*u_cfg_cdc*cfg_valid*",
  "*u_status_cdc*poll*",
  "*u_status_cdc*start_request*",
]
reason = "handshake toggles and the core's ready level, each into a sync_2ff first stage"

# PORT BUDGETS
# The specification's budgets hold in shift mode as well.
[[timing.port]]
name = ["ing_*"]
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["req_*"]
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["flit_*", "credit_*"]
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Derived in Japonica-RCP timing budgets, section Top ports.
[[timing.port]]
name = ["mbist_done", "mbist_fail"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0, 10]
output_pct = [0, 10]
