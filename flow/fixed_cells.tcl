# Cells fixed before placement

# Clock root
# The root clock gates sit in the activation spine where the column channel
# meets it, about a third of the core's width in from the west edge. From
# there the gated branches reach every band through the channel, and the
# longest branch stays inside the insertion budget.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach key {u_a0 u_a1 u_w0} {
    if { [string match "*.$key.u_macro" $name] && [[$inst getMaster] isBlock] } {
      set macro($key) [$inst getBBox]
    }
  }
}
set root_x [expr { ([$macro(u_a0) xMax] + [$macro(u_a1) xMin]) / 2 }]
set root_y [expr { ([$macro(u_a0) yMin] + [$macro(u_w0) yMax]) / 2 }]

set root_row {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] <= $root_y && [$box yMax] > $root_y && [$box xMin] <= $root_x && [$box xMax] > $root_x } {
    set root_row $row
  }
}
set gate_names {}
foreach inst [$block getInsts] {
  if { [string first u_clock_ctrl.u_gate_ [$inst getName]] == 0
       && [[$inst getMaster] getName] == "sg13g2_slgcp_1" } {
    lappend gate_names [$inst getName]
  }
}
set gates {}
foreach name [lsort $gate_names] {
  lappend gates [$block findInst $name]
}
if { $root_row == {} || [llength $gates] == 0 } {
  utl::error FLW 916 "No row at the clock root or no root clock gate."
}

set row_box [$root_row getBBox]
set site_width [[$root_row getSite] getWidth]
set x [expr { [$row_box xMin] + (($root_x - [$row_box xMin]) / $site_width) * $site_width }]
foreach inst $gates {
  $inst setOrient [$root_row getOrient]
  $inst setLocation $x [$row_box yMin]
  $inst setPlacementStatus FIRM
  utl::info FLW 917 [format "%-40s at (%.3f, %.3f)" [$inst getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns [$row_box yMin]]]
  set x [expr { $x + 10 * $site_width + [[$inst getMaster] getWidth] }]
}

# SRAM read registers
# Each macro's A_DOUT is registered at its pins, with only the load-enable
# multiplexer in between. Placed freely, the registers drifted 100 to 600 um
# towards their loads and the read path took two repeaters, so each register
# is fixed in the rows just beyond the halo, as close as it fits to its pin.
proc read_register { iterm } {
  set frontier [list [$iterm getNet]]
  for { set depth 0 } { $depth < 3 } { incr depth } {
    set next {}
    foreach net $frontier {
      if { $net == "NULL" } {
        continue
      }
      foreach sink [$net getITerms] {
        if { ![$sink isInputSignal] } {
          continue
        }
        set inst [$sink getInst]
        if { [[$inst getMaster] isSequential] && [[$sink getMTerm] getName] == "D" } {
          return $inst
        }
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] } {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return {}
}

set halo [ord::microns_to_dbu $::env(MACRO_HALO_UM)]
set placed_registers 0
foreach sram [$block getInsts] {
  if { ![[$sram getMaster] isBlock] } {
    continue
  }
  set sram_box [$sram getBBox]
  set facing_north [expr { [$sram getOrient] == "MX" }]

  # rows beyond the halo on the pin side, nearest first
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box xMin] > [$sram_box xMin] || [$row_box xMax] < [$sram_box xMax] } {
      continue
    }
    if { $facing_north } {
      set gap [expr { [$row_box yMin] - [$sram_box yMax] }]
    } else {
      set gap [expr { [$sram_box yMin] - [$row_box yMax] }]
    }
    if { $gap >= $halo && $gap < $halo + 4 * [$row_box dy] } {
      lappend rows [list $gap $row]
    }
  }
  set rows [lsort -integer -index 0 $rows]
  foreach entry $rows {
    set free([lindex $entry 1]) [$sram_box xMin]
  }

  set bits {}
  foreach iterm [$sram getITerms] {
    if { [string match "A_DOUT*" [[$iterm getMTerm] getName]] } {
      set register [read_register $iterm]
      if { $register != {} } {
        lassign [$iterm getAvgXY] found pin_x pin_y
        lappend bits [list $pin_x $register]
      }
    }
  }
  # each register takes the row where it lands nearest its pin
  foreach bit [lsort -integer -index 0 $bits] {
    lassign $bit pin_x register
    set width [[$register getMaster] getWidth]
    set best {}
    foreach entry $rows {
      set row [lindex $entry 1]
      set row_box [$row getBBox]
      set site [[$row getSite] getWidth]
      set x [expr { min($pin_x - $width / 2, [$sram_box xMax] - $width) }]
      set x [expr { max($x, $free($row)) }]
      set x [expr { [$row_box xMin] + (($x - [$row_box xMin] + $site - 1) / $site) * $site }]
      set cost [expr { abs($x + $width / 2 - $pin_x) + [lindex $entry 0] }]
      if { $x + $width <= [$sram_box xMax] + $site && ($best == {} || $cost < [lindex $best 0]) } {
        set best [list $cost $row $x]
      }
    }
    if { $best != {} } {
      lassign $best cost row x
      $register setOrient [$row getOrient]
      $register setLocation $x [[$row getBBox] yMin]
      $register setPlacementStatus FIRM
      set free($row) [expr { $x + $width }]
      incr placed_registers
    }
  }
  array unset free
}
utl::info FLW 920 "Fixed $placed_registers SRAM read registers at their macros' pins."

# wake flop
# wake leaves its flop for the 16 mA pad with a bound of one core period at
# the chip pin, so the flop is fixed at the east edge beside its pin.
set wake_net [[$block findBTerm wake] getNet]
set wake_flop {}
foreach iterm [$wake_net getITerms] {
  if { [$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential] } {
    set wake_flop [$iterm getInst]
  }
}
if { $wake_flop == {} } {
  utl::error FLW 918 "wake is not driven by a flop."
}
set pin_box [lindex [[lindex [[$block findBTerm wake] getBPins] 0] getBoxes] 0]
set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] <= $pin_y && [$box yMax] > $pin_y && [$box xMax] == [[$block getCoreArea] xMax] } {
    set site_width [[$row getSite] getWidth]
    set x [expr { [$box xMax] - [[$wake_flop getMaster] getWidth] - 4 * $site_width }]
    $wake_flop setOrient [$row getOrient]
    $wake_flop setLocation $x [$box yMin]
    $wake_flop setPlacementStatus FIRM
    utl::info FLW 919 [format "%-40s at (%.3f, %.3f)" [$wake_flop getName] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns [$box yMin]]]
  }
}
