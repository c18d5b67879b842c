# Endpoints of an input port by group

source flow/common.tcl
source flow/backend.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set port_name [expr {[info exists ::env(PORT)] ? $::env(PORT) : "form_out_ready"}]
set paths_dir [expr {[info exists ::env(PATHS_DIR)] ? $::env(PATHS_DIR) : "$flow_dir/paths"}]
file mkdir $paths_dir

# Read the corner's libraries and the layout that sign-off exported
# The SPEF was extracted from this database, so every net name in it is found here.
define_corners $corner
set tag [dict get $corner_files $corner]
foreach flavour $threshold_flavours {
  dict for {group release} $library_releases {
    read_liberty -corner $corner [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_${release}.lib*]
  }
}
read_liberty -corner $corner $platform_dir/lib/NLDM/$macro_master.lib
read_db $::env(SIGNOFF_LAYOUT)

# Find the SPEF's divider
set spef $::env(SPEF)
set channel [open $spef]
set divider ""
while {[gets $channel line] >= 0 && ![string match {\*D_NET*} $line]} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
}
close $channel
if {$divider eq ""} {
  error "endpoints: $spef has no DIVIDER line"
}

# Read the extracted wires under that divider
# Read under the default one, the names that hold a slash miss their pins, and those nets lose
# part of their wires with warnings only.
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

# Fail on nets that the SPEF covers only in part
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "endpoints: cannot read the parasitic annotation report"
}
if {$partial} {
  error "endpoints: $partial drivers of $spef are partly unannotated"
}
puts "endpoints: every annotated net of $spef reaches all its pins"

# Read the constraints after the wires, since the port budgets count from the clock's mean arrival
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Endpoint groups of each port, by register name without its bit index
# An endpoint whose register no group names is listed under other.
set port_groups {
  form_out_ready {
    stream_count {u_output/stream_count}
    stream_read_pointer {u_output/stream_read_pointer}
    form_out_valid {u_output/form_out_valid}
    payload {u_output/form_out_data u_output/form_out_tag u_output/form_out_last u_output/form_out_error}
    result_sent {u_output/result_sent}
    result_error_sent {u_output/result_error_sent}
    ready_seen {u_output/ready_seen}
  }
}
set groups [expr {[dict exists $port_groups $port_name] ? [dict get $port_groups $port_name] : {}}]
set group_order [concat [dict keys $groups] other]

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set terminal [$block findBTerm $port_name]
if {$terminal eq "NULL"} {
  error "endpoints: the layout has no port $port_name"
}

# Centre of an instance or port in um
proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]
}
proc place_of {name} {
  if {$name eq $::port_name} {
    return [centre [$::terminal getBBox]]
  }
  set inst [sta::sta_to_db_inst [get_cells $name]]
  return [centre [$inst getBBox]]
}

# Register, clock gate and buffer tests by cell
set register_cells [dict create]
foreach cell [all_registers -cells] {
  dict set register_cells [get_full_name $cell] 1
}
proc drives_clock {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      return 1
    }
  }
  return 0
}
proc is_buffer {cell} {
  get_property [get_lib_cells -of_objects $cell] is_buffer
}

# Register name of an endpoint, without the cell type that synthesis appends and the bit index
proc register_of {instance} {
  regsub {\$_[A-Z0-9_]+$} $instance {} name
  regsub {\[\d+\]$} $name {} name
  return $name
}
proc group_of {instance} {
  set register [register_of $instance]
  dict for {group registers} $::groups {
    if {$register in $registers} {
      return $group
    }
  }
  return other
}

# Walk the port's cone up to registers, macros, clock gates and output ports
# The odb names escape the brackets of bus bits, which the timer's names do not.
set cone_cells [dict create]
set cone_ends {}
set nets [list [$terminal getNet]]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend cone_ends [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set name [string map {\\ {}} [$inst getName]]
      if {[dict exists $cone_cells $name]} continue
      set cell [get_cells $name]
      if {[dict exists $register_cells $name] || [[$inst getMaster] isBlock] || [drives_clock $cell]} {
        lappend cone_ends $name/[[$iterm getMTerm] getName]
        continue
      }
      dict set cone_cells $name 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set nets $next
}
set cone_ends [lsort -unique $cone_ends]
puts "endpoints: $port_name reaches [llength $cone_ends] endpoints through [dict size $cone_cells] cells"

# Time the worst path from the port to each endpoint
# Every search frees the paths of the one before, so each path is copied out before the next search.
set endpoints {}
foreach path_end [find_timing_paths -from [get_ports $port_name] -path_delay max \
    -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
  set endpoint [get_property $path_end endpoint]
  set instance [expr {[get_property $endpoint is_port] ? [get_full_name $endpoint] : [get_full_name [get_cells -of_objects $endpoint]]}]
  lappend endpoints [list [get_full_name $endpoint] [get_property $path_end slack] $instance]
}
set timed [lmap endpoint $endpoints {lindex $endpoint 0}]
set untimed {}
foreach name $cone_ends {
  if {$name ni $timed} {
    lappend untimed $name
  }
}
set unreached {}
foreach name $timed {
  if {$name ni $cone_ends} {
    lappend unreached $name
  }
}
if {[llength $untimed] || [llength $unreached]} {
  error "endpoints: the cone and the timer disagree: [llength $untimed] endpoints without a timed path\
    ([lrange $untimed 0 3]), [llength $unreached] timed endpoints outside the cone ([lrange $unreached 0 3])"
}
puts "endpoints: every endpoint of the cone has a timed path"

# Launch and capture terms of a path, read from the timer's own report
# The budget of a port counts from its reference register, so the launch clock is that register's arrival.
proc clock_terms {endpoint instance} {
  sta::redirect_string_begin
  report_checks -path_delay max -from [get_ports $::port_name] -to [get_pins $endpoint] -format full_clock_expanded -digits 3
  set lines [split [sta::redirect_string_end] "\n"]
  set clock_pin [get_full_name [get_pins -of_objects [get_cells $instance] -filter "lib_pin_name == CLK"]]
  set terms [dict create]
  set section launch
  set last_clock ""
  foreach line $lines {
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> delay time]} {
      dict set terms ${section}_edge $time
    } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[v^] input external delay} $line -> delay time]} {
      dict set terms external $delay
      dict set terms reference_pin [lindex $last_clock 0]
      dict set terms reference [expr {[lindex $last_clock 1] - [dict get $terms launch_edge]}]
    } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+) [v^] (\S+) \(} $line -> delay time pin]} {
      if {$section eq "launch" && ![dict exists $terms external]} {
        set last_clock [list $pin $time]
      } elseif {$section eq "capture" && $pin eq $clock_pin} {
        dict set terms capture [expr {$time - [dict get $terms capture_edge]}]
      }
    } elseif {[regexp {^\s*(-?[\d.]+)\s+data arrival time} $line]} {
      set section capture
    } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock uncertainty} $line -> delay]} {
      dict set terms uncertainty [expr {-$delay}]
    } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock reconvergence pessimism} $line -> delay]} {
      dict set terms pessimism $delay
    } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+library setup time} $line -> delay]} {
      dict set terms setup [expr {-$delay}]
    } elseif {[regexp {^\s*(-?[\d.]+)\s+slack \(} $line -> slack]} {
      dict set terms slack $slack
    }
  }
  foreach key {launch_edge reference reference_pin external capture_edge capture uncertainty pessimism setup slack} {
    if {![dict exists $terms $key]} {
      error "endpoints: the report of $endpoint has no $key"
    }
  }
  return $terms
}

# Stages of the worst path from the port to an endpoint
# The trunk runs from the port to the input of the first logic cell. Hold buffers are those that the
# hold repair named, wherever they sit. Other buffers, and the inverter pairs that the repair names
# rebuffer, belong to the port's tree before the first logic cell and to the repair after it. A step
# from an output pin to an input pin is a wire, and the first one includes the port's driving cell.
proc path_stages {endpoint instance} {
  set path_end [lindex [find_timing_paths -from [get_ports $::port_name] -to [get_pins $endpoint] -path_delay max] 0]
  set path_slack [get_property $path_end slack]
  set points {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set owner [expr {[get_property $pin is_port] ? [get_full_name $pin] : [get_full_name [get_cells -of_objects $pin]]}]
    lappend points [list [get_full_name $pin] [get_property $point arrival] [get_property $pin direction] $owner]
  }

  set stages [clock_terms $endpoint $instance]
  if {abs([dict get $stages slack] - $path_slack) > 0.01} {
    error "endpoints: the report of $endpoint gives another slack than its path"
  }
  foreach key {tree hold logic repair wires trunk distance} {
    dict set stages $key 0.0
  }
  dict set stages steps {}
  dict set stages flavours [dict create L 0 R 0 SL 0]
  set in_trunk 1
  set previous ""
  foreach point $points {
    lassign $point name arrival direction owner
    if {$previous eq "" && $name ne $::port_name} continue
    if {$previous eq ""} {
      dict set stages port_arrival $arrival
      set previous [list $arrival $owner]
      continue
    }
    lassign $previous last_arrival last_owner
    set step [expr {$arrival - $last_arrival}]
    if {$direction eq "input"} {
      set kind wire
      lassign [place_of $last_owner] x1 y1
      lassign [place_of $owner] x2 y2
      dict set stages distance [expr {[dict get $stages distance] + abs($x2 - $x1) + abs($y2 - $y1)}]
    } else {
      set cell [get_cells $owner]
      set master [get_property $cell ref_name]
      if {[string match hold* $owner] && [is_buffer $cell]} {
        set kind hold
      } elseif {[is_buffer $cell] || [string match rebuffer* $owner]} {
        set kind [expr {$in_trunk ? "tree" : "repair"}]
      } else {
        set kind logic
        set in_trunk 0
      }
      if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
        dict set stages flavours $flavour [expr {[dict get $stages flavours $flavour] + 1}]
      }
    }
    if {$in_trunk} {
      dict set stages trunk [expr {[dict get $stages trunk] + $step}]
    }
    set key [expr {$kind eq "wire" ? "wires" : $kind}]
    dict set stages $key [expr {[dict get $stages $key] + $step}]
    lassign [place_of $owner] x y
    dict lappend stages steps [list $name $kind $step $arrival $x $y]
    set previous [list $arrival $owner]
  }
  dict set stages data [expr {$arrival - [dict get $stages port_arrival]}]

  # Check that the stages add up to the timer's slack
  set spent 0.0
  foreach key {reference external tree hold logic repair wires setup uncertainty} {
    set spent [expr {$spent + [dict get $stages $key]}]
  }
  set budget [expr {[dict get $stages capture_edge] - [dict get $stages launch_edge] + [dict get $stages capture] + [dict get $stages pessimism]}]
  if {abs($budget - $spent - [dict get $stages slack]) > 0.05} {
    error "endpoints: the stages of $endpoint miss the slack by [format %.2f [expr {$budget - $spent - [dict get $stages slack]}]] ps"
  }
  if {abs([dict get $stages reference] + [dict get $stages external] - [dict get $stages port_arrival]) > 0.05} {
    error "endpoints: the port's arrival at $endpoint is not its reference clock and external delay"
  }
  return $stages
}

# Group the endpoints
set members [dict create]
foreach group $group_order {
  dict set members $group {}
}
foreach endpoint $endpoints {
  dict lappend members [group_of [lindex $endpoint 2]] $endpoint
}
dict for {group registers} $groups {
  if {![llength [dict get $members $group]]} {
    error "endpoints: no endpoint of $port_name falls in the group $group ($registers)"
  }
}

# List every endpoint with its slack and place
set table [open $paths_dir/$port_name.$corner.txt w]
puts $table [format "%-20s %9s %8s %8s  %s" group slack_ps x_um y_um endpoint]
foreach group $group_order {
  foreach endpoint [dict get $members $group] {
    lassign $endpoint name slack instance
    lassign [place_of $instance] x y
    puts $table [format "%-20s %9.1f %8.1f %8.1f  %s" $group $slack $x $y $name]
  }
}
close $table
puts "endpoints: [llength $endpoints] endpoints in $paths_dir/$port_name.$corner.txt"

# Break down the worst path of each group
set summary [open $paths_dir/$port_name.$corner.groups.txt w]
set details $paths_dir/$port_name.$corner.paths.txt
close [open $details w]
puts $summary [format "%-20s %5s %7s %9s %9s %9s %8s %7s %7s %7s %7s %7s %7s %7s %7s %6s %7s %9s %-8s  %s" \
  group count failing worst_ps reference capture external tree hold logic repair wires setup uncert trunk trunk% data distance L/R/SL endpoint]
foreach group $group_order {
  set group_members [dict get $members $group]
  if {![llength $group_members]} continue
  set failing 0
  foreach endpoint $group_members {
    if {[lindex $endpoint 1] < 0} {
      incr failing
    }
  }
  lassign [lindex $group_members 0] worst slack instance
  set stages [path_stages $worst $instance]
  set flavours [dict get $stages flavours]
  puts $summary [format "%-20s %5d %7d %9.1f %9.1f %9.1f %8.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %6.0f %7.1f %9.1f %-8s  %s" \
    $group [llength $group_members] $failing [dict get $stages slack] [dict get $stages reference] [dict get $stages capture] \
    [dict get $stages external] [dict get $stages tree] [dict get $stages hold] [dict get $stages logic] [dict get $stages repair] \
    [dict get $stages wires] [dict get $stages setup] [dict get $stages uncertainty] [dict get $stages trunk] \
    [expr {100.0 * [dict get $stages trunk] / [dict get $stages data]}] [dict get $stages data] [dict get $stages distance] \
    "[dict get $flavours L]/[dict get $flavours R]/[dict get $flavours SL]" $worst]
  set channel [open $details a]
  puts $channel "### $group: $worst, reference [dict get $stages reference_pin]"
  puts $channel [format "%-52s %-8s %8s %8s %8s %8s" pin stage step_ps time_ps x_um y_um]
  foreach step [dict get $stages steps] {
    puts $channel [format "%-52s %-8s %8.2f %8.2f %8.2f %8.2f" {*}$step]
  }
  puts $channel ""
  close $channel
  report_checks -path_delay max -from [get_ports $port_name] -to [get_pins $worst] \
    -format full_clock_expanded -fields {cap slew fanout} >> $details
  puts "endpoints: $group [llength $group_members] endpoints, worst [format %.1f [dict get $stages slack]] ps"
}
close $summary

# Fan-out tree of the port: every buffer from the pin up to the first logic cells
set tree [open $paths_dir/$port_name.$corner.tree.txt w]
lassign [centre [$terminal getBBox]] x y
puts $tree [format "port %s at x %.1f um, y %.1f um" $port_name $x $y]
puts $tree [format "%-5s %-16s %-22s %8s %8s %6s %9s  %s" level cell master x_um y_um fanout late_ps driver]
set level 0
set drivers [list [list [$terminal getNet] $port_name]]
set sinks {}
while {[llength $drivers]} {
  incr level
  set next {}
  foreach driver $drivers {
    lassign $driver net source
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set name [string map {\\ {}} [$inst getName]]
      set cell [get_cells $name]
      lassign [centre [$inst getBBox]] x y
      if {![is_buffer $cell]} {
        lappend sinks [format "%-5d %-40s %-22s %8.1f %8.1f  %s" $level $name [[$inst getMaster] getName] $x $y $source]
        continue
      }
      set output [get_pins -of_objects $cell -filter "direction == output"]
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
          set load_net [$pin getNet]
        }
      }
      set fanout 0
      foreach load [$load_net getITerms] {
        if {[$load isInputSignal]} {
          incr fanout
        }
      }
      set late [expr {max([get_property $output arrival_max_rise], [get_property $output arrival_max_fall])}]
      puts $tree [format "%-5d %-16s %-22s %8.1f %8.1f %6d %9.1f  %s" $level $name [[$inst getMaster] getName] $x $y $fanout $late $source]
      lappend next [list $load_net $name]
    }
  }
  set drivers $next
}
puts $tree "\nfirst logic cells"
puts $tree [format "%-5s %-40s %-22s %8s %8s  %s" level cell master x_um y_um driver]
foreach sink $sinks {
  puts $tree $sink
}
close $tree
puts "endpoints: fan-out tree of $port_name in $paths_dir/$port_name.$corner.tree.txt"
