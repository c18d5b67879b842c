# ECO's timing on extracted wires

source flow/common.tcl
source flow/backend.tcl
read_corner_stage final/$block_name
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]

# Time both corners, as the base's last stage does
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules -for_timing
write_timing_reports $flow_dir/finish
write_summary $flow_dir/finish.summary.txt [timing_figures]
