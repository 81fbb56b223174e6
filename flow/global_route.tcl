# Antenna repair after global routing

# Antenna diodes at the SRAMs' edges (flow/macro_diodes.tcl) go in first,
# in free room beside their pins, and global routing joins them
# incrementally. The first global route and the stock repair after it run
# without them: with their 2,600 short nets in the SRAM mouths, that
# repair's incremental route does not finish (GRT-0232 on three nets that
# cross the macro bands to u_a0).
source [file join [file dirname [info script]] macro_diodes.tcl]
global_route -start_incremental
if { [macro_diodes] > 0 } {
  detailed_placement
}
global_route -end_incremental

# The ratio margin leaves room for the detailed router's longer wires, so
# that the repair after detailed routing finds little to do.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/5_1_grt_antennas.log

estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
