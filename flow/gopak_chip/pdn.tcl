# Power grid of gopak_chip: core ring and TopMetal2 straps over the partition (the flow runs pdngen, then pad_feeds.tcl)

# Supply pins
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Ring and straps
# The ring runs horizontally on TopMetal2 and vertically on TopMetal1, VDD
# outside. Within the core ring band it keeps 5 um from the pads, 5 um between
# its lines and 10 um from the rows, and the lines take the rest. Straps are
# 20 um wide at a pitch of 75.6 um for each net, so neighbours stand 17.8 um
# apart and the TopMetal2 lines keep the 5 um that wide lines need (TM2.bR).
set pad_gap 5.0
set ring_space 5.0
set ring_width [expr { ($::env(CORE_RING_BAND) - $pad_gap - $ring_space - 10.0) / 2.0 }]
set strap_width 20.0
set strap_pitch 75.6
if { $strap_pitch / 2.0 - $strap_width < 5.0 || $ring_space < 5.0 } {
  utl::error FLW 960 "TopMetal2 straps or ring lines closer than 5 um."
}
if { $ring_width > 30.0 || $strap_width > 30.0 } {
  utl::error FLW 965 "Ring lines or straps wider than 30 um would need slits."
}

set block [ord::get_db_block]
set core [$block findInst u_core]
set core_area [$block getCoreArea]
set core_bottom [ord::dbu_to_microns [$core_area yMin]]
set strap_offset [expr { [ord::dbu_to_microns [[$core getBBox] yMin]] + 20.0 - $core_bottom }]

define_pdn_grid -name chip -voltage_domains CORE
add_pdn_ring -grid chip -layers {TopMetal2 TopMetal1} -widths $ring_width -spacings $ring_space \
  -pad_offsets $pad_gap -starts_with GROUND
add_pdn_stripe -grid chip -layer TopMetal2 -width $strap_width -pitch $strap_pitch \
  -offset $strap_offset -starts_with POWER -extend_to_core_ring
add_pdn_connect -grid chip -layers {TopMetal1 TopMetal2}

# Rails for the antenna cells beside the partition, joined to the ring's
# TopMetal1 sides
add_pdn_stripe -grid chip -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_connect -grid chip -layers {Metal1 TopMetal1}

# The partition's supply pins are TopMetal1 straps; the chip only adds vias
# where its TopMetal2 straps cross them.
define_pdn_grid -name partition -macro -instances u_core -grid_over_pg_pins
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
