# ----------------------------------------------------------------------------
# floorplan.tcl: top outline, partitions, macros, pins and grid
# ----------------------------------------------------------------------------
source flow/elazig_nr/setup.tcl

read_verilog $netlist
link_design $design
read_sdc $sdc_file
set_top_wire_values

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-9) * $grid}
}

proc master_area {master} {
  expr {[$master getWidth] * [$master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron]) ** 2}
}

# ============================================================================
# Sizes
# ============================================================================
# The die is two rows of partitions with the spine between them and a margin
# at each edge. The spine is as wide as a row of partitions with their
# channels, and tall enough to hold the top's cells and SRAMs at 52%. Flops
# are counted as their scan twins, which replace them below.
set utilization 0.52
set channel 6.0
set margin 1.0
set row_height 0.27
set site_width 0.054

set partition_master [[ord::get_db] findMaster nr_port]
set partition_width [expr {[$partition_master getWidth] / double($dbu)}]
set partition_height [expr {[$partition_master getHeight] / double($dbu)}]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "nr_port"} {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort -dictionary $partitions]
set per_row [expr {[llength $partitions] / 2}]

set cell_area 0.0
set memory_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "nr_port"} {
    continue
  }
  if {[$master isBlock]} {
    set memory_area [expr {$memory_area + [master_area $master]}]
    continue
  }
  set area [master_area $master]
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> edge size vt]} {
    set area [master_area [[ord::get_db] findMaster SDF${edge}x${size}_ASAP7_75t_$vt]]
  }
  set cell_area [expr {$cell_area + $area}]
}

set spine_width [expr {$per_row * $partition_width + ($per_row - 1) * $channel}]
set spine_rows [expr {int(ceil(($cell_area + $memory_area) / $utilization / $spine_width / $row_height))}]
# The router refuses a core lower than the hardened blocks beside it, so the
# spine is at least one partition tall.
set spine_rows [expr {max($spine_rows, int(ceil($partition_height / $row_height)))}]
set spine_height [expr {$spine_rows * $row_height}]

set spine_x1 [snap_up $margin $site_width]
set spine_x2 [expr {$spine_x1 + [snap_up $spine_width $site_width]}]
set spine_y1 [snap_up [expr {$margin + $partition_height}] $row_height]
set spine_y2 [expr {$spine_y1 + $spine_height}]
set die_width [snap_up [expr {$spine_x2 + $margin}] $site_width]
set die_height [snap_up [expr {$spine_y2 + $partition_height + $margin}] $row_height]

puts [format "floorplan: cells %.1f um2 (scan flops), SRAMs %.1f um2, partition %.2f x %.2f um" \
  $cell_area $memory_area $partition_width $partition_height]
puts [format "floorplan: spine %.3f x %.3f um, die %.3f x %.3f um" \
  [expr {$spine_x2 - $spine_x1}] $spine_height $die_width $die_height]

# The core is the spine, so rows, rails and cells stay between the partition
# rows, and the partitions sit in the die outside it.
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $spine_x1 $spine_y1 $spine_x2 $spine_y2]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

source flow/elazig_nr/macros.tcl

# ============================================================================
# Link pins
# ============================================================================
# Each link port runs straight to its partition's pin on the outer edge, so
# the port takes the pin's track on M5 at the die edge beside it.
set aligned 0
foreach name $partitions {
  set inst [$block findInst $name]
  set outer_edge [expr {[$inst getOrient] eq "R0" ? "top" : "bottom"}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1 || [$net getITermCount] != 1} {
      continue
    }
    set bterm [lindex [$net getBTerms] 0]
    if {![regexp {^p\d+_} [$bterm getName]]} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {$outer_edge eq "top" ? $die_height : 0.0}]
    place_pin -pin_name [$bterm getName] -layer M5 -location [list $x $y] -pin_size {0.024 0.2} \
      -force_to_die_boundary
    incr aligned
  }
}
puts "floorplan: $aligned link pins aligned with their partitions"

# ============================================================================
# West edge pins
# ============================================================================
# The register port, the clock roots, the resets and the test ports face the
# west end of the spine: register port below, clocks and resets in the
# middle, test ports above.
set spine_middle [expr {($spine_y1 + $spine_y2) / 2.0}]
set clock_pins {core_clk tx_clk cfg_clk scan_clk rst_n cfg_rst_n}
set register_pins {cfg_req cfg_we cfg_addr[*] cfg_wdata[*] cfg_ack cfg_rdata[*]}
set test_pins {scan_mode scan_en scan_in[*] scan_out[*]}

set_io_pin_constraint -pin_names [get_ports $register_pins] \
  -region [format "left:%.3f-%.3f" [expr {$spine_y1 + 2.0}] [expr {$spine_middle - 4.0}]]
set_io_pin_constraint -pin_names [get_ports $clock_pins] \
  -region [format "left:%.3f-%.3f" [expr {$spine_middle - 4.0}] [expr {$spine_middle + 4.0}]]
set_io_pin_constraint -pin_names [get_ports $test_pins] \
  -region [format "left:%.3f-%.3f" [expr {$spine_middle + 4.0}] [expr {$spine_y2 - 2.0}]]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# ============================================================================
# Taps
# ============================================================================
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2.0 -halo_width_y 2.0

source flow/elazig_nr/pdn.tcl
source flow/nr_port/scan.tcl

report_design_area
save_stage $build_dir floorplan
