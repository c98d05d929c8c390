# ----------------------------------------------------------------------------
# views.tcl: abstract and timing view of the placed partition
# ----------------------------------------------------------------------------
# One corner a session, or the view takes the slow corner's clock-to-output.
# VIEW_MODE=shift writes the shift-mode view from the shift constraints.
source flow/nr_port/setup.tcl

set corner $::env(VIEW_CORNER)
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set suffix [expr {$mode eq "func" ? "" : "_$mode"}]
set view_sdc [expr {$mode eq "func" ? "$design.sdc" : "$design.$mode.sdc"}]
set views_dir $build_dir/views_placed
file mkdir $views_dir

read_corner_libraries $corner
read_db $build_dir/place.odb

if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  exit
}

read_sdc $views_dir/$view_sdc
set_wire_values
estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner$suffix $views_dir/${design}_$corner$suffix.lib
