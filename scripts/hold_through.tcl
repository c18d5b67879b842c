# Hold slack through buffers

source flow/common.tcl
source flow/backend.tcl
set corner $::env(CORNER)
set mode $::env(MODE)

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
  error "hold: $spef has no DIVIDER line"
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
  error "hold: cannot read the parasitic annotation report"
}
if {$partial} {
  error "hold: $partial drivers of $spef are partly unannotated"
}
puts "hold: every annotated net of $spef reaches all its pins"

# Read the constraints after the wires, since the port budgets count from the clock's mean arrival
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Worst hold path through each named buffer, and that slack less the buffer's own early delay
foreach buffer $::env(BUFFERS) {
  set cell [get_cells -quiet $buffer]
  if {$cell eq ""} {
    error "hold: the layout has no cell $buffer"
  }
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set input [get_pins -of_objects $cell -filter "direction == input"]
  set path_end [lindex [find_timing_paths -path_delay min -through $output -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
  if {$path_end eq ""} {
    error "hold: no hold path runs through $buffer"
  }
  set slack [get_property $path_end slack]
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set delay ""
  foreach point [get_property $path_end points] {
    set pin [get_full_name [get_property $point pin]]
    if {$pin eq [get_full_name $input]} {
      set in_time [get_property $point arrival]
    } elseif {$pin eq [get_full_name $output]} {
      set delay [expr {[get_property $point arrival] - $in_time}]
    }
  }
  if {$delay eq ""} {
    error "hold: the worst path through $buffer does not list its pins"
  }
  puts [format "hold: %-10s %-22s worst %6.1f ps, buffer %5.1f ps, without it %6.1f ps, %s to %s" \
    $buffer [get_property $cell ref_name] $slack $delay [expr {$slack - $delay}] $start $end]
}
