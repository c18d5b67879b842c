# Netlist of a placed or routed DEF

source flow/settings.tcl
set def_file $::env(CHECK_DEF)
set netlist $::env(CHECK_NETLIST)

# Read the technology, the cells and the SRAM
read_lef $tech_lef
foreach flavour {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/$macro_master.lef

# Write the logic cells, leaving taps and fill out
read_def $def_file
puts "write_netlist: [llength [[ord::get_db_block] getInsts]] instances in $def_file"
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
