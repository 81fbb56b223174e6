# Core partition u_core, centred in the die inside the pad ring and the core ring band

set block [ord::get_db_block]
set core [$block findInst u_core]
if { $core == "NULL" } {
  utl::error FLW 954 "No core partition u_core in the netlist."
}

set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set core_width [ord::dbu_to_microns [[$core getMaster] getWidth]]
set core_height [ord::dbu_to_microns [[$core getMaster] getHeight]]

# Placement grid
set site [lindex [[lindex [$block getRows] 0] getSite] 0]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set x [expr { round(($die_width - $core_width) / 2.0 / $site_width) * $site_width }]
set y [expr { round(($die_height - $core_height) / 2.0 / $row_height) * $row_height }]

# The pad rows end seal ring, bond pad and pad height in from the die edge;
# the core ring band and a routing margin must fit between them and the core.
set pad_inner [expr { $::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE) + $::env(IO_LENGTH) }]
set margin [expr { min($x, $y, $die_width - $x - $core_width, $die_height - $y - $core_height) - $pad_inner - $::env(CORE_RING_BAND) }]
if { $margin < 10.0 } {
  utl::error FLW 955 [format "Core %.2f x %.2f um leaves %.1f um beside the core ring band, under 10 um." \
    $core_width $core_height $margin]
}

place_macro -macro_name u_core -location [list $x $y] -orientation R0 -exact
$core setPlacementStatus LOCKED
utl::info FLW 956 [format "Core %.2f x %.2f um at (%.2f, %.2f), %.1f um beside the core ring band." \
  $core_width $core_height $x $y $margin]
