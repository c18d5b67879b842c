# Clock tree figures of a layout, one mode at one corner

source flow/settings.tcl
set def_file $::env(CHECK_DEF)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set report $::env(CHECK_REPORT)
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/$mode.sdc"}]

# Read the views at the corner, taking the first release of each library
read_lef $tech_lef
foreach flavour {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/$macro_master.lef
set tag [string toupper $corner]
foreach flavour {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_*]] 0]
  }
}
read_liberty $platform_dir/lib/NLDM/$macro_master.lib
read_def $def_file

# Read the mode's constraints, keeping the clock-path slew limits they set
set slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  global slew_limits
  if {"-clock_path" in $args} {
    set words [lsearch -all -inline -not -regexp $args {^-}]
    set value [lindex $words 0]
    foreach clock [lrange $words 1 end] {
      foreach object $clock {
        dict set slew_limits [get_full_name $object] $value
      }
    }
  }
  sdc_set_max_transition {*}$args
}
read_sdc $sdc
rename set_max_transition {}
rename sdc_set_max_transition set_max_transition
set_propagated_clock [all_clocks]

# Annotate parasitics: extracted if given, else estimated from the placement
if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted ($spef)"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

# Time the design before reading pin properties: with a SPEF read, the first arrival query
# otherwise crashes the timer in its graph lookup.
puts [format "clock_report: %s at %s, worst setup slack %.1f ps, parasitics %s" $mode $corner \
  [expr {[sta::worst_slack_cmd max] * 1e12}] $parasitics]

# Walk each clock's tree from its port through buffers, inverters and clock gates
set file [open $report w]
puts $file "mode $mode corner $corner parasitics $parasitics"
set failures 0
foreach clock [get_clocks *] {
  set name [get_full_name $clock]
  set limit [expr {[dict exists $slew_limits $name] ? [dict get $slew_limits $name] : ""}]
  set nets {}
  foreach source [get_property $clock sources] {
    lappend nets [get_nets [get_full_name $source]]
  }
  set tree_pins {}
  set sinks {}
  set macros {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      lappend tree_pins $pin
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      set port [get_property $pin lib_pin_name]
      if {[regexp {^(BUF|INV|HB|CKINV)} $master] || ([string match ICG* $master] && $port eq "CLK")} {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend tree_pins $output
          lappend nets [get_nets -of_objects $output]
        }
      } elseif {$master eq $macro_master} {
        lappend macros $pin
      } elseif {[get_property $pin is_register_clock]} {
        lappend sinks $pin
      }
    }
  }

  # Latency and skew at the flops, and the macros' latency
  set arrivals {}
  set unclocked 0
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} {
      incr unclocked
    } else {
      lappend arrivals $arrival
    }
  }
  set macro_arrivals {}
  foreach pin $macros {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && abs($arrival) < 1e6} {
      lappend macro_arrivals $arrival
    }
  }

  # Slew at every pin of the tree
  set worst_slew 0.0
  set worst_pin ""
  set over 0
  foreach pin $tree_pins {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew > 1e6} continue
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
    if {$limit ne "" && $slew > $limit} {
      incr over
      if {$over <= 10} {
        puts $file [format "over %s %s %.1f ps against %s ps" $name [get_full_name $pin] $slew $limit]
      }
    }
  }
  set failures [expr {$failures + $over}]
  if {[llength $arrivals]} {
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  } else {
    set low 0.0
    set high 0.0
    set mean 0.0
    incr failures
    puts $file "empty $name reaches no flop"
  }
  set macro_range [expr {[llength $macro_arrivals] ? [format "%.1f to %.1f" [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals]] : "none"}]
  puts $file [format "clock %s flops %d unclocked %d latency_min %.1f latency_mean %.1f latency_max %.1f skew %.1f macros %d macro_latency %s tree_pins %d slew_max %.1f at %s limit %s over %d" \
    $name [llength $sinks] $unclocked $low $mean $high [expr {$high - $low}] [llength $macros] [string map {" " _} $macro_range] \
    [llength $tree_pins] $worst_slew $worst_pin [expr {$limit eq "" ? "none" : $limit}] $over]
}
close $file
puts "clock_report: $mode at $corner written to $report"
