# Sizing round on the closure round's routed database, timed on its extraction at each corner.
#
# The closure round's own misses (runs/sixth_pass.rst) lie on cells that it placed after its sizing: the
# diode splits' sg13g2_buf_4 (diode_split_42 into 166 fF, 0.60 ns at slow) on the path from a channel's time
# base to the window bank's compare, and a sg13g2_buf_1 of the placement repair (place29386) whose routed net
# came to 315.6 fF. This round sizes gates and swaps pins on the extracted wires, repairs hold, gives each
# driver whose load on the extraction, under the pins as they then stand, comes within 10% of its limit the
# next drive strength (an SRAM output over 56 fF a buffer), and routes only what changed.
# The eighth pass's closure round missed by 1.24 ns on its extraction where its estimate had +0.09 ns: the
# nets that it changed were routed round the wires of all the others (runs/eighth_pass.rst, Sizing round).
# So the nets on paths under 0.15 ns that are routed at more than 1.5 times their half-perimeter plus 100 um
# lose their wires as well, and the global route takes them and the changed nets with the router's
# critical-net preference for the worst 2% of nets and its resistance-aware mode.
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/route_common.tcl
source [file dirname [info script]]/diode_split.tcl
source [file dirname [info script]]/route_renew.tcl
source [file dirname [info script]]/route_round.tcl
read_db $out/5_4_close.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_case_analysis 0 [get_ports {scan_en scan_mode}]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

read_extraction 5_4_close
report_functional
report_check_types -max_slew -max_capacitance -violators

set before [net_shapes]
set masters [instance_masters]
# the global router's incremental mode is started before the sizing: without it, the first resize of the
# seventh pass's sizing round stopped the round with a segmentation fault inside the router's net callback
# (grt::GlobalRouter::addDirtyNet from dbInst::swapMaster and from dbITerm::disconnect in a pin swap). It is
# ended, with what it routes discarded, before the full global route that routes the changed nets
start_reroute
size_and_hold
report_functional
puts "cells changed or added for their load on the extraction: [mend_loads 5_4_close 0.9 56.0 size]"
# a stronger driver is faster, so hold is repaired again, on estimates taken afresh so that the resizer
# takes the swapped cells
read_extraction 5_4_close
repair_timing -hold -hold_margin 0.05 -max_utilization 75
report_functional
report_check_types -max_slew -max_capacitance -violators
set resized 0
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    puts "resized $name: [dict get $masters $name] to [[$inst getMaster] getName]"
    incr resized
  }
}
puts "$resized cells resized, $added cells added"

legalize_changed $masters
if {[catch {global_route -end_incremental} message]} {
  puts "incremental global route ended: $message"
}
report_functional
unroute_detoured 0.15 1.5 100.0 $out/reports/5_5_detoured.txt
route_changed $before 5_5_size {-critical_nets_percentage 2 -resistance_aware}
