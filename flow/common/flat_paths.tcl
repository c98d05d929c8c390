# ----------------------------------------------------------------------------
# flat_paths.tcl: worst slack per clock and across the boundary
# ----------------------------------------------------------------------------
# Writes one line per clock and check, then the worst paths through the
# partitions' signal pins, with slack in ps.

set out [open $::env(CHECK_TIMING_OUT) w]
foreach clock [all_clocks] {
  foreach {check analysis} {setup max hold min} {
    set paths [find_timing_paths -path_delay $analysis -to $clock -sort_by_slack -group_path_count 1]
    if {[llength $paths]} {
      set path [lindex $paths 0]
      puts $out [format "clock %s %s %.2f %s %s" [get_name $clock] $check [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    } else {
      puts $out [format "clock %s %s none" [get_name $clock] $check]
    }
  }
}

set boundary [get_pins -quiet {u_port*/ig_* u_port*/eg_* u_port*/reg_* u_port*/scan_in* u_port*/scan_out*}]
foreach {check analysis} {setup max hold min} {
  set paths [find_timing_paths -path_delay $analysis -through $boundary -sort_by_slack -group_path_count 10 -endpoint_path_count 1]
  foreach path $paths {
    puts $out [format "boundary %s %.2f %s %s" $check [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $out
puts "flat paths: written to $::env(CHECK_TIMING_OUT)"
