# ==============================================================================
# formal_eco_route_record.sed : route record counted twice at its push
# ==============================================================================
s/2'b10:   record_count_next = record_count + 1'b1;/2'b10:   record_count_next = record_count + 2'd2;/
