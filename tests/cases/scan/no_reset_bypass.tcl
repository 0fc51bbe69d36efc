# Resets taken from their synchronizers in test mode
source scripts/read_design.tcl
read_design $::env(GOOD_NETLIST)
set block [ord::get_db_block]

# Hold every reset bypass mux on its functional input
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] no_reset_bypass_tie]
set low [odb::dbNet_create $block no_reset_bypass_low]
[$tie findITerm L_LO] connect $low
set muxes 0
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[string match "*u_bypass.u_cell" $name] || [string match "*u_frame_reset_mux.u_cell" $name]} {
    set select [$inst findITerm S]
    $select disconnect
    $select connect $low
    incr muxes
  }
}
if {$muxes != 7} {
  puts "Found $muxes reset bypass muxes in $::env(GOOD_NETLIST), not 7"
  exit 1
}
puts "Held $muxes reset bypass muxes on their functional inputs"

write_verilog $::env(BAD_NETLIST)
