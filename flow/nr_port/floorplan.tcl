# ----------------------------------------------------------------------------
# floorplan.tcl: port partition outline, rows, pins and taps
# ----------------------------------------------------------------------------
source flow/nr_port/setup.tcl

read_kit_lef
read_corner_libraries SS
read_verilog $build_dir/synth/$design.v
link_design $design
read_sdc $sdc_file
set_wire_values

# ============================================================================
# Outline
# ============================================================================
# The core is a 2:1 rectangle. Utilization is counted on the final layout,
# after the trees, hold repair and the scan_en tree, so the synthesized area
# (every flop but the reset synchronizers as its scan twin) is scaled by the
# growth measured from synthesis to the final database. Run B5 grew from
# 2,937.6 to 3,205.2 um2 of cells, taps and fill aside.
set utilization 0.58
set growth      1.091
set aspect      2.0
set site_width  0.054
set row_height  0.27
set margin      1.08

set cell_area 0.0
set scan_growth 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> edge size vt]} {
    set scan_master [[ord::get_db] findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
    set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / 1.0e6}]
    set scan_growth [expr {$scan_growth + $scan_area - $area}]
  }
}
set final_area [expr {($cell_area + $scan_growth) * $growth}]
set core_area [expr {$final_area / $utilization}]
set core_width [expr {sqrt($core_area / $aspect)}]
set sites [expr {int(ceil($core_width / $site_width))}]
set rows [expr {int(ceil($aspect * $sites * $site_width / $row_height))}]
puts [format "floorplan: cells %.1f um2, scan growth %.1f um2, final estimate %.1f um2, core %.2f x %.2f um" \
  $cell_area $scan_growth $final_area [expr {$sites * $site_width}] [expr {$rows * $row_height}]]

initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites -core_space $margin
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# ============================================================================
# Pins
# ============================================================================
# North is the outer edge, facing the SerDes: receive lanes in the west half,
# transmit lanes in the east half, each bus in bit order and lane 0 nearest
# the corner. South is the inner edge, facing the spine: ingress under the
# receive half, egress under the transmit half, registers, clocks and test
# pins between them.
set die [[ord::get_db_block] getDieArea]
set die_width [expr {[$die dx] / 1000.0}]
set half [expr {$die_width / 2.0}]

set pin_sides {}

proc pin_group {edge from to patterns} {
  lappend ::pin_sides $edge $patterns
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $edge $from $to]
  set_io_pin_constraint -pin_names $names -group -order
}

# Outer edge
pin_group top 1.0 [expr {$half - 1.5}] {rx_lane0[*] rx_lane1[*]}
pin_group top [expr {$half - 1.5}] [expr {$half - 0.5}] {link_rst_n rx_clk}
pin_group top [expr {$half + 0.5}] [expr {$die_width - 1.0}] {tx_lane1[*] tx_lane0[*]}

# Inner edge
set west [expr {0.31 * $die_width}]
set middle [expr {0.62 * $die_width}]
set east [expr {0.68 * $die_width}]
pin_group bottom 1.0 $west {ig_valid ig_port[*] ig_domain[*] ig_word[*] ig_credit}
pin_group bottom $west $middle {reg_req reg_we reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*]}
pin_group bottom $middle $east {core_clk rst_n scan_clk scan_mode scan_en scan_in[*] scan_out[*] tx_clk}
pin_group bottom $east [expr {$die_width - 1.0}] {eg_credit eg_alive eg_valid eg_data eg_domain[*] eg_word[*]}

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1.0 -min_distance 0.18

# ============================================================================
# Taps
# ============================================================================
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# ============================================================================
# Receive clock root
# ============================================================================
# The receive tree starts at its multiplexer, the one cell that reads both
# rx_clk and scan_clk. It is fixed in the top row under the rx_clk pin, so the
# tree grows from the lane registers' edge and scan_clk, which only shifts,
# takes the long way up from the inner edge.
set block [ord::get_db_block]
set clock_nets [list [$block findNet rx_clk] [$block findNet scan_clk]]
foreach inst [$block getInsts] {
  set reads {}
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] in $clock_nets} {
      dict set reads [$pin getNet] 1
    }
  }
  if {[dict size $reads] == 2} {
    set clock_mux $inst
  }
}

set top_row [lindex [lsort -command {apply {{a b} {
  expr {[lindex [$a getOrigin] 1] - [lindex [$b getOrigin] 1]}
}}} [$block getRows]] end]
set pin_x [[[$block findBTerm rx_clk] getBBox] xCenter]
set row_x [lindex [$top_row getOrigin] 0]
set site [expr {[[$top_row getSite] getWidth]}]
set row_y [lindex [$top_row getOrigin] 1]
# The orientation goes first: turning a placed cell moves its origin
$clock_mux setOrient [$top_row getOrient]
$clock_mux setLocation [expr {$row_x + ($pin_x - $row_x) / $site * $site}] $row_y

# The pin can fall over a tap of the top row: step past any placed cell that
# the multiplexer would overlap
foreach inst [$block getInsts] {
  if {$inst eq $clock_mux || ![$inst isPlaced]} {
    continue
  }
  set other [$inst getBBox]
  set own [$clock_mux getBBox]
  if {[$other yMin] < [$own yMax] && [$other yMax] > [$own yMin]
      && [$other xMin] < [$own xMax] && [$other xMax] > [$own xMin]} {
    $clock_mux setLocation [$other xMax] $row_y
  }
}
$clock_mux setPlacementStatus FIRM
puts "floorplan: receive clock multiplexer [$clock_mux getName] at [$clock_mux getLocation]"

source flow/nr_port/pdn.tcl
source flow/nr_port/scan.tcl

report_design_area
save_stage $build_dir floorplan

# ============================================================================
# Plan for the floorplan check
# ============================================================================
# What the placed partition is held to: utilization within four points of
# what placement should reach before the growth, taps included, pins on their
# edges, no flop left without its scan twin, one chain per clock tree once
# stitched, and no signal above M6.
set placed_utilization [expr {$utilization / $growth}]
set sides {}
foreach {edge patterns} $pin_sides {
  set side [dict get {top north bottom south left west right east} $edge]
  foreach pattern $patterns {
    lappend sides [format {"%s": "%s"} $pattern $side]
  }
}
set plan_text [string map [list \
  @TARGET@ [format %.3f $placed_utilization] \
  @LOW@ [format %.3f [expr {$placed_utilization - 0.04}]] \
  @HIGH@ [format %.3f [expr {$placed_utilization + 0.04}]] \
  @SIDES@ [join $sides ",\n    "]] {{
  "design": "nr_port",
  "lef": [
    "$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef",
    "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"
  ],
  "utilization": {"target": @TARGET@, "band": [@LOW@, @HIGH@]},
  "pin_sides": {
    @SIDES@
  },
  "keepouts": [],
  "macro_orientations": {},
  "scan": {
    "plain_flops": ["DFFHQN*", "DFFLQN*", "DFFHQx*", "DFFLQx*"],
    "scan_flops": ["SDFH*", "SDFL*"],
    "chains": 3
  },
  "routing": {"top_signal_layer": "M6", "top_supply_layer": "M6"}
}}]
set plan [open $build_dir/plan.json w]
puts $plan $plan_text
close $plan
