# Limit round on the sizing round's routed database, timed on its extraction at each corner.
#
# The eighth pass's sizing round met sign-off's setup and hold and left one kind of pin over a limit there
# (runs/eighth_pass.rst, Sizing round): five data inputs of u_window_table.u_sram at up to 0.641 ns of slew
# against 0.595 ns at slow, each driven by a sg13g2_buf_2 through about 148 fF of wire. This round reads the
# slew violators on the extraction and gives the driver of each such net the next drive strength of its
# kind (a register or a macro is left as it is and named). Hold is repaired after the resizes, only new
# and resized cells are legalized, and only the changed nets are routed again.
#
# The flow's report also lists a clock leaf at fanout 11 against 8 (clkbuf_leaf_676_clk_core_regs: seven
# registers and four antenna diodes); sign-off counts antenna diodes as capacitance and not as fanout, and
# passes it, so the round leaves the clock tree as it is.
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/route_common.tcl
source [file dirname [info script]]/diode_split.tcl
source [file dirname [info script]]/route_renew.tcl
source [file dirname [info script]]/route_round.tcl
read_db $out/5_5_size.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_case_analysis 0 [get_ports {scan_en scan_mode}]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

read_extraction 5_5_size
report_functional

# the violators of one check, as report_check_types lists them: pin names under the check's heading; a
# line under a heading that does not parse stops the round
proc violators {check} {
  sta::redirect_string_begin
  report_check_types $check -violators
  set text [sta::redirect_string_end]
  puts -nonewline $text
  set pins {}
  foreach line [split $text \n] {
    if {![string match *VIOLATED* $line]} continue
    if {![regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+ \(VIOLATED\)$} [string trim $line] -> pin]} {
      error "violators: unparsed line under $check: $line"
    }
    lappend pins $pin
  }
  return $pins
}

proc driver_of {db_net} {
  foreach iterm [$db_net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc db_net_of {pin_name} {
  set pin [get_pins $pin_name]
  set net [$pin net]
  if {$net eq "NULL"} {
    error "db_net_of: $pin_name is on no net"
  }
  sta::sta_to_db_net $net
}

set masters [instance_masters]
set before [net_shapes]
set db [ord::get_db]

# sign-off held the SRAM inputs to 0.5952 ns where their view says 0.60, so here an SRAM input is taken as
# over its limit from 95% of it (0.57 ns at slow)
set slow_pins [violators -max_slew]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set slew [get_property [get_pins $name] slew_max]
    if {$slew > 0.57 && [lsearch -exact $slow_pins $name] < 0} {
      puts [format "%s: %.3f ns of slew, over 95%% of its limit" $name $slew]
      lappend slow_pins $name
    }
  }
}

# the driver of each net with a pin over its limit, one drive strength up
set resized 0
set drivers {}
foreach pin_name $slow_pins {
  set net [db_net_of $pin_name]
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    puts "$pin_name: its net [$net getName] has no driving cell, left as it is"
    continue
  }
  dict set drivers [[$driver getInst] getName] $pin_name
}
dict for {name pin_name} $drivers {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    puts "$pin_name: driven by [$master getName] $name, left as it is"
    continue
  }
  if {![regexp {^(.*_)([0-9]+)$} [$master getName] -> kind strength]} {
    puts "$pin_name: driven by [$master getName], which has no stronger kind"
    continue
  }
  set chosen ""
  foreach size {2 4 8 16} {
    if {$size > $strength && [$db findMaster $kind$size] ne "NULL" && [lsearch -exact $::env(DONT_USE_CELLS) $kind$size] < 0} {
      set chosen $kind$size
      break
    }
  }
  if {$chosen eq ""} {
    puts "$pin_name: driven by [$master getName], no stronger $kind"
    continue
  }
  replace_cell [get_cells $name] $chosen
  puts "$name: [$master getName] to $chosen for the slew at $pin_name"
  incr resized
}
puts "$resized drivers one size up for their slew"

# a stronger driver is faster, so hold is repaired again on estimates taken afresh
read_extraction 5_5_size
repair_timing -hold -hold_margin 0.05 -max_utilization 75
report_functional

legalize_changed $masters
route_changed $before 5_6_limits
