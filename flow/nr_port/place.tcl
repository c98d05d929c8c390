# ----------------------------------------------------------------------------
# place.tcl: port partition timing-driven placement
# ----------------------------------------------------------------------------
source flow/nr_port/setup.tcl

read_corner_libraries SS
read_db $build_dir/floorplan.odb
read_sdc $sdc_file
set_wire_values
set_routing_layers -signal M2-M6 -clock M4-M6

# As in synthesis: no cells that crowd the pins, no flop without a scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}

# ============================================================================
# Port buffers
# ============================================================================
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
foreach clock [all_clocks] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_delay max -to $clock -sort_by_slack]
  if {[llength $paths]} {
    puts $summary [format "%-10s %8.1f ps" $name [get_property [lindex $paths 0] slack]]
  } else {
    puts $summary [format "%-10s %8s" $name none]
  }
  report_checks -path_delay max -to $clock -sort_by_slack -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $report_dir/place_${name}.rpt
}
close $summary
report_tns > $report_dir/place_tns.rpt
report_worst_slack -min >> $report_dir/place_tns.rpt

# Threshold voltage mix of the standard cells, taps left out
set flavours {R 0 L 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match TAPCELL* $master] && [regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
    dict incr flavours $vt
  }
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]
set mix [open $report_dir/place_vt.rpt w]
dict for {vt count} $flavours {
  puts $mix [format "%-4s %6d %5.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}
close $mix
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.rpt
report_design_area

save_stage $build_dir place
