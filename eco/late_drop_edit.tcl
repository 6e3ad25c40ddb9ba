set block [ord::get_db_block]
set edit_cells {}
set new_loads {}
# new cells that stand beside the register that drives them, by name
set beside_driver {}

# registers by the synthesized netlist's names, without the mapping suffix
set registers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  set name [string map {\\ {}} [$inst getName]]
  regsub {\$_[A-Z0-9_]+_$} $name {} name
  dict set registers $name $inst
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "register $name not found"
  }
  dict get $::registers $name
}

proc output_of {name} {
  set net [[[register $name] findITerm Q] getNet]
  if {$net eq "NULL"} {
    error "register $name drives no net"
  }
  return $net
}

proc next_state {name} {
  set net [[[register $name] findITerm D] getNet]
  if {$net eq "NULL"} {
    error "register $name has no next-state net"
  }
  return $net
}

# a new cell, its inputs on the given nets and its output on a new net named after it
proc gate {name master args} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "cannot create $name"
  }
  set output [odb::dbNet_create $::block ${name}_net]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      $iterm connect $output
    } elseif {[$iterm isInputSignal]} {
      if {![dict exists $args $pin]} {
        error "$name: input $pin left open"
      }
      set net [dict get $args $pin]
      $iterm connect $net
      dict lappend ::new_loads [$net getName] $iterm
      dict unset args $pin
    }
  }
  if {[dict size $args]} {
    error "$name: $master has no pin [dict keys $args]"
  }
  lappend ::edit_cells $inst
  return $output
}

proc load_register {name net} {
  set iterm [[register $name] findITerm D]
  $iterm disconnect
  $iterm connect $net
}

# Each changed register keeps its old next-state net and gets the revision's term in front of its D pin, built
# from register outputs only, so that its next state equals that of the patched synthesis. The late-drop event
# flags (u_reg_file.event_flags[10:8]) are in the base already, held at 0, so no flip-flop is added.

# receive ports: no staging write while the frame is known late, and the write pointer back at its start
foreach channel {0 1 2} letter {a b c} {
  set port "g_rx\[$channel\].u_rx_port"
  # late_term's register drove the revision's loads from its own Q at 480.7 fF against the 300 fF limit
  # (channel A, ECO on the sixth pass, runs/eco.rst): they hang on one sg13g2_buf_8 beside the register, so
  # that Q drives its old loads and that buffer alone. Channel A's staging write register stands 1.1 mm from
  # late_term's, across the SRAM row, so its gate is reached through a second sg13g2_buf_8, which the
  # placement puts midway
  set late [gate late_drop_${letter}_late_drive sg13g2_buf_8 A [output_of $port.late_term]]
  dict set ::beside_driver late_drop_${letter}_late_drive [register $port.late_term]
  set late_far [gate late_drop_${letter}_late_far sg13g2_buf_8 A $late]

  set old [next_state $port.staging_write_en]
  load_register $port.staging_write_en [gate late_drop_${letter}_staging_write sg13g2_nor2b_1 A $late_far B_N $old]

  # frame_start[8:0] carries the name of the finish entry's start field, bit 9 that of frame_base; the ten
  # selects hang on two buffers, since a net may drive no more than eight pins
  set select_low [gate late_drop_${letter}_select_low sg13g2_buf_2 A $late]
  set select_high [gate late_drop_${letter}_select_high sg13g2_buf_2 A $late]
  for {set bit 0} {$bit < 10} {incr bit} {
    set start [expr {$bit < 9 ? "$port.finish_entry\[[expr {130 + $bit}]\]" : "$port.frame_base\[9\]"}]
    set old [next_state "$port.write_ptr\[$bit\]"]
    load_register "$port.write_ptr\[$bit\]" [gate late_drop_${letter}_write_pointer_$bit sg13g2_mux2_1 \
      A0 $old A1 [output_of $start] S [expr {$bit < 5 ? $select_low : $select_high}]]
  }

  # a finished frame is no longer kept at once; one that was (the late frame) is counted out of window
  set to_head [gate late_drop_${letter}_to_head sg13g2_nor2b_1 A [output_of $port.decision_req] B_N [output_of $port.finishing]]
  set old_keep [next_state $port.descriptor_keep]
  set dropped [gate late_drop_${letter}_dropped sg13g2_and2_1 A $to_head B $old_keep]
  load_register $port.descriptor_keep [gate late_drop_${letter}_keep sg13g2_nor2b_1 A $to_head B_N $old_keep]
  foreach bit {1 3} {
    set old [next_state "$port.head\[$bit\]"]
    load_register "$port.head\[$bit\]" [gate late_drop_${letter}_outcome_$bit sg13g2_or2_1 A $old B $dropped]
  }

  # late-drop event, set by a dropped frame's descriptor
  set flag "u_reg_file.event_flags\[[expr {8 + $channel}]\]"
  set old [next_state $flag]
  load_register $flag [gate late_drop_${letter}_event sg13g2_a21o_1 \
    A1 [output_of $port.descriptor_valid] A2 [output_of $port.descriptor_late] B1 $old]
}

# CONFIG (address 0x0001) reads revision 1, from a read of that address
proc address {bit} {
  output_of "command_addr\[$bit\]"
}
set high [gate late_drop_config_address_high sg13g2_nor4_1 A [address 15] B [address 14] C [address 13] D [address 12]]
set upper [gate late_drop_config_address_upper sg13g2_nor4_1 A [address 11] B [address 10] C [address 9] D [address 8]]
set middle [gate late_drop_config_address_middle sg13g2_nor4_1 A [address 7] B [address 6] C [address 5] D [address 4]]
set low [gate late_drop_config_address_low sg13g2_nor4_1 A [address 3] B [address 2] C [address 1] D [output_of command_write]]
set other [gate late_drop_config_other sg13g2_nand4_1 A $high B $upper C $middle D $low]
set request [gate late_drop_config_request sg13g2_nand2_1 A [address 0] B [output_of command_valid]]
set read [gate late_drop_config_read sg13g2_nor2_1 A $other B $request]
set old [next_state "command_rdata\[8\]"]
load_register "command_rdata\[8\]" [gate late_drop_config_revision sg13g2_or2_1 A $old B $read]

# The kit's fanout limit of 8 binds every net: new loads on a net that would pass it go behind buffers of at
# most 7 loads each, and where the net would still hold more loads than the limit or than it had, its loads
# farthest from the driver join the last buffer.
set fanout_limit 8

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc distance {iterm driver} {
  set box [[$iterm getInst] getBBox]
  set origin [[$driver getInst] getBBox]
  expr {abs([$box xMin] - [$origin xMin]) + abs([$box yMin] - [$origin yMin])}
}

set buffered 0
dict for {name added} $new_loads {
  set net [$block findNet $name]
  if {[llength [loads $net]] <= $fanout_limit} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set groups {}
  for {set first 0} {$first < [llength $added]} {incr first [expr {$fanout_limit - 1}]} {
    lappend groups [lrange $added $first [expr {$first + $fanout_limit - 2}]]
  }
  set base {}
  foreach iterm [loads $net] {
    if {$iterm ni $added} {
      lappend base $iterm
    }
  }
  set excess [expr {[llength $base] + [llength $groups] - max($fanout_limit, [llength $base])}]
  if {$excess > 0} {
    if {$driver eq ""} {
      error "$name is over the fanout limit and has no driver to sort its loads by"
    }
    set base [lsort -command [list apply {{driver a b} {expr {[distance $b $driver] - [distance $a $driver]}}} $driver] $base]
    set last [lindex $groups end]
    lset groups end [concat $last [lrange $base 0 [expr {$excess - 1}]]]
    if {[llength [lindex $groups end]] > $fanout_limit} {
      error "$name: no room for its loads behind one buffer"
    }
  }
  foreach group $groups {
    foreach iterm $group {
      $iterm disconnect
    }
    set output [gate late_drop_buffer_${buffered} sg13g2_buf_2 A $net]
    foreach iterm $group {
      $iterm connect $output
    }
    incr buffered
  }
}

puts "eco cells added: [llength $edit_cells]"
