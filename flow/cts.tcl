# Clock root and spare cells, ahead of the tree

set block [ord::get_db_block]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getBBox] dy]]

# Pin buffer
# The clk pin is on the west edge, some 800 um from the root gates, so a
# buf_16 at the pin drives that wire rather than the pad.
set pin [$block findBTerm clk]
set pin_box [[lindex [$pin getBPins] 0] getBBox]
insert_buffer -net [[$pin getNet] getName] -buffer_cell sg13g2_buf_16 \
  -location [list [ord::dbu_to_microns [[$block getCoreArea] xMin]] [ord::dbu_to_microns [$pin_box yMin]]] \
  -buffer_name clkroot_pin -net_name clk_root
set root_net [[[$block findInst [lindex [get_full_name [get_cells clkroot_pin*]] 0]] findITerm X] getNet]

# Gate buffers
# sg13g2_slgcp_1 is the kit's only clock gate, and it took 0.8 ns at the slow
# corner to drive the wire to the centre of its branch. A buf_16 above each
# root gate takes that wire, and the tree of the branch starts from it.
foreach inst [$block getInsts] {
  if { ![string match u_clock_ctrl.u_gate_*.u_cell [$inst getName]] } {
    continue
  }
  set gate_name [lindex [split [$inst getName] .] 1]
  set box [$inst getBBox]
  set net [[$inst findITerm GCLK] getNet]
  set net_name [$net getName]
  insert_buffer -net $net_name -buffer_cell sg13g2_buf_16 \
    -location [list [ord::dbu_to_microns [$box xMin]] [expr { [ord::dbu_to_microns [$box yMin]] + $row_height }]] \
    -buffer_name clkroot_$gate_name -net_name ${net_name}_gate
  set gate_box $box
}

# Always-on branch
# The always-on flops, the rewind buffer's SRAMs and the SPI clock mux leave
# the root through a buffer of their own beside the gates, so that every
# branch starts at the root.
set always_on {}
foreach pin [get_pins -of_objects [get_nets [$root_net getName]] -filter "direction == input"] {
  if { ![string match u_clock_ctrl.u_gate_* [get_full_name $pin]] } {
    lappend always_on $pin
  }
}
insert_buffer -net [$root_net getName] -load_pins $always_on -buffer_cell sg13g2_buf_16 \
  -location [list [ord::dbu_to_microns [$gate_box xMax]] [expr { [ord::dbu_to_microns [$gate_box yMin]] + $row_height }]] \
  -buffer_name clkroot_always_on -net_name clk_always_on

# The tree builder takes a net whose driver the resizer made for a finished
# tree and skips it, so the root buffers are marked as netlist cells. It then
# builds every branch below them and balances the branches.
foreach inst [$block getInsts] {
  if { [string match clkroot_* [$inst getName]] } {
    $inst setSourceType NETLIST
  }
}

# Spare cells
source [file join [file dirname [info script]] spares.tcl]

# The tree builder moves a root driver to the centre of its sinks unless it
# is fixed, so the root buffers stay beside the gates once legalized.
foreach inst [$block getInsts] {
  if { [string match clkroot_* [$inst getName]] } {
    $inst setPlacementStatus FIRM
  }
}
