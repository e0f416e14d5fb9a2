include = ["signoff/rcp_top.limits.toml", "signoff/rcp_top_common.toml"]
design = "designs/rcp_top_eco15.json"

# BUILD PRODUCTS
# The RTL and testbench are the patched copy that make eco15-src writes into build/eco15/src.
[files]
synth = "build/eco15/synth/rcp_top.v"
def = "build/rcp_top/results/asap7/rcp_top/eco15/6_final.def"
gds = "build/rcp_top/results/asap7/rcp_top/eco15/6_final.gds"

# FROZEN
# The new wires keep to M1 to M3 (through V1 and V2), and four nets routed again lose some M4 wire
# and V3 vias, so M5 to M9 and the vias between them are release 1.4's.
[frozen]
start = "build/rcp_top/results/asap7/rcp_top/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
except = ["spare_6_4_SDFHx1_ASAP7_75t_L_0"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]
reason = "release 1.5 is release 1.4's routed top with a pending start in metal alone, on spare gates and the spare flop of the nearest group; the flop becomes one more sink of a pclk leaf, which is the one change to the clock tree"

# ECO TARGETS
# From the patch: 12 nets of release 1.4 get other pins (start_request in both polarities,
# copy_start_seen in both, the decode OR5's output, the old accept inverter's output, the APB reset,
# the pclk leaf, the scan enable, the chain link into copy_done, revision bit 0 and the group's tie),
# and 7 nets are new (take, take with reset, pending's next state, pending and its inverse, BUSY's
# idle term and DONE's mask), so 19 nets are routed again; the router holds every other net. No
# cell is added, removed or moved in the layout,
# which placement and base_layers hold. The netlist comparison counts a cell by its connections: the
# spare gates and the flop had every input on their group's tie and so count as rewired, not added,
# while the tie of revision bit 0, open in release 1.4, counts as added, and its alternate, now left
# open, as removed.
[[goal]]
figure = "cells_added"
max = 1

[[goal]]
figure = "cells_removed"
max = 1

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 19

# FAULTS
# The serious rows of the design review, planted in rtl/ and carried into the copy by make eco15-src.
[[fault]]
patch = "tests/cases/fault_r1_registered_lane_credit.patch"   # R1
build = "make eco15-src"
fails = "bench:run/test=credit"

[[fault]]
patch = "tests/cases/fault_r2_head_only.patch"   # R2
build = "make eco15-src"
fails = "bench:run/test=overflow"

[[fault]]
patch = "tests/cases/fault_r7_core_reset_defaults.patch"   # R7
build = "make eco15-src"
fails = "bench:run/test=reset"

[[fault]]
patch = "tests/cases/fault_s4_request_one_slot.patch"   # S4
build = "make eco15-src"
fails = "bench:run/test=order"

[[fault]]
patch = "tests/cases/fault_s5_credits_kept.patch"   # S5
build = "make eco15-src"
fails = "bench:run/test=reset"

# The faults of the two metal revisions, planted in the patched copy: release 1.3's accept (F1) and
# release 1.4's (F2).
[[fault]]
patch = "eco/fault_f1_1_5_accept_waits_for_busy.patch"   # F1
fails = "bench:run/test=bist"

[[fault]]
patch = "eco/fault_f2_no_pending_start.patch"   # F2
fails = "bench:run/test=bist"
