# deliberate test input: read after func.sdc, it leaves crd_credit without an input delay
unset_input_delay -clock clk [get_ports crd_credit]
