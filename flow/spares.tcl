# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the nets that every group shares
set clock_net [[$block findBTerm core_clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$clock_net eq "NULL" || $scan_enable eq "NULL"} {
  error "spares: core_clk or scan_en has no net"
}

# Lay out one group's masters and names, flops and ties first
set masters {}
set group_width 0
foreach {cell count} $spare_group {
  set master [$db findMaster ${cell}_ASAP7_75t_$spare_flavour]
  if {$master eq "NULL"} {
    error "spares: no master ${cell}_ASAP7_75t_$spare_flavour"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend masters [list $master "[string tolower $cell]_$index"]
    incr group_width [$master getWidth]
  }
}

# Collect the free stretches of every row
# Only taps and end caps are placed so far, and rows are already cut under the macros and halos.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set stretches {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set edges [list [list [$box xMin] [$box xMin]]]
  if {[dict exists $taken $y]} {
    foreach span [lsort -integer -index 0 [dict get $taken $y]] {
      if {[lindex $span 1] > [$box xMin] && [lindex $span 0] < [$box xMax]} {
        lappend edges $span
      }
    }
  }
  lappend edges [list [$box xMax] [$box xMax]]
  for {set i 1} {$i < [llength $edges]} {incr i} {
    set left [lindex $edges [expr {$i - 1}] 1]
    set right [lindex $edges $i 0]
    if {$right - $left >= $group_width} {
      lappend stretches [list $y $left $right [$row getOrient] [$box xMin]]
    }
  }
}

# Place each group at the free stretch nearest its grid point
# The grid is set by the core alone. A point over a macro takes the nearest free stretch beside it.
set pitch_x [expr {double([$core dx]) / $spare_columns}]
set pitch_y [expr {double([$core dy]) / $spare_rows}]
set placed 0
set map [open $flow_dir/spares.csv w]
puts $map "name,cell,x_um,y_um,group"
for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set target_x [expr {[$core xMin] + ($column + 0.5) * $pitch_x}]
    set target_y [expr {[$core yMin] + ($row + 0.5) * $pitch_y}]
    set best ""
    set best_cost 1e30
    for {set i 0} {$i < [llength $stretches]} {incr i} {
      lassign [lindex $stretches $i] y left right
      set x [expr {min(max($target_x - $group_width / 2.0, $left), $right - $group_width)}]
      set x [expr {$left + int(($x - $left) / $site_width) * $site_width}]
      if {$x + $group_width > $right} continue
      set cost [expr {abs($x + $group_width / 2.0 - $target_x) + abs($y + $row_height / 2.0 - $target_y)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $i $x]
      }
    }
    if {$best eq ""} {
      error "spares: no free stretch for the group in column $column, row $row"
    }
    lassign $best index x
    lassign [lindex $stretches $index] y left right orient
    set group "c${column}_r${row}"

    # Split the stretch around the group
    set stretches [lreplace $stretches $index $index]
    foreach {from to} [list $left $x [expr {$x + $group_width}] $right] {
      if {$to - $from >= $group_width} {
        lappend stretches [list $y $from $to $orient]
      }
    }

    # Create the cells side by side, fixed
    set low [odb::dbNet_create $block "spare_${group}_low"]
    foreach entry $masters {
      lassign $entry master kind
      set name "spare_${group}_$kind"
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      puts $map [format "%s,%s,%.3f,%.3f,%s" $name [$master getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $group]
      incr x [$master getWidth]
      incr placed

      # Tie the inputs low, clock the flops from the free tree
      # Flops stay free of dont_touch, which would stop the clock tree builder.
      set cell_name [$master getName]
      if {[string match SDFH* $cell_name]} {
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm SE] connect $scan_enable
        [$inst findITerm D] connect $low
        continue
      }
      if {[string match TIELO* $cell_name]} {
        [$inst findITerm L] connect $low
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getSigType] eq "SIGNAL"} {
          $iterm connect $low
        }
      }
      $inst setDoNotTouch 1
    }
  }
}
close $map
global_connect
puts [format "spares: %d cells in %d groups of %d, %.2f um wide, on a %.1f by %.1f um grid" \
  $placed [expr {$spare_columns * $spare_rows}] [llength $masters] [expr {double($group_width) / $dbu}] \
  [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}]]
