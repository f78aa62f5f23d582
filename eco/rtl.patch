# ==============================================================================
# rtl.patch : poison per staged line in the slice RTL
# ==============================================================================
diff --git a/rtl/slice/cauca_chain_walker.sv b/rtl/slice/cauca_chain_walker.sv
index 063f9cb..ae22c76 100644
--- a/rtl/slice/cauca_chain_walker.sv
+++ b/rtl/slice/cauca_chain_walker.sv
@@ -17,7 +17,6 @@ module cauca_chain_walker
   // Entry state
   input  logic [MISS_ENTRIES-1:0]                    entry_has_slot,
   input  logic [MISS_ENTRIES-1:0][SLOT_BITS-1:0]     entry_slot,
-  input  logic [MISS_ENTRIES-1:0]                    entry_aborted,
   input  logic [MISS_ENTRIES-1:0]                    entry_drain,
   input  logic                                       fill_active,
   input  logic [ENTRY_BITS-1:0]                      fill_entry,
@@ -74,13 +73,11 @@ module cauca_chain_walker
   // Head ready
   // ===========================================================================
   logic [SLOT_BITS-1:0]      walk_slot;
-  logic                      walk_aborted;
   logic [LINES_PER_PAGE-1:0] walk_valid_lines;
   logic                      line_ready;
   logic                      ready;
 
   assign walk_slot        = entry_slot[walk_entry];
-  assign walk_aborted     = entry_aborted[walk_entry];
   assign walk_valid_lines = line_valid[walk_slot];
 
   // A line whose fourth beat is written in this cycle counts as valid, so
@@ -95,15 +92,15 @@ module cauca_chain_walker
   assign replay_entry  = walk_entry;
   assign replay_waiter = walk_waiter;
   assign replay_next   = walk_next;
-  assign replay_job    = {walk_aborted, walk_slot, walk_line, walk_tag};
-  assign replay_count  = replay && !walk_aborted;
+  assign replay_job    = {1'b0, walk_slot, walk_line, walk_tag};
+  assign replay_count  = replay;
   assign replay_slot   = walk_slot;
 
   // ===========================================================================
   // Entry choice
   // ===========================================================================
-  // Pages whose fill has ended, or that aborted, drain first. Otherwise the
-  // head of the page being filled is held ahead of its line.
+  // Pages whose fill has ended drain first. Otherwise the head of the page
+  // being filled is held ahead of its line.
   logic [MISS_ENTRIES-1:0] drain_candidates;
   logic                    drain_found;
   logic [ENTRY_BITS-1:0]   drain_entry;
diff --git a/rtl/slice/cauca_fill_engine.sv b/rtl/slice/cauca_fill_engine.sv
index 58f8aab..7b748ee 100644
--- a/rtl/slice/cauca_fill_engine.sv
+++ b/rtl/slice/cauca_fill_engine.sv
@@ -36,16 +36,14 @@ module cauca_fill_engine
   output logic                                       active,
   output logic [ENTRY_BITS-1:0]                      entry,
   output logic [SLOT_BITS-1:0]                       slot,
-  output logic                                       abort,
-  output logic [ENTRY_BITS-1:0]                      abort_entry,
   output logic                                       done,
-  output logic                                       done_aborted,
 
-  // Line valid bits
+  // Line valid and poison bits
   output logic                                       line_complete,
   output logic [SLOT_BITS-1:0]                       line_complete_slot,
   output logic [LINE_BITS-1:0]                       line_complete_line,
   output logic [PAGE_SLOTS-1:0][LINES_PER_PAGE-1:0]  line_valid,
+  output logic [PAGE_SLOTS-1:0][LINES_PER_PAGE-1:0]  line_poison,
 
   output logic                                       event_abort
 );
@@ -53,7 +51,6 @@ module cauca_fill_engine
   logic [7:0]           beat_count;
   logic [LINE_BITS-1:0] line;
   logic [1:0]           offset;
-  logic                 aborted;
 
   // First free slot
   logic                 free_found;
@@ -87,7 +84,6 @@ module cauca_fill_engine
   logic [7:0]                 current_count;
   logic [BEAT_INDEX_BITS-1:0] current_beat;
   logic [1:0]                 current_offset;
-  logic                       current_aborted;
 
   assign start           = !active && beat_valid && order_valid && free_found;
   assign beat_pop        = beat_valid && (active || start);
@@ -97,20 +93,16 @@ module cauca_fill_engine
   assign current_count   = active ? beat_count : '0;
   assign current_beat    = current_count[1:0];
   assign current_offset  = active ? offset : start_offset;
-  assign current_aborted = active && aborted;
 
   assign start_entry = order_entry;
-  assign abort_entry = current_entry;
   assign start_slot  = free_slot;
 
-  // The first errored beat aborts the page; every later beat is dropped
-  assign abort        = beat_pop && beat_err && !current_aborted;
-  assign write        = beat_pop && !beat_err && !current_aborted;
-  assign write_bank   = current_line[1:0] + current_beat + current_offset;
-  assign write_row    = {current_slot, current_line};
-  assign done         = beat_pop && current_count == 8'(BEATS_PER_PAGE - 1);
-  assign done_aborted = current_aborted || abort;
-  assign event_abort  = abort;
+  // An errored beat is written like any other and poisons its line
+  assign write       = beat_pop;
+  assign write_bank  = current_line[1:0] + current_beat + current_offset;
+  assign write_row   = {current_slot, current_line};
+  assign done        = beat_pop && current_count == 8'(BEATS_PER_PAGE - 1);
+  assign event_abort = beat_pop && beat_err;
 
   assign line_complete      = write && current_beat == 2'(BEATS_PER_LINE - 1);
   assign line_complete_slot = current_slot;
@@ -124,7 +116,6 @@ module cauca_fill_engine
       beat_count <= '0;
       line       <= '0;
       offset     <= '0;
-      aborted    <= 1'b0;
     end else if (beat_pop) begin
       active     <= !done;
       entry      <= current_entry;
@@ -132,7 +123,6 @@ module cauca_fill_engine
       beat_count <= current_count + 1'b1;
       line       <= current_beat == 2'(BEATS_PER_LINE - 1) ? current_line + 1'b1 : current_line;
       offset     <= current_offset;
-      aborted    <= done_aborted;
     end
   end
 
@@ -171,4 +161,33 @@ module cauca_fill_engine
     assign slot_offset[s] = page_offset;
   end
 
+  // Poison bits, cleared with the valid bits when a page takes the slot.
+  // The first beat of a page may itself be errored, so the set follows the
+  // clear.
+  for (genvar s = 0; s < PAGE_SLOTS; s++) begin : g_poison
+    logic                      clear;
+    logic                      set;
+    logic [LINES_PER_PAGE-1:0] poison;
+    logic                      gated_clk;
+
+    assign clear = start && free_slot == SLOT_BITS'(s);
+    assign set   = beat_pop && beat_err && current_slot == SLOT_BITS'(s);
+
+    cauca_clock_gate u_gate (
+      .clk       (clk),
+      .enable    (clear || set),
+      .scan_en   (scan_en),
+      .gated_clk (gated_clk)
+    );
+
+    always_ff @(posedge gated_clk) begin
+      if (clear)
+        poison <= '0;
+      if (set)
+        poison[current_line] <= 1'b1;
+    end
+
+    assign line_poison[s] = poison;
+  end
+
 endmodule
diff --git a/rtl/slice/cauca_install.sv b/rtl/slice/cauca_install.sv
index 5df11c3..ef577cd 100644
--- a/rtl/slice/cauca_install.sv
+++ b/rtl/slice/cauca_install.sv
@@ -27,6 +27,9 @@ module cauca_install
   input  logic                                  bank_grant,
   input  logic [BANKS-1:0][BEAT_BITS-1:0]       bank_data,
 
+  // Poison bits of the staged lines
+  input  logic [PAGE_SLOTS-1:0][LINES_PER_PAGE-1:0]  line_poison,
+
   // End of install
   input  logic                                  done_pulse,
   input  logic                                  done_port,
@@ -153,7 +156,7 @@ module cauca_install
   logic                         read_valid;
   logic [1:0]                   read_bank;
   logic [INSTALL_ADDR_BITS-1:0] read_addr;
-  logic                         read_last;
+  logic                         read_poison;
 
   always_ff @(posedge clk) begin
     if (!rst_n)
@@ -172,9 +175,9 @@ module cauca_install
   );
 
   always_ff @(posedge read_clk) begin
-    read_bank <= bank_select;
-    read_addr <= {page, index};
-    read_last <= index == 8'(BEATS_PER_PAGE - 1);
+    read_bank   <= bank_select;
+    read_addr   <= {page, index};
+    read_poison <= line_poison[slot][index[7:2]];
   end
 
   // ===========================================================================
@@ -193,15 +196,18 @@ module cauca_install
     .rst_n      (rst_n),
     .scan_en    (scan_en),
     .push       (read_valid),
-    .push_data  ({bank_data[read_bank], read_addr, read_last}),
+    .push_data  ({bank_data[read_bank], read_addr, read_poison}),
     .pop        (port_pop),
     .head_valid (install_valid),
     .head_data  (port_head),
     .count      (unused_port_count)
   );
 
-  assign {install_data, install_addr, port_last} = port_head;
-  assign install_poison = 1'b0;
-  assign event_install  = port_pop && port_last;
+  // The last beat is found from its address (line 63, beat 3), which keeps
+  // the buffer as wide as in the routed slice while its bit carries the
+  // poison.
+  assign {install_data, install_addr, install_poison} = port_head;
+  assign port_last     = &install_addr[LINE_BITS+BEAT_INDEX_BITS-1:0];
+  assign event_install = port_pop && port_last;
 
 endmodule
diff --git a/rtl/slice/cauca_miss_table.sv b/rtl/slice/cauca_miss_table.sv
index ee8ffa5..46cb4f8 100644
--- a/rtl/slice/cauca_miss_table.sv
+++ b/rtl/slice/cauca_miss_table.sv
@@ -47,18 +47,14 @@ module cauca_miss_table
   input  logic                                         fill_start,
   input  logic [ENTRY_BITS-1:0]                        fill_start_entry,
   input  logic [SLOT_BITS-1:0]                         fill_start_slot,
-  input  logic                                         fill_abort,
-  input  logic [ENTRY_BITS-1:0]                        fill_abort_entry,
   input  logic [ENTRY_BITS-1:0]                        fill_entry,
   input  logic [SLOT_BITS-1:0]                         fill_slot,
   input  logic                                         fill_done,
-  input  logic                                         fill_done_aborted,
   input  logic [PAGE_SLOTS-1:0][LINES_PER_PAGE-1:0]    line_valid,
 
   // Entry state seen by the chain walker
   output logic [MISS_ENTRIES-1:0]                      entry_has_slot,
   output logic [MISS_ENTRIES-1:0][SLOT_BITS-1:0]       entry_slot,
-  output logic [MISS_ENTRIES-1:0]                      entry_aborted,
   output logic [MISS_ENTRIES-1:0]                      entry_drain,
 
   // Slot read counts
@@ -120,7 +116,7 @@ module cauca_miss_table
   logic                                   close_complete;
   logic [SLOT_BITS-1:0]                   close_complete_slot;
 
-  assign entry_drain = entry_fill_done | entry_aborted;
+  assign entry_drain = entry_fill_done;
   assign close_busy  = close_pending;
   assign slot_free   = ~slot_busy;
 
@@ -128,7 +124,6 @@ module cauca_miss_table
   // Compare
   // ===========================================================================
   logic [MISS_ENTRIES-1:0]                entry_hit;
-  logic [MISS_ENTRIES-1:0]                entry_closing;
   logic [MISS_ENTRIES-1:0]                entry_line_valid;
   logic [MISS_ENTRIES-1:0][LINE_BITS-1:0] entry_rank;
   logic [PAGE_SLOTS-1:0]                  slot_hit;
@@ -142,12 +137,9 @@ module cauca_miss_table
     assign slot_line_valid[s] = valid[request_line];
   end
 
-  // An aborted page stops matching already in the cycle of its 256th beat,
-  // because a request accepted with that beat must become a new miss.
   always_comb begin
     for (int e = 0; e < MISS_ENTRIES; e++) begin
-      entry_closing[e]    = fill_done && fill_done_aborted && fill_entry == ENTRY_BITS'(e);
-      entry_hit[e]        = entry_valid[e] && !entry_fill_done[e] && !entry_closing[e] && entry_page[e] == request_page;
+      entry_hit[e]        = entry_valid[e] && !entry_fill_done[e] && entry_page[e] == request_page;
       entry_line_valid[e] = entry_has_slot[e] && slot_line_valid[entry_slot[e]];
       entry_rank[e]       = request_line - entry_first_line[e];
     end
@@ -156,7 +148,6 @@ module cauca_miss_table
   // One-hot selects
   logic                  hit_any;
   logic                  hit_valid;
-  logic                  hit_aborted;
   logic [ENTRY_BITS-1:0] hit_entry;
   logic [SLOT_BITS-1:0]  hit_slot;
   logic [LINE_BITS-1:0]  hit_rank;
@@ -179,7 +170,6 @@ module cauca_miss_table
 
   assign hit_any      = |entry_hit;
   assign hit_valid    = |(entry_hit & entry_line_valid);
-  assign hit_aborted  = |(entry_hit & entry_aborted);
   assign slot_hit_any = |slot_hit;
 
   // First free entry
@@ -206,9 +196,9 @@ module cauca_miss_table
   logic do_miss;
   logic job_needed;
 
-  assign serve_error  = request_bad || (!slot_hit_any && hit_any && hit_aborted);
-  assign serve_staged = !request_bad && (slot_hit_any || (hit_any && !hit_aborted && hit_valid));
-  assign do_merge     = !request_bad && !slot_hit_any && hit_any && !hit_aborted && !hit_valid;
+  assign serve_error  = request_bad;
+  assign serve_staged = !request_bad && (slot_hit_any || (hit_any && hit_valid));
+  assign do_merge     = !request_bad && !slot_hit_any && hit_any && !hit_valid;
   assign do_miss      = !request_bad && !slot_hit_any && !hit_any;
   assign job_needed   = serve_error || serve_staged;
 
@@ -239,7 +229,6 @@ module cauca_miss_table
       entry_valid     <= '0;
       entry_has_slot  <= '0;
       entry_slot      <= '0;
-      entry_aborted   <= '0;
       entry_fill_done <= '0;
       entry_pending   <= '0;
     end else begin
@@ -247,7 +236,6 @@ module cauca_miss_table
         if (allocate && free_entry == ENTRY_BITS'(e)) begin
           entry_valid[e]     <= 1'b1;
           entry_has_slot[e]  <= 1'b0;
-          entry_aborted[e]   <= 1'b0;
           entry_fill_done[e] <= 1'b0;
         end else if (entry_release[e]) begin
           entry_valid[e] <= 1'b0;
@@ -258,9 +246,6 @@ module cauca_miss_table
           entry_slot[e]     <= fill_start_slot;
         end
 
-        if (fill_abort && fill_abort_entry == ENTRY_BITS'(e))
-          entry_aborted[e] <= 1'b1;
-
         if (fill_done && fill_entry == ENTRY_BITS'(e))
           entry_fill_done[e] <= 1'b1;
 
@@ -329,9 +314,8 @@ module cauca_miss_table
           if (slot_owner_release[s])
             slot_owned[s] <= 1'b0;
           if (fill_done && fill_slot == SLOT_BITS'(s)) begin
-            slot_match[s]       <= !fill_done_aborted;
-            slot_installable[s] <= !fill_done_aborted;
-            slot_finished[s]    <= fill_done_aborted;
+            slot_match[s]       <= 1'b1;
+            slot_installable[s] <= 1'b1;
           end
           if (install_start && install_start_slot == SLOT_BITS'(s))
             slot_installable[s] <= 1'b0;
diff --git a/rtl/slice/cauca_response.sv b/rtl/slice/cauca_response.sv
index 5fc3140..5be34c1 100644
--- a/rtl/slice/cauca_response.sv
+++ b/rtl/slice/cauca_response.sv
@@ -30,6 +30,9 @@ module cauca_response
   output logic [ROW_BITS-1:0]              bank_row,
   input  logic [BANKS-1:0][BEAT_BITS-1:0]  bank_data,
 
+  // Poison bits of the staged lines
+  input  logic [PAGE_SLOTS-1:0][LINES_PER_PAGE-1:0]  line_poison,
+
   // Fourth beat of a slot read sent
   output logic                             read_done,
   output logic [SLOT_BITS-1:0]             read_done_slot,
@@ -176,7 +179,7 @@ module cauca_response
   // ===========================================================================
   logic                 read_valid;
   logic                 read_err;
-  logic                 read_first;
+  logic                 read_counted;
   logic                 read_last;
   logic [1:0]           read_bank;
   logic [SLOT_BITS-1:0] read_slot;
@@ -198,13 +201,20 @@ module cauca_response
     .gated_clk (read_clk)
   );
 
+  // A read of a poisoned line is answered as an error line but still counts
+  // in its slot, unlike a bad request. The bit is looked up here rather than
+  // in the compare or the chain walker, which have no slack for it.
+  logic current_poison;
+
+  assign current_poison = line_poison[current_slot][current_line];
+
   always_ff @(posedge read_clk) begin
-    read_err   <= current_err;
-    read_first <= current_beat == 2'd0;
-    read_last  <= current_beat == 2'd3;
-    read_bank  <= bank_select;
-    read_slot  <= current_slot;
-    read_tag   <= current_tag;
+    read_err     <= current_err || current_poison;
+    read_counted <= !current_err;
+    read_last    <= current_beat == 2'd3;
+    read_bank    <= bank_select;
+    read_slot    <= current_slot;
+    read_tag     <= current_tag;
   end
 
   // ===========================================================================
@@ -213,6 +223,7 @@ module cauca_response
   logic [BEAT_BITS-1:0] read_beat;
   logic [LANE_BITS-1:0] lane_head;
   logic [1:0]           unused_lane_count;
+  logic                 lane_counted;
   logic                 lane_first;
 
   assign read_beat = read_err ? '0 : bank_data[read_bank];
@@ -226,15 +237,25 @@ module cauca_response
     .rst_n      (rst_n),
     .scan_en    (scan_en),
     .push       (read_valid),
-    .push_data  ({read_beat, read_tag, read_slot, read_err, read_first, read_last}),
+    .push_data  ({read_beat, read_tag, read_slot, read_err, read_counted, read_last}),
     .pop        (lane_pop),
     .head_valid (rsp_valid),
     .head_data  (lane_head),
     .count      (unused_lane_count)
   );
 
-  assign {rsp_data, rsp_tag, read_done_slot, rsp_err, lane_first, rsp_last} = lane_head;
-  assign read_done   = lane_pop && rsp_last && !rsp_err;
+  assign {rsp_data, rsp_tag, read_done_slot, rsp_err, lane_counted, rsp_last} = lane_head;
+  assign read_done   = lane_pop && rsp_last && lane_counted;
   assign event_error = lane_pop && rsp_err && lane_first;
 
+  // The first beat of a line is tracked here, which keeps the lane buffer as
+  // wide as in the routed slice while its bit carries the count flag. Lines
+  // never interleave on the lane, so the beat after a last beat is a first.
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      lane_first <= 1'b1;
+    else if (lane_pop)
+      lane_first <= rsp_last;
+  end
+
 endmodule
diff --git a/rtl/slice/cauca_slice.sv b/rtl/slice/cauca_slice.sv
index ba4975b..27ca113 100644
--- a/rtl/slice/cauca_slice.sv
+++ b/rtl/slice/cauca_slice.sv
@@ -169,7 +169,6 @@ module cauca_slice
   logic [PAGE_SLOTS-1:0]                      slot_free;
   logic [MISS_ENTRIES-1:0]                    entry_has_slot;
   logic [MISS_ENTRIES-1:0][SLOT_BITS-1:0]     entry_slot;
-  logic [MISS_ENTRIES-1:0]                    entry_aborted;
   logic [MISS_ENTRIES-1:0]                    entry_drain;
   logic [PAGE_SLOTS-1:0]                      slot_installable;
   logic [PAGE_SLOTS-1:0][PAGE_BITS-1:0]       slot_page;
@@ -184,14 +183,12 @@ module cauca_slice
   logic                                       fill_active;
   logic [ENTRY_BITS-1:0]                      fill_entry;
   logic [SLOT_BITS-1:0]                       fill_slot;
-  logic                                       fill_abort;
-  logic [ENTRY_BITS-1:0]                      fill_abort_entry;
   logic                                       fill_done;
-  logic                                       fill_done_aborted;
   logic                                       line_complete;
   logic [SLOT_BITS-1:0]                       line_complete_slot;
   logic [LINE_BITS-1:0]                       line_complete_line;
   logic [PAGE_SLOTS-1:0][LINES_PER_PAGE-1:0]  line_valid;
+  logic [PAGE_SLOTS-1:0][LINES_PER_PAGE-1:0]  line_poison;
   logic                                       event_abort;
 
   logic                                       commit;
@@ -257,16 +254,12 @@ module cauca_slice
     .fill_start          (fill_start),
     .fill_start_entry    (fill_start_entry),
     .fill_start_slot     (fill_start_slot),
-    .fill_abort          (fill_abort),
-    .fill_abort_entry    (fill_abort_entry),
     .fill_entry          (fill_entry),
     .fill_slot           (fill_slot),
     .fill_done           (fill_done),
-    .fill_done_aborted   (fill_done_aborted),
     .line_valid          (line_valid),
     .entry_has_slot      (entry_has_slot),
     .entry_slot          (entry_slot),
-    .entry_aborted       (entry_aborted),
     .entry_drain         (entry_drain),
     .replay_count        (replay_count),
     .replay_slot         (replay_slot),
@@ -338,14 +331,12 @@ module cauca_slice
     .active             (fill_active),
     .entry              (fill_entry),
     .slot               (fill_slot),
-    .abort              (fill_abort),
-    .abort_entry        (fill_abort_entry),
     .done               (fill_done),
-    .done_aborted       (fill_done_aborted),
     .line_complete      (line_complete),
     .line_complete_slot (line_complete_slot),
     .line_complete_line (line_complete_line),
     .line_valid         (line_valid),
+    .line_poison        (line_poison),
     .event_abort        (event_abort)
   );
 
@@ -417,7 +408,6 @@ module cauca_slice
     .scan_en            (scan_en),
     .entry_has_slot     (entry_has_slot),
     .entry_slot         (entry_slot),
-    .entry_aborted      (entry_aborted),
     .entry_drain        (entry_drain),
     .fill_active        (fill_active),
     .fill_entry         (fill_entry),
@@ -471,6 +461,7 @@ module cauca_slice
     .bank_select    (response_bank),
     .bank_row       (response_row),
     .bank_data      (bank_data),
+    .line_poison    (line_poison),
     .read_done      (read_done),
     .read_done_slot (read_done_slot),
     .rsp_valid      (rsp_valid),
@@ -502,6 +493,7 @@ module cauca_slice
     .bank_row         (install_row),
     .bank_grant       (install_grant),
     .bank_data        (bank_data),
+    .line_poison      (line_poison),
     .done_pulse       (install_done_pulse),
     .done_port        (install_done),
     .window           (install_window),
