# ----------------------------------------------------------------------------
# modes.tcl: both modes at the slow and fast corners
# ----------------------------------------------------------------------------
# Sourced by the stages from the clock tree on. The constraints are read as
# they are at sign-off, with the trees built, so the port budgets count from
# the mean arrival at the registers.

proc corner_library_files {corner} {
  set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set files {}
  foreach vt {RVT LVT SLVT} {
    lappend files $library_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    lappend files $library_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
      lappend files $library_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
  }
  concat $files [list $library_dir/fakeregfile_128x64.lib $library_dir/fakeram7_256x32.lib]
}

# Scenes func_SS, func_FF, shift_SS and shift_FF. The slow libraries are
# read by the setup; the fast ones, the partition's included, are read here.
proc read_both_modes {partition_lib} {
  set fast_partition_lib [string map {_SS.lib _FF.lib} $partition_lib]
  read_corner_libraries FF
  read_liberty $fast_partition_lib

  set ::clock_tree_built 1
  read_sdc -mode func constraints/elazig_nr.func.sdc
  read_sdc -mode shift constraints/elazig_nr.shift.sdc
  foreach mode {func shift} {
    define_scene ${mode}_SS -mode $mode -liberty [concat [corner_library_files SS] [list $partition_lib]]
    define_scene ${mode}_FF -mode $mode -liberty [concat [corner_library_files FF] [list $fast_partition_lib]]
  }
}

# Worst setup and hold slack of each scene, one line each
proc report_scenes {file} {
  set out [open $file w]
  puts $out [format "%-10s %12s %12s" scene "setup ps" "hold ps"]
  foreach scene {func_SS func_FF shift_SS shift_FF} {
    set figures {}
    foreach side {max min} {
      set paths [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack -group_path_count 1]
      lappend figures [expr {[llength $paths] ? [format "%.1f" [get_property [lindex $paths 0] slack]] : "none"}]
    }
    puts $out [format "%-10s %12s %12s" $scene {*}$figures]
  }
  close $out
}
