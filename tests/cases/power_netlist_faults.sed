# Fault planted in a copy of the hand-off netlist with supply pins for make handoff-netlist-rejects: the first cell's ground goes to VDD
0,/\.VSS\(VSS\)/s//.VSS(VDD)/
