# Global placement and scan stitching

source flow/common.tcl
read_stage 5_scan
read_constraints constraints/func.sdc
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells

# Place
global_placement -timing_driven -density $place_density -random_seed $place_seed
global_connect

# Stitch the chains by the places just found
source flow/scan_stitch.tcl

check_constrained $flow_dir/6_place_unconstrained.txt
check_macros
check_supplies
write_stage 6_place
