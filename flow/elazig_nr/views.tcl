# ----------------------------------------------------------------------------
# views.tcl: abstract and timing view of the routed top
# ----------------------------------------------------------------------------
# One corner a session, or the view takes the slow corner's clock-to-output.
source flow/common/stage.tcl

set design    elazig_nr
set build_dir build/elazig_nr
set corner    $::env(VIEW_CORNER)
set views_dir $build_dir/views
file mkdir $views_dir

set_thread_count 4
read_kit_lef
read_corner_libraries $corner

# ============================================================================
# SRAMs and partitions at this corner
# ============================================================================
set platform $::env(FLOW_HOME)/platforms/asap7
foreach memory {fakeregfile_128x64 fakeram7_256x32} {
  read_lef $platform/lef/$memory.lef
  read_liberty $platform/lib/NLDM/$memory.lib
}
read_lef build/nr_port/views/nr_port.lef
read_liberty build/nr_port/views/nr_port_$corner.lib

read_db $build_dir/final/$design.odb

if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  exit
}

# ============================================================================
# Timing model
# ============================================================================
# The constraints keep their port delays but lose the slow corner's port
# drivers, which the integrating level's own cells replace
set ::clock_tree_built 1
read_sdc $views_dir/$design.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/final/$design.spef
write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib
