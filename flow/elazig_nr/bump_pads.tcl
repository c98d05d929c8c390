# ----------------------------------------------------------------------------
# bump_pads.tcl: slotted M9 landing pads under the supply bumps
# ----------------------------------------------------------------------------
# Sourced by pdn.tcl after pdngen. On layout T13, 14.7 mV of the worst
# SRAM's 25.3 mV was lost on M9, most of it in the one 2 um strap that
# carried a bump's current away from its feed point. Under each bump the
# strap of its net gains a finger each side, 24 um long and joined by three
# bars, and each outer finger takes a via array down to every M8 strap of the
# net that it crosses. The M9 strap of the other net is cut where the pad
# stands. The kit allows M9 shapes 2 um wide, so the pad is slotted: 2 um
# fingers and bars with 1 um between them. Taller pads cut the other net's
# straps over the SRAM row and gained nothing more.

if {![info exists pad_half_height]} {
  set pad_half_height 12.0
}
set pad_cut_margin  1.0
set pad_finger_step 3.0
set strap_width     $mesh_width

# A piece of a cut strap that is too short to reach an M8 strap of its net
# would hang loose, so it goes too.
set shortest_piece [expr {round(($mesh_row_pitch + $mesh_width) * [[ord::get_db_block] getDbUnitsPerMicron])}]
set strap_offset    [expr {($mesh_width + $mesh_spacing) / 2.0}]

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set m8    [$tech findLayer M8]
set m9    [$tech findLayer M9]

proc um_to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# The M8 to M9 via array of a 2 um crossing, as pdngen made it
set crossing_via ""
foreach via [$block getVias] {
  if {[[$via getBottomLayer] getName] eq "M8" && [string match *2000_2000* [$via getName]]} {
    set crossing_via $via
    break
  }
}
if {$crossing_via eq ""} {
  error "bump_pads: no 2 um M8 to M9 via array in the grid"
}

# Supply wires of one net on one layer, as boxes
proc net_boxes {net layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend boxes $box
      }
    }
  }
  return $boxes
}

# Cuts an M9 strap of the other net out of a window, with the vias below it
proc cut_strap {net x1 x2 y1 y2} {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMax] <= $x1 || [$box xMin] >= $x2 || [$box yMax] <= $y1 || [$box yMin] >= $y2} {
        continue
      }
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [[$via getTopLayer] getName] eq "M9"} {
          odb::dbSBox_destroy $box
        }
        continue
      }
      if {[[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      set keep [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      odb::dbSBox_destroy $box
      lassign $keep bx1 by1 bx2 by2
      if {$y1 - $by1 >= $::shortest_piece} {
        odb::dbSBox_create $swire $::m9 $bx1 $by1 $bx2 $y1 STRIPE
      }
      if {$by2 - $y2 >= $::shortest_piece} {
        odb::dbSBox_create $swire $::m9 $bx1 $y2 $bx2 $by2 STRIPE
      }
    }
  }
}

# ============================================================================
# Bumps
# ============================================================================
# The integration's grid: 40 um from 20 um off the die's lower left corner,
# VDD where column plus row is even. A row within 20 um of the north edge is
# left out.
set die [$block getDieArea]
set die_width_um  [expr {[$die xMax] / double($dbu)}]
set die_height_um [expr {[$die yMax] / double($dbu)}]
set bump_pitch 40.0
set pads 0
set vias 0

set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set pad_wire [dict create]
foreach net [list $vdd $vss] {
  set swire [odb::dbSWire_create $net ROUTED]
  dict set pad_wire [$net getName] $swire
}

for {set column 0} {$bump_first + $column * $bump_pitch <= $die_width_um - 19.0} {incr column} {
  for {set row 0} {$bump_first + $row * $bump_pitch <= $die_height_um - 19.0} {incr row} {
    set cx [expr {$bump_first + $column * $bump_pitch}]
    set by [expr {$bump_first + $row * $bump_pitch}]
    if {($column + $row) % 2 == 0} {
      set net $vdd
      set other $vss
      set side 1.0
    } else {
      set net $vss
      set other $vdd
      set side -1.0
    }

    # Fingers: the bump's own strap and one finger step each side of it
    set strap_left [expr {$cx + $side * $strap_offset - $strap_width / 2.0}]
    set fingers {}
    foreach step {-1 0 1} {
      lappend fingers [expr {$strap_left + $step * $pad_finger_step}]
    }
    set pad_x1 [lindex $fingers 0]
    set pad_x2 [expr {[lindex $fingers end] + $strap_width}]
    set pad_y1 [expr {$by - $pad_half_height}]
    set pad_y2 [expr {$by + $pad_half_height}]

    # The other net's straps leave the pad and its spacing
    cut_strap $other [um_to_dbu [expr {$pad_x1 - $pad_cut_margin}]] [um_to_dbu [expr {$pad_x2 + $pad_cut_margin}]] \
      [um_to_dbu [expr {$pad_y1 - $pad_cut_margin}]] [um_to_dbu [expr {$pad_y2 + $pad_cut_margin}]]

    set swire [dict get $pad_wire [$net getName]]
    foreach left $fingers {
      odb::dbSBox_create $swire $m9 [um_to_dbu $left] [um_to_dbu $pad_y1] \
        [um_to_dbu [expr {$left + $strap_width}]] [um_to_dbu $pad_y2] STRIPE
    }
    foreach bar_y [list $pad_y1 [expr {$by - $strap_width / 2.0}] [expr {$pad_y2 - $strap_width}]] {
      odb::dbSBox_create $swire $m9 [um_to_dbu $pad_x1] [um_to_dbu $bar_y] \
        [um_to_dbu $pad_x2] [um_to_dbu [expr {$bar_y + $strap_width}]] STRIPE
    }

    # A via array at each crossing of a finger with an M8 strap of the net,
    # except on the bump's own strap, which pdngen joined already
    foreach box [net_boxes $net $m8] {
      if {[$box yMin] < [um_to_dbu $pad_y1] || [$box yMax] > [um_to_dbu $pad_y2]} {
        continue
      }
      if {[$box yMax] - [$box yMin] != [um_to_dbu $strap_width]} {
        continue
      }
      set via_y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach left [list [lindex $fingers 0] [lindex $fingers 2]] {
        set via_x [um_to_dbu [expr {$left + $strap_width / 2.0}]]
        if {$via_x < [$box xMin] || $via_x > [$box xMax]} {
          continue
        }
        odb::dbSBox_create $swire $crossing_via $via_x $via_y STRIPE
        incr vias
      }
    }
    incr pads
  }
}
# Edge pins of a strap piece that was removed go with it. The grid builder
# keeps all edge shapes of a net in one pin, which is drawn again without them.
set loose_pins 0
foreach net [list $vdd $vss] {
  set straps [net_boxes $net $m9]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      set kept {}
      foreach box [$pin getBoxes] {
        set joined [expr {[$box getTechLayer] ne $m9}]
        foreach strap $straps {
          if {$joined} {
            break
          }
          if {[$strap xMin] <= [$box xMax] && [$strap xMax] >= [$box xMin] && \
              [$strap yMin] <= [$box yMax] && [$strap yMax] >= [$box yMin]} {
            set joined 1
          }
        }
        if {$joined} {
          lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
          incr loose_pins
        }
      }
      if {[llength $kept] == [llength [$pin getBoxes]]} {
        continue
      }
      set status [$pin getPlacementStatus]
      odb::dbBPin_destroy $pin
      set pin [odb::dbBPin_create $port]
      foreach box $kept {
        odb::dbBox_create $pin {*}$box
      }
      $pin setPlacementStatus $status
    }
  }
}
puts "bump_pads: $pads pads, $vias via arrays added, $loose_pins edge pins of cut straps removed"
