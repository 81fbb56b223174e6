# Placed timing at the slow corner, worst path of each class

# Supplies of the cells that placement repair added
global_connect

set report_file $::env(REPORTS_DIR)/3_place_timing_classes.rpt
set slow [lindex $::env(CORNERS) 0]

# Path classes
# A path belongs to the first class that matches: ports by either end, SRAM
# reads by a macro at the start, the others by the unit of the endpoint.
set ::path_classes {
  "SRAM read"         {}
  "SRAM input"        {}
  "MAC lane"          {u_array.u_mac_array.}
  "requant"           {u_array.u_requant.}
  "sequencer control" {u_array.u_sequencer. u_array.u_weight_mem. u_array.u_act_mem.}
  "front end"         {u_i2s_rx. u_rewind_buf. u_filterbank. u_log_energy. u_feature_window.}
  "SPI"               {u_spi_target.}
  "verifier"          {u_verifier_post. u_smoother.}
  "control"           {u_csr. u_mbist. u_clock_ctrl.}
}

proc path_class { start_pin end_pin } {
  if { [$start_pin is_top_level_port] || [$end_pin is_top_level_port] } {
    return ports
  }
  set end_name [get_full_name $end_pin]
  if { [string match *.u_macro/* [get_full_name $start_pin]] } {
    return "SRAM read"
  }
  if { [string match *.u_macro/* $end_name] } {
    return "SRAM input"
  }
  foreach { class prefixes } $::path_classes {
    foreach prefix $prefixes {
      if { [string first $prefix $end_name] == 0 } {
        return $class
      }
    }
  }
  return other
}

set paths [find_timing_paths -path_delay max -scenes $slow -group_path_count 200000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]

set worst [dict create]
foreach path_end $paths {
  set start_pin [get_property $path_end startpoint]
  set end_pin [get_property $path_end endpoint]
  set class [path_class $start_pin $end_pin]
  set slack [$path_end slack]
  if { ![dict exists $worst $class] } {
    dict set worst $class [list $slack [get_full_name $start_pin] [get_full_name $end_pin] 1 \
      [expr { min($slack, 0.0) }]]
  } else {
    lassign [dict get $worst $class] worst_slack start end count tns
    dict set worst $class [list $worst_slack $start $end [incr count] [expr { $tns + min($slack, 0.0) }]]
  }
}

set stream [open $report_file w]
puts $stream "Setup at corner $slow after placement (estimate_parasitics -placement)"
puts $stream [format "%-18s %9s %10s %7s  %s" class "wns (ns)" "tns (ns)" paths "worst path"]
foreach class [dict keys $worst] {
  lassign [dict get $worst $class] slack start end count tns
  set line [format "%-18s %9.3f %10.3f %7d  %s -> %s" $class \
    [sta::time_sta_ui $slack] [sta::time_sta_ui $tns] $count $start $end]
  puts $stream $line
  puts $line
}
close $stream

report_worst_slack -max
report_wns -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -scenes $slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} > $::env(REPORTS_DIR)/3_place_setup_paths.rpt
