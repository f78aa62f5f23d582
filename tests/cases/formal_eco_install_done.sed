# ==============================================================================
# formal_eco_install_done.sed : line poison install end at every line
# ==============================================================================
s/assign port_last     = \&install_addr\[LINE_BITS+BEAT_INDEX_BITS-1:0\];/assign port_last     = \&install_addr[BEAT_INDEX_BITS-1:0];/
