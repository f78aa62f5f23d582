# ==============================================================================
# formal_route_reset.sed : route record write pointer kept through reset
# ==============================================================================
s/^      record_write_index <= '0;/      record_write_index <= record_write_index;/
