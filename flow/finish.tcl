# Fill and final database

source flow/common.tcl
source flow/backend.tcl
read_corner_stage 10_detail_route
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Fill the rows
# Decaps go first, as they also hold the rails up; the two fillers close the gaps that no decap fits.
filler_placement $filler_cells
global_connect
check_placement

# Fail on an empty site left in a row
set dbu [$block getDbUnitsPerMicron]
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  incr row_area [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
}
set covered 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  incr covered [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
}
puts [format "finish: rows %.1f um2, cells and fill %.1f um2" [expr {double($row_area) / $dbu / $dbu}] [expr {double($covered) / $dbu / $dbu}]]
if {$covered < $row_area} {
  error "finish: [expr {double($row_area - $covered) / $dbu / $dbu}] um2 of the rows is left empty"
}

# Fail on a router violation or open that the fill brought
detailed_route -check_only -output_drc $flow_dir/11_finish.drc.rpt
set violations [detailed_route_num_drvs]
set opens [check_wiring]
if {$violations > 0 || $opens > 0} {
  error "finish: $violations router violations and $opens wiring faults after fill"
}

# Write the final database, the DEF that sign-off reads and the netlists
# They are written ahead of extraction, which drops the router's patches.
check_macros
check_supplies
write_stage 11_finish
file mkdir $flow_dir/final
write_db $flow_dir/final/$block_name.odb
write_def $flow_dir/final/$block_name.def
write_verilog -remove_cells [list {*}$filler_cells $tap_master] $flow_dir/final/$block_name.v
write_verilog -include_pwr_gnd $flow_dir/final/$block_name.supplies.v

# Time on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules -for_timing
write_timing_reports $flow_dir/11_finish
write_summary $flow_dir/11_finish.summary.txt [concat [timing_figures] \
  [list router_violations $violations wiring_faults $opens]]
check_clock_slew $clock_pin_slew_limit $flow_dir/11_finish.clock_slew.txt
