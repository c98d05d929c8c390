# ----------------------------------------------------------------------------
# route.tcl: top global and detailed routing
# ----------------------------------------------------------------------------
source flow/elazig_nr/setup.tcl
source flow/elazig_nr/modes.tcl
set_thread_count 8

read_db $build_dir/cts.odb
read_both_modes $partition_lib
set_top_wire_values
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

set report_dir $build_dir/reports
file mkdir $report_dir

# ============================================================================
# Global route
# ============================================================================
# M2 and M3 keep a quarter of their tracks for pin access. Horizontal
# routes across the SRAMs have only M6, and the channels between them only
# M4 and M6, so those keep less in hand. An overflow stops the stage here.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4-M5 0.12
set_global_routing_layer_adjustment M6-M7 0.1

# The M4 pins of an SRAM that stands as drawn lie under one M5 track, which
# every pin of the column then wants for its via. An obstruction on that
# track sends the pins out on M4 across the halo first, as the mirrored
# SRAMs' pins, which no M5 track crosses, go.
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
set obstructed 0
foreach inst [$block getInsts] {
  if {![string match fake* [[$inst getMaster] getName]] || [$inst getOrient] ne "R0"} {
    continue
  }
  set box [$inst getBBox]
  odb::dbObstruction_create $block $m5 [$box xMin] [$box yMin] [expr {[$box xMin] + 36}] [$box yMax]
  incr obstructed
}
puts "route: M5 track over the pins of $obstructed SRAMs obstructed"

# The clock trunks keep to M6 and M7 where the router takes a layer range
# for single nets
if {[llength [info commands set_net_routing]]} {
  source tools/hooks/top_route.tcl
}

global_route -congestion_report_file $report_dir/route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_scenes $report_dir/route_global_before_repair.rpt

# ============================================================================
# Repair on the global routes
# ============================================================================
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 3 -max_buffer_percent 10
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion.rpt

estimate_parasitics -global_routing
report_scenes $report_dir/route_global.rpt
puts "route: global routes\n[exec cat $report_dir/route_global.rpt]"

# Detailed routing starts only when setup is within 2% of the core period
# at global route; a larger miss is mended before the router spends its hour.
# Paths from a partition's pins straight to the ports (the transmit lanes
# and scan outputs) carry no more than a port buffer of the top, which
# repair leaves alone, so they are reported apart and left out of this gate.
save_stage $build_dir route_global
set worst_setup 0.0
set worst_port {}
set listed 0
foreach path [find_timing_paths -path_delay max -sort_by_slack -slack_max 0 -group_path_count 5000 \
    -endpoint_path_count 1] {
  set endpoint [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  if {[string match u_port*/* $start] && [llength [get_ports -quiet $endpoint]]} {
    if {$worst_port eq ""} {
      set worst_port [format "%.1f ps at %s" [get_property $path slack] $endpoint]
    }
    continue
  }
  if {[incr listed] <= 5} {
    puts [format "route: %8.1f ps at %s" [get_property $path slack] $endpoint]
    set worst_setup [expr {min($worst_setup, [get_property $path slack])}]
  }
}
if {$worst_port ne ""} {
  puts "route: partition to port paths miss by $worst_port"
}
if {$worst_setup < -0.02 * 941.0} {
  error [format "route: setup misses by %.1f ps at global route" [expr {-$worst_setup}]]
}
puts [format "route: worst setup %.1f ps at global route, partition to port paths aside" $worst_setup]
if {[info exists ::env(ROUTE_GLOBAL_ONLY)]} {
  exit
}

# ============================================================================
# Detailed route
# ============================================================================
detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -droute_end_iter 64 -verbose 1

# Further passes start from the routed wires and mend what the antenna step
# and the last rounds left behind, until no short is left, since a short
# stops the extraction. A pass can trade spacing markers for a short, so
# the passes end at the first route without one.
proc count_markers {file} {
  set report [open $file]
  set text [read $report]
  close $report
  list [regexp -all {violation type:} $text] [regexp -all {violation type: Short} $text]
}
for {set pass 2} {$pass <= 5} {incr pass} {
  lassign [count_markers $report_dir/route_drc.rpt] markers shorts
  puts "route: $markers markers, $shorts shorts after pass [expr {$pass - 1}]"
  if {$shorts == 0} {
    break
  }
  detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $report_dir/route_antennas.rpt

# Saved before extraction, which drops the router's patches
save_stage $build_dir route

# ============================================================================
# Reports
# ============================================================================
extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
report_scenes $report_dir/route_slack.rpt
puts "route: extracted\n[exec cat $report_dir/route_slack.rpt]"
