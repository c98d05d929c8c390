# ----------------------------------------------------------------------------
# cts.tcl: top clock trees, partition arrivals and timing repair
# ----------------------------------------------------------------------------
source flow/elazig_nr/setup.tcl
set_thread_count 8

read_db $build_dir/stitch.odb
read_sdc $sdc_file
set_top_wire_values

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $build_dir/reports
file mkdir $report_dir

# Latest rising arrival in ps of a clock at a pin, taken from the timer's
# paths, so that partition pins count as well as register pins
proc late_arrival {pin clock} {
  set late {}
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "\\^max $clock \\^" [$path tag]]} {
        set arrival [expr {[$path arrival] * 1e12}]
        set late [expr {$late eq "" ? $arrival : max($late, $arrival)}]
      }
    }
    $paths finish
  }
  return $late
}

# Mean over the pins, or over an even sample of a long list
proc mean_late_arrival {pins clock} {
  report_worst_slack -max > /dev/null
  set step [expr {max(1, [llength $pins] / 200)}]
  set values {}
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    set pin [lindex $pins $index]
    set arrival [late_arrival $pin $clock]
    if {$arrival ne ""} {
      lappend values $arrival
    }
  }
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# ============================================================================
# Partition insertion
# ============================================================================
# The partition's timing view gives the insertion of its own core tree as the
# min_clock_tree_path and max_clock_tree_path arcs of core_clk, tables over
# the slew at the pin. Read at the 20 ps that the top's tree delivers there,
# their mean is the arrival behind the pin that the top's flops balance to.
proc clock_tree_path {text pin type slew} {
  set start [string first "pin(\"$pin\")" $text]
  set block [string range $text $start [string first "\n    pin(" $text [expr {$start + 1}]]]
  set pattern [format {%s_clock_tree_path;\s*cell_rise\((\w+)\)\s*\x7b\s*values\("([^"]*)"} $type]
  if {![regexp $pattern $block -> template values]} {
    error "cts: no ${type}_clock_tree_path on $pin"
  }
  set values [split $values ,]
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  regexp [format {lu_table_template\(%s\)\s*\x7b[^\x7d]*index_1\("([^"]*)"} $template] $text -> index
  set index [split $index ,]
  for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
  lassign [lrange $index [expr {$i - 1}] $i] x1 x2
  lassign [lrange $values [expr {$i - 1}] $i] y1 y2
  expr {$y1 + ($y2 - $y1) * ($slew - $x1) / ($x2 - $x1)}
}

set view [open $partition_lib]
set text [read $view]
close $view
set partition_latest [clock_tree_path $text core_clk max 20.0]
set partition_earliest [clock_tree_path $text core_clk min 20.0]
set partition_insertion [expr {($partition_latest + $partition_earliest) / 2.0}]
puts [format "cts: partition core insertion %.1f to %.1f ps, mean %.1f ps, in %s" \
  $partition_earliest $partition_latest $partition_insertion $partition_lib]

# ============================================================================
# SRAM clock pins off the tree
# ============================================================================
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the flops. They are hung on the register tree once it stands.
set memory_clock_pins {}
foreach inst [$block getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match *clk [[$iterm getMTerm] getName]]} {
      lappend memory_clock_pins $iterm
      $iterm disconnect
    }
  }
}

# ============================================================================
# Clock buffers and root multiplexers
# ============================================================================
# Each clock port drives one clock buffer beside its pin, and the root
# multiplexers of core_clk and cfg_clk stand right behind theirs at the west
# end of the spine. Both are SLVT cells, which keep the insertion of every
# tree under its cap. The tx_clk multiplexer moves to its trunk below.
set core [$block getCoreArea]
proc clock_port_buffer {port cell x y} {
  set buffer [insert_buffer -buffer_cell $cell -net [get_nets $port] -buffer_name ${port}_input -net_name ${port}_input]
  place_near $buffer $x $y
  return $buffer
}

set root_nets {}
set multiplexers {}
foreach port {core_clk tx_clk cfg_clk} {
  set bterm [$block findBTerm $port]
  set multiplexer [[lindex [[$bterm getNet] getITerms] 0] getInst]
  set y [[$bterm getBBox] yMin]
  set cell [expr {$port eq "tx_clk" ? "BUFx16f_ASAP7_75t_SL" : "BUFx4_ASAP7_75t_SL"}]
  clock_port_buffer $port $cell [expr {[$core xMin] + round(0.5 * $dbu)}] $y
  place_near $multiplexer [expr {[$core xMin] + round(1.5 * $dbu)}] $y
  $multiplexer swapMaster [[ord::get_db] findMaster [regsub {_(R|L)$} [[$multiplexer getMaster] getName] _SL]]
  dict set multiplexers $port $multiplexer
  foreach iterm [$multiplexer getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set root_nets $port [$iterm getNet]
    }
  }
}

# ============================================================================
# scan_clk to the partitions and multiplexers
# ============================================================================
# The partitions' scan_clk pins get a trunk of their own (below) behind one
# buffer after the port's clock buffer, apart from the root multiplexers.
# The functional constraints hold the port still, so placement may have
# buffered its net as data: those buffers are taken out first, and for the
# timer the port is made a clock for the time of this stage.
set scan_bterm [$block findBTerm scan_clk]
set scan_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "nr_port"} {
    set iterm [$inst findITerm scan_clk]
    lappend scan_pins $iterm
    $iterm disconnect
  }
}

proc prune_buffers {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    prune_buffers $output
    if {[$output getITermCount] == 1 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
  }
}
prune_buffers [$scan_bterm getNet]

set scan_y [[$scan_bterm getBBox] yMin]
set scan_input [clock_port_buffer scan_clk BUFx4_ASAP7_75t_SL [expr {[$core xMin] + round(0.5 * $dbu)}] $scan_y]
set scan_root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R] scan_clk_partitions_buffer]
set scan_net [odb::dbNet_create $block scan_clk_partitions]
[$scan_root findITerm A] connect [[$scan_input findITerm Y] getNet]
[$scan_root findITerm Y] connect $scan_net
foreach iterm $scan_pins {
  $iterm connect $scan_net
}
global_connect
place_near $scan_root [expr {[$core xMin] + round(1.0 * $dbu)}] $scan_y
set scan_partition_net [[$scan_root findITerm Y] getNet]

# The tx_clk multiplexer's scan_clk inputs get a buffer of their own, where
# the shift mode's delay goes in once the trees stand
set tx_multiplexer [dict get $multiplexers tx_clk]
set scan_input_net [[$scan_input findITerm Y] getNet]
set tx_scan_pins {}
foreach iterm [$tx_multiplexer getITerms] {
  if {[$iterm getNet] eq $scan_input_net} {
    lappend tx_scan_pins "[$tx_multiplexer getName]/[[$iterm getMTerm] getName]"
  }
}
set tx_scan_buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [get_pins $tx_scan_pins] \
  -buffer_name scan_clk_tx -net_name scan_clk_tx]
place_near $tx_scan_buffer [expr {[$core xMin] + round(1.0 * $dbu)}] [[[dict get $multiplexers tx_clk] getBBox] yMin]
set tx_scan_net [[$tx_scan_buffer findITerm Y] getNet]
detailed_placement

unset_case_analysis [get_ports scan_clk]
create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]

# ============================================================================
# Trunks to the partition pins
# ============================================================================
# The partitions' clock pins sit on both edges of the spine, spread along
# its length. A tree from the west end reaches them late, which costs the
# transmit lanes their budget and the core tree its insertion cap. So each
# of these clocks gets a trunk from the west end to a buffer in the middle
# of the spine, central to the partitions, which feeds one buffer for each
# pair of neighbouring partitions at the spine's edge between their pins;
# their short nets give the pins a sharp edge. All are SLVT cells, and the
# tree builder leaves these nets alone. Gives the centre's location.
set trunk_net_names {}
proc partition_trunk {root_net clock} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set groups {}
  set pin_x 0.0
  set pin_count 0
  foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set pin_x [expr {$pin_x + $x}]
    incr pin_count
    if {[$inst getOrient] eq "R0"} {
      set row north
      set north_edge [[$inst getBBox] yMin]
    } else {
      set row south
      set south_edge [[$inst getBBox] yMax]
    }
    dict lappend groups $row [list "[$inst getName]/[[$iterm getMTerm] getName]" $x]
  }
  set centre_x [expr {$pin_x / $pin_count / $dbu}]
  set centre_y [expr {($north_edge + $south_edge) / 2.0 / $dbu}]

  set pair_inputs {}
  set trunk_nets {}
  foreach row {north south} {
    set y [expr {$row eq "north" ? $north_edge / double($dbu) - 1.0 : $south_edge / double($dbu) + 1.0}]
    foreach half {west east} {
      set pins {}
      set sum 0.0
      foreach item [dict get $groups $row] {
        lassign $item pin x
        if {($x < $centre_x * $dbu) == ($half eq "west")} {
          lappend pins $pin
          set sum [expr {$sum + $x}]
        }
      }
      set pair [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [get_pins $pins] \
        -buffer_name ${clock}_${row}_$half -net_name ${clock}_${row}_$half \
        -location [list [expr {$sum / [llength $pins] / $dbu}] $y]]
      lappend pair_inputs [$pair getName]/A
      lappend trunk_nets [[$pair findITerm Y] getNet]
    }
  }
  set centre [insert_buffer -buffer_cell BUFx24_ASAP7_75t_SL -load_pins [get_pins $pair_inputs] \
    -buffer_name ${clock}_centre -net_name ${clock}_centre -location [list $centre_x $centre_y]]
  lappend trunk_nets [[$centre findITerm Y] getNet]
  foreach net $trunk_nets {
    lappend ::trunk_net_names [$net getName]
  }
  list $centre_x $centre_y
}

# ============================================================================
# Core tree branches
# ============================================================================
# Behind the core multiplexer one buffer drives the trunk to the partitions'
# core_clk pins and another the top's flops, whose branch gets a tree of its
# own and is then delayed at its root by the partitions' own insertion. A
# delay there is common to every flop, so it costs no skew and no hold
# pessimism between them.
set core_root [dict get $root_nets core_clk]
set core_pins {}
set register_pins {}
foreach iterm [$core_root getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {[[[$iterm getInst] getMaster] getName] eq "nr_port"} {
    lappend core_pins $name
  } else {
    lappend register_pins $name
  }
}
set core_bterm [$block findBTerm core_clk]
foreach {branch pins cell} [list partitions $core_pins BUFx24_ASAP7_75t_SL registers $register_pins BUFx12f_ASAP7_75t_R] {
  set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] \
    -buffer_name core_clk_$branch -net_name core_clk_$branch]
  place_near $buffer [expr {[$core xMin] + round(1.0 * $dbu)}] [[$core_bterm getBBox] yMin]
  dict set root_nets core_$branch [[$buffer findITerm Y] getNet]
}
dict unset root_nets core_clk
lassign [partition_trunk [dict get $root_nets core_partitions] core_clk] centre_x centre_y
dict unset root_nets core_partitions
partition_trunk $scan_partition_net scan_clk
puts [format "cts: core_clk and scan_clk trunks to (%.1f, %.1f) um" $centre_x $centre_y]
detailed_placement

# ============================================================================
# tx_clk trunk
# ============================================================================
# The transmit lanes' budget counts from tx_clk's edge at the pin, so here
# the clock buffer at the pin drives the trunk, and the root multiplexer
# stands at its far end, beside the centre buffer.
lassign [partition_trunk [dict get $root_nets tx_clk] tx_clk] centre_x centre_y
place_near $tx_multiplexer [expr {round(($centre_x - 2.0) * $dbu)}] [expr {round($centre_y * $dbu)}]
dict unset root_nets tx_clk
detailed_placement
puts [format "cts: tx_clk multiplexer and trunk to (%.1f, %.1f) um" $centre_x $centre_y]

# ============================================================================
# Trees
# ============================================================================
# Clock wires are estimated on M5, where they will be routed, and the trees
# are built of strong buffers. Each is as short as it can be, and the
# partitions' insertion is added at the root afterwards.
set_wire_rc -clock -layer M5
clock_tree_synthesis -clk_nets [lmap net [dict values $root_nets] {$net getName}] \
  -root_buf BUFx24_ASAP7_75t_R \
  -buf_list {BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R} \
  -no_insertion_delay -max_skew 40
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Arrivals at the partition pins
# ============================================================================
# In shift mode scan_clk must reach the partition pins with the core tree.
# A tree that arrives early is delayed by buffers at its root, each placed
# beside the one before it, until it arrives no more than a margin early.
proc partition_pins {name} {
  get_pins -of_objects [get_cells -filter "ref_name == nr_port"] -filter "name == $name"
}

# A tree given a ceiling keeps no pad that takes it later than the target by
# more than the ceiling: that pad's loads go back to its input.
proc pad_root {net_name clock pins target margin {ceiling ""}} {
  set block [ord::get_db_block]
  set pads 0
  set arrival [mean_late_arrival $pins $clock]
  set start $arrival
  while {$arrival < $target - $margin} {
    set net [$block findNet $net_name]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set box [[[lindex $loads 0] getInst] getBBox]
    set loads [lmap iterm $loads {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    set pad [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $loads] \
      -buffer_name ${net_name}_pad -net_name ${net_name}_pad \
      -location [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}]]]
    detailed_placement
    estimate_parasitics -placement
    set arrival [mean_late_arrival $pins $clock]
    incr pads
    if {$ceiling ne "" && $arrival > $target + $ceiling} {
      set input_net [[$pad findITerm A] getNet]
      set output_net [[$pad findITerm Y] getNet]
      foreach iterm [$output_net getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $input_net
        }
      }
      odb::dbInst_destroy [[$pad findITerm A] getInst]
      odb::dbNet_destroy $output_net
      estimate_parasitics -placement
      set arrival [mean_late_arrival $pins $clock]
      incr pads -1
      break
    }
  }
  puts [format "cts: %s from %.1f to %.1f ps against %.1f ps, %d pad buffers" $clock $start $arrival $target $pads]
}

# The trunks to the partition pins route on M6 and M7 (the router's hook),
# so their arrivals are estimated with M7's wire values. The estimator takes
# the trunk nets, which end at block pins, for signal nets, so both wire
# values are set. With the plain signal values the partition pins came 86 ps
# later than in the extraction of the final layout (trial build T22b). The
# pads that match one trunk to another are set on this estimate, those of
# the top's own trees on the trees' M5 values.
set_wire_rc -signal -layer M7
set_wire_rc -clock -layer M7
estimate_parasitics -placement
set core_pin_arrival [mean_late_arrival [partition_pins core_clk] core_clk]
set flop_pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "name == CLK"]
puts [format "cts: core_clk at the partition pins %.1f ps, partition sinks at about %.1f ps" \
  $core_pin_arrival [expr {$core_pin_arrival + $partition_insertion}]]
puts [format "cts: tx_clk at the partition pins %.1f ps" [mean_late_arrival [partition_pins tx_clk] tx_clk]]
pad_root [$scan_partition_net getName] scan_clk [partition_pins scan_clk] $core_pin_arrival 8.0

# In shift mode scan_clk reaches the partitions' tx_clk pins through the
# short tx_clk tree. The partitions were closed with their transmit sinks no
# earlier than their core sinks in that mode, so the delay taken out of the
# tx_clk tree goes back on the multiplexer's scan_clk input, until the
# tx_clk pins arrive no earlier than the core_clk pins.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports {core_clk tx_clk cfg_clk}]
set shift_core_arrival [mean_late_arrival [partition_pins core_clk] scan_clk]
pad_root [$tx_scan_net getName] scan_clk [partition_pins tx_clk] $shift_core_arrival 0.0
unset_case_analysis [get_ports {scan_mode core_clk tx_clk cfg_clk}]
set_case_analysis 0 [get_ports scan_mode]
set_top_wire_values
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# The top's flops are padded to the partitions' sinks, and a pad that would
# take them more than 8 ps past those stays out, so they may arrive up to one
# pad early, within the 100 ps skew budget. The SRAM clock pins hang on
# their tree about 30 ps before them. Padded 12 ps early, on the M7 estimate
# of the trunks, the SRAM pins and the top's earliest flops spread 98 ps from
# the partitions' latest sinks (trial build T22c).
pad_root [[dict get $root_nets core_registers] getName] core_clk $flop_pins \
  [expr {$core_pin_arrival + $partition_insertion}] 8.0 8.0

# In shift mode the cfg and core flops exchange data on one clock, so the cfg
# tree is delayed to the core flops' arrival as well
set cfg_pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "name == CLK"]
set cfg_pins [lmap pin $cfg_pins {expr {"cfg_clk" in [lmap clock [get_property $pin clocks] {get_name $clock}] ? $pin : [continue]}}]
pad_root [[dict get $root_nets cfg_clk] getName] cfg_clk $cfg_pins [mean_late_arrival $flop_pins core_clk] 8.0


# ============================================================================
# SRAM clock pins on the register tree
# ============================================================================
# Each SRAM gets a buffer of its own for its clock pins, which load the tree
# like fifty flops. The buffer taps the branch of the nearest leaf of the
# register tree where that branch runs about 80 ps ahead of the flops. The
# branch levels lie some 40 ps apart, so the SRAMs land about as early as the
# flops, and the earliest SRAM pin stays inside the 100 ps skew budget. An
# aim of 100 ps ahead left the earliest one 105.7 ps before the partitions'
# latest sink on layout T24; with this aim T25's SRAM pins arrive at 437 to
# 510 ps at SS, 90.8 ps of skew in all.
set leaf_buffers {}
set pending [list [dict get $root_nets core_registers]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    set drives_flops 0
    foreach load [$output getITerms] {
      if {[string match SDF* [[[$load getInst] getMaster] getName]]} {
        set drives_flops 1
      }
    }
    if {$drives_flops} {
      lappend leaf_buffers $inst
    } else {
      lappend pending $output
    }
  }
}

proc net_arrival {net clock} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [late_arrival [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] $clock]
    }
  }
}

set flop_arrival [mean_late_arrival $flop_pins core_clk]
set tap_target [expr {$flop_arrival - 80.0}]
set memory_buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set memories [lsort -unique [lmap iterm $memory_clock_pins {$iterm getInst}]]
foreach memory $memories {
  set pins [lmap iterm $memory_clock_pins {expr {[$iterm getInst] eq $memory ? $iterm : [continue]}}]
  set pin_box [[lindex $pins 0] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest {}
  set best {}
  foreach buffer $leaf_buffers {
    set buffer_box [$buffer getBBox]
    set distance [expr {abs([$buffer_box xMin] - $x) + abs([$buffer_box yMin] - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $buffer
    }
  }

  # Up the branch to the net whose arrival lies nearest the aim; a step up
  # near the root can be long, and an SRAM tapped too early breaks the skew
  set tap [[$nearest findITerm A] getNet]
  while {1} {
    set driver {}
    foreach iterm [$tap getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver findITerm A] getNet] eq [dict get $root_nets core_registers]} {
      break
    }
    set upper [[$driver findITerm A] getNet]
    if {abs([net_arrival $upper core_clk] - $tap_target) >= abs([net_arrival $tap core_clk] - $tap_target)} {
      break
    }
    set tap $upper
  }

  set name [$memory getName]_clock
  set buffer [odb::dbInst_create $block $memory_buffer_master ${name}_buffer]
  place_near $buffer [expr {$x - round(1.0 * $dbu)}] $y
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tap
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
}
global_connect
detailed_placement
estimate_parasitics -placement
set memory_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"] -filter "name =~ *clk"]
puts [format "cts: core_clk at the top flops %.1f ps, at the SRAM clock pins %.1f ps (means), %d SRAMs" \
  $flop_arrival [mean_late_arrival $memory_pins core_clk] [llength $memories]]

# ============================================================================
# Scan order by clock leaf
# ============================================================================
# With the tree built, each chain is taken again leaf by leaf: the flops of
# one leaf buffer follow each other, so most shift paths run between flops
# on one clock net and need no hold buffer. Leaves follow one another in
# their order along the stitched chain, which keeps its serpentine and its
# ends, and the chain still ends on a plain flop.
proc chain_input_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

proc walk_chain {net} {
  set order {}
  while {1} {
    set next {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      return $order
    }
    lappend order $next
    set net [[$next findITerm QN] getNet]
  }
}

proc reorder_chain {input_net exit_iterm} {
  set order [walk_chain $input_net]
  set groups {}
  set index 0
  foreach inst $order {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $inst $index]
    incr index
  }
  set ranked {}
  dict for {leaf members} $groups {
    set mean [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / double([llength $members])}]
    lappend ranked [list $mean [lmap member $members {lindex $member 0}]]
  }
  set order {}
  foreach group [lsort -real -index 0 $ranked] {
    lappend order {*}[lindex $group 1]
  }
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match *stage_q* [[lindex $order $index] getName]]} {
      set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
      break
    }
  }

  set net $input_net
  foreach inst $order {
    set iterm [$inst findITerm SI]
    $iterm disconnect
    $iterm connect $net
    set net [[$inst findITerm QN] getNet]
  }
  $exit_iterm disconnect
  $exit_iterm connect $net
  return [llength $groups]
}

set port0_input [[$block findInst u_port0] findITerm {scan_in[0]}]
set leaves [reorder_chain [chain_input_net {scan_in[0]}] $port0_input]
puts "cts: chain 0 taken again over $leaves clock leaves"

# Chain 1 ends at the AND that holds scan_out[1] low outside test
set hold_gate [$block findInst scan_out1_hold]
if {$hold_gate eq "NULL"} {
  error "cts: scan_out\[1\] has no AND gate ahead of its buffer"
}
set leaves [reorder_chain [chain_input_net {scan_in[1]}] [$hold_gate findITerm A]]
puts "cts: chain 1 taken again over $leaves clock leaves"

# ============================================================================
# Constraints of both modes on the built trees
# ============================================================================
# The port budgets now count from the mean arrival at the registers. Both
# modes are timed at SS and FF, and repair serves all four scenes at once.
set ::clock_tree_built 1
read_sdc -mode func constraints/elazig_nr.func.sdc
read_sdc -mode shift constraints/elazig_nr.shift.sdc

set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set memory_libs [list $library_dir/fakeregfile_128x64.lib $library_dir/fakeram7_256x32.lib]
set fast_partition_lib [string map {_SS.lib _FF.lib} $partition_lib]
read_corner_libraries FF
read_liberty $fast_partition_lib
proc corner_files {corner} {
  set files {}
  foreach vt {RVT LVT SLVT} {
    lappend files $::library_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    lappend files $::library_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
      lappend files $::library_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
  }
  return $files
}
set slow_libs [concat [corner_files SS] $memory_libs [list $partition_lib]]
set fast_libs [concat [corner_files FF] $memory_libs [list $fast_partition_lib]]
foreach mode {func shift} {
  define_scene ${mode}_SS -mode $mode -liberty $slow_libs
  define_scene ${mode}_FF -mode $mode -liberty $fast_libs
}
set_top_wire_values
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# The later repairs leave the trunks from the centre buffers on as they are
# built. On a long spine the route stage's repair would split each centre net
# behind two of the weakest buffers, which delays half of the partitions'
# pins by 30 ps.
foreach name $trunk_net_names {
  set_dont_touch [get_nets $name]
}

# ============================================================================
# Timing repair
# ============================================================================
# Setup first, then hold with a small margin for the routed wires. The hold
# buffers stay under the specification's 10% of standard-cell area. The
# router's own settings for the repairs come from its hook, where it has one.
if {[llength [info commands set_signoff_parts]]} {
  source tools/hooks/top_cts.tcl
}

repair_design
repair_timing -setup -setup_margin 10
# Hold repair may use the delay cells, which the weak-cell bar of the
# setup would leave out. One takes the place of several buffers.
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 5 -max_buffer_percent 10
detailed_placement
check_placement
estimate_parasitics -placement

# ============================================================================
# Reports
# ============================================================================
report_clock_latency > $report_dir/cts_latency.rpt
report_worst_slack -max > $report_dir/cts_slack.rpt
report_worst_slack -min >> $report_dir/cts_slack.rpt
report_tns >> $report_dir/cts_slack.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 > $report_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.rpt
puts "cts: [exec cat $report_dir/cts_slack.rpt]"

save_stage $build_dir cts
