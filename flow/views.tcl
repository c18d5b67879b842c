# Hand-off views

source flow/common.tcl
source flow/backend.tcl
set view $::env(VIEW)
set views_dir $flow_dir/views
file mkdir $views_dir

# Read the final database with one corner's libraries
# A timing model takes the clock-to-output of every corner loaded, so each corner has a session of its own.
set corner [expr {$view in $view_corners ? $view : "ss"}]
read_corner_stage final/$block_name $corner
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The reserved M7 stripes, as x ranges in database units
proc m7_stripes {} {
  set m7 [[ord::get_db_tech] findLayer M7]
  set stripes {}
  foreach obstruction [[ord::get_db_block] getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7} {
      lappend stripes [list [$box xMin] [$box xMax]]
    }
  }
  if {![llength $stripes]} {
    error "views: the block has no M7 stripes"
  }
  return [lsort -integer -index 0 $stripes]
}

# Fail on an abstract whose M7 obstructions touch a stripe or leave M7 open between stripes
proc check_abstract {file} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set die [[ord::get_db_block] getDieArea]
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set section ""
  set layer ""
  set covered {}
  foreach line $lines {
    set words [string map {";" ""} [string trim $line]]
    switch -- [lindex $words 0] {
      OBS { set section obs }
      PIN { set section pin }
      END { if {[lindex $words 1] eq ""} { set section "" } }
      LAYER { set layer [lindex $words 1] }
      RECT {
        if {$section eq "obs" && $layer eq "M7"} {
          lassign [lrange $words 1 4] x1 y1 x2 y2
          lappend covered [list [expr {round($x1 * $dbu)}] [expr {round($x2 * $dbu)}] \
            [expr {round($y1 * $dbu)}] [expr {round($y2 * $dbu)}]]
        } elseif {$section eq "pin" && $layer eq "M7"} {
          error "views: $file has a pin on M7"
        }
      }
    }
  }
  set stripes [m7_stripes]
  foreach rect $covered {
    lassign $rect x1 x2
    foreach stripe $stripes {
      lassign $stripe left right
      if {$x1 < $right && $left < $x2} {
        error "views: $file obstructs M7 over the stripe [expr {double($left) / $dbu}] to [expr {double($right) / $dbu}] um"
      }
    }
  }
  set open 0
  set edge [$die xMin]
  foreach stripe [concat $stripes [list [list [$die xMax] [$die xMax]]]] {
    lassign $stripe left right
    set found 0
    foreach rect $covered {
      lassign $rect x1 x2 y1 y2
      if {$x1 <= $edge && $x2 >= $left && $y1 <= [$die yMin] && $y2 >= [$die yMax]} {
        set found 1
      }
    }
    if {$left > $edge && !$found} {
      incr open
    }
    set edge $right
  }
  if {$open} {
    error "views: $file leaves M7 open in $open gaps between the stripes"
  }
  puts "views: $file obstructs M7 everywhere but the [llength $stripes] stripes"
}

# LEF abstract and netlists
if {$view eq "abstract"} {
  set raw $views_dir/$block_name.raw.lef
  write_abstract_lef -bloat_occupied_layers $raw

  # Obstruct M7 in the gaps between the stripes alone
  # The abstract blocks all of M7 at first; the chip router must keep the stripes for its own wires.
  set die [$block getDieArea]
  set gaps {}
  set edge [$die xMin]
  foreach stripe [m7_stripes] {
    lassign $stripe left right
    if {$left > $edge} {
      lappend gaps [list $edge $left]
    }
    set edge $right
  }
  if {$edge < [$die xMax]} {
    lappend gaps [list $edge [$die xMax]]
  }
  set channel [open $raw]
  set lines [split [read $channel] "\n"]
  close $channel
  set output {}
  set skipping 0
  foreach line $lines {
    set words [string trim $line]
    if {$skipping && [string match RECT* $words]} continue
    set skipping 0
    lappend output $line
    if {$words eq "LAYER M7 ;"} {
      set skipping 1
      foreach gap $gaps {
        lassign $gap left right
        lappend output [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {double($left) / $dbu}] \
          [expr {double([$die yMin]) / $dbu}] [expr {double($right) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
      }
    }
  }
  set channel [open $views_dir/$block_name.lef w]
  puts -nonewline $channel [join $output "\n"]
  close $channel
  check_abstract $views_dir/$block_name.lef
  file delete $raw

  # Write the sign-off netlist, without fill and taps, and a copy with the supplies for LVS
  write_verilog -remove_cells [list {*}$filler_cells $tap_master] $views_dir/$block_name.v
  write_verilog -include_pwr_gnd -remove_cells $filler_cells $views_dir/$block_name.supplies.v
  file copy -force [file normalize $flow_dir/scan_chains.json] $views_dir/$block_name.scan_chains.json
  exit
}

# Constraints of each mode, with the port budgets resolved against the built tree
if {$view in {func shift}} {
  set ::clock_tree_built 1
  read_constraints constraints/$view.sdc
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $extraction_rules -for_timing
  write_sdc -digits 3 $views_dir/$block_name.$view.sdc
  exit
}

# Parasitics of the corner
# ASAP7's extraction rules have one process model, so every corner's file holds the same values.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $views_dir/$block_name.$corner.spef

# Liberty of the corner, from the constraints without their port drivers
# The timing model would count the driver of the clock port into every arc, so the copy drops it.
set channel [open constraints/func.sdc]
set constraints [split [read $channel] "\n"]
close $channel
set channel [open $views_dir/func.no_driver.sdc w]
foreach line $constraints {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $channel $line
  }
}
close $channel
set ::clock_tree_built 1
read_constraints $views_dir/func.no_driver.sdc
set_propagated_clock [all_clocks]
read_spef $views_dir/$block_name.$corner.spef
report_checks -path_delay min_max -group_path_count 5 > $views_dir/$block_name.$corner.timing.txt
write_timing_model -corner $corner -library_name ${block_name}_$corner -cell_name $block_name \
  $views_dir/$block_name.$corner.lib
