source [file dirname [info script]]/load.tcl
read_db $out/4_cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

# scan mode only passes the reset ports around the synchronizers, which the shift mode times
set_case_analysis 0 [get_ports scan_mode]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# signals on Metal2 to Metal5, clocks on Metal3 to Metal5, Metal1 for pin access; TopMetal1 carries the
# grid alone. With 0.65, 0.5 and 0.15 the router was still removing overflow after 25 extra iterations,
# 40 minutes in
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5

# clock nets above the leaves at double spacing and the default width, which roughly halves their coupling.
# At double width as well, the router left 128 of them in two pieces (open in extraction and LVS, fourth
# pass); rerouted at the default width with double spacing, the same nets extracted whole
set tech [ord::get_db_tech]
set spacings {}
foreach name {Metal3 Metal4 Metal5} {
  set layer [$tech findLayer $name]
  lappend spacings $name [expr {2.0 * [$layer getSpacing] / [$tech getDbUnitsPerMicron]}]
}
create_ndr -name clock_trunk -spacing $spacings
set trunk_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set sinks 0
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr sinks
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match sg13g2_sdf* [$master getName]] || [string match sg13g2_dfr* [$master getName]]} {
      incr registers
    }
  }
  if {$sinks && !$registers} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
puts "$trunk_nets clock trunk nets at double spacing"
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-Metal5 0.1

source [file dirname [info script]]/route_common.tcl
source [file dirname [info script]]/route_renew.tcl

# any overflow left stops the flow, with the congestion report and the database kept for the picture. The
# router keeps its result with the overflow and lists each congested cell in the report, since an error
# from the router itself was not caught and left no database
proc route {report args} {
  file delete -force $report
  global_route {*}$args -allow_congestion -congestion_report_file $report
  set overflow [report_count $report]
  if {$overflow} {
    write_db $::out/5_1_grt_congested.odb
    error "global route left $overflow congested cells; see $report"
  }
}

route $out/reports/5_1_congestion.rpt -congestion_iterations 30 -verbose

estimate_parasitics -global_routing
report_functional scan_en
report_worst_slack -max
report_tns
report_worst_slack -min

# repair on the routed wire lengths, then every net routed again with 50 congestion iterations (30 left 3
# cells of overflow 1 on the eighth pass), and any overflow left stops the stage. Hold is left to the repair on the extracted wires: here it ran 40 minutes
# for 9 buffers against 1,221 endpoints (fifth pass). The seventh pass repaired inside the router's
# incremental mode and then routed every net again, since the incremental reroute stopped or left
# congestion; on the eighth pass the incremental update stopped inside repair_design itself (GRT-0232,
# congestion too high) and took the route with it, so the repair runs outside that mode, where a changed
# net is estimated from its placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 20 -max_utilization 70
global_connect
detailed_placement
route $out/reports/5_1_congestion_full.rpt -congestion_iterations 50 -verbose
puts "full global route after the repair: 0 congested cells"

# the stage's figures on the routed wires, taken before the antenna repair: after a long antenna repair the
# global route was no longer loaded for the estimate (EST-0005, a clock stage trial on the sixth pass)
estimate_parasitics -global_routing
report_functional scan_en
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# antenna diodes, routed in place by the router's incremental mode
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_antennas
global_connect
check_placement -verbose
report_design_area
write_db $out/5_1_grt.odb
