# NETS THAT TURN THE CROSSING'S CORNERS
# Named as in the frozen top's final database, whose detailed route ends on their Metal1 shorts
# with partitions 3 and 1.
# Used by no build since commit aec5e4c, where make top-fifo reads it (flow/eco/crossing_repeaters.tcl).
net4851
u_readout.south_data[14]
