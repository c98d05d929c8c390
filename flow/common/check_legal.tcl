# ----------------------------------------------------------------------------
# check_legal.tcl: legal placement of one level's final layout
# ----------------------------------------------------------------------------
source flow/common/stage.tcl

read_kit_lef
foreach memory {fakeregfile_128x64 fakeram7_256x32} {
  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/$memory.lef
}
if {[info exists ::env(CHECK_PARTITION_LEF)]} {
  read_lef $::env(CHECK_PARTITION_LEF)
}
read_def $::env(CHECK_DEF)

# Placement checks: sites, rows, overlaps, edge spacing and padding
if {[catch {check_placement -verbose} message]} {
  puts "legal: FAIL $::env(CHECK_DEF): $message"
  exit 1
}
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isPlaced]} {
    incr placed
  }
}
if {$placed == 0} {
  puts "legal: FAIL $::env(CHECK_DEF) holds no placed instance"
  exit 1
}
puts "legal: PASS $::env(CHECK_DEF), $placed placed instances"
