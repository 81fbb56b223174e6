# Antenna repair after global routing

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
