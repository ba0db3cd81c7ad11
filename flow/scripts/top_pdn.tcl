# Top-level power grid

source $::env(OBJECTS_DIR)/top_floorplan.tcl

# Connect the supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid with its supply pins on M9
# M1, M2, M5 and M6 stop at the slices, whose obstructions cover those layers. M7 runs over the slices and
# joins their M6 supply pins, and M8 and M9 form the mesh above.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $top_grid(m5_width) -spacing $top_grid(m5_spacing) \
  -pitch $top_grid(m5_pitch) -offset $top_grid(m5_offset)
add_pdn_stripe -grid core -layer M6 -width $top_grid(m6_width) -spacing $top_grid(m6_spacing) \
  -pitch $top_grid(m6_pitch) -offset $top_grid(m6_offset)
add_pdn_stripe -grid core -layer M7 -width $top_grid(m7_width) -spacing $top_grid(m7_spacing) \
  -pitch $top_grid(m7_pitch) -offset $top_grid(m7_offset)
add_pdn_stripe -grid core -layer M8 -width $top_grid(m8_width) -spacing $top_grid(m8_spacing) \
  -pitch $top_grid(m8_pitch) -offset $top_grid(m8_offset)
add_pdn_stripe -grid core -layer M9 -width $top_grid(m9_width) -spacing $top_grid(m9_spacing) \
  -pitch $top_grid(m9_pitch) -offset $top_grid(m9_offset)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 and V8 cuts wider than pdngen's default arrays, which break the deck's cut spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Cut the core grid around the slices and macros by half the rows' halo
# With the full halo, the straps stopped short of the last rail under each slice, which then fed 80 um of cells from
# its ends.
set grid_halo [lrepeat 4 [expr {$::env(MACRO_ROWS_HALO_Y) / 2.0}]]

# Join the slices' M6 supply pins from the M7 straps
define_pdn_grid -name slices -voltage_domains CORE -macro -cells dje_slice -halo $grid_halo
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# Strap the lookup macros on M5 and join their M4 supply pins
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeram7_256x256 -halo $grid_halo
add_pdn_stripe -grid macros -layer M5 -width $top_grid(m5_width) -spacing $top_grid(m5_spacing) \
  -pitch $top_grid(macro_m5_pitch) -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
