// =============================================================================
// cauca_pkg.sv : sizes and field widths shared by every unit
// =============================================================================
package cauca_pkg;

  // Sizing
  localparam int MISS_ENTRIES      = 16;
  localparam int SLICES            = 4;
  localparam int PAGE_SLOTS        = 4;
  localparam int WAITERS           = 64;

  // Request and page fields
  localparam int ADDRESS_BITS      = 48;
  localparam int TAG_BITS          = 16;
  localparam int PAGE_BITS         = 28;
  localparam int LINE_BITS         = 6;
  localparam int BEAT_INDEX_BITS   = 2;
  localparam int WINDOW_BITS       = 8;
  localparam int BEAT_BITS         = 128;
  localparam int LINES_PER_PAGE    = 64;
  localparam int BEATS_PER_LINE    = 4;
  localparam int BEATS_PER_PAGE    = 256;

  // Link widths
  localparam int REQUEST_BITS      = TAG_BITS + ADDRESS_BITS;
  localparam int FETCH_BITS        = PAGE_BITS + LINE_BITS;
  localparam int INSTALL_ADDR_BITS = PAGE_BITS + LINE_BITS + BEAT_INDEX_BITS;

  // Slice events, one pulse each
  localparam int EVENTS            = 7;

  // Scan
  localparam int SLICE_SCAN_CHAINS = 8;
  localparam int SPINE_SCAN_CHAINS = 8;
  localparam int TOP_SCAN_CHAINS   = SPINE_SCAN_CHAINS + SLICES * SLICE_SCAN_CHAINS;

endpackage
