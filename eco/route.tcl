# Scratch routing of the ECO's nets

source flow/common.tcl
source flow/backend.tcl
read_views
set eco_dir $::env(ECO_DIR)
read_def $eco_dir/edited.def
set block [ord::get_db_block]

# Read the nets to route
set channel [open $eco_dir/nets.txt]
set routed {}
foreach name [split [string trim [read $channel]] "\n"] {
  dict set routed $name 1
}
close $channel

# Hold every other net as special wiring
# The router moves neighbouring nets and clock trunks on a routed block, whatever their wire type.
# Special wiring is an obstacle that it never touches, so only the listed nets can change.
set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[dict exists $routed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$shape getBox]
        odb::dbSBox_create $special $via [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
    incr held
  }
  $net setSpecial
}
puts "eco route: $held nets held as special wiring, [dict size $routed] nets to route"

# Route the listed nets alone
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -verbose
detailed_route -droute_end_iter $route_end_iteration \
  -output_drc $eco_dir/route.drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -verbose 1
set violations [detailed_route_num_drvs]
puts "eco route: $violations violations"
write_def $eco_dir/scratch.def
if {$violations > 0} {
  error "eco route: $violations violations remain; see $eco_dir/route.drc.rpt"
}
