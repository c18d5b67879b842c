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

# Put the spare cells on their grid before the placer fills the rows
source flow/spares.tcl

# Place
global_placement -timing_driven -density $place_density -random_seed $place_seed
global_connect

# Stitch the chains by the places just found
source flow/scan_stitch.tcl

check_constrained $flow_dir/6_place_unconstrained.txt
check_macros
check_supplies
write_stage 6_place
