# ----------------------------------------------------------------------------
# stitch.tcl: top scan chains stitched by location
# ----------------------------------------------------------------------------
source flow/elazig_nr/setup.tcl
set_thread_count 8

read_db $build_dir/place.odb
read_sdc $sdc_file
set_top_wire_values

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ============================================================================
# Flops by tree
# ============================================================================
# Every scan flop of the top belongs to the core tree or the cfg tree. The
# reset synchronizers have no scan input and stay off the chains.
set chain_flops {core_clk {} cfg_clk {}}
foreach pin [all_registers -clock_pins] {
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {$inst eq "NULL" || [$inst findITerm SI] eq "NULL"} {
    continue
  }
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $clocks] != 1 || ![dict exists $chain_flops $clocks]} {
    error "stitch: [$inst getName] is clocked by '$clocks'"
  }
  dict lappend chain_flops $clocks $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Serpentine order: vertical stripes taken west to east in the lower half of
# the spine and east to west in the upper half, each stripe up and down in
# turn, so a chain starts and ends at the west end.
proc serpentine {flops stripe_width} {
  set core [[ord::get_db_block] getCoreArea]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set stripes {}
  foreach inst $flops {
    lassign [centre $inst] x y
    set half [expr {$y >= $middle}]
    set stripe [expr {($x - [$core xMin]) / $stripe_width}]
    dict lappend stripes [list $half $stripe] [list $inst $y]
  }
  set order {}
  set direction increasing
  foreach half {0 1} {
    set columns [lsort -integer -unique [lmap key [dict keys $stripes] {
      expr {[lindex $key 0] == $half ? [lindex $key 1] : [continue]}
    }]]
    if {$half} {
      set columns [lreverse $columns]
    }
    foreach column $columns {
      foreach item [lsort -real -$direction -index 1 [dict get $stripes [list $half $column]]] {
        lappend order [lindex $item 0]
      }
      set direction [expr {$direction eq "increasing" ? "decreasing" : "increasing"}]
    }
  }
  return $order
}

# A chain must not end on a synchronizer stage, whose output would then drive
# a port or a partition pin. The last plain flop moves to the end instead.
proc end_on_plain_flop {order} {
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match *stage_q* [[lindex $order $index] getName]]} {
      set last [lindex $order $index]
      return [concat [lreplace $order $index $index] [list $last]]
    }
  }
  error "stitch: no plain flop to end the chain"
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_out]
    $iterm connect $net
  }
  return $net
}

# Links the flops from the net of the chain's input; returns the net of the
# last flop's output. SDFH has only QN, so every flop inverts the chain.
proc link_chain {input_net flops} {
  set net $input_net
  foreach inst $flops {
    set iterm [$inst findITerm SI]
    $iterm disconnect
    $iterm connect $net
    set net [output_net $inst]
  }
  return $net
}

set stripe_width [expr {round(10.0 * $dbu)}]

# ============================================================================
# Chain 0: top core flops ahead of the partitions' core chains
# ============================================================================
set core_order [end_on_plain_flop [serpentine [dict get $chain_flops core_clk] $stripe_width]]
set port0_input [[$block findInst u_port0] findITerm {scan_in[0]}]
set chain_input [$port0_input getNet]
$port0_input disconnect
set chain_output [link_chain $chain_input $core_order]
$port0_input connect $chain_output
puts "stitch: chain 0 has [llength $core_order] top flops ahead of u_port0, last [[lindex $core_order end] getName]"

# ============================================================================
# Chain 1: cfg flops
# ============================================================================
# The output buffer of scan_out[1] was tied low in the RTL; it now takes the
# last cfg flop, and the tie cell goes.
set cfg_order [end_on_plain_flop [serpentine [dict get $chain_flops cfg_clk] $stripe_width]]
set chain_output [link_chain [[$block findBTerm {scan_in[1]}] getNet] $cfg_order]

set out_net [[$block findBTerm {scan_out[1]}] getNet]
set out_buffer {}
foreach iterm [$out_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set out_buffer [$iterm getInst]
  }
}
set buffer_input [$out_buffer findITerm A]
set tie_net [$buffer_input getNet]
$buffer_input disconnect
$buffer_input connect $chain_output
foreach iterm [$tie_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal] && [string match TIE* [[$inst getMaster] getName]] && [$tie_net getITermCount] == 1} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $tie_net
    break
  }
}
puts "stitch: chain 1 has [llength $cfg_order] cfg flops, last [[lindex $cfg_order end] getName]"

# ============================================================================
# Scan outputs held low outside test
# ============================================================================
# The RTL ties every scan output low, and outside test the layout keeps it
# so: an AND with scan_mode stands ahead of each output buffer, next to it.
# The gates take scan_mode through a buffer of their own, so that they add
# no load to the net that reaches the partitions and the clock multiplexers.
set scan_mode_net [[$block findBTerm scan_mode] getNet]
foreach iterm [$scan_mode_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
    set scan_mode_net [[$inst findITerm Y] getNet]
  }
}
set hold_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_mode_hold_buffer]
set hold_net [odb::dbNet_create $block scan_mode_held]
[$hold_buffer findITerm A] connect $scan_mode_net
[$hold_buffer findITerm Y] connect $hold_net
set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set gate_places {}
for {set chain 0} {$chain < 11} {incr chain} {
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set out_buffer {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set out_buffer [$iterm getInst]
    }
  }
  if {$out_buffer eq "" || ![string match BUF* [[$out_buffer getMaster] getName]]} {
    error "stitch: scan_out\[$chain\] has no output buffer"
  }
  set buffer_input [$out_buffer findITerm A]
  set chain_net [$buffer_input getNet]
  set gate [odb::dbInst_create $block $and_master scan_out${chain}_hold]
  set gated_net [odb::dbNet_create $block scan_out${chain}_held]
  $buffer_input disconnect
  $buffer_input connect $gated_net
  [$gate findITerm A] connect $chain_net
  [$gate findITerm B] connect $hold_net
  [$gate findITerm Y] connect $gated_net
  $gate setLocation {*}[$out_buffer getLocation]
  $gate setPlacementStatus PLACED
  lappend gate_places [$out_buffer getLocation]
}

# The buffer stands at the middle of the gates
set count [llength $gate_places]
set buffer_x [expr {round([tcl::mathop::+ {*}[lmap place $gate_places {lindex $place 0}]] / double($count))}]
set buffer_y [expr {round([tcl::mathop::+ {*}[lmap place $gate_places {lindex $place 1}]] / double($count))}]
$hold_buffer setLocation $buffer_x $buffer_y
$hold_buffer setPlacementStatus PLACED
global_connect
puts "stitch: scan outputs held low by scan_mode, 11 AND gates"

# ============================================================================
# Scan input buffers
# ============================================================================
# The scan inputs are under case analysis in the functional constraints, so
# the port buffering passed over them.
for {set chain 0} {$chain < 11} {incr chain} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets "scan_in\[$chain\]"] \
    -buffer_name scan_in${chain}_input -net_name scan_in${chain}_buffered
}

# ============================================================================
# Legalization and report
# ============================================================================
detailed_placement
check_placement

set chain_length 0
foreach order [list $core_order $cfg_order] {
  set previous {}
  foreach inst $order {
    lassign [centre $inst] x y
    if {[llength $previous]} {
      set chain_length [expr {$chain_length + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
    }
    set previous [list $x $y]
  }
}
puts [format "stitch: %.0f um of chain wire between top flops (Manhattan)" [expr {$chain_length / double($dbu)}]]

save_stage $build_dir stitch
