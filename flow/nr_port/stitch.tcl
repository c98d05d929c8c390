# ----------------------------------------------------------------------------
# stitch.tcl: scan chains stitched by location, one per tree
# ----------------------------------------------------------------------------
source flow/nr_port/setup.tcl
source flow/nr_port/scenes.tcl

read_scene_libraries
read_db $build_dir/place.odb
define_scenes
set_wire_values
set_routing_layers -signal M2-M6 -clock M4-M6
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}

set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# ============================================================================
# Flops of each tree
# ============================================================================
# Chain 0 is core_clk, 1 tx_clk and 2 rx_clk, as the scan ports number them.
# A flop's tree is the functional clock that reaches it, through the clock
# gates and the receive multiplexer. Every tree shifts on scan_clk, so a chain
# that keeps to its tree needs no lockup latch. A flop on two trees or none
# would need one, and stops the stage instead.
set chain_clocks {core_clk tx_clk rx_clk}
set_mode func

set tree {}
foreach clock $chain_clocks {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    if {[dict exists $tree $inst]} {
      error "stitch: [$inst getName] is on both [dict get $tree $inst] and $clock"
    }
    dict set tree $inst $clock
  }
}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $tree $inst]} {
    error "stitch: [$inst getName] is on no functional tree"
  }
}

# ============================================================================
# Order by location
# ============================================================================
# Each chain climbs its west half in a serpentine of bands and comes down its
# east half, so it starts and ends at the inner edge, where the scan ports
# are.
set band_height 2.16

proc band_order {insts descending} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {int($y / 1000.0 / $::band_height)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set order [expr {$descending ? "-decreasing" : "-increasing"}]
  set keyed [lsort -real -index 1 $order $keyed]
  set keyed [lsort -integer -index 0 $order $keyed]
  return [lmap item $keyed { lindex $item 2 }]
}

proc is_synchronizer_stage {inst} {
  string match {*_sync.stage_q*} [$inst getName]
}

set chains {}
foreach clock $chain_clocks {
  set insts [dict keys [dict filter $tree value $clock]]
  set xs [lsort -integer [lmap inst $insts { lindex [$inst getLocation] 0 }]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach inst $insts {
    if {[lindex [$inst getLocation] 0] < $middle} {
      lappend west $inst
    } else {
      lappend east $inst
    }
  }
  set chain [concat [band_order $west 0] [band_order $east 1]]

  # A chain never ends on a synchronizer, so the scan output port reads no
  # flop that can go metastable and every stage feeds only the next one. The
  # nearest other flop goes last.
  for {set last [expr {[llength $chain] - 1}]} {[is_synchronizer_stage [lindex $chain $last]]} {incr last -1} {}
  set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
  lappend chains $chain
}

# ============================================================================
# Stitching
# ============================================================================
# Each flop's scan input leaves its D net for the inverted output of the flop
# before it. The first reads scan_in and the last drives the scan_out port
# buffer, which the tie cell fed until now.
set chain_file [open $report_dir/scan_chains.txt w]
foreach chain $chains index {0 1 2} clock $chain_clocks {
  set port_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$index\]"]
    [$block findBTerm "scan_in\[$index\]"] connect $port_net
  }

  set previous $port_net
  foreach inst $chain {
    set scan_in [$inst findITerm SI]
    $scan_in disconnect
    $scan_in connect $previous
    set previous [[$inst findITerm QN] getNet]
    puts $chain_file "$index [$inst getName]"
  }

  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  foreach pin [$out_net getITerms] {
    if {[$pin isInputSignal]} {
      continue
    }
    set out_buffer [$pin getInst]
  }
  set out_input [$out_buffer findITerm A]
  set tie_net [$out_input getNet]
  $out_input disconnect
  $out_input connect $previous

  puts [format "stitch: chain %d %-8s %5d flops, first %s, last %s" $index $clock [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
close $chain_file

# The tie cell that held the scan outputs low is left without loads
if {[llength [$tie_net getITerms]] == 1} {
  set tie [[lindex [$tie_net getITerms] 0] getInst]
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $tie_net
}

# Scan inputs switch in shift mode, so each gets its own port buffer
foreach index {0 1 2} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets "scan_in\[$index\]"] \
    -buffer_name scan_in${index}_input -net_name scan_in${index}_buffered
}

# ============================================================================
# scan_en tree
# ============================================================================
# scan_en is held at 0 in the functional mode, which is all the placement
# repaired. The repair in shift mode buffers it to the cells' slew and load
# limits, a tree of its own below the port buffer.
set_mode shift
estimate_parasitics -placement
repair_design
set_mode func

detailed_placement
check_placement

# Depth and widest fanout of the scan_en network
set level [list [[$block findBTerm scan_en] getNet]]
set depth 0
set widest 0
set buffers 0
while {[llength $level]} {
  set next {}
  foreach net $level {
    set loads 0
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      incr loads
      set master [[$pin getInst] getMaster]
      if {[string match {BUF*} [$master getName]] || [string match {INV*} [$master getName]]} {
        foreach out [[$pin getInst] getITerms] {
          if {[$out isOutputSignal]} {
            lappend next [$out getNet]
          }
        }
        incr buffers
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  set level $next
  incr depth
}
puts "stitch: scan_en network $buffers buffers, $depth levels, widest fanout $widest"

# ============================================================================
# Reports
# ============================================================================
estimate_parasitics -placement
report_scenes $report_dir/stitch_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/stitch_electrical.rpt
report_design_area

save_stage $build_dir stitch
