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
