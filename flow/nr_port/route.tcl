# ----------------------------------------------------------------------------
# route.tcl: port partition global and detailed routing
# ----------------------------------------------------------------------------
source flow/nr_port/setup.tcl
source flow/nr_port/scenes.tcl

set ::clock_tree_built 1
read_scene_libraries
read_db $build_dir/cts.odb
define_scenes
set_wire_values
set_routing_layers -signal M2-M6 -clock M4-M6
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}

set report_dir $build_dir/reports
file mkdir $report_dir

# ============================================================================
# Global route
# ============================================================================
# The kit's own adjustment for M2 to M6. A route that ends with overflow
# stops the stage here.
set_global_routing_layer_adjustment M2-M6 0.25
global_route -congestion_report_file $report_dir/congestion.rpt -verbose

# ============================================================================
# Repair on global routes
# ============================================================================
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 5
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 20
set_dont_use $hold_cells

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt
check_placement

estimate_parasitics -global_routing
report_scenes $report_dir/grt_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/grt_electrical.rpt
report_design_area
save_stage $build_dir grt

# ============================================================================
# Judgement at global route
# ============================================================================
# Detailed routing runs only where setup is within 20 ps and hold within
# 10 ps in every scene. Misses that small are left to an ECO on the routed
# database.
foreach scene {func_SS func_FF shift_SS shift_FF} {
  foreach {delay limit} {max -20.0 min -10.0} {
    set slack [scene_slack $scene $delay]
    if {$slack ne "" && $slack < $limit} {
      error "route: $scene $delay slack [format %.1f $slack] ps at global route, detailed routing not started"
    }
  }
}

# ============================================================================
# Detailed route
# ============================================================================
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1

# Antennas: each repair is routed again
if {[check_antennas -report_file $report_dir/route_antennas.rpt]} {
  repair_antennas -jumper_only
  detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
  check_antennas -report_file $report_dir/route_antennas.rpt
}

save_stage $build_dir route
