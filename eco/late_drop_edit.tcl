set block [ord::get_db_block]
set edit_cells {}
set new_loads {}
set interrupt_terms {}
set fanout_limit 8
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
# from register outputs only, so that its next state equals that of the patched synthesis. The three late-drop
# event flags are new flip-flops, named as the patched synthesis names them.

# register-port command decodes, from the command registers
proc address {bit} {
  output_of "command_addr\[$bit\]"
}
set high [gate late_drop_address_high sg13g2_nor4_1 A [address 15] B [address 14] C [address 13] D [address 12]]
set upper [gate late_drop_address_upper sg13g2_nor4_1 A [address 11] B [address 10] C [address 9] D [address 8]]
set middle [gate late_drop_address_middle sg13g2_nor4_1 A [address 7] B [address 6] C [address 5] D [address 4]]
set zero_high [gate late_drop_address_zero_high sg13g2_and3_1 A $high B $upper C $middle]

# EVENT (address 0x0004): write and read strobes
set event_low [gate late_drop_event_address_low sg13g2_nor3_1 A [address 3] B [address 1] C [address 0]]
set event_address [gate late_drop_event_address sg13g2_and3_1 A $zero_high B $event_low C [address 2]]
set event_write [gate late_drop_event_write sg13g2_and3_1 A $event_address B [output_of command_valid] \
  C [output_of command_write]]
set read_request [gate late_drop_read_request sg13g2_nor2b_1 A [output_of command_write] B_N [output_of command_valid]]
set event_read [gate late_drop_event_read sg13g2_and2_1 A $event_address B $read_request]

# CONFIG (address 0x0001) reads revision 1 at bit 8, from a read of that address
set config_low [gate late_drop_config_address_low sg13g2_nor3_1 A [address 3] B [address 2] C [address 1]]
set config_read [gate late_drop_config_read sg13g2_and4_1 A $zero_high B $config_low C [address 0] D $read_request]

# a net of the reset or scan-enable tree that can take one more load within the fanout limit: the given net,
# or the input net of the buffer that drives it, and so on up the tree (eighth pass: the late-term
# register's reset leaf already drove eight pins)
proc net_with_room {net} {
  while {1} {
    set sinks 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr sinks
      } elseif {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$sinks < $::fanout_limit} {
      return $net
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      error "[$net getName] drives $sinks pins and no buffer of its tree has room for one more"
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# a new scan flip-flop of the base's kind beside a register, on its clock leaf and its reset and scan-enable
# trees, and next after it in its scan chain
proc flag_register {name output_name beside} {
  set master [$beside getMaster]
  set inst [odb::dbInst_create $::block $master $name]
  if {$inst eq "NULL"} {
    error "cannot create $name"
  }
  foreach pin {CLK RESET_B SCE} {
    set net [[$beside findITerm $pin] getNet]
    if {$net eq "NULL"} {
      error "[$beside getName] has no net on $pin"
    }
    if {$pin ne "CLK"} {
      set net [net_with_room $net]
    }
    [$inst findITerm $pin] connect $net
  }

  # the leaf must stay within the fanout limit with the new sink
  set sinks 0
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
    }
  }
  if {$sinks > $::fanout_limit} {
    error "$name: clock leaf [[[$inst findITerm CLK] getNet] getName] would drive $sinks sinks"
  }
  set chain_net [[$beside findITerm Q] getNet]
  set next ""
  foreach iterm [$chain_net getITerms] {
    set pin [[$iterm getMTerm] getName]
    set load [$iterm getInst]
    if {($pin eq "SCD" && $load ne $inst) || ($pin eq "A" && [string match scan_out_buffer_* [$load getName]])} {
      lappend next $iterm
    }
  }
  if {[llength $next] != 1} {
    error "[$beside getName]: [llength $next] scan successors"
  }
  set output [odb::dbNet_create $::block $output_name]
  [$inst findITerm Q] connect $output
  [$inst findITerm SCD] connect $chain_net
  dict lappend ::new_loads [$chain_net getName] [$inst findITerm SCD]
  [lindex $next 0] disconnect
  [lindex $next 0] connect $output
  dict set ::beside_driver $name $beside
  lappend ::edit_cells $inst
  return $inst
}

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

  # late-drop event flag: set by a dropped frame's descriptor, cleared by a write of 1, read at EVENT bit
  # 8 + channel and enabled into the interrupt by IRQ_ENABLE's bit
  set bit [expr {8 + $channel}]
  set flag [flag_register [string cat {u_reg_file.event_late_drop\[} $channel {\]$_DFF_PN0_}] late_drop_${letter}_flag \
    [register $port.late_term]]
  set flag_q [[$flag findITerm Q] getNet]
  set cleared [gate late_drop_${letter}_event_clear sg13g2_nand2_1 A $event_write B [output_of "command_wdata\[$bit\]"]]
  set kept [gate late_drop_${letter}_event_keep sg13g2_and2_1 A $flag_q B $cleared]
  set next [gate late_drop_${letter}_event sg13g2_a21o_1 \
    A1 [output_of $port.descriptor_valid] A2 [output_of $port.descriptor_late] B1 $kept]
  [$flag findITerm D] connect $next
  dict lappend ::new_loads [$next getName] [$flag findITerm D]

  # the base's read multiplexer arrives late at read-data bit 8 (eighth pass: 0.84 ns of slack), so there the
  # flag and CONFIG's revision bit are merged first and the base's term passes one gate beside the register
  set old [next_state "command_rdata\[$bit\]"]
  if {$bit == 8} {
    set term [gate late_drop_${letter}_event_rdata sg13g2_a21o_1 A1 $event_read A2 $flag_q B1 $config_read]
    load_register "command_rdata\[$bit\]" [gate late_drop_rdata_8 sg13g2_or2_1 A $old B $term]
  } else {
    load_register "command_rdata\[$bit\]" [gate late_drop_${letter}_event_rdata sg13g2_a21o_1 \
      A1 $event_read A2 $flag_q B1 $old]
  }
  lappend interrupt_terms [gate late_drop_${letter}_event_interrupt sg13g2_and2_1 \
    A $flag_q B [output_of "u_reg_file.g_setting\[1\].value\[$bit\]"]]
}

# the interrupt register also takes the three enabled flags
set old [next_state host_irq]
load_register host_irq [gate late_drop_interrupt sg13g2_or4_1 A $old B [lindex $interrupt_terms 0] \
  C [lindex $interrupt_terms 1] D [lindex $interrupt_terms 2]]

# The kit's fanout limit of 8 binds every net: new loads on a net that would pass it go behind buffers of at
# most 7 loads each, and where the net would still hold more loads than the limit or than it had, its loads
# farthest from the driver join the last buffer.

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
