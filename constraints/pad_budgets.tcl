# Pad delays at each corner and the core port budgets they give: sta -no_splash -exit constraints/pad_budgets.tcl

set io_lib_dir $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
set corners {
  slow slow_1p08V_3p0V_125C
  typ  typ_1p2V_3p3V_25C
  fast fast_1p32V_3p6V_m40C
}

# Board, ring and partition figures
set board_edge 1.0
set core_edge 0.3
set core_side_load 0.1
set wire 0.1
set derate 0.05
set insertion 3.5

# One pad of each kind
set netlist [file tempfile netlist_file pads.v]
puts $netlist {
module pads (input in_pad, output in_core, input out4_core, output out4_pad,
             input out16_core, output out16_pad, input tri_core, input tri_enable, output tri_pad);
  sg13g2_IOPadIn u_in (.pad(in_pad), .p2c(in_core));
  sg13g2_IOPadOut4mA u_out4 (.c2p(out4_core), .pad(out4_pad));
  sg13g2_IOPadOut16mA u_out16 (.c2p(out16_core), .pad(out16_pad));
  sg13g2_IOPadTriOut16mA u_tri16 (.c2p(tri_core), .c2p_en(tri_enable), .pad(tri_pad));
endmodule
}
close $netlist

define_corners {*}[dict keys $corners]
foreach {corner name} $corners {
  read_liberty -corner $corner $io_lib_dir/sg13g2_io_$name.lib
}
read_verilog $netlist_file
link_design pads
file delete $netlist_file

set_input_transition $board_edge [get_ports in_pad]
set_input_transition $core_edge [get_ports {out4_core out16_core tri_core tri_enable}]

# Board loads as in the chip SDC. The tables of the 4 mA and tri-state pads
# end at 10 pF, which the tri-state pad's own 0.25 pF shares.
set_load 9.5 [get_ports {out4_pad tri_pad}]
set_load 10.0 [get_ports out16_pad]
set_load $core_side_load [get_ports in_core]

# Latest or earliest arrival over the given edges at one end
proc arrival { corner from to side { edges { rise fall } } } {
  set found {}
  foreach edge $edges {
    foreach path [find_timing_paths -from [get_ports $from] -${edge}_to [get_ports $to] \
                    -path_delay $side -unconstrained -scenes [get_scenes $corner]] {
      lappend found [sta::time_sta_ui [$path data_arrival_time]]
    }
  }
  return [tcl::mathfunc::$side {*}$found]
}

# Load at each output pad pin, board and pad pin together
puts [format "%-6s %-9s %7s" corner pad load_pf]
foreach { corner name } $corners {
  foreach { pad port } { out4 out4_pad out16 out16_pad tri16 tri_pad } {
    set load [sta::capacitance_sta_ui [[get_nets $port] capacitance [get_scenes $corner] max]]
    puts [format "%-6s %-9s %7.3f" $corner $pad $load]
  }
}
puts ""

# Pad delays with the derate; a clock pad counts only its rising edge
set arcs {
  in       in_pad     in_core
  out4     out4_core  out4_pad
  out16    out16_core out16_pad
  tri16    tri_core   tri_pad
  enable16 tri_enable tri_pad
}
puts [format "%-6s %-9s %7s %7s" corner pad early late]
foreach { corner name } $corners {
  foreach { pad from to } $arcs {
    set late($corner,$pad) [expr { [arrival $corner $from $to max] * (1 + $derate) }]
    set early($corner,$pad) [expr { [arrival $corner $from $to min] * (1 - $derate) }]
    puts [format "%-6s %-9s %7.3f %7.3f" $corner $pad $early($corner,$pad) $late($corner,$pad)]
  }
  set late($corner,clock) [expr { [arrival $corner in_pad in_core max rise] * (1 + $derate) }]
  set early($corner,clock) [expr { [arrival $corner in_pad in_core min rise] * (1 - $derate) }]
  puts [format "%-6s %-9s %7.3f %7.3f" $corner clock $early($corner,clock) $late($corner,clock)]
}

# Core budgets
# An input delay at the chip pin grows by the data pad less the clock pad; an
# output delay grows by both pads. Each is taken at its worst corner.
puts ""
puts [format "%-34s %7s %7s %7s %7s" port chip_max core_max core_min period_left]
foreach { label chip_max chip_min period } {
  "spi_mosi spi_cs_n (func)"        16.0 0.0 40.0
  "tester inputs (shift)"           16.0 0.0 40.0
  "scan_in (func, mbist)"            4.0 0.0 10.0
} {
  set max {}
  set min {}
  foreach { corner name } $corners {
    lappend max [expr { $chip_max + $late($corner,in) + $wire - $early($corner,clock) }]
    lappend min [expr { $chip_min + $early($corner,in) - $late($corner,clock) - $wire }]
  }
  set core_max [tcl::mathfunc::max {*}$max]
  puts [format "%-34s %7.2f %7.2f %7.2f %7.2f" $label $chip_max $core_max [tcl::mathfunc::min {*}$min] \
    [expr { $period - $core_max }]]
}
foreach { label chip_max pad period } {
  "spi_miso (func)"                 20.0 tri16    40.0
  "spi_miso_oe (func)"              20.0 enable16 40.0
  "spi_miso spi_miso_oe (shift)"    16.0 tri16    40.0
  "scan_out (shift)"                16.0 out4     40.0
  "mbist_done mbist_fail (2 cycles)" 0.0 out4     20.0
} {
  set max {}
  foreach { corner name } $corners {
    lappend max [expr { $chip_max + $late($corner,clock) + 2 * $wire + $late($corner,$pad) }]
  }
  set core_max [tcl::mathfunc::max {*}$max]
  puts [format "%-34s %7.2f %7.2f %7.2f %7.2f" $label $chip_max $core_max 0.0 [expr { $period - $core_max }]]
}

# Bounds of one core period at the chip pins
# An asynchronous input loses its pad and wire. The wake bound also loses the
# clock insertion, which the partition's timing view counts at the chip.
set async {}
set wake {}
foreach { corner name } $corners {
  lappend async [expr { 10.0 - $late($corner,in) - $wire }]
  lappend wake [expr { 10.0 - $late($corner,out16) - $wire - $insertion }]
}
puts [format "%-34s %7.2f %7.2f" "asynchronous inputs (bound)" 10.0 [tcl::mathfunc::min {*}$async]]
puts [format "%-34s %7.2f %7.2f" "wake (bound)" 10.0 [tcl::mathfunc::min {*}$wake]]
