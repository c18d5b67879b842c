# Timing ECO on the routed block

source flow/common.tcl
source flow/backend.tcl
read_corner_stage final/$block_name
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set eco_dir $flow_dir/eco
file mkdir $eco_dir

# Read sign-off's parasitics where they belong to this database, else extract
# Sign-off names each file after its corner, such as SS, and records the DEF that it read by its
# SHA-256. Parasitics of an older layout would time the ECO on wires that no longer exist.
set signoff_dir build/signoff/$block_name
set corner_names {ss {(^|[^a-z])(ss|slow)} ff {(^|[^a-z])(ff|fast)}}
set final_def $flow_dir/final/$block_name.def
set current [lindex [exec sha256sum $final_def] 0]
set recorded ""
if {[file exists $signoff_dir/report.json]} {
  set channel [open $signoff_dir/report.json]
  regexp "\"$final_def\": \"(\[0-9a-f\]+)\"" [read $channel] -> recorded
  close $channel
}
set read 0
if {$recorded eq $current} {
  foreach corner $corners {
    foreach file [lsort [glob -nocomplain $signoff_dir/parasitics/*.spef]] {
      if {[regexp [dict get $corner_names $corner] [string tolower [file tail $file]]]} {
        read_spef -corner $corner $file
        puts "eco: $corner timed with $file"
        incr read
        break
      }
    }
  }
} else {
  puts "eco: the sign-off run in $signoff_dir did not read this final DEF"
}
if {$read < [llength $corners]} {
  puts "eco: sign-off's parasitics are missing for some corner, so the routed wires are extracted"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $extraction_rules -for_timing
}
write_timing_reports $eco_dir/before
set before [timing_figures]

# Note each net's pins with their cells and places
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}
set pins_before [net_pins]

# Repair slew, capacitance, setup and hold
remove_fillers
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

# Rip up the wires of every net whose pins changed or moved
set pins_after [net_pins]
set touched 0
dict for {name list} $pins_after {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $list} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
puts "eco: $touched nets touched"

# Route the touched nets
global_route -end_incremental
detailed_route -droute_end_iter $route_end_iteration -output_drc $eco_dir/drc.rpt
set violations [detailed_route_num_drvs]

# Fill and check
filler_placement $filler_cells
global_connect
check_placement
detailed_route -check_only -output_drc $eco_dir/drc_filled.rpt
set violations [expr {max($violations, [detailed_route_num_drvs])}]
set opens [check_wiring]
check_macros
check_supplies

# Write the ECO database, its DEF and netlist ahead of extraction
write_db $eco_dir/$block_name.odb
write_def $eco_dir/$block_name.def
write_verilog -remove_cells [list {*}$filler_cells $tap_master] $eco_dir/$block_name.v

# Time on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules -for_timing
write_timing_reports $eco_dir/after
set after [timing_figures]
set figures {}
foreach {name value} $after {
  lappend figures $name $value ${name}_before [dict get $before $name]
}
write_summary $eco_dir/summary.txt [concat $figures [list touched_nets $touched router_violations $violations wiring_faults $opens]]
if {$violations > 0 || $opens > 0} {
  error "eco: $violations router violations and $opens wiring faults remain; see $eco_dir/drc.rpt"
}
