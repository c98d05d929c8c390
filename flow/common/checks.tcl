# ----------------------------------------------------------------------------
# checks.tcl: constraint, macro and supply checks of a placed level
# ----------------------------------------------------------------------------
source flow/common/stage.tcl

set design $::env(CHECK_DESIGN)
set sdc_file $::env(CHECK_SDC)
set build_dir build/$design
set failures {}

read_corner_libraries SS
read_db $build_dir/place.odb

proc fail {text} {
  lappend ::failures $text
  puts "check: FAIL $text"
}

# ============================================================================
# Constraints of one mode
# ============================================================================
# Each pattern of the constraint file's queries is looked up on its own, and
# one that finds nothing fails the check, as the timer only warns about it.
set watched {get_ports get_pins get_nets get_cells get_clocks get_lib_cells}
foreach query $watched {
  rename $query watched_$query
  proc $query {args} [string map [list @QUERY@ $query] {
    set patterns [lindex $args end]
    set options [lrange $args 0 end-1]
    if {[llength $args] && [string index $patterns 0] ne "-" && "-of_objects" ni $options} {
      foreach pattern $patterns {
        if {![llength [watched_@QUERY@ -quiet {*}$options $pattern]]} {
          fail "@QUERY@ $pattern matches nothing in $::sdc_file"
        }
      }
    }
    return [watched_@QUERY@ {*}$args]
  }]
}

read_sdc $sdc_file
set_wire_values
estimate_parasitics -placement
with_output_to_variable text {check_setup -unconstrained_endpoints -verbose}
if {[regexp {(\d+) unconstrained endpoint} $text -> count]} {
  fail "$count unconstrained endpoints under $sdc_file"
} else {
  puts "check: pass, every endpoint is constrained under $sdc_file"
}

# ============================================================================
# Macros
# ============================================================================
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} {
    fail "macro $name is not placed"
  } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  } elseif {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
}
if {[catch {check_placement -verbose} message]} {
  fail "placement is not legal: $message"
} else {
  puts "check: pass, placement is legal with $macros macros"
}

# ============================================================================
# Supplies
# ============================================================================
set open_pins 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
if {$open_pins} {
  fail "$open_pins supply pins of cells are unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "supply $net is not one connected grid: $message"
  }
}
if {!$open_pins} {
  puts "check: pass, every supply pin is on a connected grid"
}

if {[llength $failures]} {
  puts "check: [llength $failures] failures"
  exit 1
}
