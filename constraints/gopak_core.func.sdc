# gopak_core sign-off constraints, functional mode

# The test pins are tied low on the board in functional use.
set_case_analysis 0 [get_ports {test_mode scan_en mbist_en}]

set sdc_mode func
source [file join [file dirname [info script]] gopak_core.sdc]
