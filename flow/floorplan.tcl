# Macro bands, logic spines, halos, mouth blockages and pins of gopak_core

# ORFS sources hooks inside a procedure, so the procedures below share these
# through the global namespace.
global core_lx core_ly core_ux core_uy site_width row_height halo mouth gap spine_prefixes

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

set halo $::env(MACRO_HALO_UM)
set mouth [expr { $::env(MACRO_MOUTH_HALO_UM) - $halo }]
set spine_density $::env(SPINE_DENSITY)

# Macros by master and instance name
proc find_macro { master_name suffix } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [[$inst getMaster] getName] == $master_name
         && [string range $name end-[expr { [string length $suffix] - 1 }] end] == $suffix } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 910 "Expected one $master_name ending in $suffix, found [llength $found]."
  }
  return [lindex $found 0]
}

set w1024 RM_IHPSG13_1P_1024x64_c2_bm_bist
set w512 RM_IHPSG13_1P_512x64_c2_bm_bist
set w64 RM_IHPSG13_1P_64x64_c2_bm_bist

set rb0 [find_macro $w1024 u_rewind_buf.u_rb0.u_macro]
set rb1 [find_macro $w1024 u_rewind_buf.u_rb1.u_macro]
set f [find_macro $w512 u_feature_window.u_f.u_macro]
set fb [find_macro $w64 u_filterbank.u_fb.u_macro]
set a0 [find_macro $w512 u_array.u_act_mem.u_a0.u_macro]
set a1 [find_macro $w512 u_array.u_act_mem.u_a1.u_macro]
set w0 [find_macro $w1024 u_array.u_weight_mem.u_w0.u_macro]
set w1 [find_macro $w1024 u_array.u_weight_mem.u_w1.u_macro]
set w2 [find_macro $w1024 u_array.u_weight_mem.u_w2.u_macro]
set w3 [find_macro $w1024 u_array.u_weight_mem.u_w3.u_macro]

proc macro_width { inst } {
  return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}
proc macro_height { inst } {
  return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}

# Spine cell areas
# Flops are assigned to a spine by the unit in their name, macros by the band
# that faces it, and every other cell follows the nearest register or macro
# that it feeds. Cells that reach none of them count for the east column.
set spine_prefixes {
  front_end  {u_i2s_rx. u_rewind_buf. u_filterbank. u_log_energy. u_feature_window.}
  activation {u_array.u_act_mem. u_array.u_requant. u_clock_ctrl.}
  array      {u_array.u_weight_mem. u_array.u_mac_array.}
}

proc spine_of_name { name } {
  foreach { spine prefixes } $::spine_prefixes {
    foreach prefix $prefixes {
      if { [string first $prefix $name] == 0 } {
        return $spine
      }
    }
  }
  return east
}

set spine_area [dict create front_end 0.0 activation 0.0 array 0.0 east 0.0]
set queue {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isSequential] } {
    set spine [spine_of_name [$inst getName]]
    set assigned($inst) $spine
    lappend queue $inst
  }
}
while { [llength $queue] > 0 } {
  set next {}
  foreach inst $queue {
    set spine $assigned($inst)
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set net [$iterm getNet]
      if { $net == "NULL" } {
        continue
      }
      foreach driver [$net getITerms] {
        if { ![$driver isOutputSignal] } {
          continue
        }
        set source [$driver getInst]
        if { ![info exists assigned($source)] } {
          set assigned($source) $spine
          lappend next $source
        }
      }
    }
  }
  set queue $next
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  set spine east
  if { [info exists assigned($inst)] } {
    set spine $assigned($inst)
  }
  set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  dict set spine_area $spine [expr { [dict get $spine_area $spine] + $area }]
}
array unset assigned

# Spine heights
# Each spine spans both macro columns. Its height holds its cells at
# SPINE_DENSITY; whatever the square core leaves over is shared out in
# proportion, so that the three spines end at one density.
set gap [expr { 2 * $halo }]
set column_width [macro_width $w0]
set spine_width [expr { 2 * $column_width + $gap }]

set band_height [expr { [macro_height $rb0] + [macro_height $f] + [macro_height $a0] \
  + [macro_height $w0] + [macro_height $w2] }]
# RB mouth, F mouth, F to A channel, A mouth, W0 top, W0 mouth, W2 mouth
set halo_height [expr { 8 * $halo }]
set spine_total [expr { ($core_uy - $core_ly) - $band_height - $halo_height }]

set needed 0.0
foreach spine {front_end activation array} {
  set height [expr { [dict get $spine_area $spine] / ($spine_width * $spine_density) }]
  set height [expr { max($height, 2 * $mouth + 4 * $row_height) }]
  dict set spine_height $spine $height
  set needed [expr { $needed + $height }]
}
if { $needed > $spine_total } {
  utl::error FLW 911 [format "Spines need %.1f um, the core leaves %.1f um." $needed $spine_total]
}
set scale [expr { $spine_total / $needed }]
foreach spine {front_end activation array} {
  set area [dict get $spine_area $spine]
  set height [expr { [dict get $spine_height $spine] * $scale }]
  dict set spine_height $spine $height
  utl::info FLW 912 [format "Spine %-10s cells %9.0f um2, height %6.1f um, density %.2f." \
    $spine $area $height [expr { $area / ($spine_width * $height) }]]
}
utl::info FLW 913 [format "East column cells %.0f um2 over %.0f um." \
  [dict get $spine_area east] [expr { $core_ux - $core_lx - $spine_width - $halo }]]

# Macro placement
# Every macro's top edge sits on a row boundary, which is also a Metal1,
# Metal3 and Metal5 track (a row is nine 0.42 um tracks). Bands are stacked
# from the north edge with their tops rounded down, and the lowest band sits
# on the south edge, so the array spine takes what rounding leaves.
proc row_below { y } {
  return [expr { $::core_ly + floor(($y - $::core_ly) / $::row_height + 1e-6) * $::row_height }]
}

proc place_band { insts top orient } {
  set x $::core_lx
  foreach inst $insts {
    set y [expr { $top - [macro_height $inst] }]
    $inst setOrient $orient
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
    utl::info FLW 914 [format "%-40s %s at (%.3f, %.3f)" [$inst getName] $orient $x $y]
    set x [expr { $x + [macro_width $inst] + $::gap }]
    set x [expr { $::core_lx + ceil(($x - $::core_lx) / $::site_width - 1e-6) * $::site_width }]
  }
}

set rb_top $core_uy
place_band [list $rb0 $rb1] $rb_top R0
set front_end_top [expr { $rb_top - [macro_height $rb0] - $halo }]
set f_top [row_below [expr { $front_end_top - [dict get $spine_height front_end] - $halo }]]
place_band [list $f $fb] $f_top MX
set a_top [row_below [expr { $f_top - [macro_height $f] - $gap }]]
place_band [list $a0 $a1] $a_top R0
set activation_top [expr { $a_top - [macro_height $a0] - $halo }]
set w_top [row_below [expr { $activation_top - [dict get $spine_height activation] - $halo }]]
place_band [list $w0 $w1] $w_top R0
set array_top [expr { $w_top - [macro_height $w0] - $halo }]
set w_low_top [expr { $core_ly + ceil([macro_height $w2] / $row_height) * $row_height }]
place_band [list $w2 $w3] $w_low_top MX

dict set spine_height front_end [expr { $front_end_top - $f_top - $halo }]
dict set spine_height activation [expr { $activation_top - $w_top - $halo }]
dict set spine_height array [expr { $array_top - $w_low_top - $halo }]
foreach spine {front_end activation array} {
  utl::info FLW 915 [format "Spine %-10s placed height %6.1f um." $spine [dict get $spine_height $spine]]
}

# Mouth blockages
# The halo is cut out of the rows around every macro. In front of each pin
# edge a further soft blockage keeps global placement out of the pin escape,
# while the legalizer and repair may still use it.
proc mouth_blockage { inst side } {
  set box [$inst getBBox]
  set x0 [ord::dbu_to_microns [$box xMin]]
  set x1 [ord::dbu_to_microns [$box xMax]]
  if { $side == "south" } {
    set y1 [expr { [ord::dbu_to_microns [$box yMin]] - $::halo }]
    set y0 [expr { $y1 - $::mouth }]
  } else {
    set y0 [expr { [ord::dbu_to_microns [$box yMax]] + $::halo }]
    set y1 [expr { $y0 + $::mouth }]
  }
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
  $blockage setSoft
}

foreach inst [list $rb0 $rb1 $a0 $a1 $w0 $w1] {
  mouth_blockage $inst south
}
foreach inst [list $f $fb $w2 $w3] {
  mouth_blockage $inst north
}

# Pocket under FB
# FB is a third of F's height, which leaves a pocket between FB and A1 that
# opens only to the east. Global routing overflowed at its mouth when the
# placer filled it, so it gets a soft blockage too.
set pocket_box [$fb getBBox]
set pocket_top [expr { [ord::dbu_to_microns [$pocket_box yMin]] - $halo }]
set pocket_bottom [expr { [ord::dbu_to_microns [[$a1 getBBox] yMax]] + $halo }]
if { $pocket_top > $pocket_bottom } {
  set blockage [odb::dbBlockage_create $block [$pocket_box xMin] [ord::microns_to_dbu $pocket_bottom] \
    [$pocket_box xMax] [ord::microns_to_dbu $pocket_top]]
  $blockage setSoft
}

# Pins
# West and east pins enter at the spine that uses them, north and south pins
# over the east column, where no macro blocks the lower metals.
proc place_side { side layer names center } {
  set pitch 10.0
  set die [[ord::get_db_block] getDieArea]
  set start [expr { $center - $pitch * ([llength $names] - 1) / 2.0 }]
  set index 0
  foreach name $names {
    set position [expr { $start + $index * $pitch }]
    switch $side {
      west {
        set position [expr { round($position / 0.42) * 0.42 }]
        set location [list [ord::dbu_to_microns [$die xMin]] $position]
        set size {0.8 0.2}
      }
      east {
        set position [expr { round($position / 0.42) * 0.42 }]
        set location [list [ord::dbu_to_microns [$die xMax]] $position]
        set size {0.8 0.2}
      }
      north {
        set position [expr { round($position / 0.48) * 0.48 }]
        set location [list $position [ord::dbu_to_microns [$die yMax]]]
        set size {0.2 0.8}
      }
      south {
        set position [expr { round($position / 0.48) * 0.48 }]
        set location [list $position [ord::dbu_to_microns [$die yMin]]]
        set size {0.2 0.8}
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc bus { name width } {
  set bits {}
  for { set bit [expr { $width - 1 }] } { $bit >= 0 } { incr bit -1 } {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set front_end_middle [expr { $front_end_top - [dict get $spine_height front_end] / 2.0 }]
set activation_middle [expr { $activation_top - [dict get $spine_height activation] / 2.0 }]
set east_middle [expr { ($core_lx + $spine_width + $halo + $core_ux) / 2.0 }]

place_side west Metal3 {clk rst_n} $activation_middle
place_side west Metal3 {i2s_sck i2s_ws i2s_sd gpio_in} $front_end_middle
place_side east Metal3 {spi_sck spi_cs_n spi_mosi spi_miso spi_miso_oe wake} $activation_middle
place_side north Metal2 [concat [bus scan_in 8] scan_en test_mode mbist_en] $east_middle
place_side south Metal2 [concat [bus scan_out 8] mbist_done mbist_fail] $east_middle
