# deliberate test bug: the core reset view drives the data input of a clk_reg register of the handshake, as
# before the synchronizer was added; the reset-view check must then fail
read_db build/ttes/3_place.odb
set block [ord::get_db_block]
set view ""
set target ""
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match u_reg_port.u_core_reset_view.stage2* $name]} {
    set view $inst
  }
  if {[string match u_reg_port.acknowledge_previous* $name]} {
    set target $inst
  }
}
if {$view eq "" || $target eq ""} {
  error "core reset view or acknowledge register not found"
}
set pin [$target findITerm D]
$pin disconnect
$pin connect [[$view findITerm Q] getNet]
puts "[$target getName] D now on [[[$view findITerm Q] getNet] getName]"
write_db build/ttes/3_place.odb
