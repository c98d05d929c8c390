# ----------------------------------------------------------------------------
# finish.tcl: top fill, final database and extracted timing
# ----------------------------------------------------------------------------
source flow/elazig_nr/setup.tcl
source flow/elazig_nr/modes.tcl
set_thread_count 8

read_db $build_dir/eco.odb
read_both_modes $partition_lib
set_top_wire_values

set report_dir $build_dir/reports
set final_dir $build_dir/final
file mkdir $report_dir $final_dir

# ============================================================================
# Fill
# ============================================================================
# Plain fillers of each threshold voltage close every row. Decap cells are
# left out, since their metal can break spacing to the routed wires.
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
# The stage's own timing only; sign-off extracts the final layout again and
# judges any fault there
extract_parasitics -allow_connection_faults -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $final_dir/$design.spef
read_spef $final_dir/$design.spef

report_scenes $report_dir/final_slack.rpt
puts "finish: extracted timing\n[exec cat $report_dir/final_slack.rpt]"
report_clock_latency > $report_dir/final_latency.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.rpt
foreach scene {func_SS func_FF shift_SS shift_FF} {
  report_checks -path_delay max -scenes $scene -sort_by_slack -group_path_count 5 -digits 1 \
    > $report_dir/final_${scene}_setup.rpt
  report_checks -path_delay min -scenes $scene -sort_by_slack -group_path_count 5 -digits 1 \
    > $report_dir/final_${scene}_hold.rpt
}

# ============================================================================
# Cell mix
# ============================================================================
# Threshold voltages and hold buffers of the standard cells, fillers and
# taps left out
set counts {R 0 L 0 SL 0}
set hold_area 0.0
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match FILLER* $name] || [string match TAPCELL* $name]} {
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
set mix [open $report_dir/final_cells.rpt w]
puts $mix [format "%-16s %9d" cells $cells]
puts $mix [format "%-16s %9.1f um2" "cell area" $cell_area]
puts $mix [format "%-16s %9.1f um2 %5.1f%%" "hold buffers" $hold_area [expr {100.0 * $hold_area / $cell_area}]]
dict for {vt count} $counts {
  puts $mix [format "%-16s %9d %5.1f%%" "threshold $vt" $count [expr {100.0 * $count / $cells}]]
}
close $mix
puts "finish: cells\n[exec cat $report_dir/final_cells.rpt]"
puts [format "finish: %.1f%% of the spine" [report_spine_utilization $report_dir/final_utilization.rpt]]
