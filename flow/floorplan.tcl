# Floorplan

source flow/common.tcl

read_views
read_verilog $flow_dir/synth/squaring_engine.v
link_design $block_name
read_constraints constraints/func.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the synthesized cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core for the starting utilization and aspect, on whole rows and sites
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} {
    set site_master $found
  }
}
set row_height [expr {double([$site_master getHeight]) / $dbu}]
set site_width [expr {double([$site_master getWidth]) / $dbu}]
# The outline is fixed at RTL freeze. Without it, size the core from this netlist.
if {![info exists core_width]} {
  set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
  set core_height [expr {$row_height * round(sqrt($core_area / $core_aspect) / $row_height)}]
  set core_width [expr {$site_width * round($core_area / $core_height / $site_width)}]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, starting utilization %.1f%%" $cell_area $macro_area $core_width $core_height [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Place the SRAMs
# Macro rows sit on the M4 track pitch so their pins land on tracks; columns stand either side of the centre.
set pitch 0.048
set core_left $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_bottom $core_margin
set core_top [expr {$core_margin + $core_height}]
set centre [expr {$core_margin + $core_width / 2}]
set gap [expr {$bank_gap_share * $core_width}]
foreach inst [find_macros] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $macro_plan $name]} {
    error "floorplan: no place planned for macro $name"
  }
  lassign [dict get $macro_plan $name] column row facing
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  switch $column {
    west_edge   { set x $core_left }
    west_column { set x [expr {$centre - $gap / 2 - $width}] }
    east_column { set x [expr {$centre + $gap / 2}] }
    east_edge   { set x [expr {$core_right - $width}] }
  }
  set y [expr {$row eq "north" ? $core_top - $height : $core_bottom}]
  set x [expr {$pitch * floor($x / $pitch + 1e-6)}]
  set y [expr {$pitch * floor($y / $pitch + 1e-6)}]
  set orientation [expr {$facing eq "east" ? "MY" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  puts [format "floorplan: %-26s %-3s at %8.3f %8.3f" $name $orientation $x $y]
}

# Keep a halo free of rows around each macro for pin access and hold buffers
set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]
foreach inst [find_macros] {
  odb::dbBox_create $inst $halo_x $halo_y $halo_x $halo_y
}

# Keep the column channels for wires with soft blockages
# M1 to M4 wires between the bands and the centre can only pass between the two banks of a column.
foreach {north south} {u_banks/u_bank0/u_macro u_banks/u_bank1/u_macro u_banks/u_bank2/u_macro u_banks/u_bank3/u_macro} {
  set upper [[find_macro $north] getBBox]
  set lower [[find_macro $south] getBBox]
  set blockage [odb::dbBlockage_create $block \
    [expr {[$lower xMin] - $halo_x}] [expr {[$lower yMax] + $halo_y}] \
    [expr {[$lower xMax] + $halo_x}] [expr {[$upper yMin] - $halo_y}]]
  $blockage setSoft
}

# Insert taps and end caps, cutting rows under the macros and halos
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Reserve the M7 stripes for chip-level routes over the block
set m7 [[ord::get_db_tech] findLayer M7]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set m7_half [expr {[$m7 getPitch] / 2}]
set die [$block getDieArea]
set stripes 0
for {set first $m7_first_stripe} {$first + $m7_stripe_tracks <= [llength $m7_tracks]} {incr first $m7_stripe_period} {
  set left [expr {[lindex $m7_tracks $first] - $m7_half}]
  set right [expr {[lindex $m7_tracks [expr {$first + $m7_stripe_tracks - 1}]] + $m7_half}]
  if {$right > [$die xMax]} break
  odb::dbObstruction_create $block $m7 $left [$die yMin] $right [$die yMax]
  incr stripes
}
puts "floorplan: $stripes M7 stripes of $m7_stripe_tracks tracks reserved"

# Report the derived sizes
set file [open $flow_dir/floorplan.txt w]
puts $file "cell_area_um2 $cell_area"
puts $file "macro_area_um2 $macro_area"
puts $file "core_width_um $core_width"
puts $file "core_height_um $core_height"
puts $file "m7_stripes $stripes"
close $file

check_macros
write_stage 2_floorplan
