# Routing of what a repair or an ECO changed on a routed database.
#
# The incremental global route (global_route -start_incremental) takes only the nets that change after it
# starts. The fifth pass's route repair started it after its repair, and its 783 new nets got no guide and
# no wire while its own router check and extraction reported nothing; the nets it changed kept the guides of
# the global routing stage. The route repair stage therefore routes globally in full after its repair; the ECO,
# whose edits follow the start, makes the nets that its base left without a wire again after the start, since
# a net made after the start is routed, as the diode splits' nets were.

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

# global route judged by the router's own words as well as by its congestion report: the incremental mode
# writes no report, and the sixth pass's route repair read "0 congested cells" from the missing file while the
# router had warned of congestion (GRT-0115), after which the detailed router refused the guides (DRT-0352).
# Returns the count of congested cells, at least 1 after the warning
proc global_route_checked {report args} {
  file delete -force $report
  set log $report.log
  tee -file $log [list global_route {*}$args -allow_congestion -congestion_report_file $report]
  set file [open $log]
  set text [read $file]
  close $file
  set cells [report_count $report]
  if {$cells == 0 && [string first GRT-0115 $text] >= 0} {
    set cells 1
  }
  puts "global route: $cells congested cells"
  return $cells
}
