# Copies of a placed gopak_core and its SDC with one kind of fault each, for scripts/check_placed.tcl

set source_db $::env(PLACED_DB)
set source_sdc $::env(PLACED_SDC)
set fault_dir $::env(FAULT_DIR)

proc read_text { path } {
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

proc write_text { path text } {
  set stream [open $path w]
  puts -nonewline $stream $text
  close $stream
}

# Copies every SDC of the set (the flow file and its mode files) and applies
# edits, each a file, the text to find exactly once and its replacement.
proc write_constraints { case from edits } {
  file mkdir $::fault_dir/$case
  set stem [file rootname [file tail $::source_sdc]]
  foreach path [glob [file dirname $from]/$stem.sdc [file dirname $from]/$stem.*.sdc] {
    set text [read_text $path]
    foreach { name old new } $edits {
      if { $name ne [file tail $path] } {
        continue
      }
      set at [string first $old $text]
      if { $at < 0 || [string first $old $text [expr { $at + 1 }]] >= 0 } {
        error "$case: the text to replace is not in [file tail $path] exactly once: $old"
      }
      set text [string replace $text $at [expr { $at + [string length $old] - 1 }] $new]
    }
    write_text $::fault_dir/$case/[file tail $path] $text
  }
  puts "$case: [file join $::fault_dir $case $stem.sdc]"
}

proc edit_database { case script } {
  file mkdir $::fault_dir/$case
  set db [odb::dbDatabase_create]
  odb::read_db $db $::fault_dir/baseline/placed.odb
  set block [[$db getChip] getBlock]
  apply [list { block } $script] $block
  odb::write_db $db $::fault_dir/$case/placed.odb
  odb::dbDatabase_destroy $db
  puts "$case: [file join $::fault_dir $case placed.odb]"
}

proc to_dbu { block value } {
  return [expr { round($value * [$block getDbUnitsPerMicron]) }]
}

# Baseline
# The buffers that repair adds during placement come without supply
# connections, which later stages make. The baseline makes them here, so that
# each case below differs from a clean database by its own fault only.
file mkdir $fault_dir/baseline
read_db $source_db
global_connect
write_db $fault_dir/baseline/placed.odb
puts "baseline: [file join $fault_dir baseline placed.odb]"

# The flow mode leaves the mbist_en synchronizer unconstrained. The baseline
# times mbist_en like the other asynchronous inputs, where the SDC still has
# the false path.
set sdc_name [file tail $source_sdc]
set static_ports "  set_false_path -from \[get_ports {test_mode mbist_en}\]\n"
set baseline_edits {}
if { [string first $static_ports [read_text $source_sdc]] >= 0 } {
  set baseline_edits [list $sdc_name $static_ports [join {
    "  set_false_path -from \[get_ports test_mode\]"
    "  set_input_delay 0.0 -clock clk \[get_ports mbist_en\]"
    "  set_max_delay 8.6 -ignore_clock_latency -from \[get_ports mbist_en\]"
    "  set_false_path -hold -from \[get_ports mbist_en\]"
    ""
  } \n]]
}
write_constraints baseline $source_sdc $baseline_edits
set baseline_sdc $fault_dir/baseline/$sdc_name

# Unconstrained endpoints
write_constraints unconstrained $baseline_sdc [list $sdc_name \
  "set_output_delay -max 9.6 -clock clk \[get_ports {mbist_done mbist_fail}\]\nset_output_delay -min 0.0 -clock clk \[get_ports {mbist_done mbist_fail}\]\n" \
  ""]

# Constraints that match nothing
# The SPI clock mux drives X; there is no pin Y.
write_constraints no_match $baseline_sdc [list $sdc_name \
  "\nunset sdc_mode\n" \
  "\nset_disable_timing \[get_pins u_clock_ctrl.u_spi_mux.u_cell/Y\]\n\nunset sdc_mode\n"]

# STA stays silent on a query with -quiet, and the flow mode never reads the
# functional branch.
write_constraints no_match_hidden $baseline_sdc [list \
  $sdc_name \
  "\nunset sdc_mode\n" \
  "\nset_load 0.05 \[get_ports -quiet spi_miso_en\]\n\nunset sdc_mode\n" \
  $sdc_name \
  "set_disable_timing -from A1 -to X \[get_cells u_clock_ctrl.u_spi_mux.u_cell\]" \
  "set_disable_timing -from A1 -to X \[get_cells u_clock_ctrl.u_spi_mux.u_mux\]"]

# A fixed instance cannot move or turn, so each edit frees the macro first.
proc move_macro { block name orient dx dy } {
  set inst [$block findInst $name]
  $inst setPlacementStatus PLACED
  lassign [$inst getLocation] x y
  $inst setOrient $orient
  $inst setLocation [expr { $x + $dx }] [expr { $y + $dy }]
  $inst setPlacementStatus FIRM
  puts "  $name $orient moved by ([ord::dbu_to_microns $dx], [ord::dbu_to_microns $dy]) um"
}

# A constraint that STA refuses, which stops the SDC read at that line
write_constraints sdc_error $baseline_sdc [list $sdc_name \
  "\nunset sdc_mode\n" \
  "\nset_max_transition 0.38 \[get_pins u_clock_ctrl.u_spi_mux.u_cell/A0\]\n\nunset sdc_mode\n"]

# Macro moved onto its neighbour
edit_database macro_overlap {
  move_macro $block u_array.u_act_mem.u_a1.u_macro R0 [to_dbu $block -424.32] 0
}

# Macros turned and moved off the grids and out of the core
edit_database macro_rules {
  move_macro $block u_filterbank.u_fb.u_macro R0 0 0
  move_macro $block u_rewind_buf.u_rb0.u_macro MX 0 0
  move_macro $block u_array.u_weight_mem.u_w3.u_macro MX 2 [to_dbu $block -5.0]
}

# Supply pins off the grid
edit_database supply_pin {
  foreach inst [$block getInsts] {
    if { [string match sg13g2_sdf* [[$inst getMaster] getName]] } {
      [$inst findITerm VDD] disconnect
      puts "  VDD of [$inst getName] disconnected"
      break
    }
  }
  [[$block findInst u_filterbank.u_fb.u_macro] findITerm VDDARRAY!] disconnect
  puts "  VDDARRAY! of u_filterbank.u_fb.u_macro disconnected"
}

# The TopVia1 stacks that join FB's Metal5 straps to TopMetal1 on VDD removed
edit_database supply_grid {
  set fb [[$block findInst u_filterbank.u_fb.u_macro] getBBox]
  set removed 0
  foreach wire [[$block findNet VDD] getSWires] {
    foreach box [$wire getWires] {
      if { ![$box isVia] || [$box getBlockVia] eq "NULL" } {
        continue
      }
      if { ![string match via5_6_* [[$box getBlockVia] getName]] } {
        continue
      }
      if { [$box xMin] >= [$fb xMin] && [$box xMax] <= [$fb xMax]
           && [$box yMin] >= [$fb yMin] && [$box yMax] <= [$fb yMax] } {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
  puts "  $removed TopVia1 stacks over u_filterbank.u_fb.u_macro removed from VDD"
}
