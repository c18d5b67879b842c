# Hand-off views

source flow/common.tcl
source flow/backend.tcl
set view $::env(VIEW)
set views_dir $flow_dir/views
file mkdir $views_dir
set written_by "Written by flow/views.tcl (make views) from the design inputs of $::env(VIEWS_SOURCE)"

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

# Put the hand-off header in place of the writer's own first line
# A committed view must equal its rebuild, so the header names the last commit of the design inputs
# and never the date or the checkout.
proc mark_view {file opening {closing ""}} {
  global written_by
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {[string match "*generated-by:*" [lindex [split $text "\n"] 0]]} {
    set text [string range $text [expr {[string first "\n" $text] + 1}] end]
  }
  set channel [open $file w]
  puts -nonewline $channel "$opening $written_by$closing\n$text"
  close $channel
}

# Every scan input and output port that a net reaches through buffers and inverters, with its inversion
proc scan_loads {net parity} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName] $parity]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst $parity]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$output getNet] [expr {$parity ^ [regexp {^(CK)?INV} $master]}]]
        }
      }
    }
  }
  return $found
}

# The clock port that reaches a flop through the tree's buffers, inverters and clock gates
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  error "views: no clock port reaches [$inst getName]"
}

# A length in microns
proc um {value} {
  format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Count, layers and first and last centre of some pins along their edge
proc pin_span {edge pins} {
  set layers [lsort -unique [lmap pin $pins { lindex $pin 1 }]]
  set places [lsort -integer [lmap pin $pins { lindex $pin 0 }]]
  set axis [expr {$edge in {west east} ? "y" : "x"}]
  if {[llength $places] == 1} {
    return "[join $layers /], $axis [um [lindex $places 0]]"
  }
  return "[llength $places] on [join $layers /], $axis [um [lindex $places 0]] to [um [lindex $places end]]"
}

# Width, pitch, offset and span of one layer's supply straps
proc strap_figures {layer} {
  set key [string tolower $layer]
  set figures {}
  foreach name {VDD VSS} {
    set net [[ord::get_db_block] findNet $name]
    set boxes {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getWireShapeType] eq "STRIPE" && [[$box getTechLayer] getName] eq $layer} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    if {![llength $boxes]} {
      error "views: $name has no straps on $layer"
    }
    lassign [lindex $boxes 0] x1 y1 x2 y2
    set vertical [expr {$x2 - $x1 < $y2 - $y1}]
    set widths {}
    set centres {}
    set starts {}
    set ends {}
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {$vertical} {
        lappend widths [expr {$x2 - $x1}]
        lappend centres [expr {($x1 + $x2) / 2}]
        lappend starts $y1
        lappend ends $y2
      } else {
        lappend widths [expr {$y2 - $y1}]
        lappend centres [expr {($y1 + $y2) / 2}]
        lappend starts $x1
        lappend ends $x2
      }
    }
    set centres [lsort -integer -unique $centres]
    set pitches {}
    foreach left [lrange $centres 0 end-1] right [lrange $centres 1 end] {
      lappend pitches [expr {$right - $left}]
    }
    set pitches [lsort -integer -unique $pitches]
    set widths [lsort -integer -unique $widths]
    set axis [expr {$vertical ? "x" : "y"}]
    if {$name eq "VDD"} {
      set width [um [lindex $widths 0]]
      if {[llength $widths] > 1} {
        append width " to [um [lindex $widths end]]"
      }
      set pitch [um [lindex $pitches 0]]
      if {[llength $pitches] > 1} {
        append pitch " to [um [lindex $pitches end]]"
      }
      lappend figures ${key}_direction [expr {$vertical ? "vertical" : "horizontal"}] ${key}_width_um $width ${key}_pitch_um $pitch
    }
    set net_key ${key}_[string tolower $name]
    lappend figures ${net_key}_straps [llength $centres]
    lappend figures ${net_key}_first_${axis}_um [um [lindex $centres 0]]
    lappend figures ${net_key}_last_${axis}_um [um [lindex $centres end]]
    lappend figures ${net_key}_span_um "[um [tcl::mathfunc::min {*}$starts]] to [um [tcl::mathfunc::max {*}$ends]]"
  }
  return $figures
}

# LEF abstract, netlists, scan chains and the layout figures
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
    if {$words eq "CLASS BLOCK ;"} {
      lappend output "  SYMMETRY X ;"
    }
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
  mark_view $views_dir/$block_name.lef #
  file delete $raw

  # Write the sign-off netlist, without fill and taps, and a copy with the supplies for LVS
  write_verilog -remove_cells [list {*}$filler_cells $tap_master] $views_dir/$block_name.v
  write_verilog -include_pwr_gnd -remove_cells $filler_cells $views_dir/$block_name.supplies.v

  # Copy the scan chain description with the header as its first key
  set channel [open $flow_dir/scan_chains.json]
  set description [read $channel]
  close $channel
  if {![regsub {^\{\n} $description "\{\n  \"written_by\": \"$written_by\",\n" description]} {
    error "views: $flow_dir/scan_chains.json does not open with a brace"
  }
  set channel [open $views_dir/$block_name.scan_chains.json w]
  puts -nonewline $channel $description
  close $channel

  # Write the spare map from the final database, by group
  set spares {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_(c[0-9]+_r[0-9]+)_} $name -> group]} continue
    lassign [$inst getLocation] x y
    lappend spares [list $name [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $group]
  }
  if {![llength $spares]} {
    error "views: the final database has no spare cells"
  }
  set channel [open $views_dir/$block_name.spares.csv w]
  puts $channel "name,cell,x_um,y_um,group"
  foreach spare [lsort -dictionary -index 0 $spares] {
    puts $channel [format "%s,%s,%.3f,%.3f,%s" {*}$spare]
  }
  close $channel
  mark_view $views_dir/$block_name.spares.csv #

  # Trace each chain from scan_in to scan_out through the database
  # Repair may put buffers or inverter pairs between two flops. An odd count of inverters cannot be
  # shown in a DEF, so it fails here.
  set chains {}
  for {set index 0} {[set scan_in [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {incr index} {
    set scan_out "scan_out\[$index\]"
    set net [$scan_in getNet]
    set elements {}
    set clock ""
    set seen {}
    while 1 {
      set inputs {}
      set ended 0
      foreach load [scan_loads $net 0] {
        lassign $load kind object parity
        if {$kind eq "port" && $object eq $scan_out} {
          set ended 1
        } elseif {$kind eq "flop"} {
          lappend inputs $object
        } else {
          continue
        }
        if {$parity} {
          error "views: chain $index passes an odd number of inverters after [llength $elements] flops"
        }
      }
      if {$ended && ![llength $inputs]} break
      if {$ended || [llength $inputs] != 1} {
        error "views: chain $index branches or breaks after [llength $elements] flops"
      }
      set inst [lindex $inputs 0]
      if {[dict exists $seen [$inst getName]]} {
        error "views: chain $index returns to [$inst getName]"
      }
      dict set seen [$inst getName] 1
      set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
      if {[llength $outputs] != 1 || [[lindex $outputs 0] getNet] eq "NULL"} {
        error "views: [$inst getName] in chain $index has no single scan output"
      }
      set flop_clock [clock_port $inst]
      if {$clock eq ""} {
        set clock $flop_clock
      } elseif {$flop_clock ne $clock} {
        error "views: chain $index mixes $clock and $flop_clock"
      }
      set name [string map {/ \\/ \[ \\\[ \] \\\]} [string map {\\ {}} [$inst getName]]]
      lappend elements [list $name SI [[[lindex $outputs 0] getMTerm] getName]]
      set net [[lindex $outputs 0] getNet]
    }
    lappend chains [list $index $clock $elements]
    puts "views: chain $index on $clock, [llength $elements] flops from scan_in\[$index\] to $scan_out"
  }

  # Write the chains as the SCANCHAINS section of a DEF
  # Each chain is ORDERED because it is stitched, and its clock is its PARTITION, so that a tool that
  # reorders them swaps flops only between chains of one clock.
  set chain_figures {}
  set channel [open $views_dir/$block_name.scan.def w]
  puts $channel "# $written_by"
  puts $channel "VERSION 5.8 ;"
  puts $channel "DIVIDERCHAR \"/\" ;"
  puts $channel "BUSBITCHARS \"\[\]\" ;"
  puts $channel "DESIGN $block_name ;"
  puts $channel "UNITS DISTANCE MICRONS $dbu ;"
  puts $channel ""
  puts $channel "SCANCHAINS [llength $chains] ;"
  foreach chain $chains {
    lassign $chain index clock elements
    puts $channel "  - chain_$index"
    puts $channel "    + PARTITION $clock"
    puts $channel "    + START PIN scan_in\[$index\]"
    puts $channel "    + ORDERED"
    set inverting 0
    foreach element $elements {
      lassign $element name in out
      puts $channel "      $name ( IN $in ) ( OUT $out )"
      incr inverting [expr {$out eq "QN"}]
    }
    puts $channel "    + STOP PIN scan_out\[$index\] ;"
    lappend chain_figures scan_chain_$index "$clock, [llength $elements] flops, scan_in\[$index\] to scan_out\[$index\],\
      [expr {$inverting % 2 ? "inverted" : "not inverted"}]"
  }
  puts $channel "END SCANCHAINS"
  puts $channel ""
  puts $channel "END DESIGN"
  close $channel

  # Outline
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set figures [list \
    die_width_um [um [$die dx]] \
    die_height_um [um [$die dy]] \
    core_left_um [um [expr {[$core xMin] - [$die xMin]}]] \
    core_bottom_um [um [expr {[$core yMin] - [$die yMin]}]] \
    core_width_um [um [$core dx]] \
    core_height_um [um [$core dy]]]

  # Signal pins by edge and by port, with the first and last pin centre along the edge
  set edges {}
  set groups {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set boxes [concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }]]
    if {[llength $boxes] != 1} {
      error "views: [$bterm getName] has [llength $boxes] pin shapes"
    }
    set box [lindex $boxes 0]
    if {[$box xMin] == [$die xMin]} {
      set edge west
    } elseif {[$box xMax] == [$die xMax]} {
      set edge east
    } elseif {[$box yMin] == [$die yMin]} {
      set edge south
    } elseif {[$box yMax] == [$die yMax]} {
      set edge north
    } else {
      error "views: [$bterm getName] is not on an edge of the die"
    }
    set along [expr {$edge in {west east} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
    set layer [[$box getTechLayer] getName]
    regsub {\[[0-9]+\]$} [$bterm getName] {} group
    dict lappend edges $edge [list $along $layer]
    dict lappend groups $group [list $along $layer $edge]
  }
  foreach edge {west east south north} {
    lappend figures pins_$edge [expr {[dict exists $edges $edge] ? [pin_span $edge [dict get $edges $edge]] : "none"}]
  }
  set order {}
  dict for {group pins} $groups {
    set first [lindex [lsort -integer -index 0 $pins] 0]
    lappend order [list $group [lsearch {west east south north} [lindex $first 2]] [lindex $first 0]]
  }
  foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $order]] {
    set group [lindex $entry 0]
    set pins [dict get $groups $group]
    set edge [lindex $pins 0 2]
    lappend figures pin_$group "$edge, [pin_span $edge $pins]"
  }

  # Clearance from each edge without pins to the nearest wire, strap or cell
  set reach [list [$die xMax] [$die yMax] [$die xMin] [$die yMin]]
  set shapes [lmap inst [$block getInsts] { $inst getBBox }]
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      lappend shapes [[$net getWire] getBBox]
    }
    foreach swire [$net getSWires] {
      lappend shapes {*}[$swire getWires]
    }
  }
  foreach box $shapes {
    set reach [list [expr {min([lindex $reach 0], [$box xMin])}] [expr {min([lindex $reach 1], [$box yMin])}] \
      [expr {max([lindex $reach 2], [$box xMax])}] [expr {max([lindex $reach 3], [$box yMax])}]]
  }
  lassign $reach left bottom right top
  foreach edge {west east south north} clearance [list [expr {$left - [$die xMin]}] [expr {[$die xMax] - $right}] \
      [expr {$bottom - [$die yMin]}] [expr {[$die yMax] - $top}]] {
    if {![dict exists $edges $edge]} {
      lappend figures ${edge}_clearance_um [um $clearance]
    }
  }

  # Routing tracks of the pin layers and of M7
  foreach name {M4 M5 M7} {
    set layer [[ord::get_db_tech] findLayer $name]
    set grid [$block findTrackGrid $layer]
    set key [string tolower $name]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      lappend figures ${key}_track_pitch_um [um [$layer getPitch]] ${key}_first_track_y_um [um [lindex [$grid getGridY] 0]]
    } else {
      lappend figures ${key}_track_pitch_um [um [$layer getPitch]] ${key}_first_track_x_um [um [lindex [$grid getGridX] 0]]
    }
  }

  # Reserved M7 stripes
  set stripes [m7_stripes]
  set widths [lsort -integer -unique [lmap stripe $stripes { expr {[lindex $stripe 1] - [lindex $stripe 0]} }]]
  set pitches {}
  foreach left [lrange $stripes 0 end-1] right [lrange $stripes 1 end] {
    lappend pitches [expr {[lindex $right 0] - [lindex $left 0]}]
  }
  set pitches [lsort -integer -unique $pitches]
  if {[llength $widths] != 1 || [llength $pitches] != 1} {
    error "views: the M7 stripes are $widths wide at pitches of $pitches, not one width and pitch"
  }
  set reserved [expr {[llength $stripes] * [lindex $widths 0]}]
  lappend figures \
    m7_stripes [llength $stripes] \
    m7_stripe_width_um [um [lindex $widths 0]] \
    m7_stripe_pitch_um [um [lindex $pitches 0]] \
    m7_first_stripe_um "[um [lindex $stripes 0 0]] to [um [lindex $stripes 0 1]]" \
    m7_last_stripe_um "[um [lindex $stripes end 0]] to [um [lindex $stripes end 1]]" \
    m7_reserved_pct [format %.1f [expr {100.0 * $reserved / [$die dx]}]]

  # Supply straps on M7, M8 and M9
  foreach layer {M7 M8 M9} {
    lappend figures {*}[strap_figures $layer]
  }
  lappend figures {*}$chain_figures
  write_summary $views_dir/$block_name.layout.txt $figures
  mark_view $views_dir/$block_name.layout.txt #
  exit
}

# Constraints of each mode, with the port budgets resolved against the built tree
# The functional mode has a view for each grade (func, func_1ghz, func_1100mhz), at the period that make sets.
if {$view in {func func_1ghz func_1100mhz shift}} {
  set ::clock_tree_built 1
  read_constraints constraints/[lindex [split $view _] 0].sdc
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $extraction_rules -for_timing
  write_sdc -digits 3 $views_dir/$block_name.$view.sdc
  mark_view $views_dir/$block_name.$view.sdc #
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
set no_driver $views_dir/func.no_driver.$corner.sdc
set channel [open $no_driver w]
foreach line $constraints {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $channel $line
  }
}
close $channel
set ::clock_tree_built 1
read_constraints $no_driver
set_propagated_clock [all_clocks]
read_spef $views_dir/$block_name.$corner.spef
report_checks -path_delay min_max -group_path_count 5 > $views_dir/$block_name.$corner.timing.txt
write_timing_model -corner $corner -library_name ${block_name}_$corner -cell_name $block_name \
  $views_dir/$block_name.$corner.lib
mark_view $views_dir/$block_name.$corner.lib "/*" " */"

# Insertion delay of each clock at its registers, from an ideal edge at the port and without derates
# These are the figures of the model's clock tree paths at zero input slew. The mean takes each
# register midway between its early and late arrival, as the port budgets do.
unset_timing_derate
set figures {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set early {}
  set late {}
  foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} continue
    lappend early [get_property $pin arrival_min_rise]
    lappend late [get_property $pin arrival_max_rise]
  }
  if {![llength $late]} {
    error "views: $name reaches no register"
  }
  set mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / 2.0 / [llength $late]}]
  lappend figures latency_${name}_${corner}_ps [format "min %.1f, mean %.1f, max %.1f at %d registers" \
    [tcl::mathfunc::min {*}$early] $mean [tcl::mathfunc::max {*}$late] [llength $late]]
}
write_summary $views_dir/$block_name.$corner.clocks.txt $figures
