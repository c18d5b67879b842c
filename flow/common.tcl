# Shared layout steps

source flow/settings.tcl
# A floorplan trial changes some settings, from the file that FLOORPLAN_TRIAL names
if {[info exists ::env(FLOORPLAN_TRIAL)] && $::env(FLOORPLAN_TRIAL) ne ""} {
  source $::env(FLOORPLAN_TRIAL)
}
set flow_dir $::env(FLOW_DIR)
set block_name squaring_engine

# Read the technology, the cells and the SRAM, slow corner
proc read_views {} {
  global platform_dir tech_lef macro_master
  read_lef $tech_lef
  foreach flavour {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/$macro_master.lef
  foreach flavour {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*]
    }
  }
  read_liberty $platform_dir/lib/NLDM/$macro_master.lib
}

# Read a checkpoint of an earlier stage
proc read_stage {name} {
  global flow_dir
  read_views
  read_db $flow_dir/$name.odb
}

# Read constraints, failing on any query that matches nothing
proc read_constraints {file} {
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command ::strict_$command
    proc $command {args} [string map [list COMMAND $command] {
      set options {}
      set patterns {}
      for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        if {$word in {-filter -of_objects -hsc}} {
          lappend options $word [lindex $args [incr i]]
        } elseif {[string match -* $word]} {
          lappend options $word
        } else {
          lappend patterns {*}$word
        }
      }
      foreach pattern $patterns {
        if {![llength [::strict_COMMAND {*}$options -quiet $pattern]]} {
          error "COMMAND: '$pattern' matches nothing in the design"
        }
      }
      return [::strict_COMMAND {*}$args]
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command {}
    rename ::strict_$command $command
  }
  if {$failed} {
    error "constraints $file: $message"
  }
  source $::platform_dir/setRC.tcl
}

# Fail on timing endpoints that no constraint reaches
# The timer lists an endpoint whose only path starts at an unclocked input as unconstrained, even when a
# set_max_delay bounds it, as at the reset synchronizers; such an endpoint passes if the bound gives it a slack.
proc check_constrained {report} {
  check_setup -verbose -unconstrained_endpoints -no_clock > $report
  set file [open $report]
  set lines [split [read $file] "\n"]
  close $file
  set open {}
  set section ""
  foreach line $lines {
    if {[string match "Warning:*" $line]} {
      set section $line
    } elseif {[string trim $line] ne ""} {
      set name [string trim $line]
      set object [get_pins -quiet $name]
      if {$object eq ""} {
        set object [get_ports -quiet $name]
      }
      set slack [expr {$object eq "" ? "INF" : [get_property $object slack_max]}]
      if {![string match "*unconstrained endpoints*" $section] || $slack eq "INF" || $slack > 1e20} {
        lappend open $name
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] endpoints or clock pins are not timed, such as [lrange $open 0 4]; see $report"
  }
  puts "constraints: every endpoint is timed"
}

# The SRAM instances, found by master
proc find_macros {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

# One SRAM instance by its hierarchical name, whether or not the netlist escapes the separators
proc find_macro {name} {
  foreach inst [find_macros] {
    if {[string map {\\ {}} [$inst getName]] eq $name} {
      return $inst
    }
  }
  error "no macro named $name"
}

# Fail on a macro that is unplaced, off the grid, outside the core, overlapping or with pins off track
proc check_macros {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set core [$block getCoreArea]
  set grid [$tech getManufacturingGrid]
  set m4 [$tech findLayer M4]
  set m4_grid [$block findTrackGrid $m4]
  set m4_rows [$m4_grid getGridY]
  set problems {}
  set macros [find_macros]
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      lappend problems "$name is not fixed"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend problems "$name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name lies outside the core"
    }
    foreach other $macros {
      set next [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax]
          && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
        lappend problems "$name overlaps [$other getName]"
      }
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} continue
      set pin [$iterm getBBox]
      set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
      if {$centre ni $m4_rows} {
        lappend problems "$name/[[$iterm getMTerm] getName] is off the M4 tracks"
        break
      }
    }
  }
  if {[llength $problems]} {
    error "illegal macros:\n  [join [lsort -unique $problems] "\n  "]"
  }
  puts "macros: [llength $macros] placed legally"
}

# Fail on a supply pin that no net reaches
proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] unconnected supply pins, such as [lrange $open 0 4]"
  }
  puts "supplies: every supply pin is connected"
}

# Write the stage's checkpoint
proc write_stage {name} {
  global flow_dir
  write_db $flow_dir/$name.odb
}
