# ----------------------------------------------------------------------------
# synth.tcl: gatesyn synthesis of one level
# ----------------------------------------------------------------------------
lassign $argv top out_dir sdc blackboxes macro_libs
set rtl_files [lrange $argv 5 end]
file mkdir $out_dir

# ============================================================================
# Libraries
# ============================================================================
# Slow corner only. RVT comes first, so it sets the units (ps, fF) and gives
# the flops. SLVT is left to the placer's repair, to hold it under the
# specification's share of cells.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  foreach group {SIMPLE AO OA} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
}
foreach lib $macro_libs {
  read_liberty $lib
}

# Small cells that crowd the pins, scan flops (swapped in after the
# floorplan), DFFHQx4, whose Q output has no scan twin, and clock gates other
# than the ICGx1 that the RTL instantiates
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
set_thread_count 4

# ============================================================================
# Design
# ============================================================================
foreach box $blackboxes {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$rtl_files

# Registers keep their source names and polarity, so the sign-off checks
# pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc

# ============================================================================
# Synthesis
# ============================================================================
synthesize -stages $out_dir/stages
write_netlist $out_dir/$top.v

report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_checks -path_count 20 > $out_dir/paths.rpt

# ============================================================================
# Cell counts
# ============================================================================
# Standard cells apart from macros and hardened blocks
set counts {cells 0 buffers 0 registers 0 clock_gates 0 macros 0 blocks 0}
set areas {cells 0.0 macros 0.0}
set usage [open $out_dir/cell_usage.rpt]
foreach line [split [read $usage] \n] {
  if {![regexp {^\s+(\d+)\s+([\d.]+)\s+(\S+)$} $line -> count area cell] || $cell eq "cells"} {
    continue
  }
  if {[string match fake* $cell]} {
    dict incr counts macros $count
    dict set areas macros [expr {[dict get $areas macros] + $area}]
    continue
  }
  if {$cell in $blackboxes} {
    dict incr counts blocks $count
    continue
  }
  dict incr counts cells $count
  dict set areas cells [expr {[dict get $areas cells] + $area}]
  if {[string match BUF* $cell]} { dict incr counts buffers $count }
  if {[regexp {^(DFF|SDF|DHL|DLL)} $cell]} { dict incr counts registers $count }
  if {[string match ICG* $cell]} { dict incr counts clock_gates $count }
}
close $usage

set report [open $out_dir/cells.rpt w]
puts $report [format "%-32s %9d" "standard cells" [dict get $counts cells]]
puts $report [format "%-32s %9d" "logic cells without buffers" [expr {[dict get $counts cells] - [dict get $counts buffers]}]]
puts $report [format "%-32s %9d" "buffers" [dict get $counts buffers]]
puts $report [format "%-32s %9d" "registers" [dict get $counts registers]]
puts $report [format "%-32s %9d" "clock gates" [dict get $counts clock_gates]]
puts $report [format "%-32s %9.1f" "standard-cell area (um2)" [dict get $areas cells]]
puts $report [format "%-32s %9d" "macros" [dict get $counts macros]]
puts $report [format "%-32s %9.1f" "macro area (um2)" [dict get $areas macros]]
puts $report [format "%-32s %9d" "hardened blocks" [dict get $counts blocks]]
close $report
