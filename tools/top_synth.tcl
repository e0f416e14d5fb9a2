# gatesyn tools/top_synth.tcl OUT_DIR SDC SLICE_LIB FILES..
lassign $argv out_dir sdc slice_lib
set sources [lrange $argv 3 end]
file mkdir $out_dir

# LIBRARIES
# Cells first, because the first file sets the time unit. The slices are hardened, so their view
# comes last and rcp_slice stays a black box.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty [list \
  $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $lib_dir/fakeregfile_128x64.lib \
  $slice_lib]
read_lef -tech $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# CELL CHOICE
# As for the slice: registers map to DFFHQN, which has a scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port
set_design_rules -same_polarity -keep_macros

# REGISTERS
set_register_policy keep
set_keep_registers

# DESIGN
read_rtl -top rcp_top -ignore_assertions $sources
read_sdc -read_dir /opt/signoff $sdc
set_thread_count $::env(SYNTH_THREADS)

write_reference -findings $out_dir/ref.v.found $out_dir/ref.v

synthesize -effort high -stages $out_dir/stages

# RESULTS
report_results
write_netlist $out_dir/rcp_top.v
report_cell_usage
report_design_area
report_checks -path_count 10
