# Constraints and timing repair with the clock tree built

# The SDC is read again with propagated clocks, so that port budgets and
# exceptions see the tree. ORFS has dropped SDC_FILE by this stage, hence
# our own variable.
set ::clock_tree_built 1
source $::env(GOPAK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source [file join [file dirname [info script]] clock_balance.tcl]

report_worst_slack -max
report_worst_slack -min

# Setup at the slow corner and hold at both
repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
