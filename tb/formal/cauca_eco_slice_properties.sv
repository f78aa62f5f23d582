// =============================================================================
// cauca_eco_slice_properties.sv : install end bindings for line poison
// =============================================================================

// -----------------------------------------------------------------------------
// End of install, line poison sources
// -----------------------------------------------------------------------------
// With the line poison change the port buffer's low bit carries the poison,
// and a beat is the page's last when its address holds line 63, beat 3. The
// property modules are those of the frozen proofs.
`ifdef CHECK_ECO_INSTALL
bind cauca_slice cauca_install_done_check u_install_done_check (
  .clk                (clk),
  .rst_n              (rst_n),
  .install_done       (install_done),
  .install_done_pulse (install_done_pulse),
  .event_install      (event_install),
  .close_start        (close_start),
  .state              (u_install.state),
  .read_valid         (u_install.read_valid),
  .read_last          (&u_install.read_addr[7:0]),
  .port_occupied      (u_install.u_port.occupied),
  .port_last          ({&u_install.u_port.g_entry[2].stored[8:1],
                        &u_install.u_port.g_entry[1].stored[8:1],
                        &u_install.u_port.g_entry[0].stored[8:1]})
);

bind cauca_install cauca_fifo_head_check #(.WIDTH(PORT_BITS), .DEPTH(PORT_DEPTH)) u_port_head_check (
  .clk        (clk),
  .push       (u_port.push),
  .push_data  (u_port.push_data),
  .pop        (u_port.pop),
  .head_valid (u_port.head_valid),
  .head_data  (u_port.head_data),
  .count      (u_port.count)
);
`endif
