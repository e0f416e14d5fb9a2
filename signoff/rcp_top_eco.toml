include = ["signoff/rcp_top.limits.toml", "signoff/rcp_top_common.toml"]
design = "designs/rcp_top_eco.json"

# BUILD PRODUCTS
# The RTL and testbench are the patched copy that make eco-src writes into build/eco/src.
[files]
synth = "build/eco/synth/rcp_top.v"
def = "build/rcp_top/results/asap7/rcp_top/eco/6_final.def"
gds = "build/rcp_top/results/asap7/rcp_top/eco/6_final.gds"

# FROZEN
[frozen]
start = "build/rcp_top/results/asap7/rcp_top/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
# The new wires of the four edited nets keep to M1 to M3 (through V1 and V2), so M4 to M9 and the
# vias between them are release 1.3's.
layers = ["M4", "M5", "M6", "M7", "M8", "M9", "V3", "V4", "V5", "V6", "V7", "V8"]
reason = "release 1.4 is release 1.3's routed top with the start's acceptance fixed and the revision raised in metal alone, on the spare and alternate tie cells that release 1.3 placed"

# ECO TARGETS
# From the patch: four nets get other pins. The loads of the tie nets of revision bits 0 and 1 move
# to the alternate ties, the busy copy's inverter loses OR4 pin B, and spare_6_4_zero, the tie-low
# net of the nearest spare group, gains it. No cell is added, removed or moved in the layout, which
# placement and base_layers hold. The netlist comparison counts a cell by its connections, so the
# two alternates, which release 1.3 left unconnected, count as added, and the two ties that they
# replace, now left open, as removed.
[[goal]]
figure = "cells_added"
max = 2

[[goal]]
figure = "cells_removed"
max = 2

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 4

# FAULTS
# The serious rows of the design review, planted in rtl/ and carried into the copy by make eco-src.
[[fault]]
patch = "tests/cases/fault_r1_registered_lane_credit.patch"   # R1
build = "make eco-src"
fails = "bench:run/test=credit"

[[fault]]
patch = "tests/cases/fault_r2_head_only.patch"   # R2
build = "make eco-src"
fails = "bench:run/test=overflow"

[[fault]]
patch = "tests/cases/fault_r7_core_reset_defaults.patch"   # R7
build = "make eco-src"
fails = "bench:run/test=reset"

[[fault]]
patch = "tests/cases/fault_s4_request_one_slot.patch"   # S4
build = "make eco-src"
fails = "bench:run/test=order"

[[fault]]
patch = "tests/cases/fault_s5_credits_kept.patch"   # S5
build = "make eco-src"
fails = "bench:run/test=reset"

# The ECO's own fault, planted in the patched copy.
[[fault]]
patch = "eco/fault_f1_accept_waits_for_busy.patch"   # F1
fails = "bench:run/test=bist"
