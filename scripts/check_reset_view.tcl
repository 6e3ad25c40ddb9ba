# the core reset as clk_reg sees it falls asynchronously, so its register may reach only reset pins, scan data
# pins and the first stage of its clk_reg synchronizer, through any gates; a path into other register data would
# let one clk_reg edge load its flops from different values
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

set view ""
set first_stage ""
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match u_reg_port.u_core_reset_view.stage2* $name]} {
    set view $inst
  }
  if {[string match u_reg_port.u_core_ready_sync.stage1* $name]} {
    set first_stage $inst
  }
}
if {$view eq "" || $first_stage eq ""} {
  error "core reset view or its synchronizer not found"
}

# forward through every gate from the view's register
set faults {}
set reached_first 0
set reached_reset 0
set visited {}
set nets [list [[$view findITerm Q] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {[dict exists $visited [$net getName]]} continue
  dict set visited [$net getName] 1
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend faults "reaches output port [$bterm getName]"
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isSequential] || [$master isBlock]} {
      if {$pin eq "RESET_B"} {
        incr reached_reset
      } elseif {$pin eq "SCD"} {
      } elseif {$inst eq $first_stage && $pin eq "D"} {
        incr reached_first
      } else {
        lappend faults "reaches [$inst getName]/$pin"
      }
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}

puts "core reset view: [dict size $visited] nets, $reached_reset reset pins, first synchronizer stage reached $reached_first times"
if {!$reached_first} {
  error "the core reset view does not reach its synchronizer"
}
if {[llength $faults]} {
  puts [join [lrange $faults 0 19] \n]
  error "[llength $faults] register pins take the core reset view as data"
}
puts "core reset view: reaches register data only through its synchronizer"
