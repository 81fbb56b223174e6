# Decap cells ahead of detailed routing

# Target
# The filler area is what the rows leave once the cells are placed, and
# DECAP_SHARE_PCT of it takes decap. Each cell's capacitance is given as its
# area, so the target capacitance is an area too.
set block [ord::get_db_block]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr { $row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]] }]
}
proc placed_area { pattern } {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] && [string match $pattern [$master getName]] } {
      set area [expr { $area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
    }
  }
  return $area
}
set filler_area [expr { $row_area - [placed_area *] }]
set target [expr { $filler_area * $::env(DECAP_SHARE_PCT) / 100.0 }]

# Placement by drop
# insert_decap fills the places of highest drop first.
set decaps {}
foreach name {sg13g2_decap_8 sg13g2_decap_4} {
  set master [[ord::get_db] findMaster $name]
  lappend decaps $name [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
}
analyze_power_grid -net VDD
insert_decap -target_cap $target -cells $decaps -net VDD
global_connect

set decap_area [placed_area sg13g2_decap_*]
utl::info FLW 940 [format "Decap %.0f um2 of %.0f um2 filler area (%.1f%%, target %s%%)." \
  $decap_area $filler_area [expr { 100.0 * $decap_area / $filler_area }] $::env(DECAP_SHARE_PCT)]
if { $decap_area < $target * 0.98 } {
  utl::error FLW 941 "insert_decap placed less decap than the target."
}
