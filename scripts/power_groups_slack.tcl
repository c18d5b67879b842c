# Setup slack at register inputs and cell outputs

set odb_file $::env(SLACK_ODB)
set spef_file $::env(SLACK_SPEF)
set sdc_file $::env(SLACK_SDC)
set table_file $::env(SLACK_TABLE)

# Read the sign-off's libraries, layout and parasitics
suppress_message STA 1212
foreach library [split [string trim $::env(SLACK_LIBERTY)]] {
  puts "slack: reading $library"
  read_liberty $library
}
read_db $odb_file
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef_file] 1]
read_spef $spef_file
sta::set_path_divider /
# Read the constraints in ns, as sign-off does, because the libraries count in ps
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $sdc_file
puts "slack: timing the layout"
report_worst_slack -max -digits 4

set table [open $table_file w]
puts $table "kind\tpin\tcell\tslack_ns"

# Write the data pin of every register
set registers 0
foreach cell [all_registers -cells] {
  set pin [get_pins -quiet [get_full_name $cell]/D]
  if {$pin eq ""} continue
  puts $table "register\t[get_full_name $pin]\t[get_property $cell ref_name]\t[get_property $pin slack_max]"
  incr registers
}
puts "slack: $registers register data pins"

# Write every driving pin, so that a net's slack is its driver's
set drivers 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
    set pin [sta::find_pin [$iterm getName /]]
    if {$pin eq "NULL" || $pin eq ""} continue
    puts $table "driver\t[get_full_name $pin]\t[[$inst getMaster] getName]\t[get_property $pin slack_max]"
    incr drivers
  }
}
puts "slack: $drivers driving pins"
close $table
if {$registers == 0 || $drivers == 0} {
  puts "slack: FAIL, empty table"
  exit 1
}
