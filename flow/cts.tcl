# Clock tree

source flow/common.tcl
source flow/backend.tcl
read_corner_stage 7_repair
read_constraints constraints/func.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Estimate clock wires on M5
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Take the SRAM clock gates off the clock
# Each macro's clock comes through a gate of its own, which stops it in cycles without an access.
# The tree builder would put the six gates on a tree of their own, balanced apart from the registers
# that talk to the macros. They are hung back on the register tree once it is built.
set macro_clocks {}
foreach inst [find_macros] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
    if {![sta::is_clock [sta::find_pin [$iterm getName]]]} continue
    set gate ""
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gate [$driver getInst]
      }
    }
    if {$gate eq ""} {
      error "cts: [$iterm getName] is not driven by a clock gate"
    }
    set gate_clock [$gate findITerm CLK]
    lappend macro_clocks [list $gate $iterm [$gate_clock getNet]]
    $gate_clock disconnect
  }
}
if {[llength $macro_clocks] != [llength [find_macros]]} {
  error "cts: [llength $macro_clocks] clock gates found on [llength [find_macros]] SRAMs"
}
puts "cts: [llength $macro_clocks] SRAM clock gates taken off the tree"

# Build the trees
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -max_skew $clock_max_skew \
  -max_slew $clock_max_slew \
  -sink_clustering_size $clock_sink_cluster \
  -sink_clustering_max_diameter $clock_sink_diameter
report_cts -out_file $flow_dir/8_cts.tree.txt

# Find the leaf nets of a clock: nets that the tree drives and that reach register clock pins
proc leaf_nets {root} {
  set leaves {}
  set front [list $root]
  set seen {}
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        incr registers
        continue
      }
      if {[regexp {^(BUF|INV)} [$master getName]]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend front [$out getNet]
          }
        }
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Hang each SRAM clock gate on the register tree, one level above the leaves
# Each gate stands beside its macro's clock pin, driven by the net that drives the nearest register
# leaf, so the macro sees the latency of the registers around it. A buffer after the gate drives
# the 25 fF pin, which the gate alone took to 146 ps of slew at SS.
set index 0
foreach entry $macro_clocks {
  lassign $entry gate iterm root
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e30
  foreach net [leaf_nets $root] {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal] || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
      lassign [$driver getAvgXY] found driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$distance < $best_distance} {
        set best [$driver getInst]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "cts: no leaf of [$root getName] for [$iterm getName]"
  }
  set parent [[$best findITerm A] getNet]
  [$gate findITerm CLK] connect $parent
  set gated [$iterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  $gated setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  foreach inst [list $gate $buffer] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  puts [format "cts: %-32s on %-24s beside %s" [$gate getName] [$parent getName] [$best getName]]
  incr index
}

# Put a buffer halfway between a clock gate and the driver of its clock net
proc buffer_gate {inst index} {
  global clock_gate_buffer
  set block [ord::get_db_block]
  set pin [$inst findITerm CLK]
  set parent [$pin getNet]
  set driver ""
  foreach iterm [$parent getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    error "cts: the clock net of [$inst getName] has no driver"
  }
  lassign [$pin getAvgXY] found x y
  lassign [$driver getAvgXY] found driver_x driver_y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_gate_buffer] clkbuf_gate_$index]
  set net [odb::dbNet_create $block clknet_gate_$index]
  $net setSigType CLOCK
  $pin disconnect
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]
  $buffer setPlacementStatus PLACED
}

# Buffer the clock gates that sit far from the driver of their net
# The tree builder hangs the gates on an upper net of the tree whose wire spans the core, and their
# clock pins missed the 60 ps slew limit at SS once the core grew to 75,000 cells. A buffer halfway
# splits the wire in two.
set gate_buffers 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm CLK]
  set parent [$pin getNet]
  if {$parent eq "NULL"} continue
  set driver ""
  foreach iterm [$parent getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} continue
  lassign [$pin getAvgXY] found x y
  lassign [$driver getAvgXY] found driver_x driver_y
  set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
  if {$distance <= $clock_gate_distance} continue
  buffer_gate $inst $gate_buffers
  puts [format "cts: %-32s on %-24s %.1f um from its driver, buffered" [$pin getName] [$parent getName] $distance]
  incr gate_buffers
}
global_connect
detailed_placement
estimate_parasitics -placement

# Time ports against the built tree
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Buffer the clock gates whose clock pin is still slow
# A gate near its driver can still hang on a net that runs on to other gates across the core, so
# the distance rule misses it. A gate over the tree's own slew target at SS gets a buffer. The
# estimated wires read a little slower than routed ones (71.9 against 66.6 ps at one such gate).
set slow_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set slew [get_property [sta::find_pin [[$inst findITerm CLK] getName]] slew_max]
  if {$slew <= $clock_max_slew} continue
  puts [format "cts: %-32s at %.1f ps on %s, buffered" [[$inst findITerm CLK] getName] $slew [[[$inst findITerm CLK] getNet] getName]]
  buffer_gate $inst $gate_buffers
  incr gate_buffers
  incr slow_gates
}
if {$slow_gates} {
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
write_timing_reports $flow_dir/8_cts.before

# Repair setup at SS, then hold at FF with the SS setup checks still in view
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
global_connect

# Legalize
detailed_placement
check_placement
estimate_parasitics -placement

# Report
write_timing_reports $flow_dir/8_cts
write_summary $flow_dir/8_cts.summary.txt [timing_figures]
check_macros
check_supplies
write_stage 8_cts
