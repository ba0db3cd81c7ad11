# Slice power grid

source $::env(OBJECTS_DIR)/slice_floorplan.tcl

# Connect the supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid with its supply pins on M6
# The top joins these pins from its M7 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $slice_grid(m5_width) -spacing $slice_grid(m5_spacing) \
  -pitch $slice_grid(m5_pitch) -offset $slice_grid(m5_offset)
add_pdn_stripe -grid core -layer M6 -width $slice_grid(m6_width) -spacing $slice_grid(m6_spacing) \
  -pitch $slice_grid(m6_pitch) -offset $slice_grid(m6_offset)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Strap the macros on M5 and join their M4 supply pins
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macros -layer M5 -width $slice_grid(m5_width) -spacing $slice_grid(m5_spacing) \
  -pitch $slice_grid(macro_m5_pitch) -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
