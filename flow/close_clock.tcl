# Clock round on the limit round's routed database, timed on its extraction at each corner.
#
# The eighth pass's final database met sign-off but missed the project's own skew bound (registers within
# 0.30 ns of the register mean at slow): registers arrived up to 0.353 ns after the mean, behind clock
# gates whose clock input hangs on a chain of delay buffers or on a leaf of its own, and on leaves below
# one long branch (runs/eighth_pass.rst, Project checks). The clock stage balanced them on placement
# estimates. This round takes each late group's clock gate, or its leaf where no gate is on the
# way, off its input net and onto the ungated tree net whose arrival brings the group's latest register
# nearest 0.18 ns after the mean, with its earliest register kept within 0.25 ns before it. Delay buffers
# left with no load are removed, and the changed nets are routed again.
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

# register mean and the late registers' groups: the nearest clock gate above each, or its leaf
lassign [::clock_arrival::measure clk_core] name pins means
set mean [expr {[dict get $means slow] * 1e9}]
set groups {}
dict for {pin corners} $pins {
  if {![dict exists $corners slow]} continue
  if {[dict get $corners slow] * 1e9 - $mean <= 0.27} continue
  set register [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set cells [chain [$register findITerm CLK]]
  set head [lindex $cells end]
  foreach cell $cells {
    if {[is_gate $cell]} { set head $cell }
  }
  dict set groups [$head getName] $head
}
puts [format "register mean %.3f ns at slow, %d late groups" $mean [dict size $groups]]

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
# 0.3 ps an um, as for the SRAM taps of the clock stage
set before [net_shapes]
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
  foreach candidate $candidates {
    lassign $candidate net arrival net_x net_y
    if {$net eq $old_net || $net in $own_nets || [loads $net] >= 8} continue
    set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($dbu)}]
    if {$distance > 900} continue
    set shift [expr {$arrival + 0.0003 * $distance - $old_arrival}]
    if {$latest + $shift - $mean > 0.20 || $mean - ($earliest + $shift) > 0.25} continue
    set cost [expr {abs($latest + $shift - $mean - 0.18) + 0.0002 * $distance}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net $shift $distance]
    }
  }
  if {$best eq ""} {
    puts [format "%s: %d registers at %.3f to %.3f ns, no tree net in reach brings them within the bound" \
      $head_name [llength $registers] $earliest $latest]
    continue
  }
  lassign $best cost net shift distance
  $input disconnect
  $input connect $net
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
puts "$moved groups moved"

# the moved nets are routed and extracted first, so that the repair reads their wires. Hold is then repaired
# where the moved registers left a miss (under +0.005 ns on the flow's extraction), with buffers only: the
# first start also sized for setup and repaired loads, which changed 120 nets, and their second route, taken
# round all the other wires, read -1.15 ns. The hold buffers' nets are routed with the critical-net
# preference and resistance-aware mode, as in the sizing round
route_changed $before 5_7_clock
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "after the moves: setup %.3f ns, hold %.3f ns" $setup $hold]
if {$hold < 0.005} {
  set before [net_shapes]
  set masters [instance_masters]
  read_extraction 5_7_clock
  repair_timing -hold -hold_margin 0.05 -max_utilization 75
  report_functional
  legalize_changed $masters
  route_changed $before 5_7_clock {-critical_nets_percentage 2 -resistance_aware}
}
