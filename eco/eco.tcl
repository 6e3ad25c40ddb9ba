source [file dirname [info script]]/../flow/load.tcl
source [file dirname [info script]]/../flow/route_common.tcl
source [file dirname [info script]]/../flow/diode_split.tcl
source [file dirname [info script]]/../flow/route_renew.tcl
read_db $out/0_base.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_case_analysis 0 [get_ports {scan_en scan_mode}]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# base cells and their places, to lock them and to count what moved
set base_cells {}
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# fill comes out so that the new cells find free sites; it is placed again after routing
remove_fillers
set before [net_shapes]
puts "eco diodes renamed to close gaps in their names: [close_diode_names]"

start_reroute
# nets that the base left without a wire are routed with the edit's nets (fifth pass: 783 nets of its route
# repair had none)
set base_unrouted [unrouted_nets]
puts "eco base nets without a wire, made again for the router: [renew_nets $base_unrouted]"

source [file dirname [info script]]/late_drop_edit.tcl

# a new cell that the edit names as its driving register's buffer goes beside that register;
# a new cell that loads a register goes beside it, so that the old next-state path gains a gate but no wire;
# any other starts among the drivers of its inputs and the loads of its output. A second pass moves the cells
# that were placed before their neighbours, such as buffers ahead of their loads
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc place_beside {inst} {
  if {[dict exists $::beside_driver [$inst getName]]} {
    $inst setLocation {*}[[dict get $::beside_driver [$inst getName]] getLocation]
    $inst setPlacementStatus PLACED
    return
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach load [[$iterm getNet] getITerms] {
      set register [$load getInst]
      if {[$load isInputSignal] && [[$register getMaster] isSequential]} {
        $inst setLocation {*}[$register getLocation]
        $inst setPlacementStatus PLACED
        return
      }
    }
  }
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      if {[$iterm isOutputSignal] != [$other isInputSignal]} continue
      if {[[$other getInst] getPlacementStatus] eq "NONE"} continue
      lassign [center [$other getInst]] other_x other_y
      incr x $other_x
      incr y $other_y
      incr count
    }
  }
  if {!$count} {
    error "[$inst getName] joins no placed cell"
  }
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  $inst setPlacementStatus PLACED
}

foreach pass {1 2} {
  foreach inst $edit_cells {
    place_beside $inst
  }
}
global_connect

# only the new cells are legalized; the base cells are locked around it and set back after
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $base_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base_cells $name]} {
    $inst setPlacementStatus [lindex [dict get $base_cells $name] 2]
  }
}
check_placement -verbose

set moved 0
set largest 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base_cells $name]} {
    lassign [dict get $base_cells $name] location orient
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      incr moved
    }
    continue
  }
  lassign [center $inst] x y
  set distance 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} continue
      lassign [center [$load getInst]] load_x load_y
      set distance [expr {max($distance, abs($load_x - $x) + abs($load_y - $y))}]
    }
  }
  set largest [expr {max($largest, $distance)}]
}
puts "eco cells moved: $moved"
puts "eco longest new output: [format %.1f [expr {$largest / double($microns)}]] um"

# the changed nets lose their wires and are routed again, then the nets that the diodes took over the
# fanout limit
puts "eco nets changed: [unroute_changed $before]"
if {[global_route_checked $out/reports/6_eco_congestion.rpt -end_incremental]} {
  write_db $out/6_eco_congested.odb
  error "incremental global route of the ECO left congestion; see $out/reports/6_eco_congestion.rpt"
}
route_detailed $out/reports/6_eco_drc.rpt $out/reports/6_eco_antenna.rpt $out/6_eco_violations.odb 5 -ratio_margin 10
split_and_reroute $out/reports/6_eco $out/6_eco_violations.odb 5 -ratio_margin 10
if {[catch check_routed message]} {
  write_db $out/6_eco_unrouted.odb
  error $message
}

# plain fill only, since the kit's decap cells break M1.b
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
if {[check_antennas -report_file $out/reports/6_antenna.rpt]} {
  error "antenna violations remain; see $out/reports/6_antenna.rpt"
}

write_db $out/6_final.odb
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $out/6_final.v

# the DEF for streaming leaves out the notch's routing obstructions, which are no mask shapes
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $out/6_final.def

extract_corners 6_final
report_functional
report_checks -through [get_nets late_drop_*] -group_path_count 5 -format end
report_checks -through [get_nets late_drop_*] -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
