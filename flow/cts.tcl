# Clock root and spare cells, ahead of the tree

# Clock layers
# Clock nets route on Metal4 and Metal5, whose resistance is a quarter of
# Metal2's. The tree is built and balanced with their wire model, which
# global routing then keeps to.
set_routing_layers -clock Metal4-Metal5
set_wire_rc -clock -layers {Metal4 Metal5}

source [file join [file dirname [info script]] clock_gate_split.tcl]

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

# Region buffers
# Over a macro only Metal5 is free, and it runs east-west, so a clock wire
# crosses a band of macros only through the column channel or the east
# column. A branch built as one tree across the bands took such detours that
# global routing put 0.46 pF on single tree nets. Each branch therefore gets
# a buffer amid its sinks in every region that it reaches, a spine (rows from
# the west edge of the core), the east column east of the macros, or the
# column channel between them, and the tree builder grows a tree inside each
# region. The channel's rows once counted with the east column, whose buffer
# then went to the channel beside the root gates, 400 um north of them, and
# its tree ran from there across the spine to sinks 1,000 um east and back
# south (0.6 ns of skew in the array branch).
set core_x [[$block getCoreArea] xMin]
set east_x $core_x
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set east_x [expr { max($east_x, [[$inst getBBox] xMax]) }]
  }
}

# Trunk column
# The 40 um gap between the two macro columns is taken up by signal wires, so
# global routing took every trunk that crossed a band of macros there around
# through the east column, up to 1.5 mm longer than the tree builder had
# balanced for (skew 0.32 ns on its estimate, 0.63 ns at global route). The
# trunks to other regions now run in the east column itself, 40 um in from
# its edge.
set trunk_x {}
foreach row [$block getRows] {
  set row_x [[$row getBBox] xMin]
  if { $row_x >= $east_x && ($trunk_x eq {} || $row_x < $trunk_x) } {
    set trunk_x $row_x
  }
}
set trunk_x [expr { $trunk_x + [ord::microns_to_dbu 40] }]

set runs {}
foreach row [lsort -command { apply { { a b } { expr { [[$a getBBox] yMin] - [[$b getBBox] yMin] } } } } [$block getRows]] {
  set box [$row getBBox]
  if { [$box xMin] >= $east_x } {
    set region east
  } elseif { [$box xMin] != $core_x } {
    set region channel
  } elseif { [llength $runs] > 0 && [$box yMin] <= [lindex $runs end 2] } {
    lset runs end 2 [$box yMax]
    set region [lindex $runs end 0]
  } else {
    set region spine[llength $runs]
    lappend runs [list $region [$box yMin] [$box yMax]]
  }
  lappend row_regions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $region]
}

proc clock_region { x y rows } {
  set best {}
  set best_distance {}
  foreach row $rows {
    lassign $row x0 y0 x1 y1 region
    if { $x < $x0 || $x > $x1 } {
      continue
    }
    set distance [expr { $y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0) }]
    if { $best_distance eq {} || $distance < $best_distance } {
      set best $region
      set best_distance $distance
    }
  }
  return $best
}

foreach root [get_cells {clkroot_u_gate_* clkroot_always_on*}] {
  set root_inst [sta::sta_to_db_inst $root]
  set net [[$root_inst findITerm X] getNet]
  array unset region_pins
  array unset region_sum
  foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set region [clock_region $x $y $row_regions]
    lappend region_pins($region) $pin
    lappend region_sum($region) $x $y
  }
  if { [array size region_pins] < 2 } {
    continue
  }
  set root_box [$root_inst getBBox]
  set root_x [expr { ([$root_box xMin] + [$root_box xMax]) / 2 }]
  set root_y [$root_box yMin]
  set root_region [clock_region $root_x $root_y $row_regions]
  foreach region [array names region_pins] {
    set count [llength $region_pins($region)]
    if { $region eq $root_region } {
      set x 0.0
      set y 0.0
      foreach { pin_x pin_y } $region_sum($region) {
        set x [expr { $x + $pin_x / double($count) }]
        set y [expr { $y + $pin_y / double($count) }]
      }
    } else {
      set x $trunk_x
      set y $root_y
    }

    # The buffer of the root's own region goes amid its sinks. Any other
    # region's buffer goes to its row nearest the root gates in the trunk
    # column, and a trunk buffer in the root gates' rows there drives it. The
    # tree builder leaves these single-load trunks alone, so the top of each
    # branch stays inside the root gates' spine.
    set best {}
    foreach row $row_regions {
      lassign $row x0 y0 x1 y1 row_region
      if { $row_region ne $region } {
        continue
      }
      set row_x [expr { min(max($x, $x0), $x1 - 20000) }]
      set distance [expr { abs($row_x - $x) + abs($y0 - $y) }]
      if { $best eq {} || $distance < [lindex $best 0] } {
        set best [list $distance $row_x $y0]
      }
    }
    set buffer_name [regsub {\d+$} [get_name $root] {}]_$region
    insert_buffer -net [$net getName] -load_pins $region_pins($region) -buffer_cell sg13g2_buf_16 \
      -location [list [ord::dbu_to_microns [expr { int([lindex $best 1]) }]] [ord::dbu_to_microns [lindex $best 2]]] \
      -buffer_name $buffer_name -net_name [$net getName]_$region
    if { $region ne $root_region } {
      set region_buffer [[[[sta::sta_to_db_pin [lindex $region_pins($region) 0]] getNet] getFirstOutput] getInst]
      insert_buffer -load_pins [get_pins [$region_buffer getName]/A] -buffer_cell sg13g2_buf_16 \
        -location [list [ord::dbu_to_microns $trunk_x] [ord::dbu_to_microns $root_y]] \
        -buffer_name ${buffer_name}_trunk -net_name [$net getName]_${region}_trunk
    }
    utl::info FLW 933 [format "Clock region %-8s of %-36s %5d sinks" $region [get_full_name $root] $count]
  }
}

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
