# ==============================================================================
# cauca_slice.tcl : slice settings by flow stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
set synth_top          cauca_slice
set synth_blackboxes   {}
set synth_period_ps    1000

# ------------------------------------------------------------------------------
# Timing views beyond the kit
# ------------------------------------------------------------------------------
set level_libs         [dict create ss {} ff {}]
set level_lefs         {}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
set core_utilization   0.56
set core_aspect        1.6
set core_margin        1.08
set die_size           {87.480 138.780}

# Columns from the right edge, each listed bottom to top
set macro_columns {
    {*g_bank?3?.u_low* *g_bank?3?.u_high* *g_bank?2?.u_high*}
    {*g_bank?1?.u_low* *g_bank?1?.u_high* *g_bank?2?.u_low*}
    {*g_bank?0?.u_low* *g_bank?0?.u_high* *u_waiter_store*}
}
set macro_channel      8.0
set macro_gap          1.08
set macro_row_halo     {0.5 0.27}

# Room for the late change's poison flops, in front of the middle column
set spare_room_column  1
set spare_room_height  30.0

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# Bottom to top
set pin_order {
    scan_en scan_in* scan_out*
    fill_valid fill_err fill_data* fill_ready
    install_valid install_poison install_addr* install_data* install_ready install_done
    clk rst_n
    rsp_valid rsp_err rsp_last rsp_tag* rsp_data* rsp_ready
    evt_* cfg_window*
    fetch_valid fetch_data* fetch_ready
    req_valid req_data* req_ready
}
set pin_layers         {M4 M6}
set pin_margin         1.0
set pin_length         0.2
set pin_width          [dict create M4 0.024 M6 0.032]
set pin_track_pitch    [dict create M4 0.048 M6 0.064]
set pin_track_offset   [dict create M4 0.012 M6 0.016]

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------
set tap_distance       25

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
set grid_pin_layers    {M6}
set strap_offset_m5    0.300
set strap_pitch_m5     5.4
set strap_width_m5     0.12
set strap_spacing_m5   0.072
set strap_offset_m6    0.513
set strap_pitch_m6     5.4
set strap_width_m6     0.288
set strap_spacing_m6   0.096
set sram_grid_halo     {1.0 1.0 1.0 1.0}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
set place_density      0.75
set place_pad          0
set max_fanout         24
set setup_margin       20
set slvt_share_max     0.32
set place_port_buffers 1

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
set cts_root_buffer    BUFx12f_ASAP7_75t_L
set cts_buffers        {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set hold_margin        6

# Each clock gate is copied until no copy drives more than clock_gate_sinks
# registers, and every copy sits at the centre of its registers and drives
# them without a tree of its own. The builder's tree then reaches only the
# gates, the free registers and, through their branch, the SRAMs. Sixteen
# registers on an ICGx4 kept the clock slew at TT under 56 ps at the clock
# tree stage, where 24 reached 65 ps.
set clock_gate_cell    ICGx4_ASAP7_75t_L
set clock_gate_sinks   16
set cts_flags          {-dont_use_dummy_load -clk_nets clk}

# A gate whose registers come early is delayed at its clock pin, one buffer
# for each gate_step_delay (ps at SS) of its lead over the registers' mean.
set gate_balance       1
set gate_step_buffer   BUFx2_ASAP7_75t_L
set gate_step_delay    16

# The SRAMs' clock comes sram_clock_lead (ps at SS) ahead of the registers'
# mean, through a buffer beside each macro. The branch delay and the wire
# delay per um from the tap estimate each buffer's arrival.
set sram_clock_buffer  BUFx4f_ASAP7_75t_L
set sram_clock_lead    30
set sram_branch_delay  25
set sram_wire_delay    0.4

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
set route_layers       M2-M6
set clock_route_layers M4-M6
# Higher adjustments on M2 and M3 leave room for pin access and push the
# long wires up to M4 to M6, which cut the router's violations after its
# second pass from 2,234 to 1,522. M5 is the only vertical layer above M3
# and overflowed by 26 at the pin edge's north end, so it is kept at 0.15.
set route_adjustments  {M2 0.6 M3 0.45 M4 0.2 M5 0.15 M6 0.2}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
set scan_chain_ports   {}
for {set chain 0} {$chain < 8} {incr chain} {
    lappend scan_chain_ports [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
set scan_sync_pattern  {*first_stage*}
