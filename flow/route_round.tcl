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
proc route_changed {before stage {route_args {}}} {
  # the antenna repair needs its diodes' names without gaps; renamed only here, after any extraction of the
  # session is read, since the extraction names them as they were
  # The shapes taken before name the diodes as they were, so they are renamed there too: unrenamed, every net
  # with a renamed diode read as changed and was routed again untimed, clock leaves among them (the sizing
  # round's first start moved a register's clock arrival by 0.07 ns at fast so, and missed hold by 0.024 ns)
  set diode_names {}
  foreach inst [$::block getInsts] {
    if {[string match ANTENNA_* [$inst getName]]} {
      dict set diode_names $inst [$inst getName]
    }
  }
  puts "diodes renamed to close gaps in their names: [close_diode_names]"
  set renamed {}
  dict for {inst name} $diode_names {
    if {[$inst getName] ne $name} {
      dict set renamed $name [$inst getName]
    }
  }
  if {[dict size $renamed]} {
    dict for {net pins} $before {
      set mapped {}
      foreach pin $pins {
        set inst_name [lindex $pin 0]
        if {[dict exists $renamed $inst_name]} {
          lset pin 0 [dict get $renamed $inst_name]
        }
        lappend mapped $pin
      }
      dict set before $net [lsort $mapped]
    }
  }
  set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
  set_global_routing_layer_adjustment Metal2 0.5
  set_global_routing_layer_adjustment Metal3 0.4
  set_global_routing_layer_adjustment Metal4-Metal5 0.1
  unroute_changed $before
  set reports $::out/reports/$stage
  if {[global_route_checked ${reports}_congestion.rpt -congestion_iterations 50 {*}$route_args]} {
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

# loads read on the extraction after a repair: the resizer judges a net's load on placement estimates, and the
# sizing round of the sixth pass left three pins over their limit once routed (a sg13g2_buf_1 into 316 fF
# of a long wire to one register, a sg13g2_buf_1 at 303 fF after its loads grew, and an SRAM output at
# 66.3 fF against 64 fF). Read with the last extraction under the pins as they now stand, a standard cell
# driving more than ratio of its pin's limit gets the next drive strength of its kind that takes the load
# with that margin, and an SRAM output over sram_limit (fF, slow) gets a sg13g2_buf_4 beside the pin.
# Returns the count of cells changed and added
proc mend_loads {stage ratio sram_limit prefix} {
  # each output pin's limit (pF) in the slow corner's Liberty, which the timer's commands do not give
  set limits {}
  set file [open $::kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
  set cell ""
  set pin ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
      set pin ""
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
    } elseif {$pin ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
      dict set limits $cell/$pin $value
    }
  }
  close $file
  if {![dict exists $limits sg13g2_buf_1/X] || ![dict exists $limits sg13g2_buf_16/X]} {
    error "mend_loads: no load limits read from the slow corner's Liberty"
  }
  read_extraction $stage
  set slow [sta::find_scene slow]
  set dbu [$::block getDbUnitsPerMicron]
  set resizes {}
  set sram_nets {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [$inst getMaster]
    set load [expr {[[sta::find_net [$net getName]] capacitance $slow max] * 1e15}]
    if {[$master isBlock]} {
      if {$load > $sram_limit} {
        lappend sram_nets [list [$net getName] $driver $load]
      }
      continue
    }
    set port [[$driver getMTerm] getName]
    if {![dict exists $limits [$master getName]/$port]} continue
    if {$load <= $ratio * [dict get $limits [$master getName]/$port] * 1e3} continue
    # a register keeps its size: a new master changes its clock pin, whose leaf is then routed again
    # untimed
    if {[$master isSequential]} {
      puts [format "%s: %.1f fF on the register %s, left as it is" [$net getName] $load [$master getName]]
      continue
    }
    if {![regexp {^(.*_)([0-9]+)$} [$master getName] -> kind strength]} {
      puts [format "%s: %.1f fF on %s, which has no stronger kind" [$net getName] $load [$master getName]]
      continue
    }
    set chosen ""
    foreach size {1 2 4 8 16} {
      if {$size <= $strength} continue
      if {[dict exists $limits $kind$size/$port] && $load <= $ratio * [dict get $limits $kind$size/$port] * 1e3} {
        set chosen $kind$size
        break
      }
    }
    if {$chosen eq ""} {
      puts [format "%s: %.1f fF on %s, no stronger %s takes it" [$net getName] $load [$master getName] $kind]
      continue
    }
    lappend resizes [list [$inst getName] [$master getName] $chosen $load [$net getName]]
  }
  # the SRAM outputs' buffers first: the resizer refuses to work once cells are swapped behind its back
  # (EST-0104, inconsistent parasitics state)
  set count 0
  foreach entry $sram_nets {
    lassign $entry name driver load
    set box [$driver getBBox]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $name] \
      -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMin] / $dbu - 4.0}]] \
      -buffer_name ${prefix}_sram_buffer_$count -net_name ${prefix}_sram_net_$count
    puts [format "%s_sram_buffer_%d on %s/%s, %.1f fF at slow" $prefix $count [[$driver getInst] getName] \
      [[$driver getMTerm] getName] $load]
    incr count
  }
  foreach entry $resizes {
    lassign $entry name from to load net_name
    replace_cell [get_cells $name] $to
    puts [format "%s: %s to %s for %.1f fF on %s" $name $from $to $load $net_name]
  }
  return [expr {[llength $resizes] + $count}]
}

# nets on paths under slack_limit (ns, slow corner, on the timing as it stands) whose routed wire is longer
# than ratio times the half-perimeter of their pins plus extra (um) lose their wires, so that the next global
# route takes them again. The global router keeps every net that has a wire as it is and routes only the
# others, so a net that a closing round changes is routed round the wires of all the rest: the eighth pass's
# closure round routed 44 such nets on failing paths at 1.5 to 4.6 times their half-perimeter (83.8 mm
# against 29.0 mm; net29193 from 1,306 um before the round to 3,052 um), 0.4 to 1.3 ns each at slow.
# Routed again with the router's critical-net preference and its resistance-aware mode, the same 44 came to
# 52.5 mm of global route (84.6 mm without either, 92.5 mm with the preference alone). The lengths are read
# from report_wire_length's file; a net that it does not list stops the round. Returns the count
proc unroute_detoured {slack_limit ratio extra report} {
  set dbu [$::block getDbUnitsPerMicron]
  set names {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $slack_limit -sort_by_slack] {
    foreach pin [[$path_end path] pins] {
      if {![$pin is_driver]} continue
      set net [$pin net]
      if {$net eq "NULL"} continue
      set db_net [sta::sta_to_db_net $net]
      if {$db_net eq "NULL" || [$db_net isSpecial] || [$db_net getSigType] ne "SIGNAL" || [$db_net getWire] eq "NULL"} continue
      dict set names [get_full_name $net] $db_net
    }
  }
  if {![dict size $names]} {
    puts "no routed net on a path under $slack_limit ns"
    return 0
  }
  file delete -force $report.csv
  report_wire_length -net [dict keys $names] -detailed_route -file $report.csv
  set lengths {}
  set file [open $report.csv]
  foreach line [split [read $file] \n] {
    if {[regexp {^drt:\s+(\S+)\s+([0-9.eE+-]+)} $line -> name length]} {
      dict set lengths [string map {\\ {}} $name] $length
    }
  }
  close $file
  set count 0
  set routed 0.0
  set bound 0.0
  set out [open $report w]
  dict for {name net} $names {
    # the timer's names, which report_wire_length takes; the file may escape their brackets
    set key [string map {\\ {}} $name]
    if {![dict exists $lengths $key]} {
      error "unroute_detoured: no routed length for $name in $report.csv"
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
    if {[llength $xs] < 2} continue
    set hpwl [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    set length [dict get $lengths $key]
    if {$length <= $ratio * $hpwl + $extra} continue
    puts $out [format "%s routed %.1f um, half-perimeter %.1f um" $name $length $hpwl]
    odb::dbWire_destroy [$net getWire]
    set routed [expr {$routed + $length}]
    set bound [expr {$bound + $hpwl}]
    incr count
  }
  close $out
  puts [format "%d of %d nets on paths under %.2f ns lose their wires: routed %.0f um, half-perimeter %.0f um (%s)" \
    $count [dict size $names] $slack_limit $routed $bound $report]
  return $count
}
