# deliberate test bug: one sram data input is driven straight from a flip-flop with an asynchronous reset;
# the sram-input check must then fail
read_db build/ttes/3_place.odb
set block [ord::get_db_block]
set pin [[$block findInst u_rc_table.u_sram] findITerm A_DIN[0]]
set source ""
foreach inst [$block getInsts] {
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL" || [$reset getNet] eq "NULL"} continue
  set driver ""
  foreach iterm [[$reset getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getMaster]
    }
  }
  if {$driver ne "" && ![string match sg13g2_tie* [$driver getName]]} {
    set source $inst
    break
  }
}
if {$source eq ""} {
  error "no flip-flop with a driven reset"
}
$pin disconnect
$pin connect [[$source findITerm Q] getNet]
puts "u_rc_table A_DIN\[0\] now driven by [$source getName]"
write_db build/ttes/3_place.odb
