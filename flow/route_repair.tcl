source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/route_common.tcl
source [file dirname [info script]]/diode_split.tcl
source [file dirname [info script]]/route_renew.tcl
read_db $out/5_route.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
# both modes of sign-off hold scan_en constant, so the scan enable tree is left as it is and the repair
# works on the paths that sign-off times; the scan data inputs keep their checks either way
set_case_analysis 0 [get_ports {scan_en scan_mode}]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
puts "diodes renamed to close gaps in their names: [close_diode_names]"

# the nets that the repair makes or changes take placement estimates and every other net keeps the wire that
# the routing stage extracted at each corner: estimates first, then the extraction read over them. With the
# extraction alone the new nets had no wire; a second repair on placement estimates for every net then sized
# paths that came out 1.4 ns worse once routed (fourth pass, -1.19 ns estimated, -2.59 ns extracted)
estimate_parasitics -placement
foreach corner {slow typ fast} {
  read_spef -corner $corner $out/5_route_$corner.spef
}
report_functional
report_check_types -max_slew -max_capacitance -violators

# a net that shares its name with an instance breaks the Verilog netlist and the extraction's node names
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    puts "net $name renamed ${name}_net"
  }
}

# sign-off takes the slow corner with 12% more capacitance than this extraction, hence the margins
# the global router's incremental mode starts after the repair: started before it, the router stopped the
# repair (GRT-0703, no wire at a pin position) once the new nets took placement estimates
set before [net_shapes]
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.15 -repair_tns 100 -max_utilization 75
repair_timing -hold -hold_margin 0.05 -max_utilization 75
global_connect
detailed_placement
check_placement -verbose
report_functional

# the changed nets lose their wires and are routed again, then the nets that the diodes took over the
# fanout limit
# the changed nets lose their wires and every net gets new guides from a full global route, which weighs the
# changed nets against all the others. Routed incrementally, the 2,624 changed nets of the sixth pass left
# congestion that the detailed router refused (DRT-0352); routed along the guides of the global routing stage,
# the fifth pass's repaired nets took their old detours
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-Metal5 0.1
unroute_changed $before
if {[global_route_checked $out/reports/5_3_congestion.rpt -congestion_iterations 30]} {
  write_db $out/5_3_repair_congested.odb
  error "global route after the repair left congestion; see $out/reports/5_3_congestion.rpt"
}
route_detailed $out/reports/5_3_repair_drc.rpt $out/reports/5_3_repair_antenna.rpt $out/5_3_repair_violations.odb 3
split_and_reroute $out/reports/5_3_repair $out/5_3_repair_violations.odb 3
if {[catch check_routed message]} {
  write_db $out/5_3_repair_unrouted.odb
  error $message
}
write_db $out/5_3_repair.odb

# timing on the rerouted wires, extracted after the database is written
extract_corners 5_3_repair
report_functional
report_check_types -max_slew -max_capacitance -max_fanout -violators
