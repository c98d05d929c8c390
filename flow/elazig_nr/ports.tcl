# ----------------------------------------------------------------------------
# ports.tcl: link port buffers in the strips
# ----------------------------------------------------------------------------
# Sourced by floorplan.tcl after the taps. Each link lane and link reset gets
# a buffer in the strip between its partition and the die edge, straight
# beside the partition pin. The buffers and their short nets are fixed and
# kept from repair, which would otherwise move them into the spine.

# Free stretches of each strip row, in database units, around the taps
proc row_gaps {rows} {
  set block [ord::get_db_block]
  set gaps {}
  foreach row $rows {
    set box [$row getBBox]
    set taken {}
    foreach inst [$block getInsts] {
      set inst_box [$inst getBBox]
      if {[$inst isPlaced] && [$inst_box yMin] < [$box yMax] && [$inst_box yMax] > [$box yMin]
          && ![[$inst getMaster] isBlock]} {
        lappend taken [list [$inst_box xMin] [$inst_box xMax]]
      }
    }
    dict set gaps $row [lsort -integer -index 0 $taken]
  }
  return $gaps
}

# First site at or after x where a cell of this width clears every taken
# stretch of the row
proc next_free {row taken x width} {
  set site [[$row getSite] getWidth]
  set origin [lindex [$row getOrigin] 0]
  set x [expr {$origin + int(ceil(($x - $origin) / double($site))) * $site}]
  foreach stretch $taken {
    lassign $stretch x1 x2
    if {$x + $width > $x1 && $x < $x2} {
      set x [expr {$origin + int(ceil(($x2 - $origin) / double($site))) * $site}]
    }
  }
  return $x
}

set strips {south {} north {}}
foreach row [$block getRows] {
  set y [expr {[lindex [$row getOrigin] 1] / double($dbu)}]
  if {$y < $spine_y1 - $partition_height} {
    dict lappend strips south $row
  } elseif {$y >= $spine_y2 + $partition_height} {
    dict lappend strips north $row
  }
}

# Each net's pin, taken before any buffer changes the nets
set wanted {south {} north {}}
foreach net $link_nets {
  set iterm [lindex [$net getITerms] 0]
  set side [expr {[[$iterm getInst] getOrient] eq "R0" ? "north" : "south"}]
  set box [$iterm getBBox]
  dict lappend wanted $side [list $net [expr {([$box xMin] + [$box xMax]) / 2}]]
}

set placed_buffers 0
foreach side {south north} {
  set rows [dict get $strips $side]
  set taken [row_gaps $rows]
  set cursor {}
  foreach row $rows {
    dict set cursor $row 0
  }

  foreach item [lsort -integer -index 1 [dict get $wanted $side]] {
    lassign $item net pin_x
    set bterm [lindex [$net getBTerms] 0]
    set cell [expr {[$bterm getIoType] eq "OUTPUT" ? $output_buffer : $input_buffer}]
    set buffer_width [[[ord::get_db] findMaster $cell] getWidth]
    set name [string map {[ _ ] {}} [$bterm getName]]
    set inst [insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
      -buffer_name ${name}_port -net_name ${name}_buffered]

    set best {}
    foreach row $rows {
      set x [next_free $row [dict get $taken $row] \
        [expr {max([dict get $cursor $row], $pin_x - $buffer_width / 2)}] $buffer_width]
      if {$best eq "" || abs($x - $pin_x) < abs([lindex $best 1] - $pin_x)} {
        set best [list $row $x]
      }
    }
    lassign $best row x
    $inst setOrient [$row getOrient]
    $inst setLocation $x [lindex [$row getOrigin] 1]
    $inst setPlacementStatus FIRM
    dict set cursor $row [expr {$x + $buffer_width}]

    set_dont_touch [get_cells [$inst getName]]
    foreach pin {A Y} {
      set_dont_touch [get_nets [[[$inst findITerm $pin] getNet] getName]]
    }
    incr placed_buffers
  }
}
puts "ports: $placed_buffers link port buffers in the strips"

# ============================================================================
# Strip fence
# ============================================================================
# An exclusive region holds the strips with their buffers and taps, so the
# placer and the repairs put no other cell there
set region [odb::dbRegion_create $block port_strips]
$region setRegionType EXCLUSIVE
set group [odb::dbGroup_create $region port_strips]
foreach side {south north} {
  set rows [dict get $strips $side]
  set y1 [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]
  set y2 [tcl::mathfunc::max {*}[lmap row $rows {[$row getBBox] yMax}]]
  odb::dbBox_create $region [[$block getCoreArea] xMin] $y1 [[$block getCoreArea] xMax] $y2
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock] && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
      $group addInst $inst
    }
  }
}
