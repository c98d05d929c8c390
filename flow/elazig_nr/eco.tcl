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
extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
report_scenes $report_dir/eco_before.rpt
puts "eco: before\n[exec cat $report_dir/eco_before.rpt]"

# ============================================================================
# Repair
# ============================================================================
# Cells are sized and hold cells added in place. The routes of the nets that
# change are then made again, the others stay.
global_route -start_incremental

# In shift mode scan_clk must reach the partitions' tx_clk pins no earlier
# than their core_clk pins, at both corners, and not much later either. The
# clock-tree stage balanced them on estimated wires; here the extracted ones
# decide. The slow corner sets the arrivals that the timer keeps, and the
# fast one moves about half as much, so the tx_clk pins are kept 12 ps late
# at SS. Each SLVT buffer on the multiplexer's scan_clk inputs adds about
# 18 ps there.
proc mean_pin_arrival {name} {
  set pins [get_pins -of_objects [get_cells -filter "ref_name == nr_port"] -filter "name == $name"]
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  expr {$total / [llength $pins]}
}
set shift_offset [expr {[mean_pin_arrival tx_clk] - [mean_pin_arrival core_clk]}]
set pads [expr {$shift_offset < 12.0 ? int(ceil((12.0 - $shift_offset) / 18.0)) : 0}]
set tx_scan_net [lindex [lsort [lmap net [get_nets scan_clk_tx*] {get_full_name $net}]] 0]
for {set pad 0} {$pad < $pads} {incr pad} {
  set net [[ord::get_db_block] findNet $tx_scan_net]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set box [[[lindex $loads 0] getInst] getBBox]
  set loads [lmap iterm $loads {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins [get_pins $loads] \
    -buffer_name ${tx_scan_net}_pad -net_name ${tx_scan_net}_pad \
    -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}
puts [format "eco: tx_clk pins %.1f ps after core_clk pins in shift mode at SS, %d pad buffers added" \
  $shift_offset $pads]

# Every input port that switches keeps a buffer of its own. Repair can take
# out the one that placement gave a reset port (cfg_rst_n), so any input that
# meets logic directly gets one again, kept from later repairs.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && ![string match BUF* [$master getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    set name [string map {[ _ ] {}} [$bterm getName]]
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] \
      -buffer_name ${name}_input -net_name ${name}_buffered]
    set_dont_touch [get_cells [$buffer getName]]
    puts "eco: input buffer for [$bterm getName]"
  }
}

unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -setup -setup_margin 3
repair_timing -hold -hold_margin 3 -max_buffer_percent 10

# Hold repair at global route strings delay cells of the weakest drive
# towards the SRAMs' write pins, and the last of a string can stand tens of
# microns from its pin, over the slew limit. Slew is mended here, once the
# wires are extracted, and hold is then repaired again on what moved. The
# repair aims 5% under the limits: the sign-off extraction read up to 1.3%
# more slew than this one at the pins that T21 left at the limit.
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_electrical_before.rpt
repair_design -slew_margin 5 -cap_margin 5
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
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_electrical.rpt
puts "eco: after\n[exec cat $report_dir/eco_after.rpt]"
