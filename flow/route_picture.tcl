# Routed layout picture

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set flow_dir $::env(FLOW_DIR)
set def $::env(PICTURE_DEF)
set image $::env(PICTURE)

# Read the views and the routed design
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_def $def

# Drop the supply wires and pins from this session so the signal wires show
foreach net {VDD VSS} {
  foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
    odb::dbSWire_destroy $wire
  }
  foreach pin [[[ord::get_db_block] findBTerm $net] getBPins] {
    odb::dbBPin_destroy $pin
  }
}

# Write a full picture and a small one, without fill
set hidden [list {Instances/Physical/Fill cell} false]
save_image -resolution 0.08 -display_option $hidden $image
save_image -resolution 0.4 -display_option $hidden [file rootname $image]_small.png
