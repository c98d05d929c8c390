# ----------------------------------------------------------------------------
# finish.tcl: port partition fill, final database and extraction
# ----------------------------------------------------------------------------
source flow/nr_port/setup.tcl
source flow/nr_port/scenes.tcl

set ::clock_tree_built 1
read_scene_libraries
read_db $build_dir/eco.odb
define_scenes

set report_dir $build_dir/reports
set final_dir $build_dir/final
file mkdir $report_dir $final_dir

# ============================================================================
# Fill
# ============================================================================
# Plain fillers of each threshold voltage close every row, so each gap
# takes the implant of its neighbours. Decap cells are left out: put in
# after routing, their metal can break spacing to the signal wires.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# ============================================================================
# Final database
# ============================================================================
# Written before extraction, which drops the router's patches
save_stage $build_dir final
write_db $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog $final_dir/$design.v

# ============================================================================
# Extraction and final timing
# ============================================================================
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $final_dir/$design.spef
read_spef $final_dir/$design.spef

report_scenes $report_dir/final_slack.rpt
report_clock_latency > $report_dir/final_latency.rpt
report_clock_skew > $report_dir/final_skew.rpt
report_clock_skew -hold >> $report_dir/final_skew.rpt
foreach clock {core_clk tx_clk rx_clk} {
  puts [format "finish: %-8s mean insertion %.1f ps at SS, %.1f ps at FF" $clock \
    [mean_clock_arrival $clock func_SS] [mean_clock_arrival $clock func_FF]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.rpt
foreach scene {func_SS func_FF shift_SS shift_FF} {
  report_checks -path_delay max -scenes $scene -group_path_count 3 -digits 1 > $report_dir/final_${scene}_setup.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 3 -digits 1 > $report_dir/final_${scene}_hold.rpt
}

# Transmit to core in shift mode: both trees run on scan_clk there, and the
# top keeps the transmit sinks no earlier than the core sinks
set_mode func
set tx_sinks [all_registers -clock tx_clk -cells]
set core_sinks [all_registers -clock core_clk -cells]
set_mode shift
foreach scene {shift_SS shift_FF} {
  set paths [find_timing_paths -path_delay min -scenes $scene -from $tx_sinks -to $core_sinks -sort_by_slack]
  puts [format "finish: %-8s hold from tx to core sinks %.1f ps" $scene [get_property [lindex $paths 0] slack]]
  report_checks -path_delay min -scenes $scene -from $tx_sinks -to $core_sinks -group_path_count 3 -digits 1 \
    > $report_dir/final_${scene}_tx_core_hold.rpt
}
set_mode func

# Cell mix: threshold voltages and hold buffers, fillers and taps left out
set counts {R 0 L 0 SL 0}
set hold_area 0.0
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match FILLER* $name] || [string match TAPCELL* $name]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
    dict incr counts $vt
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1.0e6}]
set die [[ord::get_db_block] getDieArea]
set mix [open $report_dir/final_cells.rpt w]
puts $mix [format "%-24s %9d" cells $cells]
puts $mix [format "%-24s %9.1f um2" "cell area" $cell_area]
puts $mix [format "%-24s %9.1f um2 %5.1f%%" "core area, utilization" $core_area [expr {100.0 * $cell_area / $core_area}]]
puts $mix [format "%-24s %9.1f um2" "die area" [expr {[$die dx] * [$die dy] / 1.0e6}]]
puts $mix [format "%-24s %9.1f um2 %5.1f%%" "hold buffers" $hold_area [expr {100.0 * $hold_area / $cell_area}]]
dict for {vt count} $counts {
  puts $mix [format "%-24s %9d %5.1f%%" "threshold $vt" $count [expr {100.0 * $count / $cells}]]
}
close $mix
report_design_area
