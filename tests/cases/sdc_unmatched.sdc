source constraints/func.sdc

# An exception on a port that the design lacks.
set_false_path -hold -from [get_ports rst_core]
