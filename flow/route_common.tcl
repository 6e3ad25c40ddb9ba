# routing steps shared by the global routing, detailed routing, route repair and ECO stages; each stage sources this file
# after load.tcl and sets ::block

# markers in a router's report, one "violation type:" line each; no report is no marker
proc report_count {report} {
  set count 0
  if {[file exists $report]} {
    set file [open $report]
    foreach line [split [read $file] \n] {
      if {[string match "violation type:*" $line]} {
        incr count
      }
    }
    close $file
  }
  return $count
}

# pins, masters and places of each signal and clock net, to find the nets whose wires no longer fit
proc net_shapes {} {
  set shapes {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

# the nets whose pins changed since before lose their wires, and one pin of each is connected again so that
# the global router, started by start_reroute, takes the net as changed. Every other net keeps its wire, the
# SRAM pins' nets too: routing all of them again in every round moved their loads after the sizing round had
# read them, and two SRAM outputs read under 56 fF came out at 69.58 and 65.32 fF (sixth pass)
proc unroute_changed {before} {
  set changed 0
  dict for {name pins} [net_shapes] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$::block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      $iterm disconnect
      $iterm connect $net
    }
    incr changed
  }
  puts "$changed nets changed"
  return $changed
}

# the wires of every net on a macro pin are destroyed; returns the count
proc unroute_macro_nets {} {
  set macro_nets 0
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr macro_nets
      }
    }
  }
  return $macro_nets
}

# detailed route keeping the stored wires. An earlier router read the stored wires into SRAM pins back as
# non-orthogonal segments (DRT-1010), so the rounds routed every macro net again; the router as installed read
# the seventh pass's routed database back whole. Should it refuse them again, the macro nets lose their wires
# and the route runs once more, which the log says
proc detailed_route_kept {arguments} {
  if {[catch {detailed_route {*}$arguments} message]} {
    if {![string match *DRT-1010* $message]} {
      error $message
    }
    puts "detailed route refused stored macro wires ($message): [unroute_macro_nets] macro nets routed again"
    detailed_route {*}$arguments
  }
}

# detailed route, then rounds of antenna diodes where long routes broke the antenna rule (one round left two
# of 33 nets over the limit in the first pass); router violations stop the stage, with the database kept
# apart as violations_db so that no later stage takes it for a clean route
proc route_detailed {drc_report antenna_report violations_db rounds args} {
  set_routing_layers -signal Metal1-Metal5
  set arguments [list -output_drc $drc_report -droute_end_iter 64 -verbose 1]
  detailed_route_kept $arguments
  for {set round 0} {$round < $rounds && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp {*}$args
    global_connect
    detailed_route_kept $arguments
  }
  check_antennas -report_file $antenna_report

  set count [report_count $drc_report]
  puts "router violations: $count"
  if {$count} {
    write_db $violations_db
    error "$count router violations remain; see $drc_report"
  }
}

# the global router's incremental mode, on the layers and margins of the global routing stage; it takes the
# nets changed after this call, and unroute_changed marks those that a repair changed before it
proc start_reroute {} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
  set_global_routing_layer_adjustment Metal2 0.5
  set_global_routing_layer_adjustment Metal3 0.4
  set_global_routing_layer_adjustment Metal4-Metal5 0.1
  global_route -start_incremental
}
