# Link FIFO with a read data bit stuck at 0
source scripts/read_design.tcl
read_design $::env(GOOD_NETLIST)
set block [ord::get_db_block]

# Find the FIFO of link 6, the third of the middle channel
set fifo {}
foreach inst [$block getInsts] {
  if {[string map {\\ ""} [$inst getName]] == "u_core.g_channel\[1\].u_channel.g_link\[2\].u_link.u_ram.u_macro"} {
    set fifo $inst
  }
}
if {$fifo == {}} {
  puts "No FIFO of link 6 in $::env(GOOD_NETLIST)"
  exit 1
}

# Take bit 13 of its read data from a tie cell instead
set pin [$fifo findITerm {B_DOUT[13]}]
set net [$pin getNet]
$pin disconnect
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] stuck_output_tie]
[$tie findITerm L_LO] connect $net
puts "Tied [$net getName] low in place of [$fifo getName] B_DOUT\[13\]"

write_verilog $::env(BAD_NETLIST)
