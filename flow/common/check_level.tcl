# ----------------------------------------------------------------------------
# check_level.tcl: one level from its database, for the own checks
# ----------------------------------------------------------------------------
source flow/common/stage.tcl

set_thread_count 4
set level $::env(CHECK_LEVEL)
set corner $::env(CHECK_CORNER)
set views_dir build/nr_port/views
if {[info exists ::env(CHECK_VIEWS_DIR)]} {
  set views_dir $::env(CHECK_VIEWS_DIR)
}

read_corner_libraries $corner
if {$level eq "elazig_nr"} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach memory {fakeregfile_128x64 fakeram7_256x32} {
    read_liberty $lib_dir/$memory.lib
  }
  read_liberty $views_dir/nr_port_$corner.lib
}
# A DEF serves where the database is not at hand, as for a sign-off layout
if {[file extension $::env(CHECK_DB)] eq ".def"} {
  read_kit_lef
  foreach memory {fakeregfile_128x64 fakeram7_256x32} {
    read_lef $::env(FLOW_HOME)/platforms/asap7/lef/$memory.lef
  }
  if {$level eq "elazig_nr"} {
    read_lef $views_dir/nr_port.lef
  }
  read_def $::env(CHECK_DB)
} else {
  read_db $::env(CHECK_DB)
}
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Extracted parasitics once the level is routed, estimates before
if {[info exists ::env(CHECK_SPEF)] && [file exists $::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
} else {
  set_wire_values
  estimate_parasitics -placement
}

foreach task $::env(CHECK_TASKS) {
  source $task
}
