# Procedures of the repair on extracted parasitics, for the detailed-route hook and the ECO

# Extraction
# extract_parasitics drops the router's patches, and the router then stops
# on non-orthogonal wires, so a session of its own extracts a copy.
# Each scale in SCALES also writes the extraction with its capacitance at
# that scale (NAME.SCALE.spef), as sign-off times its corners. adjust_rc
# scales the extracted values, not the last adjusted ones.
proc extract_copy { name { scales {} } } {
  set copy $::env(RESULTS_DIR)/$name.odb
  set spef $::env(RESULTS_DIR)/$name.spef
  write_db $copy
  set script [open $::env(RESULTS_DIR)/$name.extract.tcl w]
  puts $script "read_db $copy"
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $script "write_spef $spef"
  foreach scale $scales {
    puts $script "adjust_rc -cc_factor $scale -gndc_factor $scale"
    puts $script "write_spef $::env(RESULTS_DIR)/$name.$scale.spef"
  }
  close $script
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit $::env(RESULTS_DIR)/$name.extract.tcl >@ stdout 2>@ stderr
  return $spef
}

# The resizer estimates the nets that it changes from their placement, and
# reads every other net from the extraction. Without an estimate it took
# changed nets as wire-load models, and their wires came out as long as
# before. Global-route estimates failed on nets that an earlier repair had
# routed (RSZ-0074).
# With SCALES given to extract_copy, the slow corner reads the first scaled
# copy and the fast corner the second.
proc read_extraction { spef { scales {} } } {
  estimate_parasitics -placement
  if { [llength $scales] == 2 } {
    set stem [file rootname $spef]
    read_spef -corner slow $stem.[lindex $scales 0].spef
    read_spef -corner fast $stem.[lindex $scales 1].spef
  } else {
    read_spef $spef
  }
  set_propagated_clock [all_clocks]
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -max_fanout
}

proc timing_misses { } {
  return [expr { ([sta::worst_slack -max] < 0.0) + ([sta::worst_slack -min] < 0.0) }]
}

proc electrical_misses { } {
  return [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
                   + [sta::max_fanout_violation_count] }]
}

# Nets by their pins
# A net whose pins change or move loses its wires, so that the router
# connects it afresh.
proc net_pins { } {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set members {}
    foreach iterm [$net getITerms] {
      lappend members [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getInst] getLocation]
    }
    dict set pins [$net getName] $members
  }
  return $pins
}

# Fanout
# Liberty's fanout limit of 8 also binds the nets that repair left above it
# (a clock buffer of the SPI branch drove 16). Their loads are split by
# position among copies of the driver, one level down.
proc split_fanout { limit } {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net isDoNotTouch] } {
      continue
    }
    set loads {}
    set driver {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } elseif { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] <= $limit || $driver eq {} } {
      continue
    }
    set buffer sg13g2_buf_4
    set lib_cell [lindex [get_lib_cells -quiet */[[[$driver getInst] getMaster] getName]] 0]
    if { $lib_cell ne {} && [get_property $lib_cell is_buffer] } {
      set buffer [get_name $lib_cell]
    }
    set sorted {}
    foreach iterm $loads {
      set box [$iterm getBBox]
      lappend sorted [list [$box xMin] [$box yMin] $iterm]
    }
    set sorted [lsort -integer -index 0 $sorted]
    set groups [expr { int(ceil([llength $sorted] / double($limit))) }]
    set size [expr { int(ceil([llength $sorted] / double($groups))) }]
    for { set first 0 } { $first < [llength $sorted] } { incr first $size } {
      set pins {}
      set sum_x 0
      set sum_y 0
      foreach item [lrange $sorted $first [expr { $first + $size - 1 }]] {
        lassign $item x y iterm
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        incr sum_x $x
        incr sum_y $y
      }
      set x [ord::dbu_to_microns [expr { $sum_x / [llength $pins] }]]
      set y [ord::dbu_to_microns [expr { $sum_y / [llength $pins] }]]
      # Buffers and nets take distinct names: insert_buffer numbers both from
      # one count, which gave a buffer and a net the same name
      # (fanout_split17003), and a Verilog reader refuses that.
      insert_buffer -net [$net getName] -load_pins $pins -buffer_cell $buffer -location [list $x $y] \
        -buffer_name fanout_split_buf -net_name fanout_split_net
    }
    utl::info FLW 951 "Split [llength $loads] loads of [$net getName] into $groups groups."
  }
}

# Nets whose pins changed or moved since BEFORE lose their wires
proc unroute_changed { before } {
  set changed 0
  dict for { name members } [net_pins] {
    if { ![dict exists $before $name] || [dict get $before $name] ne $members } {
      set net [[ord::get_db_block] findNet $name]
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
      incr changed
    }
  }
  return $changed
}

# Drivers that repair left over a limit
# repair_design judges each net that it repairs on a placement estimate, so
# a routed net that detours around the macros keeps its slew or capacitance
# miss through every round. Its driver goes up one drive strength, which
# keeps the net's wires.
set ::largest_violators {}
proc size_up_violators { } {
  set ::largest_violators {}
  set sized 0
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set report [sta::redirect_string_end]
  set done [dict create]
  foreach line [split $report "\n"] {
    if { ![string match "*(VIOLATED)*" $line] } {
      continue
    }
    set pin [sta::find_pin [lindex [split [string trim $line]] 0]]
    if { $pin eq "NULL" || [$pin net] eq "NULL" } {
      continue
    }
    set net [$pin net]
    set net_name [get_full_name $net]
    if { [dict exists $done $net_name] } {
      continue
    }
    dict set done $net_name 1

    set driver {}
    set pins [$net pin_iterator]
    while { [$pins has_next] } {
      set member [$pins next]
      if { [$member is_driver] } {
        set driver $member
      }
    }
    $pins finish
    if { $driver eq {} || [$driver is_top_level_port] } {
      continue
    }

    set cell [get_full_name [$driver instance]]
    set master [get_property [$driver instance] ref_name]
    set larger {}
    if { [regexp {^(.*)_([0-9]+)$} $master -> family size] } {
      foreach candidate {2 4 8 16} {
        if { $candidate > $size && [[ord::get_db] findMaster ${family}_$candidate] ne "NULL" } {
          set larger ${family}_$candidate
          break
        }
      }
    }
    # A driver at its largest size is buffered by buffer_violators at the
    # end of the round: a buffer inserted here on a net read from SPEF
    # stopped the session with EST-0104 (inconsistent parasitics state).
    if { $larger ne {} } {
      replace_cell $cell $larger
      utl::info FLW 961 "Sized $cell up from $master to $larger."
      incr sized
    } else {
      utl::info FLW 962 "$cell ($master) has no larger size; buffered at the end of the round."
      set db_net [sta::sta_to_db_net $net]
      lappend ::largest_violators [list [$db_net getName] [net_loads $db_net]]
    }
  }
  return $sized
}

proc net_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  return [lsort $loads]
}

# Drivers at their largest size
# repair_design leaves such a net over its limit where the routed wire is
# longer than its placement estimate (a NAND2 at 2.56 ns into a pin that
# allows 2.51, a NOR2 and a delay cell into 0.33 to 0.36 pF, run gopak_core
# on rtl11). The net's loads move behind a buf_8 beside the driver, which
# then drives the routed wire (2.4 pF allowed); behind a buffer or an
# inverter, the buf_8 stands among the loads instead. A net that this round's
# repair has changed is left to the next round's judgement. The parasitics
# are estimated again first, as insert_buffer refuses nets read from SPEF
# (EST-0104), and the next round extracts the routed result anyway.
proc buffer_violators { } {
  set buffered 0
  if { [llength $::largest_violators] == 0 } {
    return 0
  }
  estimate_parasitics -placement
  set block [ord::get_db_block]
  foreach item $::largest_violators {
    lassign $item net_name loads
    set net [$block findNet $net_name]
    if { $net eq "NULL" || [net_loads $net] ne $loads || [llength $loads] == 0 } {
      utl::info FLW 964 "$net_name changed in this round; left to the next judgement."
      continue
    }
    if { [$net getSigType] eq "CLOCK" } {
      utl::info FLW 965 "$net_name is a clock net; not buffered here."
      continue
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq {} } {
      continue
    }
    # A repeater already at its largest size (a buf_16 of repair_design
    # into an SRAM pin far away) gains nothing from a buffer beside it: the
    # new one goes to the middle of its loads, so that it drives short
    # wires. Any other driver, a delay cell included, has its whole wire
    # taken off its output by a buffer beside it.
    set master [[[$driver getInst] getMaster] getName]
    set repeater [regexp {^sg13g2_(buf|inv)_[0-9]+$} $master]
    set pins {}
    set boxes {}
    foreach load $loads {
      lappend pins [get_pins $load]
    }
    if { $repeater } {
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] } {
          lappend boxes [$iterm getBBox]
        }
      }
      set where "among its loads"
    } else {
      set boxes [list [$driver getBBox]]
      set where "beside its driver"
    }
    set sum_x 0
    set sum_y 0
    foreach box $boxes {
      incr sum_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      incr sum_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
    set x [ord::dbu_to_microns [expr { $sum_x / [llength $boxes] }]]
    set y [ord::dbu_to_microns [expr { $sum_y / [llength $boxes] }]]
    insert_buffer -net $net_name -load_pins $pins -buffer_cell sg13g2_buf_8 -location [list $x $y] \
      -buffer_name limit_buf -net_name limit_net
    utl::info FLW 963 "Buffered the [llength $loads] loads of $net_name behind a buf_8 $where."
    incr buffered
  }
  set ::largest_violators {}
  return $buffered
}

# Clock branches
# The tree builder balances the branches on its own wire estimate. Once
# routed, the array and verifier branches came 0.2 to 0.4 ns ahead of the
# window branch, which took the skew to within 0.07 ns of its limit. A gated
# branch whose latest sink is early by more than STEP gets one buffer after
# its root buffer for every STAGE (the delay of one) that it is early. The
# always-on branch holds the clock gates' own sinks and is left as it is.
proc branch_latest { root } {
  set latest -1e9
  set queue [list [get_nets -of_objects [get_pins $root/X]]]
  while { [llength $queue] > 0 } {
    set next {}
    foreach net $queue {
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if { [llength [get_property $pin clocks]] == 0 } {
          continue
        }
        if { [get_property $pin is_register_clock] } {
          set latest [expr { max($latest, [get_property $pin arrival_max_rise]) }]
          continue
        }
        foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
          if { [$output net] ne "NULL" } {
            lappend next [$output net]
          }
        }
      }
    }
    set queue $next
  }
  return $latest
}

proc balance_clock_branches { step stage } {
  set roots {}
  foreach gate [get_cells u_clock_ctrl.u_gate_*.u_cell] {
    set loads [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $gate]/GCLK]] -filter "direction == input"]
    lappend roots [get_full_name [get_cells -of_objects [lindex $loads 0]]]
  }
  foreach cell [get_cells clkroot_always_on*] {
    if { [regexp {^clkroot_always_on[0-9]+$} [get_full_name $cell]] } {
      set always_on [get_full_name $cell]
    }
  }
  set latest [branch_latest $always_on]
  foreach root $roots {
    dict set arrival $root [branch_latest $root]
    set latest [expr { max($latest, [dict get $arrival $root]) }]
  }

  # Buffers go in on placement estimates: insert_buffer on nets read from
  # SPEF stopped the session with EST-0104.
  set added 0
  foreach root $roots {
    set early [expr { $latest - [dict get $arrival $root] }]
    set count [expr { $early > $step ? int(floor($early / $stage)) : 0 }]
    utl::info FLW 970 [format "Clock branch %-28s latest %.3f ns, %.3f ns before the clock's latest: %d buffers." \
      $root [dict get $arrival $root] $early $count]
    dict set counts $root $count
    incr added $count
  }
  if { $added == 0 } {
    return 0
  }
  estimate_parasitics -placement
  foreach root $roots {
    lassign [[[ord::get_db_block] findInst $root] getLocation] x y
    for { set buffer 0 } { $buffer < [dict get $counts $root] } { incr buffer } {
      insert_buffer -net [get_full_name [get_nets -of_objects [get_pins $root/X]]] -buffer_cell sg13g2_buf_16 \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clock_delay_buf -net_name clock_delay_net
    }
  }
  return $added
}

# Hold misses that the repair misjudges
# repair_timing estimates every net that it looks at from placement. On the
# port net of scan_in[0] and the next one that gave 0.054 and 0.055 pF where
# the extraction read 0.026, so the repair saw the path to the first flop of
# chain 0 at +0.11 ns, inserted nothing, and the routed core kept -0.017 ns
# at the fast corner through every round (first release attempt, rounds 2
# and 3). Endpoints under LIMIT on the extraction are therefore listed
# before the repair, and any of them with at least a nanosecond of setup
# slack gets a delay cell in front of its pin after the repair.
proc hold_misses { limit } {
  set pins {}
  foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max $limit \
                      -group_path_count 1000 -endpoint_path_count 1] {
    lappend pins [get_full_name [$path_end pin]]
  }
  return [lsort -unique $pins]
}

proc delay_hold_ends { pins } {
  set delayed 0
  if { [llength $pins] == 0 } {
    return 0
  }
  estimate_parasitics -placement
  set block [ord::get_db_block]
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if { $pin eq {} } {
      utl::warn FLW 968 "$name is not a cell pin; its hold miss is left to the next round."
      continue
    }
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if { $setup < 1.0 } {
      utl::warn FLW 967 "$name misses hold with [format %.3f $setup] ns of setup slack; left to the next round."
      continue
    }
    # The pin's own shape, not its cell's: a delay cell at the centre of an
    # SRAM went to the nearest free row, hundreds of microns from the pin,
    # and drove A_BM[2] of W1 with a 1.80 ns edge (release attempt 4).
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
    set y [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    insert_buffer -load_pins $pin \
      -buffer_cell sg13g2_dlygate4sd3_1 -location [list $x $y] -buffer_name hold_end -net_name hold_end_net
    utl::info FLW 966 "Delay cell before $name (hold [format %.3f $hold] ns on the estimate, setup [format %.3f $setup] ns)."
    incr delayed
  }
  return $delayed
}

# Legalization after a repair round
# Only the cells that the round added or resized, and the cells beside them,
# may move: every other cell is LOCKED for the legalizer, so that routed
# cells keep their places and wires. A changed cell keeps free every cell
# within ::legal_window_um along its own row and the rows above and below,
# which gives a resized flop room beside it. After legalization, pin access
# is built afresh for the whole core (pin_access) before global routing's
# incremental end, which then has no moved cell to update: OpenROAD's
# incremental pin-access update for moved cells, which runs on the router's
# threads, has ended the route stage on signal 11 after a repair round's
# legalization, where pin_access on the same database did not.
# inst_masters takes the round's starting state, {name master} for each
# standard cell.
set ::legal_window_um 10.0
proc inst_masters { } {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
  }
  return $masters
}

# Locks the cells that are unchanged since BEFORE (from inst_masters) and
# lie away from the changed ones, and returns them
proc lock_unchanged { before } {
  set block [ord::get_db_block]
  set window [ord::microns_to_dbu $::legal_window_um]
  set moving {}
  set rows [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || ![$inst isPlaced] } {
      continue
    }
    set name [$inst getName]
    if { [$inst getPlacementStatus] eq "PLACED" } {
      dict lappend rows [[$inst getBBox] yMin] $inst
    }
    # a fixed cell that repair resized frees its neighbours too
    if { ![dict exists $before $name] || [dict get $before $name] ne [$master getName] } {
      lappend moving $inst
    }
  }
  set free [dict create]
  foreach inst $moving {
    dict set free $inst 1
    set box [$inst getBBox]
    set height [expr { [$box yMax] - [$box yMin] }]
    set lo [expr { [$box xMin] - $window }]
    set hi [expr { [$box xMax] + $window }]
    dict for { y row } $rows {
      if { $y < [$box yMin] - $height || $y > [$box yMax] } {
        continue
      }
      foreach other $row {
        set obox [$other getBBox]
        if { [$obox xMax] > $lo && [$obox xMin] < $hi } {
          dict set free $other 1
        }
      }
    }
  }
  set locked {}
  dict for { y row } $rows {
    foreach inst $row {
      if { ![dict exists $free $inst] } {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }
  utl::info FLW 984 "Legalizing [llength $moving] new or resized cells with\
    [expr { [dict size $free] - [llength $moving] }] cells beside them;\
    [llength $locked] cells locked."
  return $locked
}

proc unlock { insts } {
  foreach inst $insts {
    $inst setPlacementStatus PLACED
  }
}

# Diodes on the legal placement
# Each pass adds the diodes that the legal placement lacks, splits the nets
# that they take over the fanout limit of 8 (75 nets before round 2 of run
# one_route_round_b, where the diodes went in after the round's split),
# gives the split nets their diodes and legalizes again, until a pass adds
# none or three have run. What is left is judged with the next round.
proc settle_macro_diodes { masters } {
  for { set pass 0 } { $pass < 3 } { incr pass } {
    if { [macro_diodes] == 0 } {
      break
    }
    split_fanout 8
    macro_diodes
    legalize_changed $masters
  }
}

# Legalizes the cells changed since MASTERS (from inst_masters) with their
# neighbours, the rest locked, and builds pin access afresh
proc legalize_changed { masters } {
  set locked [lock_unchanged $masters]
  detailed_placement
  unlock $locked
  check_placement -verbose
  pin_access
}
