# Hold repair in scan shift mode

source flow/common.tcl
source flow/backend.tcl
read_corner_stage 8_cts
set ::clock_tree_built 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Time the shift mode on the built tree
# The functional constraints hold scan_en low, so the stage before never sees the paths from scan_en
# to the SE pins. Near its port buffer a flop gets scan_en sooner than its own clock edge.
read_constraints constraints/shift.sdc
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_timing_reports $flow_dir/8_shift.before
report_checks -path_delay min -from [get_ports scan_en] -format full_clock_expanded > $flow_dir/8_shift.scan_en.before.txt

# Repair hold at FF, then legalize
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
global_connect
detailed_placement
check_placement
estimate_parasitics -placement

# Report
write_timing_reports $flow_dir/8_shift
report_checks -path_delay max -from [get_ports scan_en] -format full_clock_expanded > $flow_dir/8_shift.scan_en.txt
report_checks -path_delay min -from [get_ports scan_en] -format full_clock_expanded >> $flow_dir/8_shift.scan_en.txt
write_summary $flow_dir/8_shift.summary.txt [timing_figures]
check_supplies
write_stage 8_shift
