# Fault planted in a copy of the hand-off netlist for make handoff-netlist-rejects: the first SDFHx1 becomes a cell without a model
0,/SDFHx1_ASAP7_75t_R /s//SDFHx9_ASAP7_75t_R /
