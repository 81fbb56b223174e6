# Repair on extracted parasitics after detailed routing

# The first routed core missed setup by 0.78 ns and Liberty's slew limit on
# 99 pins, where routed nets came out longer than global routing had
# estimated (a NAND2 into 0.40 pF). We extract, repair, place and route the
# changed nets again, in up to three rounds.

# Extraction
# extract_parasitics drops the router's patches, and the router then stops
# on non-orthogonal wires, so a session of its own extracts a copy.
proc extract_copy { round } {
  set copy $::env(RESULTS_DIR)/5_2_route_round$round.odb
  set spef $::env(RESULTS_DIR)/5_2_route_round$round.spef
  write_db $copy
  set script [open $::env(RESULTS_DIR)/5_2_extract.tcl w]
  puts $script "read_db $copy"
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $script "write_spef $spef"
  close $script
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit $::env(RESULTS_DIR)/5_2_extract.tcl >@ stdout 2>@ stderr
  return $spef
}

# The resizer estimates the nets that it changes from their placement, and
# reads every other net from the extraction. Without an estimate it took
# changed nets as wire-load models, and their wires came out as long as
# before. Global-route estimates failed on nets that an earlier repair had
# routed (RSZ-0074).
proc read_extraction { spef } {
  estimate_parasitics -placement
  read_spef $spef
  set_propagated_clock [all_clocks]
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -max_fanout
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

# Rounds
# Sign-off times the slow corner with 1.12 times the extracted capacitance,
# which the flow's nominal extraction does not see, so slew and capacitance
# get 30% margin and setup 0.2 ns. A round routes the changed nets again,
# and the next one starts from a fresh extraction. Two rounds always run, so
# that the nets of the first are judged on their own wires, and a third
# only where a limit is still broken.
set ::env(SLEW_MARGIN) 30
set ::env(CAP_MARGIN) 30
set ::env(SETUP_SLACK_MARGIN) 0.2
set round 1
while { 1 } {
  global_route -start_incremental
  read_extraction [extract_copy $round]
  set misses [electrical_misses]
  if { $round > 2 && $misses == 0 } {
    global_route -end_incremental
    break
  }
  set before [net_pins]
  repair_design_helper
  split_fanout 8
  repair_timing_helper

  # Timing repair removes buffers, which merges loads again (a driver of 12
  # after one round), so the fanout is split once more.
  split_fanout 8
  detailed_placement
  check_placement -verbose
  global_route -end_incremental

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
  utl::info FLW 950 "Round $round: $misses electrical misses, routing $changed changed nets again."

  detailed_route {*}$::all_args
  set antenna_rounds 0
  while { [check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
    repair_antennas
    detailed_route {*}$::all_args
    incr antenna_rounds
  }
  if { $round == 3 } {
    break
  }
  incr round
}
