# Appended to a copy of the hand-off tap SDC for make handoff-sdc-rejects: a pin the netlist lacks
set_false_path -to [get_pins {u_no_such_cell/D}]
