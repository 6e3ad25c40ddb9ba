# A repair round on a routed database: the repair on the last extraction, legalisation of what it changed
# with every other cell held, and routing of the changed nets. Sourced after load.tcl, route_common.tcl,
# diode_split.tcl and route_renew.tcl, with ::block set.

# the nets that the repair makes or changes take placement estimates and every other net keeps the wire that
# the last stage extracted at each corner: estimates first, then the extraction read over them
proc read_extraction {stage} {
  estimate_parasitics -placement
  foreach corner {slow typ fast} {
    read_spef -corner $corner $::out/${stage}_$corner.spef
  }
}

# master of every instance, to tell the cells that a repair resized or made
proc instance_masters {} {
  set masters {}
  foreach inst [$::block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# sizing, pin swaps and hold buffers only, on a routed database: buffers placed on straight estimates were
# what the route repair got wrong. Sign-off takes the slow corner with 12% more capacitance than the flow's
# extraction, hence the margins
proc size_and_hold {} {
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -setup_margin 0.15 -skip_buffering -skip_gate_cloning -skip_buffer_removal -max_utilization 75
  repair_timing -hold -hold_margin 0.05 -max_utilization 75
}

# only new and resized cells move: every cell that kept its master is locked around the legalisation
proc legalize_changed {masters} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] \
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_connect
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# the changed nets lose their wires and every net gets new guides from a full global route, which weighs the
# changed nets against all the others; then detailed routing with antenna rounds, the diode splits, the
# wire check, the database and its extraction. The router's incremental mode cannot serve: started before
# the edits, it stopped a buffer removal (GRT-0703, no wire at a pin position); started after them, it
# routed the changed nets but none of the 437 that the edits had made. A database that fails a check is
# kept apart under the stage's name with _congested, _violations or _unrouted
proc route_changed {before stage} {
  # the antenna repair needs its diodes' names without gaps; renamed only here, after any extraction of the
  # session is read, since the extraction names them as they were
  puts "diodes renamed to close gaps in their names: [close_diode_names]"
  set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
  set_global_routing_layer_adjustment Metal2 0.5
  set_global_routing_layer_adjustment Metal3 0.4
  set_global_routing_layer_adjustment Metal4-Metal5 0.1
  unroute_changed $before
  set reports $::out/reports/$stage
  if {[global_route_checked ${reports}_congestion.rpt -congestion_iterations 30]} {
    write_db $::out/${stage}_congested.odb
    error "global route of the changed nets left congestion; see ${reports}_congestion.rpt"
  }
  route_detailed ${reports}_drc.rpt ${reports}_antenna.rpt $::out/${stage}_violations.odb 3
  split_and_reroute $reports $::out/${stage}_violations.odb 3
  if {[catch check_routed message]} {
    write_db $::out/${stage}_unrouted.odb
    error $message
  }
  write_db $::out/$stage.odb

  # timing on the routed wires, extracted after the database is written
  extract_corners $stage
  report_functional
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
