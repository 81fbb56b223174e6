# gopak_core constraints for the flow, and the base of the sign-off mode files

# A mode file sets sdc_mode and its case analysis, then sources this file. Read
# alone, it is the flow's file: every clock, with test_mode, scan_en and
# mbist_en free, so that shift paths are repaired too. Port budgets are the
# chip's, moved from the chip pins to these pins across the pads and the ring
# wiring at the worst corner.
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

# With test_mode held low the SPI clock mux passes only spi_sck, but check_setup
# still counts clk at the SPI flops. We disable the mux's clk leg as well.
if {$sdc_mode in {func mbist}} {
  set_disable_timing -from A1 -to X [get_cells u_clock_ctrl.u_spi_mux.u_cell]
}

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Pads at the partition edge
# An input pad's p2c drives about like sg13g2_buf_2. An output pad's c2p pin
# and the wiring across the core ring come to under 0.1 pF.
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.1 [all_outputs]

# SPI interface
if {$sdc_mode ne "shift"} {
  set_input_delay -max 17.2 -clock spi_sck [get_ports {spi_mosi spi_cs_n}]
  set_input_delay -min -0.2 -clock spi_sck [get_ports {spi_mosi spi_cs_n}]
  set_output_delay -max 25.2 -clock spi_sck [get_ports {spi_miso spi_miso_oe}]
  set_output_delay -min 0.0 -clock spi_sck [get_ports {spi_miso spi_miso_oe}]

  # spi_cs_n moves while SCK is idle. It falls before edge 0, whose bit is a
  # zero of the command byte, and rises after the frame, when the pad is
  # released. We give its paths to MISO (the pad enable, and the clear of the
  # MISO register) a second SCK cycle: the chip pins then bound the enable and
  # the release at 44 ns, which leaves no check on the first bit.
  # The flow's file also times these pins against clk for the tester, so
  # there the exception names the SPI host's clock.
  set cs_launch [get_ports spi_cs_n]
  if {$sdc_mode eq "flow"} {
    set cs_launch [list -from [get_clocks spi_sck] -through [get_ports spi_cs_n]]
  } else {
    set cs_launch [list -from $cs_launch]
  }
  set_multicycle_path -setup 2 {*}$cs_launch -to [get_ports {spi_miso spi_miso_oe}]
  set_multicycle_path -hold 1 {*}$cs_launch -to [get_ports {spi_miso spi_miso_oe}]
}

# Test interface
# The tester moves and strobes its pins at 40% of the shift period.
if {$sdc_mode in {func mbist}} {
  set_input_delay -max 5.2 -clock clk [get_ports scan_in*]
  set_input_delay -min -0.2 -clock clk [get_ports scan_in*]
} else {
  set tester_inputs [get_ports {scan_in* scan_en}]
  set_input_delay -max 17.2 -clock clk $tester_inputs
  set_input_delay -min -0.2 -clock clk $tester_inputs
}
set_output_delay -max 25.6 -clock clk [get_ports scan_out*]
set_output_delay -min 0.0 -clock clk [get_ports scan_out*]

# In shift mode the SPI pins are the tester's too, on clk.
if {$sdc_mode eq "shift"} {
  set_input_delay -max 17.2 -clock clk [get_ports {spi_mosi spi_cs_n}]
  set_input_delay -min -0.2 -clock clk [get_ports {spi_mosi spi_cs_n}]
  set_output_delay -max 21.2 -clock clk [get_ports {spi_miso spi_miso_oe}]
  set_output_delay -min 0.0 -clock clk [get_ports {spi_miso spi_miso_oe}]
}

if {$sdc_mode eq "flow"} {
  # test_mode and mbist_en are static in every mode, and each sign-off mode
  # holds them by case analysis. In this file they are free only so that the
  # flow sees the paths they select. test_mode's own changes are never timed.
  # mbist_en also enters a synchronizer, whose first stage would be left
  # unconstrained, so it is bounded below like the asynchronous inputs.
  set_false_path -from [get_ports test_mode]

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
# cycles, because the 4 mA pad alone takes 9.2 ns into the board load.
set_output_delay -max 9.6 -clock clk [get_ports {mbist_done mbist_fail}]
set_output_delay -min 0.0 -clock clk [get_ports {mbist_done mbist_fail}]
set_multicycle_path -setup 2 -to [get_ports {mbist_done mbist_fail}]
set_multicycle_path -hold 1 -to [get_ports {mbist_done mbist_fail}]

# Asynchronous inputs
# I2S and gpio_in go only to two-flop synchronizers, and rst_n asserts the
# resets at once and is released through synchronizers. We bound each to one
# core period from the chip pin (8.6 ns here, after the pad and ring), so that
# every bit reaches its first flop within a cycle of its edge at the pins.
set async_inputs [get_ports {i2s_sck i2s_ws i2s_sd gpio_in}]
if {$sdc_mode in {func mbist}} {
  set async_inputs [get_ports {rst_n i2s_sck i2s_ws i2s_sd gpio_in}]
} elseif {$sdc_mode eq "flow"} {
  set async_inputs [get_ports {rst_n i2s_sck i2s_ws i2s_sd gpio_in mbist_en}]
}
set_input_delay 0.0 -clock clk $async_inputs
set_max_delay 8.6 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# wake
# The host samples wake without a clock. We bound the path from its flop to one
# core period at the chip pin, less the 16 mA pad, the ring wiring and the
# 3.5 ns clock insertion that the partition's timing view adds at the chip.
set_output_delay 0.0 -clock clk [get_ports wake]
set_max_delay 1.8 -ignore_clock_latency -to [get_ports wake]
set_false_path -hold -to [get_ports wake]

# Crossings between clk and spi_sck
# Each word crosses as held registers, qualified by a toggle or a level that
# passes a two-flop synchronizer, and is captured two or more edges after it.
# One core period bounds the skew between the bits.
if {$sdc_mode ne "shift"} {
  set_max_delay 10.0 -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks clk]
  set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sck]
  set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sck]
}

if {$sdc_mode eq "flow"} {
  # In this file the SPI flops also see clk through the test leg of the mux.
  # There the tester drives the SPI pins on clk, as in shift mode, and the
  # SPI host never does, so each pin is timed against both clocks and only
  # the pairs that occur are kept: the host's on spi_sck, the tester's on clk
  # at the shift period of four flow cycles. Without the tester's timing the
  # flow left spi_cs_n to spi_miso_oe at 2.8 ns against the 1.3 ns that the
  # shift budgets leave, and spi_mosi short of hold in shift mode.
  set_input_delay -add_delay -max 17.2 -clock clk [get_ports {spi_mosi spi_cs_n}]
  set_input_delay -add_delay -min -0.2 -clock clk [get_ports {spi_mosi spi_cs_n}]
  set_output_delay -add_delay -max 21.2 -clock clk [get_ports {spi_miso spi_miso_oe}]
  set_output_delay -add_delay -min 0.0 -clock clk [get_ports {spi_miso spi_miso_oe}]
  set_false_path -from [get_clocks spi_sck] -through [get_ports {spi_mosi spi_cs_n}] -to [get_clocks clk]
  set_false_path -from [get_clocks clk] -through [get_ports {spi_mosi spi_cs_n}] -to [get_clocks spi_sck]
  set_false_path -from [get_clocks clk] -through [get_ports {spi_miso spi_miso_oe}] -to [get_clocks spi_sck]
  set_false_path -from [get_clocks spi_sck] -through [get_ports {spi_miso spi_miso_oe}] -to [get_clocks clk]
  set_multicycle_path -setup 4 -from [get_clocks clk] -through [get_ports {spi_mosi spi_cs_n}]
  set_multicycle_path -hold 3 -from [get_clocks clk] -through [get_ports {spi_mosi spi_cs_n}]
  set_multicycle_path -setup 4 -through [get_ports {spi_miso spi_miso_oe}] -to [get_clocks clk]
  set_multicycle_path -hold 3 -through [get_ports {spi_miso spi_miso_oe}] -to [get_clocks clk]
  # The tester pins reach the SPI flops only in shift mode, where those flops
  # run on clk; the functional spi_sck never launches or captures them.
  set_false_path -from [get_ports {scan_in* scan_en}] -to [get_clocks spi_sck]
}

unset sdc_mode
