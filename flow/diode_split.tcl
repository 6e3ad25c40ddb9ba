# nets that the antenna diodes take over the fanout limit, for the route repair and ECO stages; sourced
# after route_common.tcl

# a diode counts as a load of its net, and the antenna rounds took 12 nets over the kit's fanout limit of 8 in
# the fourth pass, up to 10 diodes on one long net. Such a net's diodes come out and the half of its sinks
# farther from the driver moves to a buffer at their centre, which also halves the wire that broke the
# antenna rule; both nets are routed again by the caller
proc split_diode_nets {} {
  set split 0
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set diodes {}
    set sinks {}
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getBBox]
      } elseif {[$iterm isInputSignal]} {
        if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
          lappend diodes [$iterm getInst]
        } else {
          lappend sinks $iterm
        }
      }
    }
    if {![llength $diodes] || [llength $diodes] + [llength $sinks] <= 8 || [llength $sinks] < 2} continue
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        set driver [$bterm getBBox]
      }
    }
    if {$driver eq ""} continue
    set x [expr {([$driver xMin] + [$driver xMax]) / 2}]
    set y [expr {([$driver yMin] + [$driver yMax]) / 2}]
    set sorted {}
    foreach iterm $sinks {
      set box [$iterm getBBox]
      set sink_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set sink_y [expr {([$box yMin] + [$box yMax]) / 2}]
      lappend sorted [list [expr {abs($sink_x - $x) + abs($sink_y - $y)}] $iterm $sink_x $sink_y]
    }
    set far [lrange [lsort -integer -index 0 $sorted] [expr {[llength $sorted] / 2}] end]
    foreach diode $diodes {
      odb::dbInst_destroy $diode
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    while {[$::block findInst diode_split_$::diode_splits] ne "NULL"} {
      incr ::diode_splits
    }
    set name diode_split_$::diode_splits
    set buffer [odb::dbInst_create $::block $buffer_master $name]
    [$buffer findITerm A] connect $net
    set far_net [odb::dbNet_create $::block ${name}_net]
    [$buffer findITerm X] connect $far_net
    set sum_x 0
    set sum_y 0
    foreach entry $far {
      lassign $entry distance iterm sink_x sink_y
      $iterm disconnect
      $iterm connect $far_net
      incr sum_x $sink_x
      incr sum_y $sink_y
    }
    $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $buffer setPlacementStatus PLACED
    puts "[$net getName]: [llength $diodes] diodes out, [llength $far] of [llength $sinks] sinks behind $name"
    incr ::diode_splits
    incr split
  }
  return $split
}
set ::diode_splits 0

# nets over the fanout limit through their diodes are split and routed again, twice at most
proc split_and_reroute {prefix violations_db rounds args} {
  for {set pass 0} {$pass < 2} {incr pass} {
    set before [net_shapes]
    start_reroute
    if {![split_diode_nets]} {
      global_route -end_incremental
      return
    }
    global_connect
    detailed_placement
    check_placement -verbose
    unroute_changed $before
    if {[global_route_checked ${prefix}_split_congestion.rpt -end_incremental]} {
      error "incremental global route of the split nets left congestion"
    }
    route_detailed ${prefix}_drc.rpt ${prefix}_antenna.rpt $violations_db $rounds {*}$args
  }
}

# the antenna repair names its diodes ANTENNA_<n>, counting on from the number of diodes in the design at its
# first call in a session, and a name that is taken gives it no instance: it crashed (SIGSEGV in setDiodeLoc)
# in the ECO on a base whose diode split had removed 7 diodes, leaving ANTENNA_1 to ANTENNA_445 with 438 in
# use. The highest numbers move into the gaps, so that the names run from 1 without one missing. Only at the
# start of a session, before any detailed route: the router keeps the names it read, and a diode renamed
# after it had run stopped it (DRT-0297, inst not found)
proc close_diode_names {} {
  set numbers {}
  foreach inst [$::block getInsts] {
    if {[regexp {^ANTENNA_([0-9]+)$} [$inst getName] -> number]} {
      dict set numbers $number $inst
    }
  }
  set count [dict size $numbers]
  set free {}
  for {set number 1} {$number <= $count} {incr number} {
    if {![dict exists $numbers $number]} {
      lappend free $number
    }
  }
  set renamed 0
  foreach number [lsort -integer -decreasing [dict keys $numbers]] {
    if {$number <= $count || ![llength $free]} continue
    set target [lindex $free 0]
    set free [lrange $free 1 end]
    [dict get $numbers $number] rename ANTENNA_$target
    incr renamed
  }
  return $renamed
}
