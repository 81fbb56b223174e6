# gopak_core sign-off constraints, memory self-test

# Scan is off during the self-test.
set_case_analysis 0 [get_ports {test_mode scan_en}]

# mbist_en forces the root clock gates open and hands every memory to its BIST port.
set_case_analysis 1 [get_ports mbist_en]

set sdc_mode mbist
source [file join [file dirname [info script]] gopak_core.sdc]
