# Antenna diodes at the SRAMs' edges
#
# OpenROAD's antenna check reads an SRAM input only as the gate area of its
# LEF pin, and an SRAM output not at all, so a net across an SRAM's edge can
# break the technology LEF's cumulative ratio (200) in the GDS while
# check_antennas passes: the SRAM's own wiring behind the pin takes up to
# 41% of the limit, and a driver protects the gates only from the metal
# layer that joins it. Each SRAM input therefore gets an sg13g2_antennanp in
# the row nearest its pin, and each standard-cell input that an SRAM output
# drives gets one beside its cell, on the same net. The router joins a
# diode that close on the pin's own low metal, so no layer's metal on the
# gate's side is counted without it (the kit's antenna rules of the
# SG13G2 process, antenna table, with a diode counted only from the layer
# that joins it).
#
# macro_diodes adds the diodes that are missing, or moves there one of its
# own that serves no pin any more, and returns how many; the caller
# legalizes and routes their nets. Repair that splits or buffers such a net
# afterwards can leave a pin without its diode, so each later round calls
# it again (flow/detail_route.tcl).

set ::macro_diode_cell sg13g2_antennanp
# A diode counts as the pin's when it lies this close to it: the rows start
# MACRO_HALO_UM beyond the pin edge, and legalization moves a diode by a
# few sites.
set ::macro_diode_reach_um [expr { $::env(MACRO_HALO_UM) + 15.0 }]
# and a load's diode this close to the load's pin
set ::gate_diode_reach_um 15.0

# Whether a diode, or where ::macro_diode_drivers is set a standard-cell
# driver, lies within reach of (x, y) on NET. Every driver of this library
# has more than 0.16 um2 of drain diffusion on its output, which protects
# the gates as a diode does from the layer that joins it. Before routing
# every pin gets a diode; the repair rounds after detailed routing then
# count a driver too, since a buffer that repair puts in front of an SRAM
# pin lies beside it and drives a net of its own.
set ::macro_diode_drivers 0
proc macro_diode_near { net x y reach_um } {
  set reach [ord::microns_to_dbu $reach_um]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set driver [expr { $::macro_diode_drivers && [$iterm isOutputSignal]
                       && ![[$inst getMaster] isBlock] }]
    if { [[$inst getMaster] getName] ne $::macro_diode_cell && !$driver } {
      continue
    }
    lassign [$inst getLocation] dx dy
    set w [[$inst getMaster] getWidth]
    set h [[$inst getMaster] getHeight]
    if { abs($dx + $w / 2 - $x) <= $reach && abs($dy + $h / 2 - $y) <= $reach } {
      return 1
    }
  }
  return 0
}

# The pins that need a diode: {net x y reach kind name} for each SRAM input
# and each standard-cell input on an SRAM output's net
proc macro_diode_pins { } {
  set pins {}
  foreach sram [[ord::get_db_block] getInsts] {
    if { ![[$sram getMaster] isBlock] } {
      continue
    }
    foreach iterm [$sram getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK} } {
        continue
      }
      if { [$iterm isInputSignal] } {
        lassign [$iterm getAvgXY] found x y
        if { $found } {
          lappend pins [list $net $x $y $::macro_diode_reach_um sram \
                          [$sram getName]/[[$iterm getMTerm] getName]]
        }
      } elseif { [$iterm isOutputSignal] } {
        foreach load [$net getITerms] {
          set inst [$load getInst]
          if { ![$load isInputSignal] || [[$inst getMaster] isBlock]
               || [[$inst getMaster] getName] eq $::macro_diode_cell } {
            continue
          }
          lassign [$load getAvgXY] found x y
          if { $found } {
            lappend pins [list $net $x $y $::gate_diode_reach_um gate \
                            [$inst getName]/[[$load getMTerm] getName]]
          }
        }
      }
    }
  }
  return $pins
}

# Free room in the rows
# Each diode takes the free sites nearest its pin, found here, rather than
# a place on top of other cells for the legalizer to settle: the rows facing
# the SRAM pins hold the read registers, the clock buffers and the hold
# buffers, and the legalizer moved 94 of 2,577 diodes out of their pins'
# reach on the core after the clock tree. Once decap fills the rows (before
# detailed routing), decap cells count as free room and a diode replaces
# the decap under it, so that no diode waits for the legalizer to push
# other cells aside. ::diode_used holds the occupied x intervals of each
# row, ::diode_rows the rows by their lower edge.
proc macro_diode_room { } {
  set block [ord::get_db_block]
  array unset ::diode_used
  array unset ::diode_decaps
  set ::diode_rows [dict create]
  foreach row [$block getRows] {
    dict lappend ::diode_rows [[$row getBBox] yMin] $row
    set ::diode_used($row) {}
  }
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } {
      continue
    }
    set box [$inst getBBox]
    if { [string match sg13g2_decap_* [[$inst getMaster] getName]] } {
      lappend ::diode_decaps([$box yMin]) $inst
      continue
    }
    # a cell may span several rows, and a row may be cut by a macro's halo
    dict for { y rows } $::diode_rows {
      if { $y < [$box yMin] || $y >= [$box yMax] } {
        continue
      }
      foreach row $rows {
        set row_box [$row getBBox]
        if { [$box xMax] > [$row_box xMin] && [$box xMin] < [$row_box xMax] } {
          lappend ::diode_used($row) [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  foreach row [array names ::diode_used] {
    set ::diode_used($row) [lsort -integer -index 0 $::diode_used($row)]
  }
}

# The free place nearest (x, y) within reach for a cell of WIDTH, as
# {row x}, or {} where none is free
proc macro_diode_spot { x y width reach } {
  set best {}
  dict for { row_y rows } $::diode_rows {
    foreach row $rows {
      set box [$row getBBox]
      set dy [expr { abs(($row_y + [$box yMax]) / 2 - $y) }]
      if { $dy > $reach || [$box xMax] < $x - $reach || [$box xMin] > $x + $reach } {
        continue
      }
      set site [[$row getSite] getWidth]
      set target [expr { $x - $width / 2 }]
      set start [$box xMin]
      foreach used [concat $::diode_used($row) [list [list [$box xMax] [$box xMax]]]] {
        lassign $used used_lo used_hi
        # free from start to used_lo
        set lo [expr { [$box xMin] + (($start - [$box xMin] + $site - 1) / $site) * $site }]
        set hi [expr { $used_lo - $width }]
        if { $hi >= $lo && $used_lo > $x - $reach && $start < $x + $reach } {
          set cx [expr { min(max($target, $lo), $hi) }]
          set cx [expr { [$box xMin] + (($cx - [$box xMin]) / $site) * $site }]
          if { $cx < $lo } {
            set cx $lo
          }
          set dx [expr { abs($cx + $width / 2 - $x) }]
          if { $cx <= $hi && $dx <= $reach && ($best eq {} || $dx + $dy < [lindex $best 0]) } {
            set best [list [expr { $dx + $dy }] $row $cx]
          }
        }
        set start [expr { max($start, $used_hi) }]
      }
    }
  }
  if { $best eq {} } {
    return {}
  }
  lassign $best cost row cx
  set ::diode_used($row) [lsort -integer -index 0 \
    [linsert $::diode_used($row) end [list $cx [expr { $cx + $width }]]]]
  # decap cells under the diode give way to it
  set row_y [[$row getBBox] yMin]
  if { [info exists ::diode_decaps($row_y)] } {
    set kept {}
    foreach decap $::diode_decaps($row_y) {
      set box [$decap getBBox]
      if { [$box xMax] > $cx && [$box xMin] < $cx + $width } {
        odb::dbInst_destroy $decap
        incr ::diode_decaps_removed
      } else {
        lappend kept $decap
      }
    }
    set ::diode_decaps($row_y) $kept
  }
  return [list $row $cx]
}
set ::diode_decaps_removed 0

# The row whose middle lies nearest (x, y) among the rows that span x, for
# a diode that finds no free room within reach; the legalizer places it.
proc macro_diode_row { x y } {
  set best {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if { [$box xMin] > $x || [$box xMax] <= $x } {
      continue
    }
    set d [expr { abs(([$box yMin] + [$box yMax]) / 2 - $y) }]
    if { $best eq {} || $d < [lindex $best 0] } {
      set best [list $d $row]
    }
  }
  return [lindex $best 1]
}

# This flow's diodes that serve no pin: repair that buffers a net into an
# SRAM leaves the pin's diode on the net before the buffer, beside the pin
proc macro_diode_orphans { pins } {
  set served {}
  foreach pin $pins {
    lassign $pin net x y reach
    set limit [ord::microns_to_dbu $reach]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [string match macro_diode_* [$inst getName]] } {
        lassign [$inst getLocation] dx dy
        if { abs($dx - $x) <= $limit + [[$inst getMaster] getWidth]
             && abs($dy - $y) <= $limit + [[$inst getMaster] getHeight] } {
          dict set served [$inst getName] 1
        }
      }
    }
  }
  set orphans {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match macro_diode_* [$inst getName]] && ![dict exists $served [$inst getName]] } {
      lappend orphans $inst
    }
  }
  return $orphans
}

proc macro_diodes { } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::macro_diode_cell]
  if { $master == "NULL" } {
    utl::error FLW 980 "No master $::macro_diode_cell."
  }
  set width [$master getWidth]
  set added 0
  set moved 0
  set crowded 0
  set room 0
  set pins [macro_diode_pins]
  set orphans [macro_diode_orphans $pins]
  foreach pin $pins {
    lassign $pin net x y reach kind name
    if { [macro_diode_near $net $x $y $reach] } {
      continue
    }
    # A diode that serves no pin and lies within reach moves to this net,
    # which needs no new cell and no legalization.
    set best {}
    set limit [ord::microns_to_dbu $reach]
    foreach inst $orphans {
      lassign [$inst getLocation] dx dy
      set cx [expr { $dx + [[$inst getMaster] getWidth] / 2 }]
      set cy [expr { $dy + [[$inst getMaster] getHeight] / 2 }]
      set d [expr { abs($cx - $x) + abs($cy - $y) }]
      if { abs($cx - $x) <= $limit && abs($cy - $y) <= $limit && ($best eq {} || $d < [lindex $best 0]) } {
        set best [list $d $inst]
      }
    }
    if { $best ne {} } {
      set inst [lindex $best 1]
      set iterm [$inst findITerm A]
      $iterm disconnect
      $iterm connect $net
      set orphans [lsearch -all -inline -not -exact $orphans $inst]
      incr moved
      continue
    }
    if { !$room } {
      macro_diode_room
      set room 1
    }
    set spot [macro_diode_spot $x $y $width [ord::microns_to_dbu $reach]]
    if { $spot ne {} } {
      lassign $spot row dx
    } else {
      incr crowded
      set row [macro_diode_row $x $y]
      if { $row eq {} } {
        utl::error FLW 981 "No row spans the pin $name."
      }
      set box [$row getBBox]
      set site [[$row getSite] getWidth]
      set dx [expr { max([$box xMin], min($x - $width / 2, [$box xMax] - $width)) }]
      set dx [expr { [$box xMin] + (($dx - [$box xMin]) / $site) * $site }]
    }
    while { [$block findInst macro_diode_$::macro_diode_count] != "NULL" } {
      incr ::macro_diode_count
    }
    set inst [odb::dbInst_create $block $master macro_diode_$::macro_diode_count]
    incr ::macro_diode_count
    [$inst findITerm A] connect $net
    $inst setOrient [$row getOrient]
    $inst setLocation $dx [[$row getBBox] yMin]
    $inst setPlacementStatus PLACED
    incr added
  }
  if { $added > 0 } {
    global_connect
  }
  utl::info FLW 982 "Added $added diodes at SRAM pins and their loads,\
    $crowded of them without free room within reach, and moved $moved\
    that served no pin to a pin's net; $::diode_decaps_removed decap cells\
    gave way to diodes so far."
  return [expr { $added + $moved }]
}
set ::macro_diode_count 0

# Pins without a diode within reach, with the first few named
proc missing_macro_diodes { } {
  set missing 0
  foreach pin [macro_diode_pins] {
    lassign $pin net x y reach kind name
    if { ![macro_diode_near $net $x $y $reach] } {
      if { $missing < 5 } {
        utl::warn FLW 983 "No diode within $reach um of $kind pin $name."
      }
      incr missing
    }
  }
  return $missing
}
