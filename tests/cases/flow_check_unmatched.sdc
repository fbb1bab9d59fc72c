# MISSPELLED PORT
set_input_delay -clock clk -max 420 [get_ports enq_vaild*]

# BUDGETS REMOVED
unset_output_delay -clock clk [get_ports {admit_valid[0]}]
unset_input_delay -clock clk [get_ports {enq_valid[1]}]
