# Placed gopak_core against its constraints, macro rules and supply connections

set faults [dict create]
set listed_limit 100

proc fault { category text } {
  dict incr ::faults $category
  if { [dict get $::faults $category] <= $::listed_limit } {
    puts "FAIL  $category: $text"
  }
}

proc passed { categories text } {
  foreach category $categories {
    if { [dict exists $::faults $category] } {
      return
    }
  }
  puts "PASS  [lindex $categories 0]: $text"
}

proc finish {} {
  set total 0
  dict for { category count } $::faults {
    if { $count > $::listed_limit } {
      puts "FAIL  $category: [expr { $count - $::listed_limit }] more not listed"
    }
    incr total $count
  }
  puts "check_placed: $total fault(s)"
  exit [expr { $total > 0 }]
}

proc microns { value } {
  return [format %.3f [ord::dbu_to_microns $value]]
}

proc box_of { object } {
  set box [$object getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr { $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1 }]
}

proc contains { outer inner } {
  lassign $outer ox0 oy0 ox1 oy1
  lassign $inner ix0 iy0 ix1 iy1
  return [expr { $ix0 >= $ox0 && $iy0 >= $oy0 && $ix1 <= $ox1 && $iy1 <= $oy1 }]
}

proc grown { box distance } {
  lassign $box x0 y0 x1 y1
  return [list [expr { $x0 - $distance }] [expr { $y0 - $distance }] \
    [expr { $x1 + $distance }] [expr { $y1 + $distance }]]
}

# Inputs
foreach name {PLACED_DB PLACED_SDC SRAM_VIEWS FLOW_CONFIG PDK_ROOT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fault input "$name is not set"
  }
}
if { [dict size $faults] } {
  finish
}
set kit_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_libs [lsort [glob -nocomplain $::env(SRAM_VIEWS)/RM_IHPSG13_1P_*_slow_1p08V_125C.lib]]
foreach path [list $::env(PLACED_DB) $::env(PLACED_SDC) $::env(FLOW_CONFIG) $kit_lib] {
  if { ![file isfile $path] } {
    fault input "$path not found"
  }
}
if { ![llength $sram_libs] } {
  fault input "no slow-corner SRAM Liberty in $::env(SRAM_VIEWS)"
}
if { [dict size $faults] } {
  finish
}

set settings [dict create]
set stream [open $::env(FLOW_CONFIG)]
foreach line [split [read $stream] \n] {
  set line [lindex [split $line #] 0]
  if { [regexp {^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=(.*)$} $line -> key value] } {
    dict set settings $key [string trim $value]
  }
}
close $stream
foreach key {MACRO_HALO_UM MACRO_MOUTH_HALO_UM} {
  if { ![dict exists $settings $key] || ![string is double -strict [dict get $settings $key]] } {
    fault input "$key is not a number in $::env(FLOW_CONFIG)"
  }
}
if { [dict size $faults] } {
  finish
}

# Design
if { [catch {
  read_liberty $kit_lib
  foreach lib $sram_libs {
    read_liberty $lib
  }
  read_db $::env(PLACED_DB)
} message] } {
  fault input "cannot load the design: $message"
  finish
}
set block [ord::get_db_block]
if { $block eq "NULL" } {
  fault input "$::env(PLACED_DB) holds no block"
  finish
}

set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach master [lsort -unique [lmap inst $macros { [$inst getMaster] getName }]] {
  if { [llength [get_lib_cells -quiet $master]] == 0 } {
    fault input "no Liberty for $master"
  }
}

# Macros
set dbu [$block getDbUnitsPerMicron]
set halo [expr { round([dict get $settings MACRO_HALO_UM] * $dbu) }]
set mouth [expr { round([dict get $settings MACRO_MOUTH_HALO_UM] * $dbu) }]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core_rect [$block getCoreArea]
set core [list [$core_rect xMin] [$core_rect yMin] [$core_rect xMax] [$core_rect yMax]]

set rows [$block getRows]
if { [llength $rows] == 0 } {
  fault macro "no rows in the block, so no site grid to hold the macros to"
} else {
  set site [[lindex $rows 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set origin_x [lindex [[lindex $rows 0] getOrigin] 0]
  set origin_y [lindex [[lindex $rows 0] getOrigin] 1]
  foreach row $rows {
    lassign [$row getOrigin] x y
    set origin_x [expr { min($origin_x, $x) }]
    set origin_y [expr { min($origin_y, $y) }]
  }
}
if { [llength $macros] == 0 } {
  fault macro "no macros in $::env(PLACED_DB)"
}

# Every SRAM has its signal pins along one long edge, and the floorplan turns
# that edge south (R0) or north (MX) only. The pin edge must open onto the
# spine: the mouth in front of it lies in the core and clear of every other
# macro and its halo. The floorplan marks the side that each macro's pins
# must face with a soft blockage in that mouth, placed by name rather than by
# orientation, so a macro turned the wrong way finds none in front of its pins.
set orientations {R0 MX}
set soft_blockages {}
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } {
    lappend soft_blockages [box_of $blockage]
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [box_of $inst]
  lassign $box x0 y0 x1 y1
  set place "([microns $x0], [microns $y0])"

  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    fault macro "$name is [$inst getPlacementStatus], not fixed"
  }
  if { ![contains $core $box] } {
    fault macro "$name at $place lies outside the core [microns [lindex $core 0]] [microns [lindex $core 1]]\
      [microns [lindex $core 2]] [microns [lindex $core 3]]"
  }
  if { $x0 % $grid || $y0 % $grid || $x1 % $grid || $y1 % $grid } {
    fault macro "$name at $place is off the [microns $grid] um manufacturing grid"
  }
  if { [llength $rows] } {
    if { ($x0 - $origin_x) % $site_width } {
      fault macro "$name at $place is off the [microns $site_width] um site grid"
    }
    if { ($y1 - $origin_y) % $row_height } {
      fault macro "$name top edge at y = [microns $y1] is not on a row boundary"
    }
  }
  if { [$inst getOrient] ni $orientations } {
    fault macro "$name is placed [$inst getOrient], the floorplan allows [join $orientations { and }]"
  }

  set votes [dict create south 0 north 0 west 0 east 0]
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} || [llength [[$iterm getMTerm] getMPins]] == 0 } {
      continue
    }
    lassign [box_of $iterm] px0 py0 px1 py1
    set distances [list south [expr { $py0 - $y0 }] north [expr { $y1 - $py1 }] \
      west [expr { $px0 - $x0 }] east [expr { $x1 - $px1 }]]
    set nearest [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    dict incr votes $nearest
  }
  set edge [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
  if { [dict get $votes $edge] == 0 } {
    continue
  }
  switch $edge {
    south { set opening [list $x0 [expr { $y0 - $mouth }] $x1 $y0] }
    north { set opening [list $x0 $y1 $x1 [expr { $y1 + $mouth }]] }
    west  { set opening [list [expr { $x0 - $mouth }] $y0 $x0 $y1] }
    east  { set opening [list $x1 $y0 [expr { $x1 + $mouth }] $y1] }
  }
  if { ![contains $core $opening] } {
    fault macro "$name ([$inst getOrient]) faces its pins $edge into the core edge,\
      less than [microns $mouth] um away"
  }
  set marked 0
  foreach blocked $soft_blockages {
    lassign $blocked bx0 by0 bx1 by1
    set spans [expr { $edge in {south north} ? $bx0 <= $x0 && $bx1 >= $x1 : $by0 <= $y0 && $by1 >= $y1 }]
    if { $spans && [contains $opening $blocked] } {
      set marked 1
    }
  }
  if { !$marked } {
    fault macro "$name ([$inst getOrient]) faces its pins $edge, where the floorplan left no mouth blockage"
  }
  foreach other $macros {
    if { $other ne $inst && [overlaps $opening [grown [box_of $other] $halo]] } {
      fault macro "$name ([$inst getOrient]) faces its pins $edge onto [$other getName]\
        within [microns $mouth] um and its halo"
    }
  }
}

for { set first 0 } { $first < [llength $macros] } { incr first } {
  set a [lindex $macros $first]
  foreach b [lrange $macros [expr { $first + 1 }] end] {
    if { [overlaps [box_of $a] [grown [box_of $b] $halo]] } {
      fault macro "[$a getName] overlaps [$b getName] or its [microns $halo] um halo"
    }
  }
}
passed macro "[llength $macros] macros inside the core, on the grids, apart by a halo and facing open space"

# Supply pins
set supply_nets {POWER VDD GROUND VSS}
foreach { type name } $supply_nets {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    fault supply "no net $name"
  } elseif { [$net getSigType] ne $type } {
    fault supply "net $name is [$net getSigType], not $type"
  }
}

# Supply pins of each master, and the net that each must be on
set supply_pins [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![dict exists $supply_pins [$master getName]] } {
    set pins {}
    foreach mterm [$master getMTerms] {
      if { [dict exists $supply_nets [$mterm getSigType]] } {
        lappend pins [$mterm getName] [dict get $supply_nets [$mterm getSigType]]
      }
    }
    dict set supply_pins [$master getName] $pins
  }
  set misses {}
  foreach { pin expected } [dict get $supply_pins [$master getName]] {
    set net [[$inst findITerm $pin] getNet]
    if { $net eq "NULL" } {
      lappend misses "$pin unconnected"
    } elseif { [$net getName] ne $expected } {
      lappend misses "$pin on [$net getName]"
    }
  }
  if { [llength $misses] } {
    fault supply "[$inst getName] ([$master getName]): [join $misses {, }]"
  }
}

# Supply grid
set grid_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    lappend grid_nets [$net getName]
  }
}
# The grid check gives a line for every loose shape, so each message is
# listed once with its count.
foreach name $grid_nets {
  set ::grid_output ""
  set stopped [catch { tee -quiet -variable ::grid_output [list check_power_grid -net $name] } message]
  set connected 0
  set messages [dict create]
  foreach line [split $::grid_output \n] {
    if { $line eq "" } {
      continue
    }
    if { $line eq "\[INFO PSM-0040\] All shapes on net $name are connected." } {
      set connected 1
    } elseif { [regexp {^\[[A-Z]+ ([A-Z]+-[0-9]+)\]} $line -> id] } {
      dict lappend messages $id $line
    } else {
      dict lappend messages unparsed $line
    }
  }
  dict for { id lines } $messages {
    set more [expr { [llength $lines] > 1 ? " (and [expr { [llength $lines] - 1 }] more $id)" : "" }]
    fault supply "check_power_grid -net $name: [lindex $lines 0]$more"
  }
  if { $stopped && [string first {[ERROR } $::grid_output] < 0 } {
    fault supply "check_power_grid -net $name stopped: $message"
  } elseif { !$connected && [dict size $messages] == 0 } {
    fault supply "check_power_grid -net $name did not report the net's shapes connected"
  }
}
passed supply "[llength [$block getInsts]] instances with their supply pins on [join [dict values $supply_nets] { and }],\
  and every shape of [join $grid_nets { and }] connected"

# Constraint queries
# A query that the SDC itself makes is run once for each of its patterns with
# -quiet, so that a pattern matching nothing is found even where STA prints no
# warning (-quiet, -filter). STA's own query warnings are then silenced, and any
# other line that STA prints while it reads the SDC is a fault as it stands.
namespace eval query_check {
  variable commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells
    all_inputs all_outputs all_clocks all_registers}
  variable options_with_value {-filter -hsc -of_objects}
  variable findings [dict create]
  variable count 0
  variable mode flow

  proc command_first_line { path last } {
    set stream [open $path]
    set lines [split [read $stream] \n]
    close $stream
    set text ""
    set first 1
    for { set number 1 } { $number <= $last } { incr number } {
      if { $text eq "" } {
        set first $number
      }
      set line [lindex $lines [expr { $number - 1 }]]
      append text $line \n
      if { [string index $line end] ne "\\" && [info complete $text] } {
        if { $number == $last } {
          return $first
        }
        set text ""
      }
    }
    return $first
  }

  # read_sdc evaluates a file one command at a time, so outside a sourced
  # file the frame gives a line within the command, and sta::include_line
  # the command's last line.
  proc location {} {
    variable commands
    set level [expr { [info frame] - 1 }]
    while { $level > 1 } {
      set frame [info frame $level]
      if { ![dict exists $frame proc] } {
        break
      }
      set proc_name [dict get $frame proc]
      if { ![string match ::query_check::* $proc_name] && [string trimleft $proc_name :] ni $commands } {
        break
      }
      incr level -1
    }
    set frame [info frame $level]
    if { [dict get $frame type] eq "source" } {
      return "[file tail [dict get $frame file]]:[dict get $frame line]"
    }
    set relative [expr { [dict exists $frame line] ? [dict get $frame line] : 1 }]
    set first [command_first_line [info script] $::sta::include_line]
    return "[file tail [info script]]:[expr { $first + $relative - 1 }]"
  }

  proc record { where text } {
    variable findings
    variable mode
    dict lappend findings "$where $text" $mode
  }

  proc run { command caller_level arguments } {
    variable options_with_value
    variable count
    if { $caller_level != 1 } {
      return [::query_check::original_$command {*}$arguments]
    }
    incr count

    if { [string match all_* $command] } {
      set result [::query_check::original_$command {*}$arguments]
      if { [llength $result] == 0 } {
        record [location] "$command $arguments matches nothing"
      }
      return $result
    }

    set options {}
    set patterns {}
    for { set index 0 } { $index < [llength $arguments] } { incr index } {
      set argument [lindex $arguments $index]
      if { $argument eq "-quiet" } {
        continue
      }
      if { $argument in $options_with_value } {
        lappend options $argument [lindex $arguments [incr index]]
      } elseif { [string match -* $argument] } {
        lappend options $argument
      } else {
        lappend patterns {*}$argument
      }
    }
    set query [list ::query_check::original_$command -quiet {*}$options]
    if { [llength $patterns] } {
      lappend query $patterns
    }
    set result [{*}$query]
    if { [llength $patterns] <= 1 } {
      if { [llength $result] == 0 } {
        record [location] "$command $arguments matches nothing"
      }
    } else {
      foreach pattern $patterns {
        if { [llength [{*}[lrange $query 0 end-1] $pattern]] == 0 } {
          record [location] "$command $arguments: $pattern matches nothing"
        }
      }
    }
    return $result
  }
}

proc read_constraints { mode path } {
  set ::query_check::mode $mode
  foreach command $::query_check::commands {
    rename ::$command ::query_check::original_$command
    proc ::$command { args } "return \[::query_check::run $command \[info level\] \$args\]"
  }
  unset -nocomplain ::sdc_mode
  set ::sdc_output ""
  set ::sta_continue_on_error 1
  if { $mode eq "flow" } {
    set status [catch { tee -quiet -variable ::sdc_output [list read_sdc $path] } message]
  } else {
    set status [catch { tee -quiet -variable ::sdc_output [list read_sdc -mode $mode $path] } message]
  }
  set ::sta_continue_on_error 0
  foreach command $::query_check::commands {
    rename ::$command {}
    rename ::query_check::original_$command ::$command
  }
  if { $status } {
    ::query_check::record [file tail $path] "read_sdc failed: $message"
  }
  foreach line [split $::sdc_output \n] {
    if { [string trim $line] ne "" } {
      ::query_check::record [file tail $path] [string trim $line]
    }
  }
}

# Unconstrained endpoints
# ORFS reads the SDC alone, with sdc_mode unset, which selects its flow mode.
read_constraints flow $::env(PLACED_SDC)

set ::setup_output ""
if { [catch { tee -quiet -variable ::setup_output {check_setup -verbose -unconstrained_endpoints} } message] } {
  fault tool "check_setup failed: $message"
}
set reported -1
set endpoints {}
foreach line [split $::setup_output \n] {
  if { $line eq "" } {
    continue
  }
  if { [regexp {^Warning: There (?:is|are) ([0-9]+) unconstrained endpoints?\.$} $line -> reported] } {
    continue
  }
  if { $reported >= 0 && [regexp {^  (\S+)$} $line -> pin] } {
    lappend endpoints $pin
  } else {
    fault tool "check_setup printed an unexpected line: $line"
  }
}
if { $reported >= 0 && $reported != [llength $endpoints] } {
  fault tool "check_setup counts $reported unconstrained endpoints but lists [llength $endpoints]"
}
foreach pin $endpoints {
  fault unconstrained $pin
}

set clock_count [llength [all_clocks]]
set data_pins [llength [all_registers -data_pins]]
set output_count [llength [all_outputs]]
if { $clock_count == 0 || $data_pins == 0 } {
  fault tool "nothing is timed: $clock_count clocks, $data_pins register data pins"
}
passed {unconstrained tool} "$data_pins register data pins and $output_count outputs on $clock_count clocks, none unconstrained"

# Constraints that match nothing
# The SDC reads its sign-off modes through the mode files next to it, and
# each is read in an STA mode of its own so that the branches that the flow
# mode skips are queried too.
set sdc_files [list flow $::env(PLACED_SDC)]
foreach path [lsort [glob -nocomplain [file rootname $::env(PLACED_SDC)].*.sdc]] {
  lappend sdc_files [lindex [split [file tail $path] .] end-1] $path
}
foreach { mode path } [lrange $sdc_files 2 end] {
  read_constraints $mode $path
}
dict for { finding modes } $::query_check::findings {
  set category sdc
  if { [string match "* matches nothing" $finding] || [string match "* not found*" $finding] } {
    set category no-match
  }
  fault $category "$finding (mode [join [lsort -unique $modes] {, }])"
}
passed {no-match sdc} "$::query_check::count queries in [expr { [llength $sdc_files] / 2 }] modes\
  ([join [dict keys $sdc_files] {, }]), each matching something"
passed sdc "[expr { [llength $sdc_files] / 2 }] SDC reads without a warning"

finish
