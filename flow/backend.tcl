# Back-end settings by stage

# Corners
# Setup is repaired and judged at SS and hold at FF, both with every threshold voltage that synthesis
# may pick. The SRAM has a typical view only, which serves all three corners.
set corners {ss ff}
set view_corners {ss tt ff}
set corner_files {ss SS tt TT ff FF}
set threshold_flavours {LVT RVT SLVT}
# The platform's library releases; FF's SIMPLE_RVT has a second name, a link to the same file,
# which a plain glob would read twice.
set library_releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
set extraction_rules $platform_dir/rcx_patterns.rules

# Clock tree
# M5 has about 19 ohm/um against the 51 ohm/um of the platform's clock estimate.
set clock_wire_layer M5
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 30
set clock_max_slew 45
set clock_sink_cluster 24
set clock_sink_diameter 30
set sram_clock_buffer BUFx6f_ASAP7_75t_L
set clock_gate_buffer BUFx12f_ASAP7_75t_L
set clock_gate_distance 30
# Sign-off holds clock pins to 60 ps at TT; the flow holds them to it at SS.
set clock_pin_slew_limit 60

# Timing repair after the tree
# The hold margin covers the 4 to 6 ps that flat timing at the chip finds over the block's own.
set setup_margin 20
set hold_margin 10
set hold_buffer_percent 15

# Global route
# From a cut of 0.25 on every layer up, the global routes leave no gcell above what the detailed
# router can fill, and 0.30 keeps the tightest at 97% of it. Without a cut the gcells over the east
# bank column, where M6 is the only horizontal layer, are packed to 118%.
set layer_adjustments {M2 0.30 M3 0.30 M4 0.30 M5 0.30 M6 0.30 M7 0.30}
set clock_layers M4-M6
set congestion_iterations 80

# Detailed route
set route_end_iteration 64

# Fill
# Each threshold voltage has its own implant, so every gap is filled with cells of its neighbours' flavour.
set filler_cells {}
foreach flavour {L R SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${name}_ASAP7_75t_$flavour
  }
}

# GDS merge
set layer_technology $platform_dir/KLayout/asap7.lyt
set cell_layouts [list \
  $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_R_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]

# Views
set abstract_obstructed_layers {M1 M2 M3 M4 M5 M6 M7}

# Shared back-end steps

# Read the technology, the cells at each corner and the SRAM, then a checkpoint
proc read_corner_stage {name {which ""}} {
  global platform_dir tech_lef macro_master corners corner_files threshold_flavours library_releases flow_dir
  if {$which eq ""} {
    set which $corners
  }
  define_corners {*}$which
  read_lef $tech_lef
  foreach flavour {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/$macro_master.lef
  foreach corner $which {
    set tag [dict get $corner_files $corner]
    foreach flavour $threshold_flavours {
      dict for {group release} $library_releases {
        read_liberty -corner $corner [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_${release}.lib*]
      }
    }
    read_liberty -corner $corner $platform_dir/lib/NLDM/$macro_master.lib
  }
  read_db $flow_dir/$name.odb
}

# Write the stage's figures as name and value lines
proc write_summary {file figures} {
  set channel [open $file w]
  foreach {name value} $figures {
    puts $channel [format "%-22s %s" $name $value]
  }
  close $channel
  foreach {name value} $figures {
    puts [format "summary: %-22s %s" $name $value]
  }
}

# Slack and cell figures of the session, in ns and um2
proc timing_figures {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP CORE_SPACER}} continue
    if {[string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return [list \
    wns_ns [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] \
    tns_ns [format %.3f [expr {[sta::total_negative_slack_cmd max] * 1e9}]] \
    hold_ns [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]] \
    cells $cells \
    cell_area_um2 [format %.1f $area]]
}

# Write the usual timing reports of a stage
proc write_timing_reports {stem} {
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -format full_clock_expanded > $stem.setup.txt
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $stem.hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $stem.electrical.txt
  report_clock_skew > $stem.skew.txt
  report_clock_skew -hold >> $stem.skew.txt
}

# Fail on a clock pin whose slew is over the limit at the slow corner
# The clock pins of registers, clock gates and SRAMs count; the inputs of the tree's own buffers are
# listed in the report but not held to the limit.
proc check_clock_slew {limit report} {
  set rows {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getIoType] ne "INPUT"} continue
      if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} continue
      set pin [sta::find_pin [$iterm getName]]
      if {$pin eq "NULL" || $pin eq ""} continue
      lappend rows [list [get_property $pin slew_max] [get_full_name $pin] [$net getName]]
    }
  }
  set rows [lsort -real -decreasing -index 0 $rows]
  set over 0
  set channel [open $report w]
  foreach row $rows {
    lassign $row slew name net
    if {$slew > $limit} {
      incr over
    }
    puts $channel [format "%8.2f %s %s" $slew $name $net]
  }
  close $channel
  if {![llength $rows]} {
    error "clock slew: no clock pin found"
  }
  lassign [lindex $rows 0] worst name
  puts [format "clock slew: %d pins, worst %.1f ps at %s" [llength $rows] $worst $name]
  if {$over} {
    error "clock slew: $over clock pins are over $limit ps; see $report"
  }
}
