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
# From south to north the die holds a strip of rows for the port buffers,
# the southern partitions, the spine, the northern partitions and a second
# strip. The spine is as wide as a row of partitions with their channels.
# Its height brings the top's standard cells and SRAMs to 52% of it on the
# final layout: the synthesized area, flops counted as their scan twins, is
# scaled by the growth measured up to the final layout, and the port buffers
# are added. Run T7 grew by 11.3% to placement and 4.6% more to the final
# layout; the shared-queue netlist grew by 6.9% to placement in run T8, which
# with the same 4.6% after it gives 1.118 (taps, fill and port buffers
# aside).
set utilization  0.52
set growth       1.118
set channel      6.0
set margin       1.0
set edge_margin  0.54
set strip_rows   22
set row_height   0.27
set site_width   0.054

# The transmit lanes' budget is the tight one, so their buffers are strong
# SLVT cells. The inputs take plain ones.
set input_buffer  BUFx2_ASAP7_75t_R
set output_buffer BUFx6f_ASAP7_75t_SL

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

# Link lanes and link resets run straight into one partition pin and get a
# buffer each. The receive clocks stay direct: their trees start inside the
# partition, and a buffer would only add to the lanes' hold deficit.
set link_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[regexp {^p\d+_(rx_lane|tx_lane|link_rst_n)} [$bterm getName]] && [$net getITermCount] == 1
      && [[[lindex [$net getITerms] 0] getInst] getMaster] eq $partition_master} {
    lappend link_nets $net
  }
}

set cell_area 0.0
set memory_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$master eq $partition_master} {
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
set buffer_area 0.0
foreach net $link_nets {
  set cell [expr {[[lindex [$net getBTerms] 0] getIoType] eq "OUTPUT" ? $output_buffer : $input_buffer}]
  set buffer_area [expr {$buffer_area + [master_area [[ord::get_db] findMaster $cell]]}]
}
set final_area [expr {$cell_area * $growth + $buffer_area}]

# The integration's bump grid has a column every 40 um from 20 um off the
# west edge, and a column needs 19 um to the east edge. The channels widen
# where the partitions alone would leave the die too narrow for the sixth
# column, which feeds the east side of the spine.
set bump_columns 6
set least_die_width [expr {20.0 + ($bump_columns - 1) * 40.0 + 19.1}]
set channel [expr {max($channel, ($least_die_width - 2 * $margin - 0.2 - $per_row * $partition_width) / ($per_row - 1))}]
set spine_width [expr {$per_row * $partition_width + ($per_row - 1) * $channel}]
set spine_rows [expr {int(round(($final_area + $memory_area) / $utilization / $spine_width / $row_height))}]
set spine_height [expr {$spine_rows * $row_height}]
set partition_rows [expr {int(ceil($partition_height / $row_height - 1e-9))}]
set strip_height [expr {$strip_rows * $row_height}]

# The M8 mesh runs in VSS and VDD pairs of 2 um straps, 1 um apart, about
# every 6 um from the core's lower edge. Each strip holds one whole pair,
# 1 um clear of the partitions, which joins its rails to the mesh: the grid
# builder would otherwise join them with short straps of its own, whose M8
# pieces break the spacing of wide metal. The pitch is set so that the
# pairs land in both strips, and rounds the pair count down to keep the
# pitch at 6 um or more, the least that wide M8 takes.
set mesh_row_offset 1.2
set north_pair_bottom [expr {2 * ($strip_height + ($partition_rows + 1) * $row_height) + $spine_height \
  - $strip_height + 0.8}]
set mesh_row_pitch [expr {($north_pair_bottom - ($mesh_row_offset - 1.0)) / floor(($north_pair_bottom - 0.2) / 6.0)}]
set mesh_row_pitch [expr {round($mesh_row_pitch * 500) / 500.0}]

set core_x1 [snap_up $margin $site_width]
set core_x2 [expr {$core_x1 + [snap_up $spine_width $site_width]}]
set core_y1 $edge_margin
set spine_y1 [expr {$core_y1 + $strip_height + ($partition_rows + 1) * $row_height}]
set spine_y2 [expr {$spine_y1 + $spine_height}]
set core_y2 [expr {$spine_y2 + ($partition_rows + 1) * $row_height + $strip_height}]
set spine_x1 $core_x1
set spine_x2 $core_x2
set die_width [snap_up [expr {$core_x2 + $margin}] $site_width]
set die_height [expr {$core_y2 + $edge_margin}]

puts [format "floorplan: cells %.1f um2 (scan flops), %.1f um2 at the final layout, SRAMs %.1f um2" \
  $cell_area $final_area $memory_area]
puts [format "floorplan: partition %.3f x %.3f um, %d link ports with a buffer, M8 pitch %.3f um" \
  $partition_width $partition_height [llength $link_nets] $mesh_row_pitch]
puts [format "floorplan: spine %.3f x %.3f um, die %.3f x %.3f um, %.0f um2" \
  [expr {$spine_x2 - $spine_x1}] $spine_height $die_width $die_height [expr {$die_width * $die_height}]]

# The core reaches from strip to strip. The rows across the partition rows
# are taken out again, so cells stand only in the strips and the spine, and
# so is one row on either side of each partition: a rail on its edge would
# touch the partition's obstructions on M1 and M2. Short rows come back in
# the channels between partitions once these are placed (macros.tcl).
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x1 $core_y1 $core_x2 $core_y2]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

set south_band [list [expr {round(($core_y1 + $strip_height) * $dbu)}] [expr {round(($spine_y1 + $row_height) * $dbu)}]]
set north_band [list [expr {round(($spine_y2 - $row_height) * $dbu)}] [expr {round(($core_y2 - $strip_height) * $dbu)}]]
set band_rows {}
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  foreach band [list $south_band $north_band] {
    if {$y >= [lindex $band 0] && $y < [lindex $band 1]} {
      lappend band_rows [list $y [$row getOrient]]
      odb::dbRow_destroy $row
      break
    }
  }
}

source flow/elazig_nr/macros.tcl

# ============================================================================
# Link pins
# ============================================================================
# Each link port takes its partition pin's M5 track at the die edge beside it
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
# Register port below, clocks and resets in the middle, test ports above,
# all beside the spine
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

source flow/elazig_nr/ports.tcl
source flow/elazig_nr/pdn.tcl
source flow/nr_port/scan.tcl

report_design_area
save_stage $build_dir floorplan
