# Liberty view of gopak_core at one corner and mode, and its LEF abstract
# VIEW_CORNER (slow, typ or fast), VIEW_MODE, VIEW_DB, VIEW_DIR; VIEW_SPEF, else global-route estimates; VIEW_LEF=1 adds the abstract

# One corner a session
# With several corners loaded, the fast view took the slow corner's
# clock-to-output, which hides hold misses at the chip.
set project [file normalize [file join [file dirname [info script]] ..]]
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set names {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ  {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $names $corner] cell_corner sram_corner

read_liberty $kit/sg13g2_stdcell_$cell_corner.lib
foreach sram {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty $kit/${sram}_$sram_corner.lib
}
read_db $::env(VIEW_DB)

# Constraints without driving cells
# write_timing_model counts an input's driving cell into every arc from it,
# which the chip's pad then counts again, so the mode's SDC is read with
# set_driving_cell ignored.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell { args } {}
set ::clock_tree_built 1
source $project/constraints/gopak_core.$mode.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
if { [info exists ::env(VIEW_SPEF)] } {
  read_spef $::env(VIEW_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -global_routing
}

# The model includes the tree's latency, which the chip's tree allows for.
set_clock_latency -source 0 [all_clocks]

set suffix $corner
if { $mode ne "func" } {
  set suffix ${mode}_$corner
}
write_timing_model -library_name gopak_core_$suffix -cell_name gopak_core $::env(VIEW_DIR)/gopak_core_$suffix.lib

if { [info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) } {
  set lef_path $::env(VIEW_DIR)/gopak_core.lef
  write_abstract_lef -bloat_occupied_layers $lef_path

  # Antenna areas of the masters
  # The chip's antenna check sees the core only through this LEF, and the
  # abstract carries no antenna areas. The Tcl binding does not return a
  # pin's antenna model, so each library is written back out of the
  # database and its areas read from that text. A pin repeats its gate area
  # for every layer, so the largest entry counts.
  set gate_area [dict create]
  set diff_area [dict create]
  foreach lib [[ord::get_db] getLibs] {
    close [file tempfile lib_path .lef]
    odb::write_lef $lib $lib_path
    set channel [open $lib_path]
    set text [read $channel]
    close $channel
    file delete $lib_path
    foreach line [split $text \n] {
      regexp {^\s*MACRO\s+(\S+)} $line -> master
      regexp {^\s*PIN\s+(\S+)} $line -> pin
      foreach {keyword areas} {ANTENNAGATEAREA gate_area ANTENNADIFFAREA diff_area} {
        if { [regexp "^\\s*$keyword\\s+(\\S+)" $line -> area] } {
          if { ![dict exists [set $areas] $master/$pin] || [dict get [set $areas] $master/$pin] < $area } {
            dict set $areas $master/$pin $area
          }
        }
      }
    }
  }

  # Areas behind each signal pin
  # Gate area sums the inputs on the pin's net, diffusion area its drivers
  # and antenna diodes.
  set pin_areas [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [$bterm getSigType] ne "SIGNAL" } {
      continue
    }
    set gate 0.0
    set diff 0.0
    foreach iterm [[$bterm getNet] getITerms] {
      set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
      if { [dict exists $gate_area $key] } {
        set gate [expr { $gate + [dict get $gate_area $key] }]
      }
      if { [dict exists $diff_area $key] } {
        set diff [expr { $diff + [dict get $diff_area $key] }]
      }
    }
    set layer ""
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer " LAYER [[$box getTechLayer] getName]"
      }
    }
    dict set pin_areas [$bterm getName] [list [expr { round($gate * 1e5) / 1e5 }] [expr { round($diff * 1e5) / 1e5 }] $layer]
  }

  # Areas into the abstract
  set channel [open $lef_path]
  set lines [split [read $channel] \n]
  close $channel
  set output {}
  set pin ""
  foreach line $lines {
    regexp {^  PIN (\S+)$} $line -> pin
    lappend output $line
    if { $line ne "    USE SIGNAL ;" || ![dict exists $pin_areas $pin] } {
      continue
    }
    lassign [dict get $pin_areas $pin] gate diff layer
    if { $diff > 0 } {
      lappend output "    ANTENNADIFFAREA $diff$layer ;"
    }
    if { $gate > 0 } {
      lappend output "    ANTENNAMODEL OXIDE1 ;"
      lappend output "      ANTENNAGATEAREA $gate$layer ;"
    }
  }
  set channel [open $lef_path w]
  puts -nonewline $channel [join $output \n]
  close $channel
}
