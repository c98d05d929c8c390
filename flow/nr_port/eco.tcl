# ----------------------------------------------------------------------------
# eco.tcl: port partition hold repair on the routed database
# ----------------------------------------------------------------------------
source flow/nr_port/setup.tcl
source flow/nr_port/scenes.tcl

set ::clock_tree_built 1
read_scene_libraries
read_db $build_dir/route.odb
define_scenes
set_wire_values
set_routing_layers -signal M2-M6 -clock M4-M6
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}

set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# ============================================================================
# Extracted wires
# ============================================================================
# The same extraction as the final stage, written and read back, so the
# repair sees the slack that the final reports give. Timed straight after
# extraction, without the read, the fast scenes read hold some 10 ps low.
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build_dir/eco_route.spef
read_spef $build_dir/eco_route.spef
report_scenes $report_dir/eco_before.rpt

# ============================================================================
# Hold cells
# ============================================================================
# Global routes of the routed nets stay. Every cell in place is locked, so
# that only the new hold cells are legalized.
set masters {}
foreach inst [$block getInsts] {
  dict set masters $inst [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

global_route -start_incremental
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 20 -hold_missed_only -skip_size_down

# Shift-mode hold between trees, with the top's trunks. The reports after
# the route keep them.
add_top_tree_spread
repair_timing -hold -hold_margin 20 -hold_missed_only -skip_size_down
set_dont_use $hold_cells
detailed_placement
check_placement

# The wires of every net that reaches a new or resized cell are made again
set touched {}
set added 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
  if {[dict exists $masters $inst] && [dict get $masters $inst] eq [[$inst getMaster] getName]} {
    continue
  }
  if {![dict exists $masters $inst]} {
    incr added
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched $net 1
    }
  }
}
foreach net [dict keys $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt
puts "eco: $added cells added, [dict size $touched] nets routed again"

# ============================================================================
# Detailed route
# ============================================================================
detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
save_stage $build_dir eco

extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build_dir/eco.spef
read_spef $build_dir/eco.spef
report_scenes $report_dir/eco_after.rpt
foreach stage {before after} {
  set report [open $report_dir/eco_$stage.rpt]
  puts "eco: $stage\n[read -nonewline $report]"
  close $report
}
