source constraints/func.sdc

# The result record's valid flag left without an output delay.
unset_output_delay -clock clk_core [get_ports res_valid]
