# Detailed route

source flow/common.tcl
source flow/backend.tcl
read_corner_stage 9_global_route
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Route
# Violations are written every eight iterations, so a route that stops falling can be read and stopped.
detailed_route -droute_end_iter $route_end_iteration \
  -output_drc $flow_dir/10_detail_route.drc.rpt -drc_report_iter_step 8 \
  -droute_stop_file $flow_dir/10_detail_route.stop \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -verbose 1
set violations [detailed_route_num_drvs]
set opens [check_wiring]
puts "detail route: $violations violations, $opens wiring faults"

# Write the checkpoint ahead of extraction, which drops the router's patches
check_supplies
write_stage 10_detail_route

# Time on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules -for_timing
write_timing_reports $flow_dir/10_detail_route
write_summary $flow_dir/10_detail_route.summary.txt [concat [timing_figures] \
  [list router_violations $violations wiring_faults $opens]]
check_clock_slew $clock_pin_slew_limit $flow_dir/10_detail_route.clock_slew.txt

if {$violations > 0 || $opens > 0} {
  write_db $flow_dir/10_detail_route.failed.odb
  error "detail route: $violations violations and $opens wiring faults remain; see $flow_dir/10_detail_route.drc.rpt"
}
