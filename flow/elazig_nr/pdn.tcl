# ----------------------------------------------------------------------------
# pdn.tcl: top power grid, spine straps and upper mesh
# ----------------------------------------------------------------------------
# Sourced by floorplan.tcl after the macros are placed.

# ============================================================================
# Supply nets
# ============================================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Spine
# ============================================================================
# Rails on M1 and M2, M5 to M7 straps, M8 and M9 across the whole die. The
# drop in the middle of the spine was set by the rails and the M7 straps, so
# M5 and M7 straps come every 2.7 um, half the partition's pitch: a rail runs
# half as far to a strap, and each M7 strap carries half the current. M6 keeps
# the partition's 5.4 um. The core reaches the port buffer strips, whose rails
# join the spine through the M5 straps in the channels between partitions. The
# top is fed at the bumps alone, so the mesh layers, which carry no signal,
# are dense and as wide as the rules allow (2 um): a bump's current spreads
# over M9 and M8 before it goes down. M9 pairs, VSS then VDD, stand every 8
# um, and one pair is centred under each column of the integration's 40 um
# bump grid, whose first column is 20 um from the die's west edge.
set bump_first   20.0
set mesh_width   2.0
set mesh_spacing 1.0
set mesh_pitch   8.0
# The offset places the centre line of the first strap of a pair
set mesh_offset [expr {fmod($bump_first - $spine_x1, $mesh_pitch) - ($mesh_width + $mesh_spacing) / 2.0}]

define_pdn_grid -name spine -voltage_domains CORE
add_pdn_stripe -grid spine -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid spine -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid spine -layer M5 -width 0.216 -spacing 0.096 -pitch 2.7 -offset 1.35
add_pdn_stripe -grid spine -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid spine -layer M7 -width 0.544 -spacing 0.224 -pitch 2.7 -offset 2.0
add_pdn_stripe -grid spine -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_row_pitch \
  -offset $mesh_row_offset -extend_to_boundary
add_pdn_stripe -grid spine -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset $mesh_offset -extend_to_boundary

# The kit's default via arrays break the cut spacing rules between M6 and
# M7 and between M8 and M9, so those two connections set their cut pitch.
add_pdn_connect -grid spine -layers {M1 M2}
add_pdn_connect -grid spine -layers {M2 M5}
add_pdn_connect -grid spine -layers {M5 M6}
add_pdn_connect -grid spine -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid spine -layers {M7 M8}
add_pdn_connect -grid spine -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Partitions
# ============================================================================
# M7 straps cross each partition's M6 supply pins, and M8 straps join them to
# the M9 mesh above.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells nr_port -grid_over_boundary
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.224 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid partitions -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch 8.0 -offset 4.0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8}
add_pdn_connect -grid partitions -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# SRAMs
# ============================================================================
# Each SRAM has a grid of its own over its whole outline: M5 straps cross its
# M4 supply pins, and M6 and M7 straps join them to the spine's M8 mesh,
# which runs on over the SRAMs. An SRAM draws its 4 mW through these alone,
# so the M5 straps are wide and close, and M6 comes every 5.4 um, which keeps
# each M5 run short. The M5 straps keep clear of the pin edge, whose pins
# leave on M4. An M8 of the SRAM's own would cut the spine's. On layout T13
# the M5 to M7 straps carried 8.6 mV of the worst SRAM's 25.3 mV, so M5 and
# M6 are as wide as their width tables allow below half their pitch, and M6
# and M7 come twice as often. Wider straps take more cuts in each via array
# as well. Over an SRAM, M5 keeps half of its tracks for signals, and M7 a
# third.
foreach {name value} {memory_m5_width 0.408 memory_m6_width 0.544 memory_m6_pitch 2.7 memory_m7_pitch 2.0} {
  if {![info exists $name]} {
    set $name $value
  }
}
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeram7_256x32} \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid memories -layer M5 -width $memory_m5_width -spacing 0.096 -pitch 1.8 -offset 1.2
add_pdn_stripe -grid memories -layer M6 -width $memory_m6_width -spacing 0.096 -pitch $memory_m6_pitch -offset 1.35
add_pdn_stripe -grid memories -layer M7 -width 0.544 -spacing 0.224 -pitch $memory_m7_pitch -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid memories -layers {M7 M8}

pdngen

# ============================================================================
# Bump landing pads
# ============================================================================
source flow/elazig_nr/bump_pads.tcl
