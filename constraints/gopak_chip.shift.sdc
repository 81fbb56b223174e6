# gopak_chip sign-off constraints, scan shift and capture

# test_mode puts the SPI flops on clk and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]

# The self-test stays off during scan.
set_case_analysis 0 [get_ports mbist_en]

# The tester holds rst_n high through shift and capture, so the reset network
# is timed only as the asynchronous input of the functional modes.
set_case_analysis 1 [get_ports rst_n]

# spi_sck reaches only the deselected leg of the SPI clock mux here, and the
# tester leaves it low.
set_case_analysis 0 [get_ports spi_sck]

set sdc_mode shift
source [file join [file dirname [info script]] gopak_chip.sdc]
