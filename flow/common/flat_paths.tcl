# ----------------------------------------------------------------------------
# flat_paths.tcl: worst slack per path class of the flat view
# ----------------------------------------------------------------------------
# Setup is judged at SS alone
set checks {setup max hold min}
if {$::env(CHECK_CORNER) ne "SS"} {
  set checks {hold min}
}

# ============================================================================
# Start and end sets
# ============================================================================
set registers {}
foreach pin [all_registers -clock_pins] {
  dict set registers [get_full_name $pin] $pin
}
foreach memory [get_cells -quiet -hierarchical -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -quiet -of_objects $memory -filter "direction == input"] {
    if {[regexp {clk$} [get_name $pin]]} {
      dict set registers [get_full_name $pin] $pin
    }
  }
}
set starts {}
dict for {name pin} $registers {
  set owner top
  regexp {^(u_port\d+)/} $name -> owner
  dict lappend starts $owner $pin
}

set port_groups [list \
  rx_lanes    from [get_ports -quiet {p*_rx_lane0[*] p*_rx_lane1[*]}] \
  tx_lanes    to   [get_ports -quiet {p*_tx_lane0[*] p*_tx_lane1[*]}] \
  cfg_inputs  from [get_ports -quiet {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}] \
  cfg_outputs to   [get_ports -quiet {cfg_ack cfg_rdata[*]}] \
  scan_in     from [get_ports -quiet {scan_in[*]}] \
  scan_en     from [get_ports -quiet scan_en] \
  scan_out    to   [get_ports -quiet {scan_out[*]}] \
  resets      from [get_ports -quiet {rst_n cfg_rst_n p*_link_rst_n}]]

# ============================================================================
# Worst path of each class
# ============================================================================
# Each query has one set of starts, so every endpoint that it reaches falls
# in exactly one class and its worst path is the worst of that class there.
proc record {class check path} {
  set slack [expr {[get_property $path slack] * 1.0}]
  set key "$class $check"
  dict incr ::timed $key
  if {$slack < 0} {
    dict incr ::failing $key
    lappend ::misses [format "failing %s %.2f %s %s" $key $slack \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  if {![dict exists $::worst $key] || $slack < [lindex [dict get $::worst $key] 0]} {
    dict set ::worst $key [list $slack [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}

proc end_owner {name} {
  if {[regexp {^(u_port\d+)/} $name -> owner]} {
    return $owner
  }
  return [expr {[string first / $name] < 0 ? "port" : "top"}]
}

set worst {}
set failing {}
set timed {}
set misses {}
foreach {check analysis} $checks {
  dict for {owner pins} $starts {
    set paths [find_timing_paths -path_delay $analysis -from $pins -group_path_count 1000000 -endpoint_path_count 1]
    foreach path $paths {
      set end [end_owner [get_full_name [get_property $path endpoint]]]
      if {$end eq "port"} {
        continue
      }
      if {$owner eq "top"} {
        set class [expr {$end eq "top" ? "top" : "top_partition"}]
      } elseif {$end eq "top"} {
        set class partition_top
      } else {
        set class [expr {$end eq $owner ? "partition" : "partition_partition"}]
      }
      record $class $check $path
    }
  }
  foreach {group side ports} $port_groups {
    if {![llength $ports]} {
      continue
    }
    foreach path [find_timing_paths -path_delay $analysis -$side $ports -group_path_count 1000000 -endpoint_path_count 1] {
      record $group $check $path
    }
  }
}

# ============================================================================
# Report
# ============================================================================
# The port delays as the timer holds them show which register each budget
# counts from. A delay with no reference pin counts from the ideal edge.
set constraints [file rootname $::env(CHECK_TIMING_OUT)].sdc
write_sdc $constraints
set references {}
set stream [open $constraints]
while {[gets $stream line] >= 0} {
  if {![regexp {^set_(input|output)_delay } $line]} {
    continue
  }
  if {![regexp {\-clock \[get_clocks \{?([^\]\}]+)\}?\]} $line -> clock]} {
    set clock unclocked
  }
  if {[regexp {\-reference_pin \[get_pins (?:\{([^\}]+)\}|(\S+))\]} $line -> braced plain]} {
    dict set references "reference $clock $braced$plain" 1
  } else {
    dict set references "ideal $clock" 1
  }
}
close $stream

# Slack in ps, then the count of failing and of timed endpoints, and last
# every failing endpoint
set out [open $::env(CHECK_TIMING_OUT) w]
foreach line [lsort [dict keys $references]] {
  puts $out $line
}
set names [list partition top partition_top top_partition partition_partition]
foreach {group side ports} $port_groups {
  lappend names $group
}
foreach {check analysis} $checks {
  foreach class $names {
    set key "$class $check"
    if {![dict exists $worst $key]} {
      puts $out "class $key none"
      continue
    }
    lassign [dict get $worst $key] slack start end
    set count [expr {[dict exists $failing $key] ? [dict get $failing $key] : 0}]
    puts $out [format "class %s %.2f %d %d %s %s" $key $slack $count [dict get $timed $key] $start $end]
  }
}
foreach line $misses {
  puts $out $line
}
close $out
puts "flat paths: written to $::env(CHECK_TIMING_OUT)"
