# Clock round on the limit round's routed database, timed on its extraction at each corner.
#
# The eighth pass's final database met sign-off but missed the project's own skew bound (registers within
# 0.30 ns of the register mean at slow): registers arrived up to 0.353 ns after the mean, behind clock gates
# whose clock input hangs on a chain of delay buffers or on a leaf of its own, and on leaves below one long
# branch (runs/eighth_pass.rst, Project checks). The clock stage balanced them on placement estimates. This
# round takes each late group's clock gate, or its leaf where no gate is on the way, off its input net and
# onto the ungated tree net whose arrival brings the group's latest register nearest 0.18 ns after the mean,
# with its earliest register kept within 0.25 ns before the mean. Delay buffers left with no load are
# removed, and the changed nets are routed again. The first pass takes every group with a register over 0.27
# ns after the mean, lands it no later than 0.20 ns after the mean, and reaches up to 900 um: on the limit
# round its moves left one leaf 0.015 ns over the bound and two groups just over 0.27 ns, made later by the
# load that moved groups added to their nets. Stricter first passes did worse: with each net taking one
# group and a limit on the other registers below it, groups went up to 390 um to nets of other branches, and
# those nets' registers and the moved groups came out up to 0.3 ns later than estimated. So the later
# passes, on each routed and extracted result and at most two, take only groups over 0.285 ns, within 200
# um, landing 0.08 to 0.24 ns after the mean, on a net that takes one group a pass and whose other registers
# (the late groups aside), delayed by 0.2 ps for each um of the new wire, stay within 0.27 ns after the
# mean. Hold is then repaired on the last extraction, and the stage's result is the last routed database
# with its extraction.
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/route_common.tcl
source [file dirname [info script]]/diode_split.tcl
source [file dirname [info script]]/route_renew.tcl
source [file dirname [info script]]/route_round.tcl
read_db $out/5_6_limits.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_case_analysis 0 [get_ports {scan_en scan_mode}]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# each routed result is extracted in a session of its own (flow/extract.tcl), which writes the corners'
# spefs as extract_corners does; they are read here over the estimates
set ::script_dir [file dirname [info script]]
proc extract_corners {name} {
  set ::env(EXTRACT_DB) $::out/$name.odb
  set ::env(EXTRACT_NAME) $name
  exec $::env(OPENROAD) -no_init -no_splash -exit $::script_dir/extract.tcl \
    > $::out/logs/${name}_extract.log 2>@1
  read_extraction $name
}

read_extraction 5_6_limits
report_functional

proc slow_arrival {pin_name} {
  set arrival [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise]
  if {![dict exists $arrival clk_core slow]} {
    error "$pin_name is not reached by clk_core at slow"
  }
  expr {[dict get $arrival clk_core slow] * 1e9}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc is_gate {inst} {
  string match sg13g2_*lgcp_* [[$inst getMaster] getName]
}

proc clock_input {inst} {
  foreach pin {A CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} { return $iterm }
  }
  error "[$inst getName] has no clock input"
}

# cells from the clock port down to a clock input
proc chain {iterm} {
  set cells {}
  while {1} {
    set driver [driver_of [$iterm getNet]]
    if {$driver eq "NULL"} { return $cells }
    set cell [$driver getInst]
    set cells [linsert $cells 0 $cell]
    set iterm [clock_input $cell]
  }
}

# registers and tree nets below a cell's output
proc subtree {inst} {
  set registers {}
  set nets {}
  set pending [list $inst]
  while {[llength $pending]} {
    set cell [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$cell getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      lappend nets [$iterm getNet]
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set child [$load getInst]
        if {[[$child getMaster] isSequential]} {
          lappend registers $child
        } elseif {![[$child getMaster] isBlock] && ![string match ANTENNA_* [$child getName]]} {
          lappend pending $child
        }
      }
    }
  }
  list $registers $nets
}

proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc slow_arrival {pin_name} {
  set arrival [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise]
  if {![dict exists $arrival clk_core slow]} {
    error "$pin_name is not reached by clk_core at slow"
  }
  expr {[dict get $arrival clk_core slow] * 1e9}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc is_gate {inst} {
  string match sg13g2_*lgcp_* [[$inst getMaster] getName]
}

proc clock_input {inst} {
  foreach pin {A CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} { return $iterm }
  }
  error "[$inst getName] has no clock input"
}

# cells from the clock port down to a clock input
proc chain {iterm} {
  set cells {}
  while {1} {
    set driver [driver_of [$iterm getNet]]
    if {$driver eq "NULL"} { return $cells }
    set cell [$driver getInst]
    set cells [linsert $cells 0 $cell]
    set iterm [clock_input $cell]
  }
}

# registers and tree nets below a cell's output
proc subtree {inst} {
  set registers {}
  set nets {}
  set pending [list $inst]
  while {[llength $pending]} {
    set cell [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$cell getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      lappend nets [$iterm getNet]
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set child [$load getInst]
        if {[[$child getMaster] isSequential]} {
          lappend registers $child
        } elseif {![[$child getMaster] isBlock] && ![string match ANTENNA_* [$child getName]]} {
          lappend pending $child
        }
      }
    }
  }
  list $registers $nets
}

proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the group of a register: the nearest clock gate above it, or its leaf where no gate is on the way
proc group_head {register} {
  set cells [chain [$register findITerm CLK]]
  set head [lindex $cells end]
  foreach cell $cells {
    if {[is_gate $cell]} { set head $cell }
  }
  return $head
}

# below each tree net: the latest register arrival at slow, its group, and the latest of any other group,
# since a move adds its load to its new net and so delays every other group below it. The late groups'
# own registers are left out: they are moved in the same pass, or chosen again in the next
proc latest_below {pins groups} {
  set latest {}
  dict for {pin corners} $pins {
    if {![dict exists $corners slow]} continue
    set time [expr {[dict get $corners slow] * 1e9}]
    set register [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set cells [chain [$register findITerm CLK]]
    set head [lindex $cells end]
    foreach cell $cells {
      if {[is_gate $cell]} { set head $cell }
    }
    set head [$head getName]
    if {[dict exists $groups $head]} continue
    foreach cell $cells {
      foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set name [[$iterm getNet] getName]
        if {![dict exists $latest $name]} {
          dict set latest $name [list $time $head -1e9]
          continue
        }
        lassign [dict get $latest $name] first first_head other
        if {$head eq $first_head} {
          set first [expr {max($first, $time)}]
        } elseif {$time > $first} {
          set other $first
          set first $time
          set first_head $head
        } else {
          set other [expr {max($other, $time)}]
        }
        dict set latest $name [list $first $first_head $other]
      }
    }
  }
  return $latest
}

# the latest register below a net outside one group
proc latest_other {latest net_name head_name} {
  if {![dict exists $latest $net_name]} {
    return -1e9
  }
  lassign [dict get $latest $net_name] first first_head other
  expr {$first_head eq $head_name ? $other : $first}
}

# one pass of moves on the timing that is read now; returns the count of groups moved
proc move_late_groups {pass threshold reach landing others_limits} {
  global block dbu

  # register mean and the late registers' groups: the nearest clock gate above each, or its leaf
  lassign [::clock_arrival::measure clk_core] name pins means
  set mean [expr {[dict get $means slow] * 1e9}]
  set groups {}
  dict for {pin corners} $pins {
    if {![dict exists $corners slow]} continue
    if {[dict get $corners slow] * 1e9 - $mean <= $threshold} continue
    set head [group_head [sta::sta_to_db_inst [get_cells -of_objects $pin]]]
    dict set groups [$head getName] $head
  }
  puts [format "pass %d: register mean %.3f ns at slow, %d groups over %.3f ns after it" $pass $mean \
    [dict size $groups] $threshold]
  if {![dict size $groups]} {
    return 0
  }
  set latest_below [latest_below $pins $groups]

  # ungated nets of the clk_core tree, each with its driver's arrival and place
  set candidates {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [string match sram_clock_* [$net getName]]} continue
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
    set gated 0
    foreach cell [list {*}[chain [clock_input [$driver getInst]]] [$driver getInst]] {
      if {[is_gate $cell]} { set gated 1 }
    }
    if {$gated} continue
    set arrival [::clock_arrival::at_vertex [lindex [[get_pins [[$driver getInst] getName]/X] vertices] 0] rise]
    if {![dict exists $arrival clk_core slow]} continue
    lappend candidates [list $net [expr {[dict get $arrival clk_core slow] * 1e9}] {*}[center [$driver getInst]]]
  }
  puts "[llength $candidates] ungated tree nets"

  # each group onto the net that brings its latest register nearest the aim; the wire to it is taken at
  # 0.3 ps an um, as for the SRAM taps of the clock stage. A net takes one group a pass
  set taken {}
  set moved 0
  dict for {head_name head} $groups {
    lassign [subtree $head] registers own_nets
    set arrivals {}
    foreach register $registers {
      lappend arrivals [slow_arrival [$register getName]/CLK]
    }
    set latest [tcl::mathfunc::max {*}$arrivals]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set input [clock_input $head]
    set old_net [$input getNet]
    set old_arrival [slow_arrival [[[driver_of $old_net] getInst] getName]/X]
    lassign [center $head] x y
    set best ""
    foreach others_limit [expr {[llength $others_limits] ? $others_limits : "none"}] {
      foreach candidate $candidates {
        lassign $candidate net arrival net_x net_y
        if {$net eq $old_net || $net in $own_nets || $net in $taken || [loads $net] >= 8} continue
        set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($dbu)}]
        if {$distance > $reach} continue
        if {$others_limit ne "none"} {
          set others [expr {[latest_other $latest_below [$net getName] $head_name] + 0.0002 * $distance - $mean}]
          if {$others > $others_limit} continue
        }
        set shift [expr {$arrival + 0.0003 * $distance - $old_arrival}]
        set after [expr {$latest + $shift - $mean}]
        if {$after > [lindex $landing 1] || $after < [lindex $landing 0] || $mean - ($earliest + $shift) > 0.25} continue
        set cost [expr {abs($after - 0.18) + 0.0002 * $distance}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $net $shift $distance]
        }
      }
      if {$best ne ""} break
    }
    if {$best eq ""} {
      puts [format "%s: %d registers at %.3f to %.3f ns, no tree net in reach brings them within the bound" \
        $head_name [llength $registers] $earliest $latest]
      continue
    }
    lassign $best cost net shift distance
    $input disconnect
    $input connect $net
    if {[llength $others_limits]} {
      lappend taken $net
    }
    incr moved
    puts [format "%s: %d registers at %.3f to %.3f ns, from %s to %s (%.0f um), about %+.3f ns" $head_name \
      [llength $registers] $earliest $latest [$old_net getName] [$net getName] $distance $shift]

    # a buffer left without a load goes, and so on up its chain
    set net $old_net
    while {[loads $net] == 0} {
      set driver [driver_of $net]
      if {$driver eq "NULL"} break
      set cell [$driver getInst]
      if {![string match sg13g2_buf_* [[$cell getMaster] getName]]} break
      set next [[clock_input $cell] getNet]
      puts "[$cell getName] removed, with no load left"
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $net
      set net $next
    }
  }
  puts "pass $pass: $moved groups moved"
  return $moved
}

# passes of moves, each routed and extracted before the next is chosen. The nets whose pins changed are
# routed again; their second route in one session, after a repair that changed about 120 nets in the first
# start, went round the other wires and read -1.15 ns, so the repair after the moves is hold only
set result 5_6_limits
for {set pass 1} {$pass <= 3} {incr pass} {
  set before [net_shapes]
  if {$pass == 1} {
    set moved [move_late_groups $pass 0.27 900 {-1 0.20} {}]
  } else {
    set moved [move_late_groups $pass 0.285 200 {0.08 0.24} {0.27}]
  }
  if {!$moved} break
  set result 5_7_clock_$pass
  route_changed $before $result
  puts [format "after pass %d: setup %.3f ns, hold %.3f ns" $pass [sta::worst_slack -max] [sta::worst_slack -min]]
}

# hold is repaired where the moved registers left a miss (under +0.005 ns on the flow's extraction), with
# buffers only, and the hold buffers' nets are routed with the critical-net preference and resistance-aware
# mode, as in the sizing round
if {[sta::worst_slack -min] < 0.005} {
  set before [net_shapes]
  set masters [instance_masters]
  repair_timing -hold -hold_margin 0.05 -max_utilization 75
  report_functional
  legalize_changed $masters
  set result 5_7_clock_hold
  route_changed $before $result {-critical_nets_percentage 2 -resistance_aware}
}

# the stage's result: the last routed database and its extraction
file copy -force $out/$result.odb $out/5_7_clock.odb
foreach corner {slow typ fast} {
  file copy -force $out/${result}_$corner.spef $out/5_7_clock_$corner.spef
}
puts "5_7_clock is $result"
