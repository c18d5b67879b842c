# Scan chain stitching by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Follow a clock pin back to its port through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inputs [lmap pin [$driver getITerms] {
      expr {[$pin isInputSignal] && [$pin getSigType] eq "SIGNAL" ? $pin : [continue]}
    }]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set inputs [list [$driver findITerm CLK]]
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Remove the tie cells and buffers that held a scan output low
proc remove_dangling {net} {
  if {[llength [$net getBTerms]]} return
  set driver ""
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} return
    set driver [$pin getInst]
  }
  odb::dbNet_destroy $net
  if {$driver eq "" || ![regexp {^(BUF|INV|TIE)} [[$driver getMaster] getName]]} return
  set inputs [lmap pin [$driver getITerms] {
    expr {[$pin isInputSignal] && [$pin getNet] ne "NULL" ? [$pin getNet] : [continue]}
  }]
  odb::dbInst_destroy $driver
  foreach input $inputs {
    remove_dangling $input
  }
}

# The net on a pin, made if the pin has none
proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_net_[[$iterm getInst] getId]"]
    $iterm connect $net
  }
  return $net
}

# Order flops in a snake: north along the west half, back south along the east half
proc snake {flops} {
  set sorted [lsort -real -index 1 $flops]
  set half [expr {[llength $sorted] / 2}]
  set west [lsort -real -index 2 [lrange $sorted 0 [expr {$half - 1}]]]
  set east [lsort -real -decreasing -index 2 [lrange $sorted $half end]]
  return [concat $west $east]
}

# Sort the scan flops by clock domain, with their places
set domains {core_clk {} apb_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $domains $root]} {
    error "scan stitch: [$inst getName] is clocked from '$root', not from core_clk or apb_clk"
  }
  set box [$inst getBBox]
  dict lappend domains $root [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Cut each domain into chains of equal length, from west to east
set chains {}
set first_chain 0
foreach {clock count} [list core_clk $core_chains apb_clk $apb_chains] {
  set flops [lsort -real -index 1 [dict get $domains $clock]]
  set total [llength $flops]
  set start 0
  for {set part 0} {$part < $count} {incr part} {
    set end [expr {($part + 1) * $total / $count}]
    lappend chains [list [expr {$first_chain + $part}] $clock [snake [lrange $flops $start [expr {$end - 1}]]]]
    set start $end
  }
  incr first_chain $count
}

# Stitch scan_in through SI and QN to scan_out, and describe each chain
set description "\{\n  \"scan_enable\": \"scan_en\",\n  \"enable_level\": 1,\n  \"chains\": \["
set separator ""
foreach chain $chains {
  lassign $chain index clock flops
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  set cells {}
  foreach flop $flops {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $net
    set net [net_of [$inst findITerm QN]]
    lappend cells "\"[string map {\\ {}} [$inst getName]]\""
  }
  set old [$scan_out getNet]
  $scan_out disconnect
  if {$old ne "NULL"} {
    remove_dangling $old
  }
  $scan_out connect $net
  set length [llength $flops]
  append description "$separator\n    \{\"chain\": $index, \"clock\": \"$clock\", \"scan_in\": \"scan_in\[$index\]\", \"scan_out\": \"scan_out\[$index\]\",\n"
  append description "     \"length\": $length, \"each_cell_inverts\": true, \"scan_out_inverted\": [expr {$length % 2 ? "true" : "false"}],\n"
  append description "     \"cells\": \[[join $cells ", "]\]\}"
  set separator ","
  puts "scan stitch: chain $index on $clock, $length flops"
}
append description "\n  \]\n\}\n"
set file [open $flow_dir/scan_chains.json w]
puts -nonewline $file $description
close $file
