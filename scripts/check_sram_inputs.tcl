# every sram input is driven, through buffers, inverters and delay cells only, by a tie cell or by a flip-flop
# whose reset pin is tied high, so that an asynchronous core reset cannot move an sram input inside its hold
# time. Delay cells (sg13g2_dlygate4sd*) are the hold repair's buffers: one input, no other logic
set db [ord::get_db]
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      return $driver
    }
  }
  return NULL
}

proc source_of {iterm} {
  set driver [driver_of $iterm]
  while {$driver ne "NULL"} {
    set master [[$driver getInst] getMaster]
    set name [$master getName]
    if {![regexp {^sg13g2_(buf|inv|dlygate4sd[123])_} $name]} {
      return $driver
    }
    set input [[$driver getInst] findITerm A]
    set driver [driver_of $input]
  }
  return NULL
}

set checked 0
set faults {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match RM_IHPSG13_* $master]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || [string match *CLK $pin] || [string match *BIST* $pin] || [string match *DLY $pin]} {
      continue
    }
    incr checked
    set source [source_of $iterm]
    if {$source eq "NULL"} {
      lappend faults "[$inst getName]/$pin has no driver"
      continue
    }
    set cell [[$source getInst] getMaster]
    set cell_name [$cell getName]
    if {[string match sg13g2_tie* $cell_name]} {
      continue
    }
    set reset [[$source getInst] findITerm RESET_B]
    if {$reset eq "NULL"} {
      lappend faults "[$inst getName]/$pin is driven by [[$source getInst] getName] ($cell_name), not by a flip-flop"
      continue
    }
    set reset_source [source_of $reset]
    if {$reset_source eq "NULL" || ![string match sg13g2_tiehi* [[[$reset_source getInst] getMaster] getName]]} {
      lappend faults "[$inst getName]/$pin comes from [[$source getInst] getName], whose reset is not tied high"
    }
  }
}

puts "sram inputs checked: $checked"
if {$checked == 0} {
  error "no sram input found"
}
if {[llength $faults]} {
  puts [join [lrange $faults 0 19] \n]
  error "[llength $faults] sram inputs can move at a reset"
}
puts "sram inputs: every one from a register without asynchronous reset or a tie cell"
