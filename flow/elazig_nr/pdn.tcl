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
# Rails on M1 and M2, M5 and M6 straps at the partition's pitches, M7 straps
# up to the mesh. M8 and M9 run across the whole die. Each M9 pair, VDD then
# VSS, is centred under a bump column of the integration's 40 um bump grid,
# whose first column is 20 um from the die's west edge.
set bump_pitch 40.0
set bump_first 20.0
set mesh_width 1.6
set mesh_spacing 1.0
# The offset places the centre line of the first strap of a pair.
set mesh_offset [expr {$bump_first - $spine_x1 - ($mesh_width + $mesh_spacing) / 2.0}]

define_pdn_grid -name spine -voltage_domains CORE
add_pdn_stripe -grid spine -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid spine -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid spine -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid spine -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid spine -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid spine -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch 20.0 -offset 4.0 \
  -extend_to_boundary
add_pdn_stripe -grid spine -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $bump_pitch \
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
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid partitions -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch 20.0 -offset 4.0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8}
add_pdn_connect -grid partitions -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# SRAMs
# ============================================================================
# Their M4 supply pins reach the M5 straps of the spine
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeram7_256x32} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
