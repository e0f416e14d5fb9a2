lassign $argv top out_dir sdc
set sources [lrange $argv 3 end]
file mkdir $out_dir

# LIBRARIES
# Cells first, because the first file sets the time unit; the macro's Liberty is in ns.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty [list \
  $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $lib_dir/fakeregfile_128x64.lib]
read_lef -tech $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# CELL CHOICE
# DFFHQx4 has no scan twin, so every register maps to DFFHQN and is swapped to SDFH after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port
set_design_rules -same_polarity -keep_macros

# REGISTERS
# Keep every register of the source, so that sign-off's RTL check and the scan chains see the RTL names.
set_register_policy keep
set_keep_registers

# DESIGN
read_rtl -top $top -ignore_assertions $sources
# The constraints take their port budgets from the sign-off helpers.
read_sdc -read_dir /opt/signoff $sdc
set_thread_count $::env(SYNTH_THREADS)

# REFERENCE FOR EQUIVALENCE
write_reference -findings $out_dir/ref.v.found $out_dir/ref.v

synthesize -effort high -stages $out_dir/stages

# RESULTS
write_netlist $out_dir/$top.v
report_results
report_cell_usage
report_checks -path_count 5
