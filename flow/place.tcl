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
set width [expr {round($edge_strip_width * $dbu)}]
set margin [expr {round($edge_strip_margin * $dbu)}]
foreach {name edge ports registers} $edge_strips {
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
  set left [expr {$edge eq "east" ? [$core xMax] - $width : [$core xMin]}]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $left [expr {max([$core yMin], $low - $margin)}] \
    [expr {$left + $width}] [expr {min([$core yMax], $high + $margin)}]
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
    $name $members $edge [expr {double($low) / $dbu}] [expr {double($high) / $dbu}]]
}

# Place
global_placement -timing_driven -density $place_density -random_seed $place_seed
global_connect

# Stitch the chains by the places just found
source flow/scan_stitch.tcl

check_constrained $flow_dir/6_place_unconstrained.txt
check_macros
check_supplies
write_stage 6_place
