# ----------------------------------------------------------------------------
# cts.tcl: port partition clock trees and timing repair
# ----------------------------------------------------------------------------
source flow/nr_port/setup.tcl
source flow/nr_port/scenes.tcl

read_scene_libraries
read_db $build_dir/stitch.odb
define_scenes
set_wire_values
set_routing_layers -signal M2-M6 -clock M4-M6
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}

set report_dir $build_dir/reports
file mkdir $report_dir

# Clock wires are routed on M4 to M6. The kit's default clock wire value is
# far above M5's, and trees sized to it come out slow.
set_wire_rc -clock -layer M5

# ============================================================================
# Receive tree root
# ============================================================================
# scan_clk enters at the inner edge and runs the height of the partition to
# the receive multiplexer under the rx_clk pin. Each multiplexer input gets a
# buffer at its port, the scan_clk one large enough for that wire. Neither
# input gets a tree of its own, and the multiplexer takes the low threshold
# voltage, so the receive tree, which hangs from the far end of the wire in
# shift mode, stays near the core and transmit trees.
set block [ord::get_db_block]
set mux [lindex [get_cells -of_objects [get_pins -of_objects [get_nets rx_clk] -filter "direction == input"]] 0]
set mux_inst [$block findInst [get_full_name $mux]]
$mux_inst swapMaster [[ord::get_db] findMaster [string map {_75t_R _75t_L} [[$mux_inst getMaster] getName]]]

set scan_clk_pin [[$block findBTerm scan_clk] getBBox]
insert_buffer -buffer_cell BUFx12_ASAP7_75t_R -net [get_nets scan_clk] \
  -location [list [expr {[$scan_clk_pin xCenter] / 1000.0}] [expr {[$scan_clk_pin yMax] / 1000.0 + 2.0}]] \
  -buffer_name scan_clk_input -net_name scan_clk_buffered
set rx_clk_pin [[$block findBTerm rx_clk] getBBox]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets rx_clk] \
  -location [list [expr {[$rx_clk_pin xCenter] / 1000.0}] [expr {[$rx_clk_pin yMin] / 1000.0 - 2.0}]] \
  -buffer_name rx_clk_input -net_name rx_clk_buffered

set mux_inputs [get_nets -of_objects [get_pins -of_objects $mux -filter "direction == input"]]
set_cts_config -skip_nets [concat rx_clk scan_clk [lmap net $mux_inputs { get_full_name $net }]]

# ============================================================================
# Trees
# ============================================================================
# Three trees: core_clk, tx_clk and rx_clk from the receive multiplexer. The
# skew bound leaves room under the specification's 80 ps for routing.
set_mode func
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -max_skew 40

# ============================================================================
# Insertion delay
# ============================================================================
# Every tree is brought to about 250 ps from its partition pin after routing
# (routed wires come out some 15 ps faster than the estimate here): core_clk
# to its share of the chip budget, the link trees well under their 350 ps
# cap. In shift mode scan_clk drives all three, so equal trees also keep the
# paths between them short of hold buffers and the skew across them low.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set target_latency 260.0
set tolerance 10.0

# The receive tree starts at the multiplexer's output
proc root_net {clock} {
  if {$clock eq "rx_clk"} {
    set net [get_nets -of_objects [get_pins -of_objects $::mux -filter "direction == output"]]
  } else {
    set net [get_nets $clock]
  }
  return [[ord::get_db_block] findNet [get_full_name $net]]
}

proc root_load {net} {
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      return [$pin getInst]
    }
  }
}

# The receive tree drives 3,000 sinks from behind its multiplexer and comes
# out the deepest. Its buffers take the low threshold voltage, which brings
# it back near the other two.
if {[mean_clock_arrival rx_clk func_SS] > $target_latency + $tolerance} {
  set pending [list [root_net rx_clk]]
  set swapped 0
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {![$pin isInputSignal] || ![regexp {^(BUF|ICG)} $master]} {
        continue
      }
      if {[string match BUF*_75t_R $master]} {
        $inst swapMaster [[ord::get_db] findMaster [string map {_75t_R _75t_L} $master]]
        incr swapped
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      }
    }
  }
  estimate_parasitics -placement
  puts "cts: rx_clk   $swapped tree buffers to the low threshold voltage"
}

foreach clock {core_clk tx_clk rx_clk} {
  set latency [mean_clock_arrival $clock func_SS]
  set added 0
  while {$latency < $target_latency - $tolerance && $added < 12} {
    set net [root_net $clock]
    lassign [[root_load $net] getLocation] x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [$net getName]] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name ${clock}_delay -net_name ${clock}_delayed
    incr added
    estimate_parasitics -placement
    set latency [mean_clock_arrival $clock func_SS]
  }
  puts [format "cts: %-8s mean insertion %.1f ps at SS, %d delay buffers" $clock $latency $added]
}
detailed_placement

# ============================================================================
# Scan chains in tree order
# ============================================================================
# Stitched by location before the trees exist, neighbouring flops of a chain
# often hang from different leaf nets, and in shift mode each such step is a
# hold path across the skew of the two leaves. At a 20 ps hold margin these
# took 3,627 hold buffers (run B4). Each chain is stitched again leaf net by
# leaf net, the leaf nets in the serpentine order of their centres, so that
# only the steps between leaf nets keep a skew.
set band_height 2.16

proc serpentine {items descending} {
  set keyed {}
  foreach item $items {
    lassign $item x y value
    set band [expr {int($y / $::band_height)}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $value]
  }
  set order [expr {$descending ? "-decreasing" : "-increasing"}]
  set keyed [lsort -real -index 1 $order $keyed]
  set keyed [lsort -integer -index 0 $order $keyed]
  return [lmap item $keyed { lindex $item 2 }]
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

set chain_file [open $report_dir/scan_chains.txt w]
foreach index {0 1 2} {
  # The scan input buffer's output feeds the first flop
  set port_load [lindex [[[$block findBTerm "scan_in\[$index\]"] getNet] getITerms] 0]
  foreach pin [[$port_load getInst] getITerms] {
    if {[$pin isOutputSignal]} {
      set first_net [$pin getNet]
    }
  }
  set chain {}
  set net $first_net
  while {$net ne "NULL"} {
    set next {}
    foreach pin [$net getITerms] {
      if {[[$pin getMTerm] getName] eq "SI"} {
        set next [$pin getInst]
      }
    }
    if {$next eq ""} {
      break
    }
    lappend chain $next
    set net [[$next findITerm QN] getNet]
  }

  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  foreach pin [$out_net getITerms] {
    if {[$pin isOutputSignal]} {
      set out_input [[$pin getInst] findITerm A]
    }
  }

  set groups {}
  foreach inst $chain {
    dict lappend groups [[$inst findITerm CLK] getNet] $inst
  }
  set centres {}
  dict for {leaf insts} $groups {
    set x 0.0
    set y 0.0
    foreach inst $insts {
      lassign [location $inst] inst_x inst_y
      set x [expr {$x + $inst_x}]
      set y [expr {$y + $inst_y}]
    }
    lappend centres [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}] $leaf]
  }
  set xs [lsort -real [lmap centre $centres { lindex $centre 0 }]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set halves {west {} east {}}
  foreach centre $centres {
    dict lappend halves [expr {[lindex $centre 0] < $middle ? "west" : "east"}] $centre
  }

  set order {}
  foreach {half descending} {west 0 east 1} {
    foreach leaf [serpentine [dict get $halves $half] $descending] {
      set items [lmap inst [dict get $groups $leaf] { concat [location $inst] [list $inst] }]
      lappend order {*}[serpentine $items $descending]
    }
  }

  # As at stitching, the chain never ends on a synchronizer stage
  for {set last [expr {[llength $order] - 1}]} {[string match {*_sync.stage_q*} [[lindex $order $last] getName]]} {incr last -1} {}
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  set previous $first_net
  foreach inst $order {
    set scan_in [$inst findITerm SI]
    $scan_in disconnect
    $scan_in connect $previous
    set previous [[$inst findITerm QN] getNet]
    puts $chain_file "$index [$inst getName]"
  }
  $out_input disconnect
  $out_input connect $previous
  puts [format "cts: chain %d %5d flops on %4d leaf nets" $index [llength $order] [dict size $groups]]
}
close $chain_file

# ============================================================================
# Timing repair
# ============================================================================
# The constraints are read again now that the tree stands, so the port
# delays count from the mean register arrival. Setup is repaired at SS and
# hold at SS and FF, in both modes at once. Hold keeps 20 ps in hand: flat
# timing across the hierarchy reads hold inside a partition 4 to 6 ps worse
# than the partition alone, and the top sets the shift-mode balance of the
# trees by hand. A scan step between flops of one leaf net has about 22 ps
# at FF, so a margin above that buffers every scan input (run B6).
read_modes
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10

# The kit's delay cells give more hold delay per area than the smallest
# buffer, so they are freed for hold repair alone. They stay barred for
# every other repair, which would take them for weak buffers.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 20

# Shift-mode hold between trees, with the top's trunks
add_top_tree_spread
repair_timing -hold -hold_margin 20
set_dont_use $hold_cells
detailed_placement
check_placement

# ============================================================================
# Reports
# ============================================================================
estimate_parasitics -placement
report_scenes $report_dir/cts_slack.rpt
report_clock_latency > $report_dir/cts_latency.rpt
report_clock_skew > $report_dir/cts_skew.rpt
report_clock_skew -hold >> $report_dir/cts_skew.rpt
foreach clock {core_clk tx_clk rx_clk} {
  puts [format "cts: %-8s mean insertion %.1f ps at SS, %.1f ps at FF" $clock \
    [mean_clock_arrival $clock func_SS] [mean_clock_arrival $clock func_FF]]
}
set_mode shift
puts [format "cts: %-8s mean insertion %.1f ps at SS in shift mode" scan_clk [mean_clock_arrival scan_clk shift_SS]]
set_mode func
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.rpt
report_design_area

save_stage $build_dir cts
