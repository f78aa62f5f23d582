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

# The fill route's record_head register stays out of the record FIFO's
# read port.
set synth_keep_read_registers 1

# ------------------------------------------------------------------------------
# Timing views beyond the kit
# ------------------------------------------------------------------------------
set level_libs [dict create \
    ss [list build/cauca_slice/views/cauca_slice_SS.lib] \
    ff [list build/cauca_slice/views/cauca_slice_FF.lib]]
set level_lefs         [list build/cauca_slice/views/cauca_slice.lef]

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
set slice_channel_max  10.0
set slice_row_halo     {0.54 0.27}

# Slice origins go on multiples of 8.64 um in y, the least common multiple
# of the row height and the M4 and M6 track pitches, so that every slice pin
# lies on a top-level track.
set slice_y_grid       8.64

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
set edge_pin_layers    [dict create north {M5 M7} south {M5 M7} east {M4 M6}]
set pin_field_margin   2.5
set pin_length         0.2
set pin_width          [dict create M4 0.024 M5 0.024 M6 0.032 M7 0.032]
set pin_track_pitch    [dict create M4 0.048 M5 0.048 M6 0.064 M7 0.064]
set pin_track_offset   [dict create M4 0.012 M5 0.012 M6 0.016 M7 0.016]
set pin_strap_clear    0.15
set io_buffer          BUFx4f_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------
set tap_distance       25

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
# VDD and VSS straps alternate every half pitch on each layer. M7 keeps the
# spine's signal tracks at 21.6 um, and is denser over the slices, which
# route no signal above M6.
set strap_width_m7     0.544
set strap_pitch_m7     21.6
set strap_offset_m7    5.0
set strap_width_m8     1.6
set strap_pitch_m8     10.8
set strap_offset_m8    5.0
set strap_width_m9     1.6
set strap_pitch_m9     21.6
set strap_offset_m9    5.0

# Over each slice one VDD and VSS pair straddles the slice's vertical centre
# line, where the drop analysis joins the slice's current to its M6 pins.
set slice_strap_pitch_m7   10.8
set slice_strap_spacing_m7 0.112

# V6 cuts at least 45 nm apart, in the M6 to M7 joins and the M2 to M7 stacks
set cut_pitch_m6_m7    {0.08 0.08}
set cut_pitch_m8_m9    {0.114 0.114}

# Current of each slice for the stage's own drop report, from the slice's
# sign-off run at TT (0.7 V)
set slice_power_mw     41.8
set supply_voltage     0.7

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
set place_density      0.70
set place_pad          0
set max_fanout         24
set setup_margin       20
set slvt_share_max     0.32

# The spine registers of each slice's links are placed across a strip this
# wide along the slice's pin edge, ahead of global placement.
set boundary_strip     12.0

# The install port's registers are placed across a strip this wide at the
# far end of the channel between the east slices, clear of the port buffers.
set port_register_pattern install_*
set port_register_strip    24.0
set port_strip_clear       3.0

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
set cts_root_buffer    BUFx12f_ASAP7_75t_L
set cts_buffers        {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set slice_clock_buffer BUFx12f_ASAP7_75t_L
set hold_margin        6
set clock_wire_max     60

# Each clock gate is copied until no copy drives more than clock_gate_sinks
# registers, as in the slice.
set clock_gate_cell    ICGx4_ASAP7_75t_L
set clock_gate_sinks   16

# The builder's tree reaches only the gates and the free registers, and each
# gate copy drives its registers directly. Left to build a tree under every
# copy, it put 1,139 BUFx12f on the spine, about three a gate, and the spine
# registers' arrivals spread from 271 to 345 ps at SS.
set cts_flags          {-dont_use_dummy_load -clk_nets clk}

# A gate whose registers come early is delayed at its clock pin, one buffer
# for each gate_step_delay (ps at SS) of its lead over the registers' mean.
set gate_step_buffer   BUFx2_ASAP7_75t_L
set gate_step_delay    16

# Repeaters at most signal_wire_max um apart, and slew and capacitance
# margins in percent, before routing
set signal_wire_max    100
set slew_margin        20
set cap_margin         20

# The slices' earliest clock sinks, the view's min_clock_tree_path (82 ps at
# SS, well ahead of the slice's flops), meet the spine's mean arrival, which leaves
# the slice's flops (226 ps on average inside the slice) about 140 ps after
# the spine's. The spine's boundary registers sit beside the slice pins, and
# the slice outputs into them need that lead for hold: with the flops' mean
# as the latency instead, hold repair after the tree placed 2,001 delay
# cells where this value takes 537.
set slice_clock_balance min

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
# Hold repair after global routing reads placement parasitics here. With
# global-route parasitics every delay cell rerouted its nets, and 250 cells
# took 55 minutes. The estimate reads hold up to 13 ps better than global
# routing on the spine's gated branches, so it repairs to a margin of its own.
set hold_repair_parasitics placement
set hold_margin_placement  9

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# M8 and M9 carry only the supply mesh.
set route_layers       M2-M7
set clock_route_layers M4-M7
set route_adjustments  {M2 0.6 M3 0.45 M4-M7 0.2}

# ------------------------------------------------------------------------------
# Flat hold
# ------------------------------------------------------------------------------
# The ECO stage gives each slice input, and each top-level load of a slice
# output, whose flat hold slack is below flat_hold_margin (ps) one delay
# cell for each flat_hold_step (ps at FF) of shortfall, a load only while
# its flat setup slack is at least flat_load_setup_floor (ps), and each
# port register more than port_skew_target (ps) ahead of the spine's mean
# arrival at SS one clock buffer for each clock_delay_step.
set flat_threads       2
set flat_hold_margin   8
set flat_load_setup_floor 100
set flat_hold_cell     HB4xp67_ASAP7_75t_L
set flat_hold_step     35
set port_skew_target   40
set clock_delay_buffer BUFx2_ASAP7_75t_L
set clock_delay_step   12
