# Pin placement

source flow/common.tcl
read_stage 2_floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The ports of some buses and scalars, in the order given and bit by bit
proc ordered_ports {names} {
  set ports {}
  set all [lmap bterm [[ord::get_db_block] getBTerms] { $bterm getName }]
  foreach name $names {
    set bits [lsearch -all -inline -regexp $all "^[string map {[ \\\[ ] \\\]} $name](\\\[\[0-9\]+\\\])?\$"]
    if {![llength $bits]} {
      error "pins: no port $name"
    }
    lappend ports {*}[lsort -dictionary $bits]
  }
  return $ports
}

# Spread ports evenly along one edge of the die, from one coordinate to another
proc spread_pins {ports edge layer from to} {
  global pinned
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set step [expr {($to - $from) / [llength $ports]}]
  set along [expr {$from + $step / 2}]
  foreach port $ports {
    switch $edge {
      west  { set location [list 0 $along] }
      east  { set location [list [expr {double([$die xMax]) / $dbu}] $along] }
      south { set location [list $along 0] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    lappend pinned $port
    set along [expr {$along + $step}]
  }
}

set pinned {}
set queue [[find_macro u_queue/u_ram/u_macro] getBBox]
set cofactor [[find_macro u_cofactor/u_ram/u_macro] getBBox]
set core [$block getCoreArea]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]

# West: the form input next to the queue, then clocks and resets, then APB toward the south
set west_top [expr {double([$queue yMin]) / $dbu - $macro_halo_y}]
set form_in [ordered_ports {form_in_valid form_in_ready form_in_last form_in_tag form_in_data}]
set clocks [ordered_ports {core_clk core_rst_n apb_clk apb_rst_n}]
set apb [ordered_ports {apb_psel apb_penable apb_pwrite apb_pready apb_pslverr apb_paddr apb_pwdata apb_prdata}]
set west_step [expr {($west_top - $core_bottom) / ([llength $form_in] + [llength $clocks] + [llength $apb])}]
set clocks_top [expr {$west_top - [llength $form_in] * $west_step}]
set apb_top [expr {$clocks_top - [llength $clocks] * $west_step}]
spread_pins $form_in west $pin_layer_west $clocks_top $west_top
spread_pins $clocks west $pin_layer_west $apb_top $clocks_top
spread_pins $apb west $pin_layer_west $core_bottom $apb_top

# East: the result stream above the cofactor SRAM
set east_bottom [expr {double([$cofactor yMax]) / $dbu + $macro_halo_y}]
set form_out [ordered_ports {form_out_ready form_out_valid form_out_last form_out_error form_out_tag form_out_data}]
spread_pins $form_out east $pin_layer_east $east_bottom $core_top

# South: the APB chain at the west, the enable, then the core chains from west to east
set scan {}
foreach chain [list [expr {$core_chains + $apb_chains - 1}]] {
  lappend scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend scan scan_en
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lappend scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
spread_pins $scan south $pin_layer_south $core_left $core_right

# Fail on a port that has no place
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $pinned} {
    error "pins: port [$bterm getName] has no planned edge"
  }
}
puts "pins: [llength $pinned] ports placed"
write_stage 3_pins
