# ==============================================================================
# rewires.tcl : frozen cones that the ECO keeps, with one leaf read elsewhere
# ==============================================================================
# Where the patched RTL changes a single leaf of a frozen cone, the frozen
# cone keeps its cells and places, and its loads of that leaf read another
# register's output instead. Each entry gives the frozen register and pin
# of the leaf, the frozen register and pin that the cone reads in its place,
# whether the cone reads that pin's complement (1) or the pin itself (0),
# the endpoints whose cones are rewired (* as wildcard) and the reason. A
# load of the leaf that also reaches other endpoints stops the stage, and a
# buffer or inverter on the way is followed to its loads.
set eco_rewires {
    rsp_err_reg QN  u_response.lane_first_reg QN  1  {u_miss_table.slot_count[*]_reg/D}
        "a slot's read count falls with a line whose lane entry carries the count flag (the frozen lane_first bit, lane_counted in the patched netlist) where it fell with a line without rsp_err"
}
