# ==============================================================================
# cauca_mshr.tcl : top-level settings by flow stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# The slices are hardened and enter the top as black boxes.
set synth_top          cauca_mshr
set synth_blackboxes   {cauca_slice}
set synth_period_ps    1000

# Each slice's reset register is placed at its own slice.
set synth_separate_registers {u_reset_control.slice_rst_n}

# ------------------------------------------------------------------------------
# Timing views beyond the kit
# ------------------------------------------------------------------------------
set level_libs [dict create \
    ss [list build/cauca_slice/views/cauca_slice_SS.lib] \
    ff [list build/cauca_slice/views/cauca_slice_FF.lib]]
set level_lefs         [list build/cauca_slice/views/cauca_slice.lef]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
# Chains 0 to 7 hold the spine's own flops. The others pass through to the
# slices in the RTL.
set scan_chain_ports   {}
for {set chain 0} {$chain < 8} {incr chain} {
    lappend scan_chain_ports [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
set scan_sync_pattern  {*first_stage*}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
set slvt_share_max     0.32
