# Repair on extracted parasitics after detailed routing

# The first routed core missed setup by 0.78 ns and Liberty's slew limit on
# 99 pins, where routed nets came out longer than global routing had
# estimated (a NAND2 into 0.40 pF). We extract, repair, place and route the
# changed nets again, in up to three rounds.

source [file join [file dirname [info script]] repair_procs.tcl]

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
  read_extraction [extract_copy 5_2_route_round$round]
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

  set changed [unroute_changed $before]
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
