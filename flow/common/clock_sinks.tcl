# ----------------------------------------------------------------------------
# clock_sinks.tcl: clock arrival at every sink and partition pin
# ----------------------------------------------------------------------------
# One line per clock pin and clock: the pin, the clock, and the late and
# early arrival of its rising edge in ps from the clock's port. SRAM clock
# pins are written as memory lines, and partition pins as well.

proc pin_arrivals {pin} {
  set arrivals {}
  foreach vertex [$pin vertices] {
    foreach analysis {max min} {
      set paths [$vertex path_iterator rise $analysis]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp "\\^$analysis (\\S+) \\^" [$path tag] -> clock]} {
          # Of several paths of one clock, the latest and the earliest count
          set arrival [expr {[$path arrival] * 1e12}]
          if {[dict exists $arrivals $clock $analysis]} {
            set other [dict get $arrivals $clock $analysis]
            set arrival [expr {$analysis eq "max" ? max($arrival, $other) : min($arrival, $other)}]
          }
          dict set arrivals $clock $analysis $arrival
        }
      }
      $paths finish
    }
  }
  return $arrivals
}

report_worst_slack -max > /dev/null

set sinks [all_registers -clock_pins]
set memory_pins {}
set memories [get_cells -quiet -hierarchical -filter "ref_name =~ fake*"]
if {[llength $memories]} {
  set memory_pins [get_pins -quiet -of_objects $memories -filter "name =~ *clk"]
  set sinks [concat $sinks $memory_pins]
}
set is_memory {}
foreach pin $memory_pins {
  dict set is_memory [get_full_name $pin] 1
}
set partitions [get_cells -quiet -filter "ref_name == nr_port"]
set partition_pins {}
foreach partition $partitions {
  foreach name {core_clk tx_clk rx_clk scan_clk} {
    lappend partition_pins [get_pins [get_full_name $partition]/$name]
  }
}

set out [open $::env(CHECK_CLOCK_OUT) w]
set written 0
set seen {}
foreach pin [concat $sinks $partition_pins] {
  if {[dict exists $seen [get_full_name $pin]]} {
    continue
  }
  dict set seen [get_full_name $pin] 1
  dict for {clock arrival} [pin_arrivals $pin] {
    if {[dict exists $arrival max] && [dict exists $arrival min]} {
      set kind [expr {[dict exists $is_memory [get_full_name $pin]] ? "memory" : "sink"}]
      puts $out [format "%s %s %s %.2f %.2f" $kind [get_full_name $pin] $clock [dict get $arrival max] [dict get $arrival min]]
      incr written
    }
  }
}

# Partition pins in a flat view are hierarchical, with no arrival of their
# own: the first cell inside that the pin's net reaches stands for the pin.
foreach name {core_clk tx_clk rx_clk scan_clk} {
  foreach net [get_nets -quiet -hierarchical $name] {
    if {![regexp {^u_port\d+/} [get_full_name $net]]} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin is_hierarchical]} {
        continue
      }
      dict for {clock arrival} [pin_arrivals $pin] {
        puts $out [format "pin %s %s %s %.2f %.2f" [get_full_name $net] [get_full_name $pin] $clock \
          [dict get $arrival max] [dict get $arrival min]]
      }
    }
  }
}
close $out
puts "clock sinks: $written arrivals written to $::env(CHECK_CLOCK_OUT)"
