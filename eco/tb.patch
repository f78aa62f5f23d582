# ==============================================================================
# tb.patch : line poison runs of the slice and top benches
# ==============================================================================
diff -ruN a/tb/cauca_mshr_tb.sv b/tb/cauca_mshr_tb.sv
--- a/tb/cauca_mshr_tb.sv
+++ b/tb/cauca_mshr_tb.sv
@@ -361,7 +361,7 @@
           if (head.ready_cycle <= cycle && !(flash_hold && flash_beat == 0) && fill_credit != 0 && !chance(fill_gap_pct)) begin
             fill_valid <= 1'b1;
             fill_data  <= fill_beat(head.page, (head.first_line + flash_beat / 4) % 64, flash_beat % 4, head.fetch);
-            fill_err   <= flash_beat == head.error_beat;
+            fill_err   <= (flash_beat == head.error_beat) | planned_error(head.page, flash_beat);
             if (fill_credit > 0)
               fill_credit--;
           end
@@ -691,6 +691,7 @@
     int unsigned page;
     page = new_page(slice);
     pages.push_back(page);
+    poison_workload_page(page, pages.size());
     void'(send(page, 0));
     if (merges)
       for (int line = 16; line < 64; line += 16)
@@ -759,6 +760,7 @@
     installs = count_between(install_log, window_start, window_end);
     gbps = (real'(total) * 16.0) / (real'(WORKLOAD_WINDOW) * period_ns);
     $display("FIGURE response_gbps %0.2f", gbps);
+    check_workload_poison(gbps, 64.0, WORKLOAD_CYCLES);
     $display("workload: lane beats %0d %0d %0d %0d, %0d fill beats and %0d install beats in cycles %0d to %0d",
              beats[0], beats[1], beats[2], beats[3], fills, installs, window_start, window_end - 1);
     if (fills == 0 || installs == 0)
@@ -2047,6 +2049,8 @@
       fail("random: no read was in flight at the end of its page's install in four rounds");
   endtask
 
+  `include "eco/tb/cauca_mshr_poison_tests.svh"
+
   // ---------------------------------------------------------------------------
   // Run
   // ---------------------------------------------------------------------------
@@ -2094,6 +2098,13 @@
       "merge_order":     test_merge_order();
       "backpressure":    test_backpressure();
       "random":          test_random();
+      "poison":          test_poison();
+      "random_poison": begin
+        test_random();
+        wait_quiet();
+        default_knobs();
+        test_poison();
+      end
       default:           fail($sformatf("unknown test %s", name));
     endcase
   endtask
diff -ruN a/tb/cauca_ref_pkg.sv b/tb/cauca_ref_pkg.sv
--- a/tb/cauca_ref_pkg.sv
+++ b/tb/cauca_ref_pkg.sv
@@ -9,6 +9,9 @@
   // ---------------------------------------------------------------------------
   // CAUCA_LINE_POISON selects the line poison change (interface section 11),
   // in which an errored fill beat poisons its line instead of the page.
+`ifndef CAUCA_LINE_POISON
+`define CAUCA_LINE_POISON
+`endif
 `ifdef CAUCA_LINE_POISON
   localparam bit LINE_POISON = 1'b1;
 `else
diff -ruN a/tb/cauca_slice_tb.sv b/tb/cauca_slice_tb.sv
--- a/tb/cauca_slice_tb.sv
+++ b/tb/cauca_slice_tb.sv
@@ -429,7 +429,7 @@
           if (head.ready_cycle <= cycle && !(flash_hold && flash_beat == 0) && fill_credit != 0 && !chance(fill_gap_pct)) begin
             fill_valid <= 1'b1;
             fill_data  <= fill_beat(head.page, (head.first_line + flash_beat / 4) % 64, flash_beat % 4, head.fetch);
-            fill_err   <= flash_beat == head.error_beat;
+            fill_err   <= (flash_beat == head.error_beat) | planned_error(head.page, flash_beat);
             if (fill_credit > 0)
               fill_credit--;
           end
@@ -681,6 +681,7 @@
     int unsigned page;
     page = new_page();
     pages.push_back(page);
+    poison_workload_page(page, pages.size());
     void'(send(page, 0));
     if (merges)
       for (int line = 16; line < 64; line += 16)
@@ -738,6 +739,7 @@
     installs = count_between(install_log, window_start, window_end);
     gbps = (real'(beats) * 16.0) / (real'(WORKLOAD_WINDOW) * period_ns);
     $display("FIGURE response_gbps %0.2f", gbps);
+    check_workload_poison(gbps, 16.0, WORKLOAD_READS);
     $display("workload: %0d lane beats, %0d fill beats and %0d install beats in cycles %0d to %0d",
              beats, fills, installs, window_start, window_end - 1);
     if (fills == 0 || installs == 0)
@@ -2065,6 +2067,8 @@
     lane_rate(1);
   endtask
 
+  `include "eco/tb/cauca_slice_poison_tests.svh"
+
   // ---------------------------------------------------------------------------
   // Run
   // ---------------------------------------------------------------------------
@@ -2085,7 +2089,10 @@
       "workload":      test_workload();
       "latency":       test_latency();
       "stress":        test_stress();
-      "table_full":    test_table_full();
+      "table_full": begin
+        test_table_full();
+        table_full_ends();
+      end
       "waiters_full":  test_waiters_full();
       "slots_busy":    test_slots_busy();
       "fill_error":    test_fill_error();
@@ -2096,6 +2103,7 @@
       "merge_rate":    test_merge_rate();
       "lane_rate":     test_lane_rate();
       "models":        test_models();
+      "poison":        test_poison();
       default:         fail($sformatf("unknown test %s", name));
     endcase
   endtask
