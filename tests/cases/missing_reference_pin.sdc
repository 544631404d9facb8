# A port delay counted from a register that the netlist does not have
set_input_delay 400 -max -add_delay -clock clk_core -reference_pin [get_pins {u_core.u_front.no_such_register/CLK}] [get_ports pt_valid]
