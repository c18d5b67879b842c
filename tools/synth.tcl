# Synthesis of the squaring engine

lassign $argv out_dir sdc threads
set sources [lrange $argv 3 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set_thread_count $threads

# Read the slow corner, LVT first so flops and buffers default to it
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib

# Bar the cells that the layout flow bars, flops without a scan twin among them
source flow/settings.tcl
set_dont_use $dont_use_cells

# Keep every register of the RTL, stored as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_flatten_separator /
set_keep_hierarchy sync_2ff reset_sync

# Read the design and its functional constraints
read_rtl -top squaring_engine {*}$sources
link_design
set synchronizers {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ sync_2ff* || ref_name =~ reset_sync*"] {
  lappend synchronizers [get_full_name $cell]
}
read_sdc -read_dir /opt/signoff $sdc

# Synthesize, keeping the inner stages for the equivalence checker
synthesize -stages $out_dir/stages
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist $out_dir/squaring_engine.v

# Count cells, area and the share of each threshold voltage
set count(macro) 0
set area(macro) 0.0
foreach flavour {L R SL} {
  set count($flavour) 0
  set area($flavour) 0.0
}
set registers [llength [all_registers -cells]]
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell ref_name]
  set flavour macro
  regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour
  incr count($flavour)
  set area($flavour) [expr {$area($flavour) + [get_property $cell area]}]
}
set cells [expr {$count(L) + $count(R) + $count(SL)}]
set cell_area [expr {$area(L) + $area(R) + $area(SL)}]
set file [open $out_dir/report.txt w]
puts $file [format "%-16s %10d" cells $cells]
puts $file [format "%-16s %10d" registers $registers]
puts $file [format "%-16s %10.1f" cell_area_um2 $cell_area]
puts $file [format "%-16s %10d" macros $count(macro)]
puts $file [format "%-16s %10.1f" macro_area_um2 $area(macro)]
foreach flavour {L R SL} name {lvt rvt slvt} {
  puts $file [format "%-16s %10.1f" ${name}_pct [expr {100.0 * $count($flavour) / max(1, $cells)}]]
}
close $file

# List the synchronizer stages, which stay out of the scan chains
set file [open $out_dir/synchronizers.txt w]
foreach name $synchronizers { puts $file $name }
close $file
