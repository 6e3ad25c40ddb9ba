# Nets that a repair made or changed before the global router's incremental mode started, made again once it
# has started, and a check that every net with a driver and a load has a wire after detailed routing.
#
# The incremental mode (global_route -start_incremental) takes only the nets that change after it starts. In a
# session read from a routed database it cannot start before the repair (fifth pass: GRT-0703 once the new
# nets took placement estimates), and reconnecting one pin of a net that the repair made did not bring that
# net to the router: the fifth pass's route repair left 783 of its 785 new nets with no guide and no wire
# (hold, rebuffer, wire, fanout and load_slew buffers' outputs), while its own router check and extraction
# reported nothing. A net made again after the start is routed, as the nets of the diode splits were.

# makes each named signal net again under its own name, with its pins, signal type and rule; the old net and
# its wire go. Returns the count
proc renew_nets {names} {
  set renewed 0
  foreach name $names {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set iterms [$net getITerms]
    set bterms [$net getBTerms]
    set sig_type [$net getSigType]
    set rule [$net getNonDefaultRule]
    set dont_touch [$net isDoNotTouch]
    $net setDoNotTouch 0
    set fresh [odb::dbNet_create $::block "${name}__renew"]
    if {$fresh eq "NULL"} {
      error "renew_nets: ${name}__renew exists"
    }
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $fresh
    }
    foreach bterm $bterms {
      $bterm disconnect
      $bterm connect $fresh
    }
    odb::dbNet_destroy $net
    $fresh rename $name
    $fresh setSigType $sig_type
    if {$rule ne "NULL"} {
      $fresh setNonDefaultRule $rule
    }
    if {$dont_touch} {
      $fresh setDoNotTouch 1
    }
    incr renewed
  }
  return $renewed
}

# names of the nets whose pins differ from a net_shapes record, new nets included
proc changed_nets {before} {
  set names {}
  dict for {name pins} [net_shapes] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    lappend names $name
  }
  return $names
}

# names of the signal nets with two or more pins and no wire
proc unrouted_nets {} {
  set missing {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend missing [$net getName]
    }
  }
  return $missing
}

# every signal net with two or more pins has a wire; the router's own check does not look at nets that it was
# never given. Stops the stage with the first names
proc check_routed {} {
  set missing [unrouted_nets]
  if {[llength $missing]} {
    error "[llength $missing] nets have no wire: [lrange $missing 0 9]"
  }
  puts "every signal net with two or more pins has a wire"
}
