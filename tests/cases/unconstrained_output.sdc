# the renamed operands lose their output budget
unset_output_delay -clock clk [get_ports opd_*]
