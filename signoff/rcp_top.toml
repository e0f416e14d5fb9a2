include = ["signoff/rcp_top.limits.toml", "signoff/rcp_top_common.toml"]
design = "designs/rcp_top.json"

# BUILD PRODUCTS
[files]
synth = "build/rcp_top/synth/rcp_top.v"
def = "build/rcp_top/results/asap7/rcp_top/base/6_final.def"
gds = "build/rcp_top/results/asap7/rcp_top/base/6_final.gds"

# FAULTS
[[fault]]
patch = "tests/cases/fault_r1_registered_lane_credit.patch"   # R1
fails = "bench:run/test=credit"

[[fault]]
patch = "tests/cases/fault_r2_head_only.patch"   # R2
fails = "bench:run/test=overflow"

[[fault]]
patch = "tests/cases/fault_r7_core_reset_defaults.patch"   # R7
fails = "bench:run/test=reset"

[[fault]]
patch = "tests/cases/fault_s4_request_one_slot.patch"   # S4
fails = "bench:run/test=order"

[[fault]]
patch = "tests/cases/fault_s5_credits_kept.patch"   # S5
fails = "bench:run/test=reset"

[[fault]]
patch = "tests/cases/fault_p1_lane_round_robin.patch"   # P1
fails = "bench:run/test=cases"

[[fault]]
patch = "tests/cases/fault_f1_accept_waits_for_busy.patch"   # F1
fails = "bench:run/test=bist"

[[fault]]
patch = "tests/cases/fault_f2_no_pending_start.patch"   # F2
fails = "bench:run/test=bist"
