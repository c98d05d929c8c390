# ----------------------------------------------------------------------------
# macros.tcl: partitions, domain buffers, route tables and keep-outs
# ----------------------------------------------------------------------------
# Sourced by floorplan.tcl, which sets the spine and partition sizes.

# The lower left corner goes to (x, y), x rounded up to the M5 track pitch, so
# that the pins on the macro's top and bottom edges stay on the top's tracks.
proc place_fixed {inst x y orientation} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pitch [expr {round(0.048 * $dbu)}]
  $inst setOrient $orientation
  $inst setLocation [expr {int(ceil(round($x * $dbu) / double($pitch))) * $pitch}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

proc blockage {x1 y1 x2 y2} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}

# Instances of one master, keyed by the number in their name (u_port3,
# u_buffer3.u_macro, u_route3.u_ram.u_macro)
proc instances_by_number {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      regexp {^u_[a-z]+(\d+)} [$inst getName] -> number
      dict set found $number $inst
    }
  }
  return $found
}

# ============================================================================
# SRAMs
# ============================================================================
# The SRAMs stand in one row across the spine, in back-to-back pairs, long
# side vertical. The left macro of a pair keeps its pins on its west edge
# and the right one is flipped (MY), so every pin edge faces a channel of
# logic between pairs. Route tables of the western partition columns form
# the west pairs, each pair shared by a north and a south port of one column
# (0 and 4, then 1 and 5); the eastern columns form the east pairs. The
# domain buffers pair up in the middle, where the write multiplexers and
# the arbiters sit. Each stands centred in the spine's height, its y on the
# M4 track pitch for the pins on its side edge.
set buffers [instances_by_number fakeregfile_128x64]
set routes [instances_by_number fakeram7_256x32]

set west_pairs {}
set east_pairs {}
for {set column 0} {$column < $per_row} {incr column} {
  set pair [list [dict get $routes $column] [dict get $routes [expr {$column + $per_row}]]]
  if {$column < $per_row / 2} {
    lappend west_pairs $pair
  } else {
    lappend east_pairs $pair
  }
}
set middle_pairs {}
for {set domain 0} {$domain < [dict size $buffers]} {incr domain 2} {
  lappend middle_pairs [list [dict get $buffers $domain] [dict get $buffers [expr {$domain + 1}]]]
}
set pairs [concat $west_pairs $middle_pairs $east_pairs]

# A channel between two pairs serves two pin edges and gets twice the width
# of a channel at either end of the spine, which serves one. The two SRAMs
# of a pair stand a little apart, since the route tables' M4 obstructions
# break the spacing rule when they abut.
set pair_gap 0.192
set memory_width [expr {[llength $pairs] * $pair_gap}]
foreach pair $pairs {
  foreach inst $pair {
    set memory_width [expr {$memory_width + [[$inst getMaster] getWidth] / double($dbu)}]
  }
}
set spine_length [expr {$spine_x2 - $spine_x1}]
set end_gap [expr {($spine_length - $memory_width) / (2 * [llength $pairs])}]
set gap [expr {2 * $end_gap}]
puts [format "macros: %d SRAM pairs, channels of %.2f um between them and %.2f um at the ends" \
  [llength $pairs] $gap $end_gap]

set halo 2.0
set x [expr {$spine_x1 + $end_gap}]
foreach pair $pairs {
  foreach inst $pair orientation {R0 MY} {
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set y [snap_up [expr {$spine_y1 + ($spine_height - $height) / 2.0}] 0.048]
    place_fixed $inst $x $y $orientation
    set x [expr {[[$inst getBBox] xMax] / double($dbu) + $pair_gap}]
  }
  set x [expr {$x - $pair_gap + $gap}]
}

# Halos keep cells off each SRAM's edges, the pin edge included, which
# leaves room for the pin access and the hold buffers at the pins.
foreach pair $pairs {
  foreach inst $pair {
    set box [$inst getBBox]
    blockage [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
             [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]
  }
}

# ============================================================================
# Taps
# ============================================================================
# The taps go in before the partitions are placed, since the row cutting
# around a placed partition would also take the strip rows beside it.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2.0 -halo_width_y 2.0

# ============================================================================
# Partitions
# ============================================================================
# Ports 0 to 3 form the north row, west to east, and stand as drawn, with
# their link pins up. Ports 4 to 7 form the south row, mirrored about the x
# axis, so their link pins face the south edge. Every partition's inner edge
# touches the spine. No rows cross the partition rows, so the channels
# between partitions hold no cells.
set partition_pitch [expr {$partition_width + $channel}]
dict for {port inst} [instances_by_number nr_port] {
  set column [expr {$port % $per_row}]
  set x [expr {$spine_x1 + $column * $partition_pitch}]
  if {$port < $per_row} {
    place_fixed $inst $x $spine_y2 R0
  } else {
    place_fixed $inst $x [expr {$spine_y1 - $partition_height}] MX
  }
}


# ============================================================================
# Channel rows
# ============================================================================
# OpenROAD's legality check (check_placement) indexes the rows by their
# height above the core's lower edge, and on a core with no row at some
# heights it stops with a range error instead of a verdict. Short rows in the
# channels between partitions, at the heights of the rows taken out across
# the partition rows, give every height a row. They keep 1.08 um from the
# partitions, whose edges carry obstructions on M1 and M2, and hold no
# logic: hard blockages cover them, so the channels stay free for routing.
# The taps went in before these rows, so each row gets one here, in its
# middle, and no part of a row lies over 2 um from a tap. The blockages
# stand on either side of that column of taps, which fills it.
set channel_clearance 1.08
set row_site [[lindex [$block getRows] 0] getSite]
set site_dbu [$row_site getWidth]
set core_x1_dbu [[$block getCoreArea] xMin]
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]
set tap_sites [expr {[$tap_master getWidth] / $site_dbu}]
set channel_rows 0
foreach first [list 0 $per_row] {
  for {set column 0} {$column < $per_row - 1} {incr column} {
    set left  [dict get [instances_by_number nr_port] [expr {$first + $column}]]
    set right [dict get [instances_by_number nr_port] [expr {$first + $column + 1}]]
    set x1 [expr {[[$left getBBox] xMax] + round($channel_clearance * $dbu)}]
    set x1 [expr {$core_x1_dbu + int(ceil(($x1 - $core_x1_dbu) / double($site_dbu))) * $site_dbu}]
    set x2 [expr {[[$right getBBox] xMin] - round($channel_clearance * $dbu)}]
    set sites [expr {($x2 - $x1) / $site_dbu}]
    set low  [[$left getBBox] yMin]
    set high [[$left getBBox] yMax]
    set row_dbu [expr {round($row_height * $dbu)}]
    set ys {}
    foreach entry $band_rows {
      lassign $entry y orientation
      if {$y + $row_dbu <= $low - $row_dbu || $y >= $high + $row_dbu} {
        continue
      }
      odb::dbRow_create $block CHANNEL_ROW_$channel_rows $row_site $x1 $y $orientation HORIZONTAL $sites $site_dbu
      set tap [odb::dbInst_create $block $tap_master CHANNEL_TAP_$channel_rows]
      $tap setOrient $orientation
      $tap setLocation [expr {$x1 + ($sites - $tap_sites) / 2 * $site_dbu}] $y
      $tap setPlacementStatus FIRM
      lappend ys $y
      incr channel_rows
    }
    # One blockage on either side of the column of taps
    set ys [lsort -integer $ys]
    set tap_x1 [expr {$x1 + ($sites - $tap_sites) / 2 * $site_dbu}]
    set tap_x2 [expr {$tap_x1 + $tap_sites * $site_dbu}]
    set y1 [expr {[lindex $ys 0] / double($dbu)}]
    set y2 [expr {([lindex $ys end] + $row_dbu) / double($dbu)}]
    blockage [expr {$x1 / double($dbu)}] $y1 [expr {$tap_x1 / double($dbu)}] $y2
    blockage [expr {$tap_x2 / double($dbu)}] $y1 [expr {($x1 + $sites * $site_dbu) / double($dbu)}] $y2
  }
}
puts "macros: $channel_rows channel rows of [expr {$sites * $site_width}] um between partitions"
