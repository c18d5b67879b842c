# Flat netlist of a layout or a netlist

source flow/settings.tcl
set source_file $::env(CHECK_SOURCE)
set netlist $::env(CHECK_NETLIST)

# Read the technology, the cells and the SRAM
read_lef $tech_lef
foreach flavour {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/$macro_master.lef

# Read a DEF, or link a netlist flat
if {[string match *.def $source_file]} {
  read_def $source_file
} else {
  read_verilog $source_file
  link_design squaring_engine
}
puts "write_netlist: [llength [[ord::get_db_block] getInsts]] instances in $source_file"

# Write the logic cells, leaving taps and fill out
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $netlist
puts "write_netlist: wrote $netlist"
