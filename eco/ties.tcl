# ==============================================================================
# ties.tcl : frozen registers that the ECO holds at a constant
# ==============================================================================
# The patched RTL is the frozen RTL in which no page aborts. The frozen
# abort logic keeps its cells and reads these registers' values from tie
# cells, so that its cones compare equal to the patched ones and stay in
# place. Each entry gives the register (* as wildcard), the value of its Q
# and the reason. A register that the patched netlist keeps goes on driving
# its scan successor and the patched cones.
set eco_ties {
    u_fill_engine.beat_err_reg       0  "an errored beat is written as any other, so the frozen abort logic sees none"
    u_fill_engine.aborted_reg        0  "no page aborts, and the flag keeps its reset value"
    entry_aborted[*]_reg             0  "no miss table entry aborts, and each flag keeps its reset value"
    u_response.replay_held[24]_reg   0  "the replayed job's abort bit is 0 in the patched chain walker"
}
