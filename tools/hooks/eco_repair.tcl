# laypnr's repair_timing also moves cells for shorter wires. The ECO keeps every cell of the
# base where it stands.
lappend repair_options -skip_cell_moves
