# ==============================================================================
# formal_install_done.sed : install end reported at every beat
# ==============================================================================
s/assign event_install  = port_pop \&\& port_last;/assign event_install  = port_pop;/
