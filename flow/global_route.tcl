# Global route

source flow/common.tcl
source flow/backend.tcl
read_corner_stage 8_shift
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Cut the capacity of each layer
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# Route, keeping the congestion map
# The route stops with an error on overflow, after the map is written.
global_route -congestion_iterations $congestion_iterations \
  -congestion_report_file $flow_dir/9_global_route.congestion.rpt -verbose
estimate_parasitics -global_routing
write_timing_reports $flow_dir/9_global_route.before

# Repair on the routed estimates, then reroute what moved
global_route -start_incremental
# Free scan_en while repairing slew and load. Case analysis hides its tree from the
# repair, while the shift mode drives it and sign-off judges its slew there.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
global_connect
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $flow_dir/9_global_route.congestion_incremental.rpt
estimate_parasitics -global_routing

# Report, with the route guides for the congestion over the bank columns (scripts/column_congestion.py)
write_guides $flow_dir/9_global_route.guide
write_def $flow_dir/9_global_route.def
write_timing_reports $flow_dir/9_global_route
write_summary $flow_dir/9_global_route.summary.txt [timing_figures]
check_supplies
write_stage 9_global_route
