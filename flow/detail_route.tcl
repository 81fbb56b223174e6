# Repair on extracted parasitics after detailed routing

# The first routed core missed setup by 0.78 ns and Liberty's slew limit on
# 99 pins, where routed nets came out longer than global routing had
# estimated (a NAND2 into 0.40 pF). We extract, repair, place and route the
# changed nets again, in up to three rounds.

source [file join [file dirname [info script]] repair_procs.tcl]

# Rounds
# Each round extracts the routed core and scales it as sign-off times its
# corners, 1.12 times the capacitance at the slow corner and 0.88 times at
# the fast one, so that the repair sees sign-off's figures. Drivers over a
# limit on their own routed wires are sized up first, which keeps the wires.
# repair_design then judges the nets it changes on placement estimates, so
# slew and capacitance keep 30% margin, setup 0.2 ns and hold 0.05 ns. Two
# rounds always run, so that the nets of the first are judged on their own
# wires, and a third where a limit or a slack is still missed.
set ::env(SLEW_MARGIN) 30
set ::env(CAP_MARGIN) 30
set ::env(SETUP_SLACK_MARGIN) 0.2
set ::env(HOLD_SLACK_MARGIN) 0.05
set round 1
set judged 0
while { 1 } {
  global_route -start_incremental
  set spef [extract_copy 5_2_route_round$round {1.12 0.88}]
  read_extraction $spef {1.12 0.88}
  set misses [expr { [electrical_misses] + [timing_misses] }]
  if { $round > 2 && $misses == 0 } {
    global_route -end_incremental
    set judged 1
    break
  }
  # A resized cell leaves its nets' parasitics unread (EST-0104 in the next
  # repair), so the extraction is read again.
  set before [net_pins]
  if { [size_up_violators] > 0 } {
    read_extraction $spef {1.12 0.88}
  }
  repair_design_helper
  split_fanout 8
  repair_timing_helper

  # Timing repair removes buffers, which merges loads again (a driver of 12
  # after one round), so the fanout is split once more.
  split_fanout 8
  detailed_placement
  check_placement -verbose
  global_route -end_incremental

  set changed [unroute_changed $before]
  utl::info FLW 950 "Round $round: $misses misses, routing $changed changed nets again."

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

# Last look
# The third round's own nets have not been judged on their wires yet. A
# driver still over a limit there is sized up in place, and only the nets
# that legalization then moves are routed again.
if { !$judged } {
  global_route -start_incremental
  read_extraction [extract_copy 5_2_route_last {1.12 0.88}] {1.12 0.88}
  set before [net_pins]
  set sized [size_up_violators]
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  set changed [unroute_changed $before]
  utl::info FLW 952 "Last look: [electrical_misses] electrical misses, $sized drivers sized up, routing $changed changed nets again."

  # A larger cell keeps its place but not its pins, so its nets are routed
  # again even where nothing moved.
  if { $changed > 0 || $sized > 0 } {
    detailed_route {*}$::all_args
  }
}
