# Scan flop swap

source flow/common.tcl
read_stage 4_power
set block [ord::get_db_block]

# Read the synchronizer instances, whose flops stay out of the chains
set file [open $flow_dir/synth/synchronizers.txt]
set synchronizers [split [string trim [read $file]] "\n"]
close $file

# Find the scan enable
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Tell a synchronizer stage by its instance path
proc in_synchronizer {inst} {
  global synchronizers
  set name [string map {\\ {}} [$inst getName]]
  foreach prefix $synchronizers {
    if {[string first "$prefix/" $name] == 0} {
      return 1
    }
  }
  return 0
}

# Replace each plain flop by the scan flop of its drive and threshold voltage
# The flop is rebuilt because the two masters differ in pins, so odb cannot swap them in place.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
  if {[in_synchronizer $inst]} {
    incr kept
    continue
  }
  if {![regexp "^$scan_flop_pattern\$" [$master getName] -> drive flavour]} {
    error "scan swap: [$inst getName] is a [$master getName], which has no scan twin"
  }
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "scan swap: $swapped flops swapped, $kept synchronizer stages kept"

check_supplies
write_stage 5_scan
