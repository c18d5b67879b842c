# ECO's final database

source flow/common.tcl
source flow/backend.tcl
read_views
set eco_dir $::env(ECO_DIR)
read_def $eco_dir/spliced.def
set block [ord::get_db_block]

# Give the spare gates back their dont_touch, which the DEF does not carry
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match SDFH* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}

# Fail on a router violation or open anywhere in the block
detailed_route -check_only -output_drc $eco_dir/finish.drc.rpt
set violations [detailed_route_num_drvs]
set opens [check_wiring]
if {$violations > 0 || $opens > 0} {
  error "eco finish: $violations router violations and $opens wiring faults"
}

# Write the ECO's database, DEF and netlists
check_placement
check_macros
check_supplies
file mkdir $eco_dir/final
write_db $eco_dir/final/$block_name.odb
write_def $eco_dir/final/$block_name.def
write_verilog -remove_cells [list {*}$filler_cells $tap_master] $eco_dir/final/$block_name.v
write_verilog -include_pwr_gnd $eco_dir/final/$block_name.supplies.v
