source constraints/func.sdc

# a port name that lost a letter
set_false_path -hold -from [get_ports ro_redy]
