# INPUTS
set def build/rcp_top/results/asap7/rcp_top/base/3_place.def
set chain_lists {
  build/rcp_top/results/asap7/rcp_top/base/rcp_top_core_chains_placed.txt
  build/rcp_top/results/asap7/rcp_top/base/rcp_top_apb_chain_placed.txt
}
set flow_config flow/rcp_top/config.mk
set macro_lefs build/rcp_slice/views/rcp_slice.lef

# FLOORPLAN
set notch_quarter northeast
set partition_master rcp_slice
set channel_max_um 12

# LAYERS
set routing_top_layer M7
set supply_pin_layer M9
set supply_strap_layers {M8 M9}

# MACROS
# Slices are mirrored, never rotated. The flit buffer macros turn their pins east, toward the notch.
set macro_halo_um 2.0
set macro_orientations {
  {^u_slice0$} MX
  {^u_slice[1-3]$} R0
  {u_flit_buffer\.u_ram\d} MY
}

# PINS
# Pins on the notch edges stand 0.096 um back from them.
set pin_edge_um 0.2
set pin_edges {
  ing_valid[0:3] west
  ing_ready[0:3] west
  ing_data[0:255] west
  req_* west
  ing_valid[4:7] south
  ing_ready[4:7] south
  ing_data[256:511] south
  psel south
  penable south
  pwrite south
  paddr south
  pwdata south
  prdata south
  pready south
  pslverr south
  scan_* south
  test_mode south
  mbist_* south
  clk south
  rst_n south
  pclk south
  presetn south
  flit_* notch_west
  credit_valid notch_south
}

# SCAN
# Chains 0 to 31 run through the slices, eight each, and 32 to 39 are the top's own.
# The reset synchronizers keep their asynchronous flops and stay out of the chains.
set scan_in scan_in
set scan_out scan_out
set scan_cell_input SI
set scan_cell_output QN
set scan_chains 8
set scan_first_chain 32
set partition_scan_chains 8
set partition_chain_ports {u_slice0 0 u_slice1 8 u_slice2 16 u_slice3 24}
set scan_chains_total 40
set scan_chain_max_flops 1000
set storage_masters {^(DFF|SDF|ASYNC_DFF|DHL|DLL)}
set scan_exempt {^(u_rst_(core|ports|apb)\.|spare_)}
