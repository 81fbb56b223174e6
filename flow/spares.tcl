# Spare-cell clusters, placed ahead of the clock tree

set block [ord::get_db_block]
set radius $::env(SPARE_RADIUS_UM)
set dbu [$block getDbUnitsPerMicron]

# Row sample points
# Every fourth row and the outer rows of each run of equal rows are sampled
# every 30 um, ends included. An unsampled point then lies within 17 um of a
# sampled one, and a cell of the cluster within 8 um of its centre, so the
# points are covered at 225 um to keep every row within 250 um.
set cover_radius [expr { $radius - 25.0 }]
set step 30.0
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [expr { [$box yMin] / double($dbu) }] [expr { [$box yMax] / double($dbu) }] \
    [expr { [$box xMin] / double($dbu) }] [expr { [$box xMax] / double($dbu) }]]
}
set rows [lsort -real -index 0 $rows]

set spare_points {}
set previous {}
set index 0
foreach row $rows {
  lassign $row y0 y1 x0 x1
  set key "$x0 $x1"
  set last [expr { $index == [llength $rows] - 1 }]
  set next_key {}
  if { !$last } {
    lassign [lindex $rows [expr { $index + 1 }]] ny0 ny1 nx0 nx1
    set next_key "$nx0 $nx1"
  }
  if { $index % 4 == 0 || $key ne $previous || $key ne $next_key } {
    set y [expr { ($y0 + $y1) / 2.0 }]
    for { set x $x0 } { $x < $x1 } { set x [expr { $x + $step }] } {
      lappend spare_points [list $x $y]
    }
    lappend spare_points [list $x1 $y]
  }
  set previous $key
  incr index
}

# Candidate centres
# Every third point of every third sampled row may hold a cluster.
set spare_candidates {}
set row_y {}
foreach point $spare_points {
  lassign $point x y
  if { ![dict exists $row_y $y] } {
    dict set row_y $y [dict size $row_y]
  }
}
set count 0
foreach point $spare_points {
  lassign $point x y
  if { [dict get $row_y $y] % 3 == 0 && $count % 3 == 0 } {
    lappend spare_candidates $point
  }
  incr count
}

# Greedy cover
# Points are bucketed by 250 um tiles, so each candidate looks only at the
# tiles around it.
set tile $radius
foreach point $spare_points {
  lassign $point x y
  lappend bucket([expr { int($x / $tile) }],[expr { int($y / $tile) }]) [incr point_id]
  set point_xy($point_id) $point
}
set candidate_id 0
foreach candidate $spare_candidates {
  lassign $candidate cx cy
  set covers {}
  set tx [expr { int($cx / $tile) }]
  set ty [expr { int($cy / $tile) }]
  for { set i [expr { $tx - 1 }] } { $i <= $tx + 1 } { incr i } {
    for { set j [expr { $ty - 1 }] } { $j <= $ty + 1 } { incr j } {
      if { ![info exists bucket($i,$j)] } {
        continue
      }
      foreach id $bucket($i,$j) {
        lassign $point_xy($id) px py
        if { hypot($px - $cx, $py - $cy) <= $cover_radius } {
          lappend covers $id
          lappend covered_by($id) $candidate_id
        }
      }
    }
  }
  set gain($candidate_id) [llength $covers]
  set candidate_covers($candidate_id) $covers
  incr candidate_id
}

set centres {}
set open [array size point_xy]
while { $open > 0 } {
  set best -1
  set best_gain 0
  foreach id [array names gain] {
    if { $gain($id) > $best_gain } {
      set best $id
      set best_gain $gain($id)
    }
  }
  if { $best < 0 } {
    utl::error FLW 930 "$open row points lie beyond $cover_radius um of every candidate."
  }
  lappend centres [lindex $spare_candidates $best]
  foreach id $candidate_covers($best) {
    if { [info exists done($id)] } {
      continue
    }
    set done($id) 1
    incr open -1
    foreach other $covered_by($id) {
      incr gain($other) -1
    }
  }
}

# Cluster contents
# Gates and flops in turn, enough for SPARE_SHARE_PCT of the instances.
set instances 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} } {
    incr instances
  }
}
set needed [expr { int(ceil($instances * $::env(SPARE_SHARE_PCT) / 100.0)) }]
set per_cluster [expr { int(ceil(double($needed) / [llength $centres])) }]
set mix {
  sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_2 sg13g2_buf_2 sg13g2_and2_1 sg13g2_or2_1
  sg13g2_xor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_nand3_1 sg13g2_dfrbp_1
}
utl::info FLW 931 [format "Spares: %d clusters of %d cells for %d instances (%.1f%%)." \
  [llength $centres] $per_cluster $instances $::env(SPARE_SHARE_PCT)]

# Cells and ties
# Each tie cell drives at most 8 inputs, the kit's fanout limit. Gates and ties
# are dont_touch. Flops stay free of it, since a dont_touch flop stops the
# tree builder.
set db [ord::get_db]
set tie_master [$db findMaster sg13g2_tielo]
set untouched {}
set cluster 0
foreach centre $centres {
  lassign $centre cx cy
  set x [expr { int($cx * $dbu) }]
  set y [expr { int($cy * $dbu) }]
  set ties 0
  set tie_loads 8
  for { set cell 0 } { $cell < $per_cluster } { incr cell } {
    set master_name [lindex $mix [expr { $cell % [llength $mix] }]]
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master spare_${cluster}_$cell]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if { ![$master isSequential] } {
      lappend untouched $inst
    }
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ne "SIGNAL" && [$mterm getSigType] ne "CLOCK" } {
        continue
      }
      if { [$mterm getIoType] ne "INPUT" } {
        continue
      }
      if { $tie_loads == 8 } {
        set tie [odb::dbInst_create $block $tie_master spare_${cluster}_tie$ties]
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        # The net is named apart from the cell, since a Verilog reader
        # refuses a cell and a wire of one name.
        set tie_net [odb::dbNet_create $block spare_${cluster}_tie${ties}_lo]
        [$tie findITerm L_LO] connect $tie_net
        lappend untouched $tie $tie_net
        incr ties
        set tie_loads 0
      }
      [$inst findITerm [$mterm getName]] connect $tie_net
      incr tie_loads
    }
  }
  incr cluster
}

# Supplies first, since global_connect skips dont_touch cells.
global_connect
foreach object $untouched {
  $object setDoNotTouch 1
}

detailed_placement
check_placement
