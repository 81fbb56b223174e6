# Clock gates from synthesis, split by location

# Synthesis gives one gate to each enable, and a gate drove up to 64 flops
# spread over 300 um or more. Its tree then started from a buffer at the end
# of a long wire, and the gate's slow edge (0.47 ns) put 0.9 ns between the
# gate and its flops, which the tree builder matched with delay buffers on
# every other sink. Each gate's flops are therefore cut into groups of at most
# eight by halving the longer side of their bounding box, and every group
# gets a copy of the gate at its centre, with the same enables.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]

proc pin_center { iterm } {
  set box [[$iterm getInst] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc halve { iterms limit } {
  if { [llength $iterms] <= $limit } {
    return [list $iterms]
  }
  set keyed {}
  set x_min 1e12
  set x_max -1e12
  set y_min 1e12
  set y_max -1e12
  foreach iterm $iterms {
    lassign [pin_center $iterm] x y
    lappend keyed [list $iterm $x $y]
    set x_min [expr { min($x_min, $x) }]
    set x_max [expr { max($x_max, $x) }]
    set y_min [expr { min($y_min, $y) }]
    set y_max [expr { max($y_max, $y) }]
  }
  set index [expr { $x_max - $x_min >= $y_max - $y_min ? 1 : 2 }]
  set sorted {}
  foreach item [lsort -integer -index $index $keyed] {
    lappend sorted [lindex $item 0]
  }
  set half [expr { [llength $sorted] / 2 }]
  return [concat [halve [lrange $sorted 0 [expr { $half - 1 }]] $limit] [halve [lrange $sorted $half end] $limit]]
}

set split_gates 0
set new_gates 0
foreach gate [$block getInsts] {
  if { [$gate getMaster] != $gate_master || [string match u_clock_ctrl.* [$gate getName]] } {
    continue
  }
  set gclk [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gclk getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  set groups [halve $loads 8]
  set index 0
  foreach group $groups {
    if { $index == 0 } {
      set copy $gate
      set net $gclk
    } else {
      set copy [odb::dbInst_create $block $gate_master "[$gate getName]_split$index"]
      set net [odb::dbNet_create $block "[$gclk getName]_split$index"]
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$copy findITerm GCLK] connect $net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
      incr new_gates
    }
    set x 0
    set y 0
    foreach iterm $group {
      lassign [pin_center $iterm] pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    $copy setLocation [expr { $x / [llength $group] }] [expr { $y / [llength $group] }]
    $copy setPlacementStatus PLACED
    incr index
  }
  if { [llength $groups] > 1 } {
    incr split_gates
  }
}
global_connect
utl::info FLW 936 "Clock gates from synthesis: $split_gates split into $new_gates more, at most eight flops a gate."
