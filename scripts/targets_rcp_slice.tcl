# INPUTS
set def build/rcp_slice/results/3_place.def
set chain_lists build/rcp_slice/results/rcp_slice_chains_placed.txt
set flow_config flow/rcp_slice/config.mk
set macro_lefs {}

# AREA
# The outline is sized once from the synthesized area, while the netlist changes at every landing.
# A band of 2 points is about 4 % of the cell area, and a change that large needs a new outline.
set utilization_pct 54
set utilization_tolerance_pct 2

# LAYERS
set routing_top_layer M6
set supply_pin_layer M6
set supply_strap_layers {M5 M6}

# MACROS
# In each bank the two macros face each other across the bank's merge logic. The core starts
# 1.08 um inside the die, and the macros may stand one row above that.
set macro_halo_um 1.0
set macro_orientations {
  {u_bank\D*\d+\W+u_ram_(lo|hi)\W} {R0 MY}
}
set macro_pairs {u_bank\D*(\d+)\W+u_ram_}
set macro_edge south
set macro_edge_gap_um 1.35

# PINS
# Every signal pin faces the band, which lies north of the slice in its own coordinates.
set pin_edge_um 0.2
set pin_edges {
  * north
}

# SCAN
set scan_in scan_in
set scan_out scan_out
set scan_cell_input SI
set scan_cell_output QN
set scan_chains 8
set scan_first_chain 0
set scan_chains_total 8
set scan_chain_max_flops 1000
set storage_masters {^(DFF|SDF|ASYNC_DFF|DHL|DLL)}
set scan_exempt {^spare_}
