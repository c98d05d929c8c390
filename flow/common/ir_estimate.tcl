# ----------------------------------------------------------------------------
# ir_estimate.tcl: static drop estimate of one supply net
# ----------------------------------------------------------------------------
# A design-time estimate that guides the grid; sign-off's drop is the sign-off
# run's. Inputs come from the environment:
#   IR_DB        database with the grid and placed cells
#   IR_NET       supply net (VDD or VSS)
#   IR_POWER     instance and watts per line (a sign-off run's instance power)
#   IR_SOURCES   layer, x and y in um per line (the feed points)
#   IR_SOURCE_UM side of each feed point's square, default 2
#   IR_OHMS      layer and resistance pairs (sheet ohms for wires, ohms a cut)
#   IR_IDEAL     layers whose resistance is taken as nearly zero, optional
#   IR_VOLTAGE   instance voltages to write, IR_CURRENT segment currents, and
#   IR_SPICE     the grid as a netlist, each optional
read_db $::env(IR_DB)

set tech  [ord::get_db_tech]
set block [ord::get_db_block]
set net   [$block findNet $::env(IR_NET)]

# ============================================================================
# Resistances
# ============================================================================
set ideal [expr {[info exists ::env(IR_IDEAL)] ? $::env(IR_IDEAL) : {}}]
foreach {layer ohms} $::env(IR_OHMS) {
  if {[lsearch -exact $ideal $layer] >= 0} {
    set ohms 1e-6
  }
  [$tech findLayer $layer] setResistance $ohms
}

# ============================================================================
# Supplies and instance power
# ============================================================================
foreach supply [$block getNets] {
  switch [$supply getSigType] {
    POWER  { set_pdnsim_net_voltage -net [$supply getName] -voltage 0.7 }
    GROUND { set_pdnsim_net_voltage -net [$supply getName] -voltage 0.0 }
  }
}

# The power list names instances without the database's escapes
set by_name [dict create]
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] [$inst getName]
}
set power_file [open $::env(IR_POWER)]
set powered 0
while {[gets $power_file line] >= 0} {
  lassign [split $line "\t"] name watts
  if {[dict exists $by_name $name] && [string is double -strict $watts] && $watts > 0} {
    set_pdnsim_inst_power -inst [dict get $by_name $name] -power $watts
    incr powered
  }
}
close $power_file
puts "instances with power: $powered"

# ============================================================================
# Feed points
# ============================================================================
# The net's own pins are kept as wires, and one pin holds every feed point,
# since the solver feeds a net at its pins.
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} {
  set port [odb::dbBTerm_create $net feed]
}
set pin [odb::dbBPin_create $port]

set units [$block getDbUnitsPerMicron]
set half  [expr {([info exists ::env(IR_SOURCE_UM)] ? $::env(IR_SOURCE_UM) : 2.0) * $units / 2.0}]
set source_file [open $::env(IR_SOURCES)]
set sources 0
while {[gets $source_file line] >= 0} {
  lassign $line layer x y
  if {$layer eq ""} {
    continue
  }
  set cx [expr {round($x * $units)}]
  set cy [expr {round($y * $units)}]
  odb::dbBox_create $pin [$tech findLayer $layer] [expr {int($cx - $half)}] [expr {int($cy - $half)}] \
    [expr {int($cx + $half)}] [expr {int($cy + $half)}]
  incr sources
}
close $source_file
$pin setPlacementStatus FIRM
puts "feed points: $sources"

# ============================================================================
# Analysis
# ============================================================================
set options {}
if {[info exists ::env(IR_VOLTAGE)]} {
  lappend options -voltage_file $::env(IR_VOLTAGE)
}
if {[info exists ::env(IR_CURRENT)]} {
  lappend options -enable_em -em_outfile $::env(IR_CURRENT)
}
analyze_power_grid -net $::env(IR_NET) {*}$options

if {[info exists ::env(IR_SPICE)]} {
  write_pg_spice -net $::env(IR_NET) $::env(IR_SPICE)
}
