# ----------------------------------------------------------------------------
# final_views.tcl: abstract and timing view of the routed partition
# ----------------------------------------------------------------------------
# One corner a session, or the view takes the slow corner's clock-to-output.
# VIEW_MODE=shift writes the shift-mode view from the shift constraints,
# whose clock reaches the receive chain through the partition's receive clock
# multiplexer from its scan_clk pin; the functional view times that chain from
# the rx_clk pin, which carries no clock at the top in shift mode.
source flow/nr_port/setup.tcl

set corner $::env(VIEW_CORNER)
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set suffix [expr {$mode eq "func" ? "" : "_$mode"}]
set view_sdc [expr {$mode eq "func" ? "$design.sdc" : "$design.$mode.sdc"}]
set views_dir $build_dir/views
file mkdir $views_dir

read_corner_libraries $corner
read_db $build_dir/final/$design.odb

if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  exit
}

# The constraints keep their port delays but lose the slow corner's port
# drivers, which the top's own cells replace
set ::clock_tree_built 1
read_sdc $views_dir/$view_sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/final/$design.spef
write_timing_model -library_name ${design}_$corner$suffix $views_dir/${design}_$corner$suffix.lib
