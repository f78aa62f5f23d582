# ==============================================================================
# formal_fifo_head.sed : a push ahead of the tail takes the shifted entry
# ==============================================================================
s/assign next_data  = take_push ? push_data : entry\[i+1\];/assign next_data  = entry[i+1];/
