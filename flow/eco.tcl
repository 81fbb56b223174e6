# ECO on the routed core: repair at sign-off's corners, then route the changed nets

# Sign-off times the slow corner with 1.12 times the extracted capacitance
# and the fast one with 0.88 times it. The last misses of the flow (slew and
# capacitance on long nets, hold by a few picoseconds at the fast corner)
# only show there, so this stage extracts the routed core, scales each
# corner as sign-off does and repairs both at once.
source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/6_final.odb ../base/6_final.sdc
source [file join [file dirname [info script]] repair_procs.tcl]
set_propagated_clock [all_clocks]

# Fill cells
# remove_fillers would take the decap too, which the kit's LEF also makes a
# spacer, so only the plain fill cells go.
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match sg13g2_fill_* [[$inst getMaster] getName]] } {
    odb::dbInst_destroy $inst
  }
}

# Parasitics
set_routing_layers -clock Metal4-Metal5
set_wire_rc -clock -layers {Metal4 Metal5}
global_route -start_incremental
set spef [extract_copy 6_eco_extract {1.12 0.88}]
read_extraction $spef {1.12 0.88}

# Clock branches, then repair
# Each edit leaves parasitics unread for the nets it touched, so the
# extraction is read again after it.
set before [net_pins]
if { [balance_clock_branches 0.1 0.1] > 0 } {
  read_extraction $spef {1.12 0.88}
}
if { [size_up_violators] > 0 } {
  read_extraction $spef {1.12 0.88}
}
set ::env(SLEW_MARGIN) 10
set ::env(CAP_MARGIN) 10
repair_design_helper
split_fanout 8
set ::env(SETUP_SLACK_MARGIN) 0.05
set ::env(HOLD_SLACK_MARGIN) 0.05
repair_timing_helper
split_fanout 8
detailed_placement
check_placement -verbose
global_route -end_incremental
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout

# Routing
set changed [unroute_changed $before]
utl::info FLW 960 "ECO: routing $changed changed nets again."
set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
set antenna_rounds 0
while { [check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}

# Fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
