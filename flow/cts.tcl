source [file dirname [info script]]/load.tcl
read_db $out/4_1_scan.odb
read_constraints $::env(SDC_FILE)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk_core] getNet]

# the sram clock pins leave the register tree here and hang on it again, earlier, once it is built
set sram_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend sram_pins $iterm
  }
}
foreach iterm $sram_pins {
  $iterm disconnect
}
puts "[llength $sram_pins] sram clock pins taken off the register tree"

# the tree is routed on Metal3 to Metal5 and its long nets on Metal4 (vertical) and Metal5 (horizontal),
# so the tree builder models its wire on those two layers rather than the platform's Metal2-like default
set_wire_rc -clock -layers {Metal4 Metal5}

proc center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the registers of the receive header gates spread over 1.4 mm and those of each window entry over 1.3 mm,
# since their fields feed logic all over the die, and the gates' leaves then slewed and arrived late. A
# gate's sinks are halved across their longer side while a group stands on both sides of an SRAM (above and
# below it within its width, or left and right of it within its height), however few its sinks, or while a
# group of 4 sinks or more spans over 400 um. Every group but the first gets a copy of the gate at its
# centre, with the same clock, enable and test enable. Halving only groups of 16 sinks or more left 26
# registers behind two small gate copies around u_schedule_table 0.95 ns late once routed (seventh pass,
# trial B); groups whose box merely crossed a macro, halved however small, made 300 copies that loaded the
# gate and scan enables.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc straddles_macro {points} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    set above 0
    set below 0
    set left 0
    set right 0
    foreach point $points {
      lassign $point x y
      if {$x >= $x0 && $x <= $x1} {
        if {$y > $y1} {set above 1}
        if {$y < $y0} {set below 1}
      }
      if {$y >= $y0 && $y <= $y1} {
        if {$x > $x1} {set right 1}
        if {$x < $x0} {set left 1}
      }
    }
    if {($above && $below) || ($left && $right)} {
      return 1
    }
  }
  return 0
}

# a gate's register group is split while it straddles an SRAM (2 sinks or more) or spans over 400 um with
# 4 sinks or more
proc split_gate_group {sinks points span} {
  set count [llength $sinks]
  if {$count >= 2 && [straddles_macro $points]} {
    return 1
  }
  expr {$count >= 4 && $span > 400 * $::microns}
}

# Sinks are halved until split_group, given the sinks, their centres and the longer side of their box,
# returns 0
proc sink_groups {sinks split_group} {
  set xs {}
  set ys {}
  set points {}
  foreach iterm $sinks {
    lassign [center $iterm] x y
    lappend xs $x
    lappend ys $y
    lappend points [list $x $y]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {![{*}$split_group $sinks $points [expr {max($width, $height)}]]} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted {}
  foreach iterm $sinks {
    lappend sorted [list [lindex [center $iterm] $axis] $iterm]
  }
  set sorted [lsort -integer -index 0 $sorted]
  set half [expr {[llength $sorted] / 2}]
  set low {}
  set high {}
  foreach entry [lrange $sorted 0 [expr {$half - 1}]] {
    lappend low [lindex $entry 1]
  }
  foreach entry [lrange $sorted $half end] {
    lappend high [lindex $entry 1]
  }
  concat [sink_groups $low $split_group] [sink_groups $high $split_group]
}

# a tree buffer's loads are split while more than 8
proc split_wide {sinks points span} {
  expr {[llength $sinks] > 8}
}

proc place_at_centre {inst sinks} {
  set x 0
  set y 0
  foreach iterm $sinks {
    lassign [center $iterm] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  $inst setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
  $inst setPlacementStatus PLACED
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set copies 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set groups [sink_groups $sinks split_gate_group]
  place_at_centre $gate [lindex $groups 0]
  foreach group [lrange $groups 1 end] {
    set copy [odb::dbInst_create $block [$gate getMaster] clock_gate_copy_$copies]
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block clock_gate_copy_net_$copies]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    place_at_centre $copy $group
    incr copies
  }
}
puts "[llength $gates] clock gates, $copies copies placed beside their registers"
global_connect
detailed_placement

# register tree; leaves of at most 7 sinks keep room under the kit's fanout limit of 8 for the late-drop flops.
# A buffer every 800 um holds the slew of a buf_16 on Metal4 under 0.15 ns at slow on the layer model; the
# routed wires detour and couple, so the tree builder gets a buffer every 400 um (doc/floorplan.rst, Clock trees)
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size 7 -sink_clustering_max_diameter 50 \
  -distance_between_buffers 400 -balance_levels -repair_clock_nets -apply_ndr none
global_connect

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# buffered nets of the register tree, behind no clock gate; dummy loads drive nothing
proc tree_nets {} {
  set nets {}
  set pending [list $::clock_net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^sg13g2_buf} [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm X] getNet]
      if {$output eq "NULL"} continue
      lappend nets $output
      lappend pending $output
    }
  }
  return $nets
}

proc is_leaf {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# half the sinks of a leaf, those nearest the point, move to a new buffer there on the same parent
proc split_leaf {net x y name} {
  set driver [driver_of $net]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [center $iterm] sink_x sink_y
      lappend sinks [list [expr {abs($sink_x - $x) + abs($sink_y - $y)}] $iterm]
    }
  }
  set sinks [lsort -integer -index 0 $sinks]
  set buffer [odb::dbInst_create $::block [$driver getMaster] ${name}_buffer]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  set leaf [odb::dbNet_create $::block $name]
  $leaf setSigType CLOCK
  [$buffer findITerm X] connect $leaf
  foreach entry [lrange $sinks 0 [expr {[llength $sinks] / 2 - 1}]] {
    set iterm [lindex $entry 1]
    $iterm disconnect
    $iterm connect $leaf
  }
}

# a copy of a tree buffer on the same input net drives the group from its centre; named kind_index, its
# net kind_net_index
proc copy_buffer {driver group kind index} {
  set copy [odb::dbInst_create $::block [$driver getMaster] ${kind}_$index]
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  set copy_net [odb::dbNet_create $::block ${kind}_net_$index]
  $copy_net setSigType CLOCK
  [$copy findITerm X] connect $copy_net
  foreach iterm $group {
    $iterm disconnect
    $iterm connect $copy_net
  }
  place_at_centre $copy $group
}

# the tree builder's upper levels drove up to 16 buffers each (17 of them over the kit's fanout limit of 8 in
# the fourth pass); its loads are halved until every group has at most 8, the buffer keeps the group nearest
# it and a copy on the same input net drives each other group from its centre, so no level is added
set buffer_copies 0
proc copy_wide_buffers {} {
  set copied 0
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^sg13g2_buf} [[$driver getMaster] getName]]} continue
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] <= 8} continue
    set groups [sink_groups $sinks split_wide]
    lassign [center [$driver findITerm X]] x y
    set nearest ""
    foreach group $groups {
      set distance 0
      foreach iterm $group {
        lassign [center $iterm] sink_x sink_y
        incr distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      }
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $group]
      }
    }
    foreach group $groups {
      if {$group eq [lindex $nearest 1]} continue
      copy_buffer $driver $group clock_buffer_copy $::buffer_copies
      incr ::buffer_copies
      incr copied
    }
  }
  return $copied
}
# a copy adds a load to the parent net, so the nets are gone over again until none is too wide
for {set pass 0} {$pass < 4 && [copy_wide_buffers]} {incr pass} {}
puts "$buffer_copies clock buffer copies keep every tree buffer within 8 loads"

# Leaves whose farthest register lies far from the driver slew on the routed wire: on the seventh pass's
# routed trial C, the three clock pins over 150 ps at typical were on the leaves whose farthest sink lay
# 476, 606 and 801 um from the driver (the next leaves, 481 and 434 um, stayed under). A leaf whose farthest
# sink lies over 450 um from its driver gets the driver at its sinks' centre where their box spans at most
# 450 um (half-perimeter) and straddles no SRAM; otherwise its sinks are halved as the gates' are, and each
# group but the first gets a copy of the driver on the same input net, at its centre. Copies load the parent,
# which copy_wide_buffers then splits again
proc farthest_sink {driver sinks} {
  lassign [center [$driver findITerm X]] x y
  set far 0
  foreach iterm $sinks {
    lassign [center $iterm] sink_x sink_y
    set far [expr {max($far, abs($sink_x - $x) + abs($sink_y - $y))}]
  }
  return $far
}

proc split_far_leaf {sinks points span} {
  set xs {}
  set ys {}
  foreach point $points {
    lassign $point x y
    lappend xs $x
    lappend ys $y
  }
  set perimeter [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  expr {[llength $sinks] >= 2 && ($perimeter > 450 * $::microns || [straddles_macro $points])}
}

set far_moved 0
set far_copies 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [driver_of $net]
  if {$driver eq "" || ![regexp {^sg13g2_buf} [[$driver getMaster] getName]]} continue
  set sinks {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend sinks $iterm
    if {[string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {!$registers || [farthest_sink $driver $sinks] <= 450 * $microns} continue
  set groups [sink_groups $sinks split_far_leaf]
  place_at_centre $driver [lindex $groups 0]
  incr far_moved
  foreach group [lrange $groups 1 end] {
    copy_buffer $driver $group clock_leaf_copy $far_copies
    incr far_copies
  }
  puts "[$net getName]: [llength $groups] groups, driver at the centre of the first"
}
for {set pass 0} {$pass < 4 && [copy_wide_buffers]} {incr pass} {}
puts "$far_moved leaves with a far register: drivers moved to their sinks, $far_copies copies; $buffer_copies clock buffer copies in all"
global_connect
detailed_placement

# the ECO's late-drop flops join leaves beside each channel's window-closed register, so at least two
# ungated leaves within 30 um of it must keep a free place; the nearest leaf is split until two lie within
# 25 um, which leaves room for legalization
set reach [expr {25 * $microns}]
foreach inst [$block getInsts] {
  if {![regexp {^g_rx\[([0-9])\]\.u_rx_port\.late_term\$} [string map {\\ {}} [$inst getName]] -> channel]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set round 0} {$round < 3} {incr round} {
    set spare 0
    set nearest ""
    foreach net [tree_nets] {
      if {![is_leaf $net]} continue
      set leaf_box [[driver_of $net] getBBox]
      set leaf_x [expr {([$leaf_box xMin] + [$leaf_box xMax]) / 2}]
      set leaf_y [expr {([$leaf_box yMin] + [$leaf_box yMax]) / 2}]
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance <= $reach && [loads $net] <= 7} {
        incr spare
      }
      set parent [[[driver_of $net] findITerm A] getNet]
      if {[loads $net] >= 2 && [loads $parent] < 8 && ($nearest eq "" || $distance < [lindex $nearest 0])} {
        set nearest [list $distance $net]
      }
    }
    if {$spare >= 2 || $nearest eq ""} break
    split_leaf [lindex $nearest 1] $x $y late_term_leaf_${channel}_$round
    puts "channel $channel: [[lindex $nearest 1] getName] split beside its window-closed register"
  }
}

# port budgets and timing from the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement

# scan mode only passes the reset ports around the synchronizers, which the shift mode times at 40 ns; left
# free under the functional budget, whose input delay now carries the tree's latency, it fails 2,800 reset pins
set_case_analysis 0 [get_ports scan_mode]

proc slow_arrival {pin} {
  set arrival [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  expr {[dict get $arrival clk_core slow] * 1e9}
}

# arrival at the driver of each tree net
set register_mean [expr {[dict get [lindex [::clock_arrival::measure clk_core] 2] slow] * 1e9}]
set target [expr {$register_mean - 0.3}]
set candidates {}
foreach net [tree_nets] {
  set output [[driver_of $net] findITerm X]
  lappend candidates [list $net [slow_arrival [[driver_of $net] getName]/X] {*}[center $output]]
}
puts [format "register mean %.3f ns at slow, sram target %.3f ns, %d tree nets" $register_mean $target [llength $candidates]]

# each sram gets a buffer below its pins, driven from the tree net whose arrival plus the estimated
# wire and buffer delay comes nearest the target; a second pass corrects the estimate by what was measured.
# A tap buffer beside that net's driver carries the long wire to the sram, which otherwise loaded the tree
# net and made the registers below it up to 0.32 ns late
set srams {}
foreach iterm $sram_pins {
  dict lappend srams [$iterm getInst] $iterm
}
set correction {}
foreach pass {1 2} {
  dict for {sram pins} $srams {
    lassign [center [lindex $pins 0]] x y
    set offset [expr {[dict exists $correction $sram] ? [dict get $correction $sram] : 0.0}]
    set buffer [$block findInst sram_clock_buffer_[$sram getName]]
    if {$buffer eq "NULL"} {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] sram_clock_buffer_[$sram getName]]
      $buffer setLocation $x [expr {$y - 24 * $microns}]
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block sram_clock_[$sram getName]]
      $net setSigType CLOCK
      [$buffer findITerm X] connect $net
      foreach iterm $pins {
        $iterm connect $net
      }
      set tap [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] sram_clock_tap_[$sram getName]]
      $tap setPlacementStatus PLACED
      # named apart from the tap, since a net that shares an instance's name reads back from the
      # extraction's node names as that instance's pins
      set tap_net [odb::dbNet_create $block sram_clock_tap_[$sram getName]_net]
      $tap_net setSigType CLOCK
      [$tap findITerm X] connect $tap_net
      [$buffer findITerm A] connect $tap_net
    }
    set tap [$block findInst sram_clock_tap_[$sram getName]]
    set input [$tap findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    set best ""
    foreach candidate $candidates {
      lassign $candidate net arrival net_x net_y
      if {[loads $net] >= 8} continue
      set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($microns)}]
      if {$distance > 900} continue
      set cost [expr {abs($arrival + 0.27 + 0.0003 * $distance + $offset - $target) + 0.0002 * $distance}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $net]
      }
    }
    if {$best eq ""} {
      error "no tree net near [$sram getName] has room for its clock buffer"
    }
    $input connect [lindex $best 1]
    set box [[driver_of [lindex $best 1]] getBBox]
    $tap setLocation [$box xMin] [$box yMin]
  }
  estimate_parasitics -placement
  set register_mean [expr {[dict get [lindex [::clock_arrival::measure clk_core] 2] slow] * 1e9}]
  dict for {sram pins} $srams {
    set arrival [slow_arrival [$sram getName]/[[[lindex $pins 0] getMTerm] getName]]
    set net [[[$block findInst sram_clock_tap_[$sram getName]] findITerm A] getNet]
    set estimate 0.0
    foreach candidate $candidates {
      if {[lindex $candidate 0] eq $net} {
        lassign [center [lindex $pins 0]] x y
        set distance [expr {(abs([lindex $candidate 2] - $x) + abs([lindex $candidate 3] - $y)) / double($microns)}]
        set estimate [expr {[lindex $candidate 1] + 0.27 + 0.0003 * $distance}]
      }
    }
    if {$pass == 1} {
      dict set correction $sram [expr {$arrival - $estimate}]
    }
    puts [format "pass %d: %-26s on %-28s lead %.3f ns" $pass [$sram getName] [$net getName] [expr {$register_mean - $arrival}]]
  }
}

# setup at the slow corner, then hold with both corners loaded
repair_timing -setup -repair_tns 20 -max_utilization 70
repair_timing -hold -hold_margin 0.05 -max_utilization 70
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_functional scan_en
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_design_area
write_db $out/4_cts.odb
