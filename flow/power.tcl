# Power grid

source flow/common.tcl
read_stage 3_pins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Join every supply pin to VDD or VSS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, with the block's supply pins on M8 and M9
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}

# Rails
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins

# Sparse M5 and M6 straps, leaving the bank buses their tracks
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing 0.072 -pitch $m5_strap_pitch -offset 1.5
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing 0.096 -pitch $m6_strap_pitch -offset 1.5

# M7 straps stand in the free gaps between the reserved stripes, one pair every few gaps.
set m7 [[ord::get_db_tech] findLayer M7]
set stripes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend stripes [list [$box xMin] [$box xMax]]
  }
}
set stripes [lsort -integer -index 0 $stripes]
if {[llength $stripes] < 2} {
  error "power: the M7 stripes are missing"
}
set gap_left [lindex $stripes 0 1]
set gap_right [lindex $stripes 1 0]
set m7_strap_spacing 0.2
set pair [expr {2 * $m7_strap_width + $m7_strap_spacing}]
set gap_centre [expr {($gap_left + $gap_right) / 2.0 / $dbu}]
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set stripe_pitch [expr {double([lindex $stripes 1 0] - [lindex $stripes 0 0]) / $dbu}]
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
  -pitch [expr {$m7_strap_period * $stripe_pitch}] -offset [expr {$gap_centre - $pair / 2 - $core_left}]

# Top straps
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -spacing $m8_strap_width -pitch $m8_strap_pitch -offset 4.0
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -spacing $m9_strap_width -pitch $m9_strap_pitch -offset 4.0

# Vias
# The V6, V7 and V8 arrays get a cut pitch, as the default arrays break the cut spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM grids: M5 straps across the macros' M4 supply bars, joined to the M6 straps above
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_master \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_stripe -grid sram -layer M5 -width $macro_strap_width -pitch $macro_strap_pitch -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Fail on a supply pin or grid piece left open
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_stage 4_power
