include = ["signoff/rcp_top.limits.toml", "signoff/rcp_top_common.toml"]
design = "designs/rcp_top_eco.json"

# The ECO's tests are run on release 1.1 too, with -D layout=base -D synth=build/rcp_top/synth, and
# make eco-src given the testbench's patch alone.
[vars]
layout = "eco"
synth = "build/eco/synth"

# BUILD PRODUCTS
[files]
synth = "$synth/rcp_top.v"
def = "build/rcp_top/results/asap7/rcp_top/$layout/6_final.def"
gds = "build/rcp_top/results/asap7/rcp_top/$layout/6_final.gds"

# FROZEN
[frozen]
start = "build/rcp_top/results/asap7/rcp_top/base/6_final.def"
keep = ["ports", "placement", "pins", "pin_order", "outline", "clock_tree"]
reason = "release 1.2 is release 1.1's routed top with the ECO of the control block's crossings"

# ECO TARGETS
# From the patch: two new gates, each in the place of a decap cell, and twelve nets edited (ten that
# lose or gain a pin and the two new ones). The router may move as many neighbours again to make
# way. The decap and filler cells that fill the rest of the two gaps are not counted.
[[goal]]
figure = "cells_added"
max = 2

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 24


# FAULTS
[[fault]]
patch = "tests/cases/fault_r1_registered_lane_credit.patch"   # R1
build = "make eco-src"
fails = "bench:run/test=credit"

[[fault]]
patch = "tests/cases/fault_r2_head_only.patch"   # R2
build = "make eco-src"
fails = "bench:run/test=overflow"

[[fault]]
patch = "eco/fault_r7_core_reset_defaults.patch"   # R7
fails = "bench:run/test=reset"

[[fault]]
patch = "tests/cases/fault_s4_request_one_slot.patch"   # S4
build = "make eco-src"
fails = "bench:run/test=order"

[[fault]]
patch = "tests/cases/fault_s5_credits_kept.patch"   # S5
build = "make eco-src"
fails = "bench:run/test=reset"
