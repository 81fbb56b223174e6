# Repair on extracted parasitics after detailed routing

# The first routed core missed setup by 0.78 ns and Liberty's slew limit on
# 99 pins, where routed nets came out longer than global routing had
# estimated (a NAND2 into 0.40 pF). We extract, repair, place and route the
# changed nets again, in rounds, until a round's own routing is judged clean.

source [file join [file dirname [info script]] repair_procs.tcl]
source [file join [file dirname [info script]] macro_diodes.tcl]
set ::macro_diode_drivers 1

# Rounds
# Each round extracts the routed core and scales it as sign-off times its
# corners, 1.12 times the capacitance at the slow corner and 0.88 times at
# the fast one, so that the repair sees sign-off's figures. Drivers over a
# limit on their own routed wires are sized up first, which keeps the wires,
# and those at their largest size are buffered at the end of the round, as
# are the hold misses that the repair misjudges on its estimates.
# repair_design then judges the nets it changes on placement estimates, so
# slew and capacitance keep 30% margin, setup 0.2 ns and hold 0.05 ns.
#
# Every routed state is judged before the stage ends: the rounds stop only
# when the extraction of the last routing shows no miss (hold read to
# 0.01 ns, as the flow's report lies within a few ps of sign-off's) and the
# router's last check no antenna violation, with a diode at every SRAM pin
# and load (flow/macro_diodes.tcl), or after six rounds. On rtl11 a last
# look that only sized drivers and did not judge its own routing left hold
# 1 ps short and three pins over their limits (run gopak_core on rtl11). Two rounds always run, so that the nets
# of the first are judged on their own wires.
set ::env(SLEW_MARGIN) 30
set ::env(CAP_MARGIN) 30
set ::env(SETUP_SLACK_MARGIN) 0.2
set ::env(HOLD_SLACK_MARGIN) 0.05
set max_rounds 6
set round 1
set ::antennas_left [check_antennas]
while { 1 } {
  # Antennas
  # Each detailed route repeats the router's first passes over the whole
  # core (about 25 minutes at 12 threads), so a round routes once: the
  # antenna violations of the last routing are repaired first, with the
  # global-route stage's ratio margin, and their diodes are routed with the
  # round's other changes. Diodes count as loads (a repair once put nine
  # diodes on a long net, fanout 15 at the next judgement), so the round's
  # repair sees them and splits such nets. The judgement counts the
  # violations that the last routing left.
  set masters [inst_masters]
  if { $::antennas_left > 0 && $round <= $max_rounds } {
    repair_antennas -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
  }
  global_route -start_incremental
  set spef [extract_copy 5_2_route_round$round {1.12 0.88}]
  read_extraction $spef {1.12 0.88}
  set electrical [electrical_misses]
  set timing [timing_misses]
  set hold_short [expr { [sta::worst_slack -min] < 0.01 }]
  set no_diode [missing_macro_diodes]
  set misses [expr { $electrical + $timing + $hold_short + $::antennas_left + $no_diode }]
  utl::info FLW 953 "Judged routing before round $round: $electrical electrical misses,\
    $::antennas_left antenna violations, $no_diode SRAM pins or loads without a diode,\
    setup [format %.3f [sta::worst_slack -max]] ns, hold [format %.3f [sta::worst_slack -min]] ns."
  if { $round > 2 && $misses == 0 } {
    global_route -end_incremental
    utl::info FLW 954 "Routing judged clean after [expr { $round - 1 }] rounds."
    break
  }
  if { $round > $max_rounds } {
    global_route -end_incremental
    utl::warn FLW 955 "Routing still has $misses misses after $max_rounds rounds."
    break
  }
  # Hold misses are listed on the extraction, before the repair estimates
  # their nets again (flow/repair_procs.tcl, hold_misses).
  set hold_ends [hold_misses 0.01]

  # The nets that the antenna repair gave a diode keep their wires, and the
  # router joins the diode to them.
  set before [net_pins]

  # A resized cell leaves its nets' parasitics unread (EST-0104 in the next
  # repair), so the extraction is read again.
  if { [size_up_violators] > 0 } {
    read_extraction $spef {1.12 0.88}
  }
  repair_design_helper
  split_fanout 8
  repair_timing_helper

  # Timing repair removes buffers, which merges loads again (a driver of 12
  # after one round), so the fanout is split once more.
  split_fanout 8
  buffer_violators
  delay_hold_ends $hold_ends
  # Repair may have split a net across an SRAM's edge from its diode.
  macro_diodes
  # Only new and resized cells and their neighbours move, and pin access is
  # built afresh (flow/repair_procs.tcl, legalize_changed).
  legalize_changed $masters
  # A repair buffer counts for the SRAM pins within reach of it as their
  # diode, but the legalizer can move it out of reach: a load_slew buffer
  # before u_a0's A_BM[32] to A_BM[37] ended 37.5 um below them, with the
  # net's one diode 46 um from A_BM[36] (run one_route_round, judgement
  # before round 3). The pins are therefore checked again on the legal
  # placement (flow/repair_procs.tcl, settle_macro_diodes).
  settle_macro_diodes $masters
  global_route -end_incremental

  set changed [unroute_changed $before]
  utl::info FLW 950 "Round $round: $misses misses, routing $changed changed nets again."

  detailed_route {*}$::all_args
  set ::antennas_left [check_antennas]
  incr round
}
