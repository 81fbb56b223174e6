# gopak_chip constraints for the flow, and the base of the sign-off mode files

# A mode file sets sdc_mode and its case analysis, then sources this file. Read
# alone, it is the flow's file, with test_mode, scan_en and mbist_en free. The
# core partition is a hardened block here, so every path runs through the pads
# into u_core's pins and its timing view.
if {![info exists sdc_mode]} {
  set sdc_mode flow
}

# Clocks
set clk_period 10.0
if {$sdc_mode eq "shift"} {
  set clk_period 40.0
}
create_clock -name clk -period $clk_period [get_ports clk]

if {$sdc_mode ne "shift"} {
  create_clock -name spi_sck -period 40.0 [get_ports spi_sck]
}

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Board
set_input_transition 1.0 [all_inputs]

# The delay tables of the 4 mA and tri-state pads end at 10 pF, and the load
# there counts the tri-state pad's own 0.25 pF too. Their board load is 9.5 pF
# so that no pad is timed past its tables. The 16 mA wake pad's tables reach
# 15 pF.
set_load 9.5 [all_outputs]
set_load 10.0 [get_ports wake]

# SPI interface
if {$sdc_mode ne "shift"} {
  set_input_delay -max 16.0 -clock spi_sck [get_ports {spi_mosi spi_cs_n}]
  set_input_delay -min 0.0 -clock spi_sck [get_ports {spi_mosi spi_cs_n}]
  set_output_delay -max 20.0 -clock spi_sck [get_ports spi_miso]
  set_output_delay -min 0.0 -clock spi_sck [get_ports spi_miso]

  # spi_cs_n moves while SCK is idle. It falls before edge 0, whose bit is a
  # zero of the command byte, and rises after the frame, when the pad is
  # released. We give its paths to MISO (the pad enable, and the clear of the
  # MISO register) a second SCK cycle, which bounds the enable and the release
  # at 44 ns from spi_cs_n and leaves no check on the first bit.
  set_multicycle_path -setup 2 -from [get_ports spi_cs_n] -to [get_ports spi_miso]
  set_multicycle_path -hold 1 -from [get_ports spi_cs_n] -to [get_ports spi_miso]
}

# Test interface
# The tester moves and strobes its pins at 40% of the clk period.
set tester_delay [expr { 0.4 * $clk_period }]
if {$sdc_mode in {func mbist}} {
  set_input_delay -max $tester_delay -clock clk [get_ports scan_in*]
  set_input_delay -min 0.0 -clock clk [get_ports scan_in*]
} else {
  set tester_inputs [get_ports {scan_in* scan_en}]
  if {$sdc_mode eq "flow"} {
    set tester_inputs [get_ports {scan_in* scan_en test_mode mbist_en}]
    set tester_delay 16.0
  }
  set_input_delay -max $tester_delay -clock clk $tester_inputs
  set_input_delay -min 0.0 -clock clk $tester_inputs
}
set_output_delay -max 16.0 -clock clk [get_ports scan_out*]
set_output_delay -min 0.0 -clock clk [get_ports scan_out*]

# In shift mode the SPI pins are the tester's too, on clk.
if {$sdc_mode eq "shift"} {
  set_input_delay -max 16.0 -clock clk [get_ports {spi_mosi spi_cs_n}]
  set_input_delay -min 0.0 -clock clk [get_ports {spi_mosi spi_cs_n}]
  set_output_delay -max 16.0 -clock clk [get_ports spi_miso]
  set_output_delay -min 0.0 -clock clk [get_ports spi_miso]
}

if {$sdc_mode eq "flow"} {
  # The flow runs clk at the functional 10 ns, while the tester moves these
  # pins at the 40 ns shift period. We give their paths four cycles.
  set_multicycle_path -setup 4 -from $tester_inputs
  set_multicycle_path -hold 3 -from $tester_inputs
  set_multicycle_path -setup 4 -to [get_ports scan_out*]
  set_multicycle_path -hold 3 -to [get_ports scan_out*]
}

if {$sdc_mode in {func mbist}} {
  # scan_out repeats the last flop of each chain, and the tester reads it only
  # in shift mode.
  set_false_path -to [get_ports scan_out*]
}

# Self-test status
# mbist_done and mbist_fail change once, at the end of a self-test, and hold
# until mbist_en falls, so the tester reads them as levels. We allow them two
# cycles, because the 4 mA pad alone takes 8.8 ns into the board load.
set_output_delay -max 0.0 -clock clk [get_ports {mbist_done mbist_fail}]
set_output_delay -min 0.0 -clock clk [get_ports {mbist_done mbist_fail}]
set_multicycle_path -setup 2 -to [get_ports {mbist_done mbist_fail}]
set_multicycle_path -hold 1 -to [get_ports {mbist_done mbist_fail}]

# Asynchronous inputs
# I2S and gpio_in go only to two-flop synchronizers, and rst_n asserts the
# resets at once and is released through synchronizers. We bound each to one
# core period, so that every bit reaches its first flop within a cycle of its
# edge at the pin.
set async_inputs [get_ports {i2s_sck i2s_ws i2s_sd gpio_in}]
if {$sdc_mode ne "shift"} {
  set async_inputs [get_ports {rst_n i2s_sck i2s_ws i2s_sd gpio_in}]
}
set_input_delay 0.0 -clock clk $async_inputs
set_max_delay 10.0 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# wake
# The host samples wake without a clock. We bound it to one core period from
# its flop to the pin.
set_output_delay 0.0 -clock clk [get_ports wake]
set_max_delay 10.0 -ignore_clock_latency -to [get_ports wake]
set_false_path -hold -to [get_ports wake]

unset sdc_mode
