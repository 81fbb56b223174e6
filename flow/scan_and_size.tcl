# Scan flops and core outline, ahead of initialize_floorplan

# ABC buffers
# We strip them here rather than after initialize_floorplan, so that the core
# is sized from the cells that are placed.
remove_buffers

# Scan flops
# scan_replace crashes on IHP once the power grid exists, so every flop with a
# scan twin is swapped now. The chains are stitched after global placement.
set flops_before 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] } {
    incr flops_before
  }
}
scan_replace
set scan_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    incr scan_flops
  }
}
utl::info FLW 901 "Scan replacement: $scan_flops scan flops of $flops_before sequential cells."

# Test enable of the inferred clock gates
# Synthesis ties their SCE low through the shared tie cell, whose net also
# holds other pins, so each SCE moves to scan_en on its own. In shift mode
# every gated flop then clocks, as the root gates' flops do.
set block [ord::get_db_block]
set scan_en_net [[$block findBTerm scan_en] getNet]
set inferred_gates 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [string match u_clock_ctrl.* [$inst getName]] } {
    continue
  }
  set sce [$inst findITerm SCE]
  $sce disconnect
  $sce connect $scan_en_net
  incr inferred_gates
}
utl::info FLW 903 "Clock gates from synthesis: $inferred_gates, test enable on scan_en."

# Core outline
# The core is square and sized so that standard cells (no fill or decap) and
# macros take CORE_UTILIZATION_TARGET percent of it. PLACEMENT_GROWTH_PCT
# allows for the buffers that placement repair adds.
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { ![$master isFiller] } {
    set cell_area [expr { $cell_area + $area }]
  }
}

set growth 1.0
if { [env_var_exists_and_non_empty PLACEMENT_GROWTH_PCT] } {
  set growth [expr { 1.0 + $::env(PLACEMENT_GROWTH_PCT) / 100.0 }]
}
set target [expr { $::env(CORE_UTILIZATION_TARGET) / 100.0 }]
set side [expr { sqrt(($cell_area * $growth + $macro_area) / $target) }]

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set rows [expr { round($side / $row_height) }]
set core_height [expr { $rows * $row_height }]
set core_width [expr { round($core_height / $site_width) * $site_width }]

# The core's corner sits on the site grid, and on the row grid, which is
# also the horizontal track grid (nine 0.42 um tracks a row). The die is
# square, with the spare fraction of a row on its north and east margins.
set margin_x [expr { ceil($::env(CORE_MARGIN_UM) / $site_width - 1e-6) * $site_width }]
set margin_y [expr { ceil($::env(CORE_MARGIN_UM) / $row_height - 1e-6) * $row_height }]
set die_side [expr { max($core_width + 2 * $margin_x, $core_height + 2 * $margin_y) }]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr { $margin_x + $core_width }] [expr { $margin_y + $core_height }]]
set ::env(DIE_AREA) [format "%.2f %.2f %.2f %.2f" 0 0 $die_side $die_side]

utl::info FLW 902 [format "Core sizing: cells %.0f um2, macros %.0f um2, growth %.2f, side %.1f um, core %.2f x %.2f um (%d rows)." \
  $cell_area $macro_area $growth $side $core_width $core_height $rows]
