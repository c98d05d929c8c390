# ----------------------------------------------------------------------------
# place.tcl: top timing-driven placement and placed timing
# ----------------------------------------------------------------------------
source flow/elazig_nr/setup.tcl
set_thread_count 8

read_db $build_dir/floorplan.odb
read_sdc $sdc_file
set_top_wire_values

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ============================================================================
# Port buffers
# ============================================================================
# The link ports have theirs in the strips since the floorplan. Every other
# data port gets one in the spine; the clock ports get theirs with the trees.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# The test controls are under case analysis, which buffer_ports passes over
foreach port {scan_mode scan_en} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets $port] \
    -buffer_name ${port}_input -net_name ${port}_buffered
}

# ============================================================================
# Global placement
# ============================================================================
global_placement -timing_driven -density 0.65

# ============================================================================
# Repair and legalization
# ============================================================================
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# ============================================================================
# Reports
# ============================================================================
# Slow corner with the constraints' derates and setup uncertainty, ideal
# clocks, wires estimated from the placement
estimate_parasitics -placement
set report_dir $build_dir/reports
file mkdir $report_dir

set summary [open $report_dir/place_slack.rpt w]
puts $summary [format "%-12s %12s %8s" clock "worst slack" failing]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_delay max -to $clock -sort_by_slack -group_path_count 1000 -endpoint_path_count 1]
  if {[llength $paths]} {
    set slack [format "%.1f" [get_property [lindex $paths 0] slack]]
    set failing [llength [lmap path $paths {expr {[get_property $path slack] < 0 ? 1 : [continue]}}]]
  } else {
    set slack none
    set failing 0
  }
  puts $summary [format "%-12s %12s %8s" $name $slack $failing]
  report_checks -path_delay max -to $clock -sort_by_slack -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $report_dir/place_${name}.rpt
}
close $summary
report_tns > $report_dir/place_tns.rpt

# Worst core_clk paths through each class of boundary and macro pin
set partition_cells [get_cells -filter "ref_name == nr_port" *]
set buffer_cells [get_cells -filter "ref_name == fakeregfile_128x64" *]
set route_cells [get_cells -filter "ref_name == fakeram7_256x32" *]
set classes [dict create \
  "partition ig_ outputs"       [get_pins -of_objects $partition_cells -filter "name =~ ig_*"] \
  "partition eg_ and reg_ pins" [get_pins -of_objects $partition_cells -filter "name =~ eg_* || name =~ reg_*"] \
  "domain buffer reads"         [get_pins -of_objects $buffer_cells -filter "name =~ rdata_out*"] \
  "domain buffer writes"        [get_pins -of_objects $buffer_cells -filter "direction == input && name !~ *clk"] \
  "route table reads"           [get_pins -of_objects $route_cells -filter "name =~ rd_out*"] \
  "route table accesses"        [get_pins -of_objects $route_cells -filter "direction == input && name != clk"]]
set summary [open $report_dir/place_classes.rpt w]
puts $summary [format "%-30s %12s" "paths through" "worst slack"]
dict for {class pins} $classes {
  set paths [find_timing_paths -path_delay max -through $pins -sort_by_slack]
  set slack [expr {[llength $paths] ? [format "%.1f" [get_property [lindex $paths 0] slack]] : "none"}]
  puts $summary [format "%-30s %12s" $class $slack]
}
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.rpt

puts [format "place: %.1f%% of the spine" [report_spine_utilization $report_dir/place_utilization.rpt]]

save_stage $build_dir place
