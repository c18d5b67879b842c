# Worst path of each class

source flow/common.tcl
source flow/backend.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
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
  error "paths: $spef has no DIVIDER line"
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
  error "paths: cannot read the parasitic annotation report"
}
if {$partial} {
  error "paths: $partial drivers of $spef are partly unannotated"
}
puts "paths: every annotated net of $spef reaches all its pins"

# Read the constraints after the wires, since the port budgets count from the clock's mean arrival
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Registers and macros of a unit, by name, less those of an inner unit
set register_cells [dict create]
foreach cell [all_registers -cells] {
  dict set register_cells [get_full_name $cell] 1
}
proc registers {pattern {except ""}} {
  set found {}
  foreach cell [get_cells -quiet $pattern] {
    set name [get_full_name $cell]
    if {$except ne "" && [string match $except $name]} continue
    if {[dict exists $::register_cells $name]} {
      lappend found $cell
    }
  }
  if {![llength $found]} {
    error "paths: no register matches $pattern"
  }
  return $found
}

# Classes: name, then the options that select their paths
set classes [dict create]
if {$mode eq "func"} {
  set banks [get_cells {u_banks/u_bank*/u_macro}]
  set macros [concat $banks [get_cells {u_queue/u_ram/u_macro u_cofactor/u_ram/u_macro}]]
  set lehmer [registers u_lehmer/*]
  dict set classes lehmer_loop [list -from $lehmer -to $lehmer]
  dict set classes multiply_array [list -to [registers u_multiply/*]]
  dict set classes bank_reads [list -from [registers u_banks/bank_q*] -to [concat [registers u_multiply/*] [registers u_alu/*]]]
  dict set classes bank_writes [list -to [registers u_banks/*]]
  dict set classes alu [list -to [registers u_alu/*]]
  dict set classes sram_output [list -from $macros]
  dict set classes sram_input [list -to $macros]
  dict set classes sequencer [list -to [concat [registers u_sequencer/*] [registers u_rom/*]]]
  dict set classes stream_control [list -to [registers u_stream/* u_stream/u_division/*]]
  dict set classes division_reciprocal [list -to [registers u_stream/u_division/*]]
  dict set classes form_inputs [list -from [get_ports {form_in_* form_out_ready}]]
  dict set classes form_outputs [list -to [get_ports {form_out_* form_in_ready}]]
  dict set classes apb_inputs [list -from [get_ports apb_p*]]
  dict set classes apb_outputs [list -to [get_ports {apb_prdata* apb_pready apb_pslverr}]]
  dict set classes core_to_apb [list -from [get_clocks core_clk] -to [get_clocks apb_clk]]
  dict set classes apb_to_core [list -from [get_clocks apb_clk] -to [get_clocks core_clk]]
  # The counter flags at the result port: each takes the handshake of a result's last limb
  set flags [registers {u_output/result_sent* u_output/result_error_sent*}]
  set events [get_cells {u_sequencer/u_config/sent_event* u_sequencer/u_config/error_event*}]
  dict set classes ready_to_flags [list -from [get_ports form_out_ready] -to $flags]
  dict set classes flags_to_counters [list -from $flags -to $events]
} else {
  dict set classes scan_enable [list -from [get_ports scan_en]]
  dict set classes scan_inputs [list -from [get_ports scan_in*]]
  dict set classes scan_outputs [list -to [get_ports scan_out*]]
}

# Logic depth, threshold voltage mix and wire share of a path's data part
# The data part runs from the startpoint's pin to the endpoint, so the launching register or macro
# counts as one stage but its clock-to-output delay is left out of the shares. A step from an output
# pin to an input pin is a wire, and a step that ends on an output pin is a cell.
proc path_shape {path_end} {
  set points [get_property $path_end points]
  set start [get_full_name [get_property $path_end startpoint]]
  set first 0
  for {set index 0} {$index < [llength $points]} {incr index} {
    if {[get_full_name [get_property [lindex $points $index] pin]] eq $start} {
      set first $index
    }
  }
  set depth 0
  set wire 0.0
  set total 0.0
  set flavours [dict create L 0 R 0 SL 0]
  set previous ""
  foreach point [lrange $points $first end] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set step [expr {$previous eq "" ? 0.0 : $arrival - [lindex $previous 1]}]
    set total [expr {$total + $step}]
    if {$previous ne "" && [get_property [lindex $previous 0] direction] eq "output" && [get_property $pin direction] eq "input"} {
      set wire [expr {$wire + $step}]
    } elseif {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      incr depth
      if {[regexp {_ASAP7_75t_(L|R|SL)$} [get_property [get_cells -of_objects $pin] ref_name] -> flavour]} {
        dict incr flavours $flavour
      }
    }
    set previous [list $pin $arrival]
  }
  set share [expr {$total > 0 ? 100.0 * $wire / $total : 0.0}]
  return [list $depth "[dict get $flavours L]/[dict get $flavours R]/[dict get $flavours SL]" [format %.0f $share]]
}

# Report the worst path of each class, setup at SS and hold at FF
set check [expr {$corner eq "ff" ? "min" : "max"}]
set table [open $paths_dir/$mode.$corner.txt w]
set details $paths_dir/$mode.$corner.paths.txt
close [open $details w]
puts $table [format "%-20s %-5s %9s %7s %5s %-9s %5s  %-60s %s" class check slack_ps failing depth L/R/SL wire% startpoint endpoint]
dict for {name options} $classes {
  set ends [find_timing_paths -path_delay $check -group_path_count 1 -sort_by_slack {*}$options]
  if {![llength $ends]} {
    puts $table [format "%-20s %-5s %9s %7d" $name $check none 0]
    continue
  }
  set worst [lindex $ends 0]
  set slack [get_property $worst slack]
  set start [get_full_name [get_property $worst startpoint]]
  set end [get_full_name [get_property $worst endpoint]]
  lassign [path_shape $worst] depth flavours share

  # Count the class's failing endpoints
  set failing [dict create]
  if {$slack < 0} {
    foreach path_end [find_timing_paths -path_delay $check -group_path_count 100000 -endpoint_path_count 1 \
                        -slack_max 0 {*}$options] {
      dict set failing [get_full_name [get_property $path_end endpoint]] 1
    }
  }
  puts $table [format "%-20s %-5s %9.1f %7d %5d %-9s %5s  %-60s %s" $name $check $slack [dict size $failing] $depth \
    $flavours $share $start $end]
  set channel [open $details a]
  puts $channel "### $name"
  close $channel
  report_checks -path_delay $check -group_path_count 1 -format full_clock_expanded {*}$options >> $details
  puts "paths: $mode $corner $name [format %.1f $slack] ps"
}
close $table


# Clock arrival of each flag against the mean of the result port's registers
if {[info exists flags]} {
  set arrivals {}
  foreach cell [get_cells {u_output/form_out_*}] {
    lappend arrivals [get_property [get_pins -of_objects $cell -filter "lib_pin_name == CLK"] arrival_max_rise]
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set channel [open $paths_dir/$mode.$corner.flags.txt w]
  foreach flag $flags {
    set arrival [get_property [get_pins -of_objects $flag -filter "lib_pin_name == CLK"] arrival_max_rise]
    puts $channel [format "flag %s clock arrival %.1f ps, mean of %d result port registers %.1f ps, %+.1f ps" \
      [get_full_name $flag] $arrival [llength $arrivals] $mean [expr {$arrival - $mean}]]
  }
  close $channel
}
