# ----------------------------------------------------------------------------
# setup.tcl: top level design, libraries and constraints
# ----------------------------------------------------------------------------
source flow/common/stage.tcl

set design elazig_nr
set build_dir build/elazig_nr
set netlist $build_dir/synth/$design.v

# The partition's abstract and slow view come from the partition flow. Both
# paths and the constraints can be overridden from make.
set sdc_file constraints/elazig_nr.func.sdc
set partition_lef build/nr_port/views/nr_port.lef
set partition_lib build/nr_port/views/nr_port_SS.lib
foreach {name variable} {TOP_SDC sdc_file PARTITION_LEF partition_lef PARTITION_LIB partition_lib} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    set $variable $::env($name)
  }
}

# The kit's wire values stop at M7, and the grid analysis refuses straps on
# layers without resistance, so M8 and M9 take the extraction rules' values.
proc set_top_wire_values {} {
  set_wire_values
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

set_thread_count 4
read_kit_lef
read_corner_libraries SS

# ============================================================================
# SRAMs and partition
# ============================================================================
set platform $::env(FLOW_HOME)/platforms/asap7
foreach memory {fakeregfile_128x64 fakeram7_256x32} {
  read_lef $platform/lef/$memory.lef
  read_liberty $platform/lib/NLDM/$memory.lib
}
read_lef $partition_lef
read_liberty $partition_lib

# ============================================================================
# Cell choice
# ============================================================================
# Repairs keep to the cells that synthesis may use. The weak cells would
# crowd the pins and slow the long spine wires, and the x4 flops have no
# scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# ============================================================================
# Utilization
# ============================================================================
# As the specification counts it: standard cells, taps and fill aside, and
# the SRAMs, over the spine rectangle between the two partition rows
proc report_spine_utilization {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set memory_area 0.0
  set south_top {}
  set north_bottom {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) ** 2}]
    if {[$master getName] eq "nr_port"} {
      set box [$inst getBBox]
      if {[$inst getOrient] eq "R0"} {
        set north_bottom [expr {$north_bottom eq "" ? [$box yMin] : min($north_bottom, [$box yMin])}]
      } else {
        set south_top [expr {$south_top eq "" ? [$box yMax] : max($south_top, [$box yMax])}]
      }
    } elseif {[$master isBlock]} {
      set memory_area [expr {$memory_area + $area}]
    } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set spine_area [expr {[$core dx] * ($north_bottom - $south_top) / double($dbu) ** 2}]
  set report [open $file w]
  puts $report [format "%-18s %10.1f um2" "standard cells" $cell_area]
  puts $report [format "%-18s %10.1f um2" "SRAMs" $memory_area]
  puts $report [format "%-18s %10.1f um2" "spine" $spine_area]
  puts $report [format "%-18s %10.1f %%" "utilization" [expr {100.0 * ($cell_area + $memory_area) / $spine_area}]]
  puts $report [format "%-18s %10.1f um2" "die" [expr {[[$block getDieArea] dx] * [[$block getDieArea] dy] / double($dbu) ** 2}]]
  close $report
  expr {100.0 * ($cell_area + $memory_area) / $spine_area}
}
