source [file dirname [info script]]/load.tcl
read_db $out/5_7_clock.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# plain fill only, since the kit's decap cells break M1.b
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# antennas on the routed nets
if {[check_antennas -report_file $out/reports/6_antenna.rpt]} {
  error "antenna violations remain; see $out/reports/6_antenna.rpt"
}

# database and netlist without the physical-only cells
write_db $out/6_final.odb
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $out/6_final.v

# the DEF for streaming leaves out the notch's routing obstructions, which are no mask shapes
foreach obstruction [[ord::get_db_block] getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $out/6_final.def

# functional timing from extracted parasitics at every corner, after the database and the DEF are written,
# since extraction drops the router's patches
extract_corners 6_final
report_functional
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

