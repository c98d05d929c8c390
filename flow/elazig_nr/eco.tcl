# ----------------------------------------------------------------------------
# eco.tcl: last timing repairs on the routed top
# ----------------------------------------------------------------------------
source flow/elazig_nr/setup.tcl
source flow/elazig_nr/modes.tcl
set_thread_count 8

read_db $build_dir/route.odb
read_both_modes $partition_lib
set_top_wire_values
set_routing_layers -signal M2-M7 -clock M4-M7

set report_dir $build_dir/reports
file mkdir $report_dir

# ============================================================================
# Parasitics
# ============================================================================
# The sign-off run's extraction of the final layout, one file a corner, so
# the repair sees what sign-off saw. Without a sign-off run the router's own
# extraction stands in.
set signoff_dir build/signoff/elazig_nr/parasitics
if {[file exists $signoff_dir/SS.spef] && [file exists $signoff_dir/FF.spef]} {
  foreach mode {func shift} {
    read_spef -corner ${mode}_SS $signoff_dir/SS.spef
    read_spef -corner ${mode}_FF $signoff_dir/FF.spef
  }
} else {
  extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
}
report_scenes $report_dir/eco_before.rpt
puts "eco: before\n[exec cat $report_dir/eco_before.rpt]"

# ============================================================================
# Repair
# ============================================================================
# Cells are sized and hold cells added in place. The routes of the nets that
# change are then made again, the others stay.
global_route -start_incremental
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -setup -setup_margin 3
repair_timing -hold -hold_margin 3 -max_buffer_percent 10
detailed_placement
check_placement
global_route -end_incremental

detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
check_antennas -report_file $report_dir/eco_antennas.rpt

save_stage $build_dir eco

# ============================================================================
# Reports
# ============================================================================
extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
report_scenes $report_dir/eco_after.rpt
puts "eco: after\n[exec cat $report_dir/eco_after.rpt]"
