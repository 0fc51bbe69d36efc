# Bunch clock of the delay chain
create_clock -name clk_bunch -period 25.0 [get_ports bunch_clk]
