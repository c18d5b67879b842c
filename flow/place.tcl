# Global placement and scan stitching

source flow/common.tcl
read_stage 5_scan
read_constraints constraints/func.sdc
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells

# Keep the port registers of each interface in a strip beside its pins
# Without strips the result stream's port registers sit beside the queue SRAM in the west band, so
# every result bit and form_out_ready cross the block inside the port budgets. With a strip only the
# write into the stream buffer crosses, from a register, with the whole cycle. The strips at the west
# pins hold the input and APB logic there, which a lone east strip drags across the block.
# The regions are inclusive, so other cells may share the strips.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set width [expr {round($edge_strip_width * $dbu)}]
set margin [expr {round($edge_strip_margin * $dbu)}]

# Find each strip's span from its pins
set spans {}
set strip_registers {}
foreach {name edge ports registers} $edge_strips {
  dict set strip_registers $name $registers
  set low 1e30
  set high -1e30
  foreach bterm [$block getBTerms] {
    if {![string match $ports [$bterm getName]]} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set low [expr {min($low, [$box yMin])}]
        set high [expr {max($high, [$box yMax])}]
      }
    }
  }
  if {$low > $high} {
    error "place: no port matches $ports for the strip $name"
  }
  lappend spans [list $name $edge $low $high [expr {$low - $margin}] [expr {$high + $margin}]]
}

# Split strips of one edge that overlap halfway between their pins
# The placer gives every site to one region only, so a register in the overlap would stand outside
# its own region.
set spans [lsort -integer -index 2 $spans]
for {set first 0} {$first < [llength $spans]} {incr first} {
  for {set second [expr {$first + 1}]} {$second < [llength $spans]} {incr second} {
    lassign [lindex $spans $first] name_a edge_a low_a high_a bottom_a top_a
    lassign [lindex $spans $second] name_b edge_b low_b high_b bottom_b top_b
    if {$edge_a ne $edge_b || $top_a <= $bottom_b} continue
    set split [expr {($high_a + $low_b) / 2}]
    lset spans $first 5 $split
    lset spans $second 4 $split
  }
}

# Make each strip a region on whole rows, and put its registers in it
foreach span $spans {
  lassign $span name edge low high bottom top
  set registers [dict get $strip_registers $name]
  set bottom [expr {max([$core yMin], [$core yMin] + round(double($bottom - [$core yMin]) / $row_height) * $row_height)}]
  set top [expr {min([$core yMax], [$core yMin] + round(double($top - [$core yMin]) / $row_height) * $row_height)}]
  set left [expr {$edge eq "east" ? [$core xMax] - $width : [$core xMin]}]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $left $bottom [expr {$left + $width}] $top
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach pattern $registers {
      if {[string match $pattern $inst_name]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    error "place: no register found for the strip $name"
  }
  puts [format "place: %-13s %4d registers in a strip at the %s edge, y %.2f to %.2f um" \
    $name $members $edge [expr {double($bottom) / $dbu}] [expr {double($top) / $dbu}]]
}

# Keep a unit's cells in a band of the floorplan during global placement, where unit_regions names one
# A band spans the core's height between the bank columns (centre), or between a bank column and the
# edge strips (west, east). Synthesis is flat, so flow/unit_cells.py gives every cell the unit of the
# registers it drives. Each region is as wide as its units' cells need at the placement density, and
# stands against the named side of its band. The placer keeps other cells out of a region, so the
# regions are removed once global placement has put the units in their bands: legalization, the
# tree and repair then use every site.
proc band_box {band} {
  global macro_halo_x edge_strip_width
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set halo [expr {round($macro_halo_x * $dbu)}]
  set boxes {}
  foreach bank {0 1 2 3} {
    lappend boxes [[find_macro u_banks/u_bank$bank/u_macro] getBBox]
  }
  set west_left [expr {min([[lindex $boxes 0] xMin], [[lindex $boxes 1] xMin])}]
  set west_right [expr {max([[lindex $boxes 0] xMax], [[lindex $boxes 1] xMax])}]
  set east_left [expr {min([[lindex $boxes 2] xMin], [[lindex $boxes 3] xMin])}]
  set east_right [expr {max([[lindex $boxes 2] xMax], [[lindex $boxes 3] xMax])}]
  set strip [expr {round($edge_strip_width * $dbu)}]
  switch $band {
    west   { return [list [expr {[$core xMin] + $strip}] [$core yMin] [expr {$west_left - $halo}] [$core yMax]] }
    centre { return [list [expr {$west_right + $halo}] [$core yMin] [expr {$east_left - $halo}] [$core yMax]] }
    east   { return [list [expr {$east_right + $halo}] [$core yMin] [expr {[$core xMax] - $strip}] [$core yMax]] }
  }
  error "place: no band named $band"
}
set unit_groups {}
if {[llength $unit_regions]} {
  write_verilog $flow_dir/6_place.units.v
  set script [file join [file dirname [info script]] unit_cells.py]
  set lefs [list {*}[glob $platform_dir/lef/asap7sc7p5t_28_*_1x_220121a.lef] $platform_dir/lef/$macro_master.lef]
  puts [exec python3 $script --netlist $flow_dir/6_place.units.v --lef {*}$lefs --out $flow_dir/6_place.units.txt]
  set unit_of {}
  set area_of {}
  set channel [open $flow_dir/6_place.units.txt]
  while {[gets $channel line] >= 0} {
    lassign $line inst_name unit area
    dict set unit_of $inst_name $unit
    if {![dict exists $area_of $unit]} {
      dict set area_of $unit 0.0
    }
    dict set area_of $unit [expr {[dict get $area_of $unit] + $area}]
  }
  close $channel
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  foreach {name band side units} $unit_regions {
    lassign [band_box $band] left bottom right top
    set area 0.0
    foreach unit $units {
      if {![dict exists $area_of $unit]} {
        error "place: no cell of unit $unit for the region $name"
      }
      set area [expr {$area + [dict get $area_of $unit]}]
    }
    set width [expr {$site_width * round($area / $place_density / (double($top - $bottom) / $dbu) * $dbu / $site_width)}]
    if {$width > $right - $left} {
      error "place: the region $name needs [expr {double($width) / $dbu}] um, its band has [expr {double($right - $left) / $dbu}] um"
    }
    switch $side {
      west   { set right [expr {$left + $width}] }
      east   { set left [expr {$right - $width}] }
      centre {
        set left [expr {$left + $site_width * round(($right - $left - $width) / 2.0 / $site_width)}]
        set right [expr {$left + $width}]
      }
      default { error "place: no side named $side for the region $name" }
    }
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $left $bottom $right $top
    set group [odb::dbGroup_create $region $name]
    lappend unit_groups $group $region
    set members 0
    foreach inst [$block getInsts] {
      set inst_name [string map {\\ {}} [$inst getName]]
      if {[$inst getGroup] ne "NULL" || ![dict exists $unit_of $inst_name]} continue
      if {[dict get $unit_of $inst_name] in $units} {
        $group addInst $inst
        incr members
      }
    }
    puts [format "place: %-13s %5d cells, %.1f um2, in the %s band, x %.2f to %.2f um" \
      $name $members $area $band [expr {double($left) / $dbu}] [expr {double($right) / $dbu}]]
  }
}

# Put the spare cells on their grid before the placer fills the rows
source flow/spares.tcl

# Place
global_placement -timing_driven -density $place_density -random_seed $place_seed
global_connect

# Free the unit regions' sites for legalization, the tree and repair
foreach {group region} $unit_groups {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# Stitch the chains by the places just found
source flow/scan_stitch.tcl

check_constrained $flow_dir/6_place_unconstrained.txt
check_macros
check_supplies
write_stage 6_place
