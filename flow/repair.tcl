# Repair and detailed placement

source flow/common.tcl
read_stage 6_place
read_constraints constraints/func.sdc
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells
estimate_parasitics -placement

# Buffer the ports, then repair slew, load and fanout, scan_en's tree among them
# Free scan_en while repairing slew and load. Case analysis hides its tree from the
# repair, while the shift mode drives it and sign-off judges its slew there.
unset_case_analysis [get_ports scan_en]
buffer_ports
repair_design
set_case_analysis 0 [get_ports scan_en]
global_connect

# Repair setup at the slow corner, clocks still ideal
repair_timing -setup
global_connect

# Legalize
detailed_placement
check_placement
estimate_parasitics -placement

# Report
set reports $flow_dir/7_repair
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -format full_clock_expanded > $reports.setup.txt
report_checks -path_delay min -group_path_count 5 > $reports.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.electrical.txt
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP}} continue
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set file [open $reports.summary.txt w]
puts $file [format "wns_ns %.3f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $file [format "tns_ns %.3f" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
puts $file [format "hold_ns %.3f" [expr {[sta::worst_slack_cmd min] * 1e9}]]
puts $file "cells $cells"
puts $file [format "cell_area_um2 %.1f" $area]
close $file

check_constrained $reports.unconstrained.txt
check_macros
check_supplies
write_stage 7_repair
write_def $flow_dir/placed.def
write_verilog $flow_dir/placed.v
