# LIBRARIES
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $lef_dir/fakeregfile_128x64.lef
read_lef $::env(PICTURE_SLICE_LEF)

# LAYOUT
read_def $::env(PICTURE_DEF)

# PICTURE
# The supply mesh and its M8 and M9 pins cover the whole L and would hide the cells, so this session
# drops them before drawing.
foreach net_name {VDD VSS} {
  set net [[ord::get_db_block] findNet $net_name]
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
  foreach term [$net getBTerms] {
    odb::dbBTerm_destroy $term
  }
}
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
