# Antenna cells at the partition's edge, then signal routing from the pads to the partition

read_db $::env(CHIP_FLOORPLAN_ODB)

set block [ord::get_db_block]
set core [$block findInst u_core]
set diode [[ord::get_db] findMaster sg13g2_antennanp]

# Antenna cells
# The partition's abstract has no antenna values, so check_antennas sees no
# gate behind its inputs. We put a diode beside each partition input and
# beside each pad input that the partition drives.
proc pin_centre { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

set core_box [$core getBBox]
set core_area [$block getCoreArea]
set halo [ord::microns_to_dbu 12.0]
set diode_width [$diode getWidth]
set diodes 0
foreach iterm [$core getITerms] {
  set net [$iterm getNet]
  if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
    continue
  }
  if { [$iterm isInputSignal] } {
    set gates [list $iterm]
  } else {
    set gates {}
    foreach other [$net getITerms] {
      if { [$other getInst] != $core && [$other isInputSignal] } {
        lappend gates $other
      }
    }
  }
  foreach gate $gates {
    lassign [pin_centre $gate] x y
    # Start from the pin, clamped into the rows outside the partition's halo
    set x [expr { max([$core_area xMin], min($x, [$core_area xMax] - $diode_width)) }]
    set y [expr { max([$core_area yMin], min($y, [$core_area yMax] - $diode_width)) }]
    if { $x > [$core_box xMin] - $halo - $diode_width && $x < [$core_box xMax] + $halo &&
         $y > [$core_box yMin] - $halo && $y < [$core_box yMax] + $halo } {
      set to_west [expr { $x - [$core_box xMin] }]
      set to_east [expr { [$core_box xMax] - $x }]
      set to_south [expr { $y - [$core_box yMin] }]
      set to_north [expr { [$core_box yMax] - $y }]
      set nearest [expr { min($to_west, $to_east, $to_south, $to_north) }]
      if { $nearest == $to_west } {
        set x [expr { [$core_box xMin] - $halo - $diode_width }]
      } elseif { $nearest == $to_east } {
        set x [expr { [$core_box xMax] + $halo }]
      } elseif { $nearest == $to_south } {
        set y [expr { [$core_box yMin] - $halo - [$diode getHeight] }]
      } else {
        set y [expr { [$core_box yMax] + $halo }]
      }
    }
    set name [format "antenna_%s_%s" [[$gate getInst] getName] [[$gate getMTerm] getName]]
    set name [regsub -all {[^A-Za-z0-9_]} $name _]
    set inst [odb::dbInst_create $block $diode $name]
    [$inst findITerm A] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr diodes
  }
}
utl::info FLW 970 "Placed $diodes antenna cells."

detailed_placement
check_placement -verbose
global_connect

# Global routing
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -guide_file $::env(CHIP_WORK)/route.guide -verbose

# Detailed routing
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(CHIP_WORK)/route_drc.rpt -verbose 1

check_antennas -report_file $::env(CHIP_WORK)/antenna.rpt

# The DEF goes beside the flow's klayout.lyt, whose LEF paths count from there.
write_db $::env(CHIP_WORK)/final.odb
write_def $::env(CHIP_DEF)
write_verilog $::env(CHIP_WORK)/final.v
