# Placement picture

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set flow_dir $::env(FLOW_DIR)

# Read the views and the placed design
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_def $flow_dir/placed.def

# Drop the supply straps and pins from this session so the cells and macros show
foreach net {VDD VSS} {
  foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
    odb::dbSWire_destroy $wire
  }
  foreach pin [[[ord::get_db_block] findBTerm $net] getBPins] {
    odb::dbBPin_destroy $pin
  }
}
save_image -resolution 0.1 $flow_dir/placement.png
save_image -resolution 0.3 $flow_dir/placement_small.png
