# Top-level power grid

source $::env(OBJECTS_DIR)/top_floorplan.tcl

# Connect the supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the slices' pin centre and their lowest M6 supply pin rows
# Sign-off feeds a slice's current in at the centre of each of its M6 supply pins, so the M7, M8 and M9 straps
# below are placed from that centre and from the pin rows.
set block [ord::get_db_block]
set slice_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dje_slice"} {
    lappend slice_x [ord::dbu_to_microns [lindex [$inst getOrigin] 0]]
    set slice_y [ord::dbu_to_microns [lindex [$inst getOrigin] 1]]
    set slice_master [$inst getMaster]
  }
}
set slice_x [lsort -real $slice_x]
foreach net {VDD VSS} {
  set row($net) ""
  foreach pin [[$slice_master findMTerm $net] getMPins] {
    foreach box [$pin getGeometry] {
      if {[[$box getTechLayer] getName] ne "M6"} continue
      set pin_centre [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {$row($net) eq "" || $y < $row($net)} { set row($net) $y }
    }
  }
}
set slice_centre [expr {[lindex $slice_x 0] + $pin_centre}]
set slice_stride [expr {[lindex $slice_x 1] - [lindex $slice_x 0]}]
set core_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set core_y [ord::dbu_to_microns [[$block getCoreArea] yMin]]

# Check that one M7 pair and one M9 pair fall on every slice
# The M7 pitch is a ninth and the M9 pitch a quarter of the slices' stride.
set m7_pitch $top_grid(m7_pitch)
set m9_pitch $top_grid(m9_pitch)
foreach {pitch steps} [list $m7_pitch 9 $m9_pitch 4] {
  if {abs($slice_stride - $steps * $pitch) > 0.0005} {
    utl::error FLW 942 "top grid: the slices' stride $slice_stride um is not $steps pitches of $pitch um"
  }
}
proc strap_offset {centre origin pitch} {
  return [format %.3f [expr {fmod($centre - $origin, $pitch)}]]
}

# Build the core grid with its supply pins on M9
# M1, M2, M5 and M6 stop at the slices, whose obstructions cover those layers. M7 runs over the slices and
# joins their M6 supply pins, and M8 and M9 form the mesh above.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Strap M5 at half the M6 pitch
# At 5.4 um the rails ran up to 5 um past the last M5 strap at the rows' ends beside the lookup macros, where the
# hold bands put the clock and repair buffers.
add_pdn_stripe -grid core -layer M5 -width $top_grid(m5_width) -spacing $top_grid(m5_spacing) \
  -pitch $top_grid(m5_pitch) -offset $top_grid(m5_offset)
add_pdn_stripe -grid core -layer M6 -width $top_grid(m6_width) -spacing $top_grid(m6_spacing) \
  -pitch $top_grid(m6_pitch) -offset $top_grid(m6_offset)

# Centre an M7 pair on each slice, ground first, with both edges on the 32 nm grid of the M7 deck rules
# Keep the pair in one command. As two commands with -nets, pdngen left out one net's M7, M8 and M9 without a warning.
add_pdn_stripe -grid core -layer M7 -width $top_grid(m7_width) -spacing $top_grid(m7_spacing) -pitch $m7_pitch -starts_with GROUND \
  -offset [strap_offset [expr {$slice_centre - 0.32}] $core_x $m7_pitch]

# Run each M8 strap midway between two pin rows of its net, so that no slice pin row is more than 2.7 um of M7 from
# an M8 strap
add_pdn_stripe -grid core -layer M8 -nets VDD -width $top_grid(m8_width) -pitch $top_grid(m8_pitch) \
  -offset [strap_offset [expr {$slice_y + $row(VDD) + 2.7}] $core_y $top_grid(m8_pitch)]
add_pdn_stripe -grid core -layer M8 -nets VSS -width $top_grid(m8_width) -pitch $top_grid(m8_pitch) \
  -offset [strap_offset [expr {$slice_y + $row(VSS) + 8.1}] $core_y $top_grid(m8_pitch)]

# Centre an M9 pair on each slice, ground first
add_pdn_stripe -grid core -layer M9 -width $top_grid(m9_width) -spacing $top_grid(m9_spacing) -pitch $m9_pitch -starts_with GROUND \
  -offset [strap_offset [expr {$slice_centre - 1.4}] $core_x $m9_pitch]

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
