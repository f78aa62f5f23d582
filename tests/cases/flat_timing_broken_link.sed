# ==============================================================================
# flat_timing_broken_link.sed : top netlist with two unresolved references
# ==============================================================================
# One slice instance names a module that does not exist
s/^ cauca_slice u_slice2 / cauca_slice_missing u_slice2 /
# One standard cell names a master that no Liberty holds
0,/^ INVx2_ASAP7_75t_L /s// INVx2_ASAP7_75t_Q /
