# Constraints of the own test of arc_check.py: 4 fF on data_out.
set_load 4 [get_ports {data_*}]
