# Pad ring of gopak_chip: I/O rows, 52 pads by side, corners, fillers and bond pads

# Pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# ORFS sources this file inside a procedure; these are shared with ours.
global pad_height row_offset min_gap

# I/O rows
# The rows start inside the seal ring and the bond pads.
set pad_height $::env(IO_LENGTH)
set row_offset [expr { $::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE) }]
make_fake_io_site -name IOLibSite -width 1 -height $pad_height
make_fake_io_site -name IOLibCSite -width $pad_height -height $pad_height
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset $row_offset

# Core partition first, since the signal pads face its pins
source [file join [file dirname [info script]] core_place.tcl]

# Pads
# A pad wrapper u_pad_<port> holds the kit's cell, which flattening names
# u_pad_<port>.u_cell.
proc pad_cell { name } {
  set block [ord::get_db_block]
  foreach candidate [list $name $name.u_cell $name/u_cell] {
    set inst [$block findInst $candidate]
    if { $inst != "NULL" } {
      return $inst
    }
  }
  utl::error FLW 951 "No pad instance $name in the netlist."
}

# Centre of the core pin that a signal pad drives or reads, along the side;
# empty for a supply pad
proc core_pin_centre { pad vertical } {
  foreach terminal {p2c c2p} {
    set iterm [$pad findITerm $terminal]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      if { [[$other getInst] getName] == "u_core" } {
        set box [$other getBBox]
        if { $vertical } {
          return [expr { ([ord::dbu_to_microns [$box yMin]] + [ord::dbu_to_microns [$box yMax]]) / 2.0 }]
        }
        return [expr { ([ord::dbu_to_microns [$box xMin]] + [ord::dbu_to_microns [$box xMax]]) / 2.0 }]
      }
    }
  }
  return ""
}

# Places one side in the order given. A signal pad aims at its core pin and a
# supply pad at its even share of the side. The pads then keep their order, at
# least min_gap apart, within the row.
proc place_side { row names } {
  set die [[ord::get_db_block] getDieArea]
  set vertical [expr { $row == "IO_WEST" || $row == "IO_EAST" }]
  set side_length [ord::dbu_to_microns [expr { $vertical ? [$die dy] : [$die dx] }]]
  set row_start [expr { $::row_offset + $::pad_height }]
  set row_end [expr { $side_length - $::row_offset - $::pad_height }]
  set slot [expr { ($row_end - $row_start) / [llength $names] }]

  set cells {}
  set targets {}
  set index 0
  foreach name $names {
    set cell [pad_cell $name]
    set width [ord::dbu_to_microns [[$cell getMaster] getWidth]]
    set centre [core_pin_centre $cell $vertical]
    if { $centre == "" } {
      set centre [expr { $row_start + ($index + 0.5) * $slot }]
    }
    lappend cells $cell
    lappend targets [expr { $centre - $width / 2.0 }]
    incr index
  }

  # Least-squares fit in order at the pitch: pool adjacent targets (less their
  # pitch offsets) while they would run backwards, then keep the pads in the row.
  set pitch [expr { $width + $::min_gap }]
  set count [llength $cells]
  set blocks {}
  set index 0
  foreach target $targets {
    lappend blocks [list [expr { $target - $index * $pitch }] 1]
    while { [llength $blocks] > 1 } {
      lassign [lindex $blocks end-1] sum_before count_before
      lassign [lindex $blocks end] sum_last count_last
      if { $sum_before / $count_before <= $sum_last / $count_last } {
        break
      }
      set blocks [lreplace $blocks end-1 end \
        [list [expr { $sum_before + $sum_last }] [expr { $count_before + $count_last }]]]
    }
    incr index
  }
  set positions {}
  set index 0
  foreach block $blocks {
    lassign $block sum members
    for { set i 0 } { $i < $members } { incr i } {
      lappend positions [expr { $sum / $members + $index * $pitch }]
      incr index
    }
  }

  set previous [expr { $row_start - $pitch }]
  for { set i 0 } { $i < $count } { incr i } {
    set previous [expr { max([lindex $positions $i], $previous + $pitch) }]
    lset positions $i $previous
  }
  set next [expr { $row_end - $width + $pitch }]
  for { set i [expr { $count - 1 }] } { $i >= 0 } { incr i -1 } {
    set next [expr { min([lindex $positions $i], $next - $pitch) }]
    lset positions $i $next
  }
  if { [lindex $positions 0] < $row_start } {
    utl::error FLW 952 "The $count pads of $row do not fit in its row."
  }

  foreach cell $cells position $positions {
    place_pad -row $row -location [expr { round($position) }] [$cell getName]
  }
}

# Each side is listed in row order (west and east from south to north, north
# and south from west to east), with the core supply pads spread between the
# signal groups. Pads keep at least 10 um apart, so an I/O filler separates
# every two of them: the kit's supply pads break its rules where they abut
# another pad.
set min_gap 10.0
set west {
  u_pad_vss_west_0
  u_pad_clk
  u_pad_rst_n
  u_pad_vdd_west
  u_pad_i2s_sck
  u_pad_i2s_ws
  u_pad_i2s_sd
  u_pad_gpio_in
  u_pad_vss_west_1
  u_pad_iovdd_west
  u_pad_iovss_west
}
set east {
  u_pad_vss_east_0
  u_pad_spi_sck
  u_pad_spi_cs_n
  u_pad_vdd_east
  u_pad_spi_mosi
  u_pad_spi_miso
  u_pad_wake
  u_pad_vss_east_1
  u_pad_iovdd_east
  u_pad_iovss_east
}
set north {
  u_pad_vdd_north_0
  u_pad_scan_in_7
  u_pad_scan_in_6
  u_pad_scan_in_5
  u_pad_scan_in_4
  u_pad_vss_north
  u_pad_scan_in_3
  u_pad_scan_in_2
  u_pad_scan_in_1
  u_pad_scan_in_0
  u_pad_vdd_north_1
  u_pad_scan_en
  u_pad_test_mode
  u_pad_mbist_en
  u_pad_iovdd_north
  u_pad_iovss_north
}
set south {
  u_pad_vdd_south_0
  u_pad_scan_out_7
  u_pad_scan_out_6
  u_pad_scan_out_5
  u_pad_scan_out_4
  u_pad_vss_south
  u_pad_scan_out_3
  u_pad_scan_out_2
  u_pad_scan_out_1
  u_pad_scan_out_0
  u_pad_vdd_south_1
  u_pad_mbist_done
  u_pad_mbist_fail
  u_pad_iovdd_south
  u_pad_iovss_south
}

place_side IO_WEST $west
place_side IO_EAST $east
place_side IO_NORTH $north
place_side IO_SOUTH $south

# Every pad of the netlist must be in one of the lists above.
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match sg13g2_IOPad* [[$inst getMaster] getName]] && ![$inst isPlaced] } {
    utl::error FLW 953 "Pad [$inst getName] is on no side of the ring."
  }
}

# Corners and fillers
place_corners sg13g2_Corner

set fillers {
  sg13g2_Filler10000
  sg13g2_Filler4000
  sg13g2_Filler2000
  sg13g2_Filler1000
  sg13g2_Filler400
  sg13g2_Filler200
}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$fillers
}

connect_by_abutment

# Bond pads
# Each 70 um bond pad is centred on its 80 um pad, just outside it.
set pads {}
foreach name [concat $west $east $north $south] {
  lappend pads [[pad_cell $name] getName]
}
place_bondpad -bond $::env(IO_BONDPAD_NAME) -offset [list 5.0 -$::env(IO_BONDPAD_SIZE)] $pads

# The bond pad is a stack of Metal2 to TopMetal2, and the pad placer puts
# each port's pin on its TopMetal2. Signal ports move to the stack's Metal5,
# since no signal may appear above Metal5; supply ports stay on TopMetal2.
set metal5 [[ord::get_db_tech] findLayer Metal5]
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [$bterm getSigType] != "SIGNAL" } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      odb::dbBox_destroy $box
    }
    foreach box $boxes {
      odb::dbBox_create $bpin $metal5 {*}$box
    }
  }
}

remove_io_rows
