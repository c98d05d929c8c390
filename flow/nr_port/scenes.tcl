# ----------------------------------------------------------------------------
# scenes.tcl: both modes at the slow and fast corners
# ----------------------------------------------------------------------------

# Liberty files of one corner, all three threshold voltages
proc corner_files {corner} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set files {}
  foreach vt {RVT LVT SLVT} {
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
  }
  return $files
}

proc read_scene_libraries {} {
  foreach corner {SS FF} {
    foreach file [corner_files $corner] {
      read_liberty $file
    }
  }
}

# Setup is judged at SS and hold at SS and FF, in both modes. Once the tree
# is built, the constraints place the port delays on the mean register
# arrival and every clock is propagated, so they are read again then.
proc read_modes {} {
  foreach mode {func shift} {
    read_sdc -mode $mode constraints/nr_port.$mode.sdc
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach mode {func shift} {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
  }
  set_mode func
}

proc define_scenes {} {
  read_modes
  foreach mode {func shift} {
    foreach corner {SS FF} {
      define_scene ${mode}_$corner -mode $mode -liberty [corner_files $corner]
    }
  }
  set_mode func
}

# Worst slack of one scene in ps, setup (max) or hold (min); empty if no path
proc scene_slack {scene delay} {
  set paths [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack]
  if {![llength $paths]} {
    return {}
  }
  return [get_property [lindex $paths 0] slack]
}

# Worst setup and hold slack of each scene, and the overall totals
proc report_scenes {file} {
  set report [open $file w]
  foreach scene {func_SS func_FF shift_SS shift_FF} {
    foreach {check delay} {setup max hold min} {
      set slack [scene_slack $scene $delay]
      puts $report [format "%-9s %-6s %8s ps" $scene $check [expr {$slack eq "" ? "none" : [format %.1f $slack]}]]
    }
  }
  puts $report [format "%-16s %8.1f ps" "setup tns" [sta::total_negative_slack_cmd max]]
  puts $report [format "%-16s %8.1f ps" "hold tns" [sta::total_negative_slack_cmd min]]
  close $report
}

# Shift mode at the top: scan_clk reaches the core_clk, tx_clk and scan_clk
# pins through three trunks of the top that part at its scan_clk input, so a
# path between two of the partition's trees sees the top's late arrival at
# one pin against its early arrival at the other. The arrivals are the top's
# clock report in shift mode at FF (layout T13), both derates applied, the
# earliest and the latest over the eight partitions. Hold between the trees
# is repaired with them. Port paths keep the repair that they had, since the
# top's budgets cover them.
proc add_top_tree_spread {} {
  set_mode shift
  foreach {port early late} {core_clk 142.5 172.9 tx_clk 145.5 176.9 scan_clk 130.7 154.5} {
    set_clock_latency -source -early $early [get_ports $port]
    set_clock_latency -source -late $late [get_ports $port]
  }
  set data_inputs {}
  foreach port [all_inputs] {
    if {[get_name $port] ni {core_clk tx_clk scan_clk rx_clk}} {
      lappend data_inputs $port
    }
  }
  set_false_path -hold -from $data_inputs
  set_false_path -hold -to [all_outputs]
  set_mode func
}

