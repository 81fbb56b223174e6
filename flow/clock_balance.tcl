# Branch balance after the tree
#
# The tree builder balances each root gate's branch by delay buffers above
# its early subtrees. On one placement the window gate had no sinks in its
# own clock region, so its root net drove only trunk buffers, and the
# builder then put no delay buffer anywhere below that gate: the column
# channel's ten flops and the macro subtree of the F and FB SRAMs were
# clocked 0.7 to 0.9 ns before the rest of the branch (skew 0.890 ns from
# the clk pad at the slow corner after routing, against 0.7 ns).
#
# This step walks every net below the root gates top-down. Where a load's
# subtree ends more than gopak_balance_tolerance before the latest subtree
# of the same net, a chain of buffers goes in front of that load until its
# latest sink is within gopak_balance_residual of it. The tolerance lies
# above what the builder leaves between balanced subtrees, so a tree that it
# balanced is left as it is. Only buffers and clock gates carry the walk:
# the SPI clock mux and the builder's dummy loads are left out. Arrivals are
# the slow corner's on placement estimates.

set ::gopak_balance_tolerance 0.3
set ::gopak_balance_residual 0.1
set ::gopak_balance_cell sg13g2_buf_2
set ::gopak_balance_max_chain 16

# Buffers and clock gates carry the tree; every other cell ends it
proc gopak_tree_cell { cell } {
  if { $cell eq "" || $cell eq "NULL" } {
    return 0
  }
  set lib_cell [get_lib_cells -quiet -of_objects $cell]
  if { $lib_cell eq "" || $lib_cell eq "NULL" } {
    return 0
  }
  return [expr { [get_property $lib_cell is_buffer] || [string match *lgcp* [get_name $lib_cell]] }]
}

proc gopak_arrival { pin } {
  set arrival [get_property $pin arrival_max_rise]
  if { ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
    return {}
  }
  return $arrival
}

# Latest clock arrival at a register, macro or other leaf below a pin
proc gopak_subtree_max { pin } {
  if { [get_property $pin is_register_clock] } {
    return [gopak_arrival $pin]
  }
  set cell [get_cells -quiet -of_objects $pin]
  if { ![gopak_tree_cell $cell] } {
    # the SPI clock mux and the builder's dummy loads take no part
    return {}
  }
  set latest {}
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $output]
    if { $net eq "" || $net eq "NULL" } {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set arrival [gopak_subtree_max $load]
      if { $arrival ne {} && ($latest eq {} || $arrival > $latest) } {
        set latest $arrival
      }
    }
  }
  return $latest
}

# Balances the loads of one net, then goes down through its buffers
proc gopak_balance_net { net_name } {
  global gopak_balance_tolerance gopak_balance_residual gopak_balance_cell gopak_balance_max_chain gopak_balance_count
  set loads [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == input"]
  set latest {}
  foreach load $loads {
    set arrival [gopak_subtree_max $load]
    if { $arrival ne {} && ($latest eq {} || $arrival > $latest) } {
      set latest $arrival
    }
  }
  foreach load $loads {
    set load_name [get_full_name $load]
    set arrival [gopak_subtree_max $load]
    if { $arrival eq {} || $latest - $arrival <= $gopak_balance_tolerance } {
      continue
    }
    set start $arrival
    set chain 0
    set db_load [sta::sta_to_db_pin $load]
    set location [[$db_load getInst] getLocation]
    while { $latest - $arrival > $gopak_balance_residual && $chain < $gopak_balance_max_chain } {
      incr gopak_balance_count
      insert_buffer -load_pins [get_pins $load_name] -buffer_cell $gopak_balance_cell \
        -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]] \
        -buffer_name clkbalance_$gopak_balance_count -net_name clkbalance_net_$gopak_balance_count
      estimate_parasitics -placement
      incr chain
      set arrival [gopak_subtree_max [get_pins $load_name]]
    }
    utl::info FLW 937 [format "Clock balance: %d buffers ahead of %s, latest sink %.3f to %.3f ns (net latest %.3f ns)" \
      $chain $load_name $start $arrival $latest]
  }
  foreach load [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == input"] {
    set cell [get_cells -quiet -of_objects $load]
    if { [get_property $load is_register_clock] || ![gopak_tree_cell $cell] } {
      continue
    }
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      set net [get_nets -quiet -of_objects $output]
      if { $net ne "" && $net ne "NULL" } {
        gopak_balance_net [get_full_name $net]
      }
    }
  }
}

set ::gopak_balance_count 0
foreach root [get_cells {clkroot_u_gate_* clkroot_always_on*}] {
  if { [regexp {^clkroot_(u_gate_[a-z]+|always_on)[0-9]*$} [get_full_name $root]] } {
    gopak_balance_net [get_full_name [get_nets -of_objects [get_pins [get_full_name $root]/X]]]
  }
}
utl::info FLW 938 "Clock balance: $::gopak_balance_count buffers inserted."
