# Counters ECO: spare cells and wires only

source flow/common.tcl
read_views
read_db $flow_dir/final/$block_name.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir

# The one instance whose name matches
proc find_inst {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

proc middle {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Record every change with its reason
set changes {}
set touched {}
proc note {kind object reason} {
  global changes
  lappend changes [list $kind $object $reason]
}

proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] 1
  }
}

# Move a pin to a net, noting both nets as rerouted
proc reconnect {inst pin net reason} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old eq $net} {
    error "eco: [$inst getName]/$pin is on [$net getName] already"
  }
  touch $old
  touch $net
  $iterm disconnect
  $iterm connect $net
  note connect "[$inst getName]/$pin [expr {$old eq "NULL" ? "(open)" : [$old getName]}] -> [$net getName]" $reason
}

proc cut {inst pin reason} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  touch $old
  $iterm disconnect
  note cut "[$inst getName]/$pin from [$old getName]" $reason
}

# A new net for a spare's output
proc output_net {inst pin name reason} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  reconnect $inst $pin $net $reason
  return $net
}

# Take a spare of a group, noting it
set taken {}
proc take {group kind reason} {
  global taken
  set inst [[ord::get_db_block] findInst spare_${group}_$kind]
  if {$inst eq "NULL"} {
    error "eco: no spare spare_${group}_$kind"
  }
  if {[lsearch -exact $taken [$inst getName]] >= 0} {
    error "eco: spare_${group}_$kind is taken twice"
  }
  lappend taken [$inst getName]
  $inst setDoNotTouch 0
  note take "[$inst getName] ([[$inst getMaster] getName])" $reason
  return $inst
}

# The group whose middle is nearest a place
proc nearest_group {place} {
  set best ""
  set best_distance 1e30
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_(c[0-9]+_r[0-9]+)_sdfhx1_0$} [$inst getName] -> group]} continue
    set here [distance [middle $inst] $place]
    if {$here < $best_distance} {
      set best_distance $here
      set best $group
    }
  }
  return $best
}

# Find the nets of the core reset by polarity
# Walk forward from the synchronizer's last stage through buffers and inverters. Its QN is the
# inverse of the core reset.
set reset_polarity {}
set front [list [list [[find_inst {u_core_reset/stage\[1\]*}] findITerm QN] 0]]
while {[llength $front]} {
  set next {}
  foreach entry $front {
    lassign $entry iterm polarity
    set net [$iterm getNet]
    if {[dict exists $reset_polarity [$net getName]]} continue
    dict set reset_polarity [$net getName] $polarity
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set cell [[[$load getInst] getMaster] getName]
      if {[regexp {^(BUF|HB)} $cell]} {
        lappend next [list [[$load getInst] findITerm Y] $polarity]
      } elseif {[regexp {^INV} $cell]} {
        lappend next [list [[$load getInst] findITerm Y] [expr {1 - $polarity}]]
      }
    }
  }
  set front $next
}

# The active-high reset net with a load nearest a place
proc reset_near {place} {
  global reset_polarity
  set best ""
  set best_distance 1e30
  dict for {name polarity} $reset_polarity {
    if {!$polarity} continue
    set net [[ord::get_db_block] findNet $name]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set here [distance [middle [$load getInst]] $place]
      if {$here < $best_distance} {
        set best_distance $here
        set best $net
      }
    }
  }
  return $best
}

# Find the handshake at the result port
set valid [find_inst {u_output/form_out_valid$*}]
set last [find_inst {u_output/form_out_last$*}]
set error [find_inst {u_output/form_out_error$*}]
set valid_low [[$valid findITerm QN] getNet]
set last_low [[$last findITerm QN] getNet]
set error_low [[$error findITerm QN] getNet]
set ready_buffer ""
foreach iterm [[[$block findBTerm form_out_ready] getNet] getITerms] {
  set ready_buffer [$iterm getInst]
}
set ready [[$ready_buffer findITerm Y] getNet]

# Find the counters' event registers and the gate that gives sent_event its next state
set sent_event [find_inst {u_sequencer/u_config/sent_event$*}]
set error_event [find_inst {u_sequencer/u_config/error_event$*}]
set sent_gate [[[$sent_event findITerm D] getNet] getITerms]
set sent_gate [lmap iterm $sent_gate {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
if {[llength $sent_gate] != 1 || ![string match NOR2* [[$sent_gate getMaster] getName]]} {
  error "eco: sent_event is not driven by one NOR2"
}
set sequencer_reset ""
foreach pin {A B} {
  set net [[$sent_gate findITerm $pin] getNet]
  if {[dict exists $reset_polarity [$net getName]] && [dict get $reset_polarity [$net getName]]} {
    set sequencer_reset $net
  } else {
    set sent_pin $pin
  }
}
if {$sequencer_reset eq ""} {
  error "eco: neither input of [$sent_gate getName] is the core reset"
}

# Take the flags' group beside the port registers
set port_place [list 0 0]
foreach inst [list $valid $last $error $ready_buffer] {
  set place [middle $inst]
  set port_place [list [expr {[lindex $port_place 0] + [lindex $place 0] / 4}] [expr {[lindex $port_place 1] + [lindex $place 1] / 4}]]
}
set port_group [nearest_group $port_place]
set port_reset [reset_near [middle [$block findInst spare_${port_group}_sdfhx1_0]]]
puts "eco: flags in group $port_group, reset from [$port_reset getName], ready from [$ready getName]"

# Build the next state of the sent flag: valid, ready and last high, reset low
set both [take $port_group nor2x1_0 "valid and last of the output register, from their inverted outputs"]
reconnect $both A $valid_low "valid (low) into the flag logic"
reconnect $both B $last_low "last (low) into the flag logic"
set both_net [output_net $both Y eco_valid_last "valid and last"]
set ready_delay [take $port_group bufx2_0 "delays form_out_ready for hold at the fast corner"]
reconnect $ready_delay A $ready "form_out_ready into its delay buffer"
set ready_net [output_net $ready_delay Y eco_ready_delayed "form_out_ready, delayed"]
set taken_gate [take $port_group nand2x1_0 "the handshake of a last limb"]
reconnect $taken_gate A $both_net "valid and last into the handshake"
reconnect $taken_gate B $ready_net "form_out_ready into the handshake"
set taken_net [output_net $taken_gate Y eco_last_taken_n "a last limb taken (low)"]
set sent_next [take $port_group nor2x1_1 "the sent flag's next state, cleared by the core reset"]
reconnect $sent_next A $taken_net "the handshake into the sent flag"
reconnect $sent_next B $port_reset "the core reset clears the sent flag"
set sent_next_net [output_net $sent_next Y eco_result_sent_next "the sent flag's next state"]

# Build the next state of the error flag: the sent flag's, with form_out_error high
set error_high [take $port_group invx1_0 "form_out_error from the error register's inverted output"]
reconnect $error_high A $error_low "error (low) into the error flag logic"
set error_high_net [output_net $error_high Y eco_result_error "form_out_error"]
set error_gate [take $port_group nand2x1_1 "a last limb with its error taken (low)"]
reconnect $error_gate A $sent_next_net "the sent flag's next state into the error flag"
reconnect $error_gate B $error_high_net "form_out_error into the error flag"
set error_gate_net [output_net $error_gate Y eco_result_error_sent_next_n "the error flag's next state (low)"]
set error_next [take $port_group invx1_1 "the error flag's next state"]
reconnect $error_next A $error_gate_net "the error flag's next state (low)"
set error_next_net [output_net $error_next Y eco_result_error_sent_next "the error flag's next state"]

# Load the two spare flops, which stay on their clock leaf and in their chain
set sent_flag [take $port_group sdfhx1_0 "the sent flag, result_sent"]
reconnect $sent_flag D $sent_next_net "the sent flag's next state, in place of the tie"
set error_flag [take $port_group sdfhx1_1 "the error flag, result_error_sent"]
reconnect $error_flag D $error_next_net "the error flag's next state, in place of the tie"

# Drive each flag across the block from a buffer beside it
set sent_drive [take $port_group bufx4_0 "drives the sent flag across the block"]
reconnect $sent_drive A [[$sent_flag findITerm QN] getNet] "the sent flag (low) into its buffer"
set sent_wire [output_net $sent_drive Y eco_result_sent_n "the sent flag (low) to the counters"]
set error_drive [take $port_group bufx4_1 "drives the error flag across the block"]
reconnect $error_drive A [[$error_flag findITerm QN] getNet] "the error flag (low) into its buffer"
set error_wire [output_net $error_drive Y eco_result_error_sent_n "the error flag (low) to the counters"]

# Count a sent result from the sent flag
# The NOR2 keeps its reset input, so sent_event takes the flag while the core reset is low.
reconnect $sent_gate $sent_pin $sent_wire "sent_event takes the sent flag in place of the send event"

# Count an error result from the error flag through a spare NOR2 beside error_event
set counter_group [nearest_group [middle $error_event]]
set error_count [take $counter_group nor2x1_0 "error_event's next state, cleared by the core reset"]
reconnect $error_count A $error_wire "the error flag (low) into error_event's next state"
reconnect $error_count B $sequencer_reset "the core reset clears error_event, as it clears sent_event"
cut $error_event D "error_event leaves the send event's error term"
set error_count_net [output_net $error_count Y eco_error_event_next "error_event's next state"]
reconnect $error_event D $error_count_net "error_event takes the error flag"

# Keep dont_touch on the gates taken, as on every spare gate
foreach name $taken {
  set inst [$block findInst $name]
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}

# Destroy the wires of every net whose pins changed
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Write the changes, the nets to route and the edited database
set channel [open $eco_dir/changes.txt w]
puts $channel "# Written by eco/counters.tcl (make eco1): the spare cells that the counters ECO takes and the pins it moves, each with its reason"
foreach change $changes {
  lassign $change kind object reason
  puts $channel [format "%-8s %-64s %s" $kind $object $reason]
}
close $channel
set channel [open $eco_dir/nets.txt w]
puts $channel [join [lsort [dict keys $touched]] "\n"]
close $channel
puts "eco: [llength $taken] spare cells taken, [llength $changes] changes, [dict size $touched] nets to route"
write_db $eco_dir/edited.odb
write_def $eco_dir/edited.def
