# Last timing report of the routed core at sign-off's corner scaling

# Sign-off times the slow corner with 1.12 times the extracted capacitance
# and the fast one with 0.88 times it. The stock final report reads the
# nominal extraction at both, which read hold 15 ps better than sign-off, so
# the figures of this report are the flow's last word.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source [file join [file dirname [info script]] repair_procs.tcl]

read_extraction [extract_copy 6_final_extract {1.12 0.88}] {1.12 0.88}

set report [open $::env(REPORTS_DIR)/6_final_timing.rpt w]
foreach corner {slow fast} {
  puts $report [format "%-5s setup WNS %7.3f ns TNS %9.3f ns  hold WNS %7.3f ns TNS %9.3f ns" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
puts $report "slew misses [sta::max_slew_violation_count], capacitance misses [sta::max_capacitance_violation_count], fanout misses [sta::max_fanout_violation_count]"
close $report
puts [exec cat $::env(REPORTS_DIR)/6_final_timing.rpt]
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 3
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
