# ----------------------------------------------------------------------------
# views.tcl: abstract and timing view of the placed partition
# ----------------------------------------------------------------------------
# One corner a session, or the view takes the slow corner's clock-to-output.
source flow/nr_port/setup.tcl

set corner $::env(VIEW_CORNER)
read_corner_libraries $corner
read_db $build_dir/place.odb

if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
  exit
}

read_sdc $build_dir/views/$design.sdc
set_wire_values
estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner $build_dir/views/${design}_$corner.lib
