# Scan chains stitched by location, after global placement

set block [ord::get_db_block]
set chain_count 8
set flop_prefix sg13g2_sdf
set lockup_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]

proc inst_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc output_net { block inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# An input port may already drive one buffer of its own (buffer_ports).
proc port_load_net { block port } {
  set net [[$block findBTerm $port] getNet]
  set loads [$net getITerms]
  if { [llength $loads] == 1 } {
    set load [lindex $loads 0]
    if { [string match sg13g2_buf_* [[[$load getInst] getMaster] getName]] } {
      return [output_net $block [$load getInst] X]
    }
  }
  return $net
}

proc place_beside { new_inst inst } {
  set box [$inst getBBox]
  $new_inst setLocation [$box xMin] [$box yMin]
  $new_inst setPlacementStatus PLACED
}

# Scan flops by clock branch
# Before the tree is built, the clock net names a flop's branch: clk itself,
# the gated clk_array, clk_window and clk_verifier, or clk_spi behind the SPI
# clock mux.
# A clock gate from synthesis sits inside the always-on branch, so a flop
# behind one takes the branch of the gate's own clock.
proc clock_branch { net } {
  set driver [$net getFirstOutput]
  if { $driver != "NULL" } {
    set inst [$driver getInst]
    if { [[$inst getMaster] getName] eq "sg13g2_slgcp_1" && ![string match u_clock_ctrl.* [$inst getName]] } {
      return [clock_branch [[$inst findITerm CLK] getNet]]
    }
  }
  return [$net getName]
}

set flops {}
foreach inst [$block getInsts] {
  if { [string match $flop_prefix* [[$inst getMaster] getName]] } {
    lappend flops $inst
    set branch_of($inst) [clock_branch [[$inst findITerm CLK] getNet]]
  }
}
set flop_total [llength $flops]
if { $flop_total < $chain_count } {
  utl::error FLW 930 "Only $flop_total scan flops for $chain_count chains."
}

# Synchronizer pairs
# A chain that passes a synchronizer goes from its first stage straight to
# its second, the flop behind the first stage's output (through any buffers
# that repair put between them). The first stage then feeds only its second
# stage, and no chain can end on it.
proc flop_behind { net flop_prefix } {
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    set master [[$load getMaster] getName]
    if { [[$iterm getMTerm] getName] == "D" && [string match $flop_prefix* $master] } {
      return $load
    }
    if { [string match sg13g2_buf_* $master] && [$iterm isInputSignal] } {
      set flop [flop_behind [[$load findITerm X] getNet] $flop_prefix]
      if { $flop != {} } {
        return $flop
      }
    }
  }
  return {}
}

set pairs 0
foreach inst $flops {
  if { ![string match *first_stage* [$inst getName]] } {
    continue
  }
  set second [flop_behind [[$inst findITerm Q] getNet] $flop_prefix]
  if { $second == {} } {
    utl::error FLW 931 "No second stage on the output of [$inst getName]."
  }
  set follower($inst) $second
  set followed($second) 1
  incr pairs
}

# Serpentine through each branch
# Each branch is cut into horizontal stripes, walked east and west in turn.
# The stripe height sqrt(3A/N) makes the vertical and horizontal steps about
# equal for N flops spread over the branch's bounding box A.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst $flops {
  if { ![info exists followed($inst)] } {
    lappend units($branch_of($inst)) $inst
  }
}
set branch_keys {}
foreach branch [array names units] {
  set y_sum 0.0
  foreach inst $units($branch) {
    set y_sum [expr { $y_sum + [lindex [inst_center $inst] 1] }]
  }
  lappend branch_keys [list $branch [expr { $y_sum / [llength $units($branch)] }]]
}

set sequence {}
set branch_index 0
foreach entry [lsort -real -index 1 $branch_keys] {
  set branch [lindex $entry 0]
  set x_min 1e12
  set x_max -1e12
  set y_min 1e12
  set y_max -1e12
  foreach inst $units($branch) {
    lassign [inst_center $inst] x y
    set x_min [expr { min($x_min, $x) }]
    set x_max [expr { max($x_max, $x) }]
    set y_min [expr { min($y_min, $y) }]
    set y_max [expr { max($y_max, $y) }]
  }
  set area [expr { ($x_max - $x_min + $row_height) * ($y_max - $y_min + $row_height) }]
  set stripe [expr { max(1, round(sqrt(3.0 * $area / [llength $units($branch)]) / $row_height)) * $row_height }]

  set keyed {}
  foreach inst $units($branch) {
    lassign [inst_center $inst] x y
    set row [expr { int(($y - $y_min) / $stripe) }]
    lappend keyed [list $inst $row [expr { $row % 2 ? -$x : $x }]]
  }
  set walk {}
  foreach entry [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {
    lappend walk [lindex $entry 0]
  }

  # Alternate branches run north to south, so each starts near the end of the last.
  if { $branch_index % 2 } {
    set walk [lreverse $walk]
  }
  foreach inst $walk {
    lappend sequence $inst
    if { [info exists follower($inst)] } {
      lappend sequence $follower($inst)
    }
  }
  utl::info FLW 932 [format "Branch %-13s %5d scan flops, stripes of %.1f um." $branch \
    [llength $units($branch)] [ord::dbu_to_microns $stripe]]
  incr branch_index
}

# Balanced cut
# Chains take floor or ceiling of the mean length, never splitting a pair.
set base [expr { $flop_total / $chain_count }]
set start 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set left [expr { $chain_count - $chain - 1 }]
  set remaining [expr { $flop_total - $start }]
  set cut {}
  foreach length [list [expr { $base + 1 }] $base] {
    set extra_after [expr { $remaining - $length - $base * $left }]
    set last [lindex $sequence [expr { $start + $length - 1 }]]
    if { $extra_after >= 0 && $extra_after <= $left && ![info exists follower($last)] } {
      set cut [expr { $start + $length }]
      break
    }
  }
  if { $cut == {} } {
    utl::error FLW 933 "Chain $chain cannot be cut without splitting a synchronizer."
  }
  set chain_flops($chain) [lrange $sequence $start [expr { $cut - 1 }]]
  set start $cut
}

# Stitching
# Where the branch changes, a lockup latch on the launching flop's clock
# opens only while that clock is low, so it holds the bit through the high
# half of the shift cycle. Hold across the two branches is then safe for any
# skew below half a period. Its reset is tied off.
set scan_en_net [port_load_net $block scan_en]
set lockups 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set source [port_load_net $block "scan_in\[$chain\]"]
  set previous {}
  set chain_lockups 0
  set wire 0
  foreach inst $chain_flops($chain) {
    if { $previous != {} && $branch_of($inst) != $branch_of($previous) } {
      set name "scan_lockup_${chain}_$chain_lockups"
      set latch [odb::dbInst_create $block $lockup_master $name]
      set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
      place_beside $latch $previous
      place_beside $tie $previous
      [$latch findITerm D] connect $source
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm RESET_B] connect [output_net $block $tie L_HI]
      set source [output_net $block $latch Q]
      incr chain_lockups
    }
    if { $previous != {} } {
      lassign [inst_center $previous] x0 y0
      lassign [inst_center $inst] x1 y1
      incr wire [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
    }
    [$inst findITerm SCD] connect $source
    [$inst findITerm SCE] connect $scan_en_net
    set source [output_net $block $inst Q]
    set previous $inst
  }

  # The RTL ties scan_out low. The tie goes, and a buffer at the pin drives it.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  foreach iterm [$port_net getITerms] {
    set driver [$iterm getInst]
    if { [string match sg13g2_tie* [[$driver getMaster] getName]] } {
      odb::dbInst_destroy $driver
    }
  }
  if { [llength [$port_net getBTerms]] > 1 } {
    $port disconnect
    set port_net [odb::dbNet_create $block "scan_out_$chain"]
    $port connect $port_net
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  set pin [$port getBBox]
  $buffer setLocation [$pin xMin] [$pin yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $source
  [$buffer findITerm X] connect $port_net

  utl::info FLW 934 [format "Chain %d: %d scan flops, %d lockup latches, %.0f um between flops, %s to %s." \
    $chain [llength $chain_flops($chain)] $chain_lockups [ord::dbu_to_microns $wire] \
    [[lindex $chain_flops($chain) 0] getName] [[lindex $chain_flops($chain) end] getName]]
  incr lockups $chain_lockups
}
global_connect

utl::info FLW 935 "Scan: $flop_total flops in $chain_count chains, $lockups lockup latches, $pairs synchronizer pairs kept together."

# Chain order for test pattern tools and the run records
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] length [llength $chain_flops($chain)]"
  foreach inst $chain_flops($chain) {
    puts $report "  [$inst getName] $branch_of($inst)"
  }
}
close $report
