# Feeds from the six VDD and six VSS pads into the core ring

# ORFS sources this file inside a procedure; the ring is pdn.tcl's.
global ring_width ring_space pad_gap

# Depths count from the pad's outer edge (0) to its core side (180 um). The
# ring lines lie beyond the core side, as pdn.tcl draws them.
set pad_depth 180.0
set vdd_line [list [expr { $pad_depth + $pad_gap }] [expr { $pad_depth + $pad_gap + $ring_width }]]
set vss_line [list [expr { [lindex $vdd_line 1] + $ring_space }] \
                   [expr { [lindex $vdd_line 1] + $ring_space + $ring_width }]]

# Pad supply pins (sg13g2_IOPadVdd, sg13g2_IOPadVss): VDD on TopMetal2 over
# depths 141.5 to 156.5 and 7.5 to 72.5 along the pad, VSS on the TopMetal1
# bus over depths 160 to 178.
set vdd_pin_depth 141.5
set vdd_pin_along {7.5 72.5}
set vss_bus_depth {160.0 178.0}

# A feed is up to 30 um wide, below TopMetal1's and TopMetal2's 30 um limit
# for lines without slits, and keeps 5 um from any shape of the other net.
set feed_widths {30.0 25.0 20.0}
set feed_clearance 5.0

set tech [ord::get_db_tech]
set topmetal1 [$tech findLayer TopMetal1]
set topmetal2 [$tech findLayer TopMetal2]
set topvia2 [$tech findVia TopVia2EWNS]

proc micron_box { box } {
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
               [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Rectangle in microns from depths and positions along one pad
proc pad_rect { pad side depth_from depth_to along_from along_to } {
  lassign [micron_box [$pad getBBox]] x0 y0 x1 y1
  switch $side {
    W { return [list [expr { $x0 + $depth_from }] [expr { $y0 + $along_from }] \
                     [expr { $x0 + $depth_to }] [expr { $y0 + $along_to }]] }
    E { return [list [expr { $x1 - $depth_to }] [expr { $y0 + $along_from }] \
                     [expr { $x1 - $depth_from }] [expr { $y0 + $along_to }]] }
    S { return [list [expr { $x0 + $along_from }] [expr { $y0 + $depth_from }] \
                     [expr { $x0 + $along_to }] [expr { $y0 + $depth_to }]] }
    N { return [list [expr { $x0 + $along_from }] [expr { $y1 - $depth_to }] \
                     [expr { $x0 + $along_to }] [expr { $y1 - $depth_from }]] }
  }
}

proc pad_side { pad } {
  set die [[ord::get_db_block] getDieArea]
  set box [$pad getBBox]
  if { [$box getDX] > [$box getDY] } {
    return [expr { [$box xMin] < [$die dx] / 2 ? "W" : "E" }]
  }
  return [expr { [$box yMin] < [$die dy] / 2 ? "S" : "N" }]
}

# Wires and vias of a net on one layer (TopVia2: the vias between the top
# metals), in microns
proc net_boxes { net_name layer } {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set via [expr { [$box getTechVia] != "NULL" ? [$box getTechVia] : [$box getBlockVia] }]
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        if { $layer ni $layers && !($layer == "TopVia2" && $layers == {TopMetal1 TopMetal2}) } {
          continue
        }
      } elseif { [[$box getTechLayer] getName] != $layer } {
        continue
      }
      lappend boxes [micron_box $box]
    }
  }
  return $boxes
}

proc clear_of { rect boxes clearance } {
  lassign $rect x0 y0 x1 y1
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if { $bx0 < $x1 + $clearance && $bx1 > $x0 - $clearance &&
         $by0 < $y1 + $clearance && $by1 > $y0 - $clearance } {
      return 0
    }
  }
  return 1
}

# Single-cut TopVia2 at 1.96 um pitch over a rectangle, landings inside it.
# Cuts that would come closer than 1.06 um to a via already there (pdngen's,
# where a strap crosses the ring under the feed) are left out.
proc add_topvia2_array { swire via rect } {
  lassign $rect x0 y0 x1 y1
  set pitch 1.96
  set landing 0.95
  set cut 0.45
  set cut_space 1.06
  set existing {}
  foreach box [net_boxes [[$swire getNet] getName] TopVia2] {
    lappend existing $box
  }
  set columns [expr { int(($x1 - $x0 - 2 * $landing) / $pitch) + 1 }]
  set rows [expr { int(($y1 - $y0 - 2 * $landing) / $pitch) + 1 }]
  set start_x [expr { ($x0 + $x1 - ($columns - 1) * $pitch) / 2.0 }]
  set start_y [expr { ($y0 + $y1 - ($rows - 1) * $pitch) / 2.0 }]
  set cuts 0
  for { set column 0 } { $column < $columns } { incr column } {
    for { set row 0 } { $row < $rows } { incr row } {
      set x [expr { $start_x + $column * $pitch }]
      set y [expr { $start_y + $row * $pitch }]
      set cut_box [list [expr { $x - $cut }] [expr { $y - $cut }] [expr { $x + $cut }] [expr { $y + $cut }]]
      if { ![clear_of $cut_box $existing $cut_space] } {
        continue
      }
      set x [ord::microns_to_dbu $x]
      set y [ord::microns_to_dbu $y]
      odb::dbSBox_create $swire $via [expr { $x / 5 * 5 }] [expr { $y / 5 * 5 }] STRIPE
      incr cuts
    }
  }
  return $cuts
}

# The west ring lines must lie where the feeds expect them.
set pad_outer [expr { $::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE) }]
foreach {net line} [list VDD $vdd_line VSS $vss_line] {
  set found 0
  foreach box [net_boxes $net TopMetal1] {
    if { abs([lindex $box 0] - $pad_outer - [lindex $line 0]) < 0.001 &&
         abs([lindex $box 2] - $pad_outer - [lindex $line 1]) < 0.001 } {
      set found 1
    }
  }
  if { !$found } {
    utl::error FLW 964 "No $net ring line $line um beyond the pads."
  }
}

set block [ord::get_db_block]
set feeds 0
foreach pad [$block getInsts] {
  set master [[$pad getMaster] getName]
  if { $master == "sg13g2_IOPadVdd" } {
    set net VDD
    set other VSS
  } elseif { $master == "sg13g2_IOPadVss" } {
    set net VSS
    set other VDD
  } else {
    continue
  }
  set side [pad_side $pad]
  set across [expr { $side in {W E} }]

  # Layer, depths and the span along the pad that the feed may use
  if { $net == "VDD" } {
    set layer $topmetal2
    set depths [list $vdd_pin_depth [lindex $vdd_line 1]]
    set span $vdd_pin_along
  } else {
    set layer [expr { $across ? $topmetal2 : $topmetal1 }]
    set depths [list [lindex $vss_bus_depth 0] [lindex $vss_line 1]]
    set span {0.0 80.0}
  }

  # Widest feed nearest the pad's centre that clears the other net
  set blockers [net_boxes $other [$layer getName]]
  set centre [expr { ([lindex $span 0] + [lindex $span 1]) / 2.0 }]
  set rect {}
  foreach width $feed_widths {
    set reach [expr { ([lindex $span 1] - [lindex $span 0] - $width) / 2.0 }]
    for { set step 0.0 } { $step <= $reach && $rect == {} } { set step [expr { $step + 0.5 }] } {
      foreach shift [list $step [expr { -$step }]] {
        set along [expr { $centre + $shift - $width / 2.0 }]
        set candidate [pad_rect $pad $side {*}$depths $along [expr { $along + $width }]]
        if { [clear_of $candidate $blockers $feed_clearance] } {
          set rect $candidate
          set slot [list $along [expr { $along + $width }]]
          break
        }
      }
    }
    if { $rect != {} } {
      break
    }
  }
  if { $rect == {} } {
    utl::error FLW 961 "No room for the supply feed of [$pad getName]."
  }

  set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
  lassign $rect x0 y0 x1 y1
  odb::dbSBox_create $swire $layer [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] STRIPE

  # Vias where the feed changes layer: at the ring line of its net when that
  # line is on the other layer, and at the pad's bus for VSS on TopMetal2
  set cuts 0
  set line [expr { $net == "VDD" ? $vdd_line : $vss_line }]
  set line_layer [expr { $across ? $topmetal1 : $topmetal2 }]
  if { $line_layer != $layer } {
    set cuts [add_topvia2_array $swire $topvia2 [pad_rect $pad $side {*}$line {*}$slot]]
  }
  if { $net == "VSS" && $layer == $topmetal2 } {
    incr cuts [add_topvia2_array $swire $topvia2 [pad_rect $pad $side {*}$vss_bus_depth {*}$slot]]
  }
  utl::info FLW 962 [format "Feed %s %s: %s %.1f um wide, (%.2f, %.2f) to (%.2f, %.2f), %d TopVia2 cuts." \
    [$pad getName] $side [$layer getName] [expr { [lindex $slot 1] - [lindex $slot 0] }] $x0 $y0 $x1 $y1 $cuts]
  incr feeds
}
if { $feeds != 12 } {
  utl::error FLW 963 "Found $feeds core supply pads, expected six VDD and six VSS."
}
