# a budget on a port that the tile does not have
set_input_delay -clock clk -max 400 [get_ports wk_credit]
