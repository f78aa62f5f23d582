# ==============================================================================
# cauca_mshr_eco.sdc : top constraints with the line poison slices
# ==============================================================================
source constraints/cauca_mshr.sdc

# ------------------------------------------------------------------------------
# Slice install_poison
# ------------------------------------------------------------------------------
# The changed slice drives install_poison from a flop and its timing view has
# the arc, so the frozen design's case analysis on the pin is removed.
unset_case_analysis [get_pins u_slice*/install_poison]
