# ==============================================================================
# tb.patch : line poison runs of the slice and top benches
# ==============================================================================
diff -ruN a/tb/cauca_mshr_tb.sv b/tb/cauca_mshr_tb.sv
--- a/tb/cauca_mshr_tb.sv
+++ b/tb/cauca_mshr_tb.sv
@@ -357,7 +357,7 @@
           if (head.ready_cycle <= cycle && !(flash_hold && flash_beat == 0) && fill_credit != 0 && !chance(fill_gap_pct)) begin
             fill_valid <= 1'b1;
             fill_data  <= fill_beat(head.page, (head.first_line + flash_beat / 4) % 64, flash_beat % 4, head.fetch);
-            fill_err   <= flash_beat == head.error_beat;
+            fill_err   <= (flash_beat == head.error_beat) | planned_error(head.page, flash_beat);
             if (fill_credit > 0)
               fill_credit--;
           end
@@ -650,6 +650,7 @@
     for (int k = 0; k < SLICES; k++)
       for (int i = 0; i < 2; i++) begin
         pages[k][i] = new_page(k);
+        poison_workload_page(pages[k][i], k + i);
         void'(send(pages[k][i], 0));
       end
     wait_answered();
@@ -673,6 +674,7 @@
       $display("lane %0d: %0d beats from cycle %0d to %0d", k, beat_count[k], first_beat_cycle[k], last_beat_cycle[k]);
     end
     $display("FIGURE response_gbps %0.2f", gbps);
+    check_workload_poison(gbps, 64.0, 2400);
     install_ready_pct = 100;
     wait_quiet();
   endtask
@@ -1790,6 +1792,8 @@
   // ---------------------------------------------------------------------------
   // Run
   // ---------------------------------------------------------------------------
+  `include "eco/tb/cauca_mshr_poison_tests.svh"
+
   initial begin
     for (int k = 0; k < SLICES; k++) begin
       model[k] = new($sformatf("slice%0d", k));
@@ -1878,6 +1882,13 @@
       "merge_order":  test_merge_order();
       "backpressure": test_backpressure();
       "random":       test_random();
+      "poison":       test_poison();
+      "random_poison": begin
+        test_random();
+        wait_quiet();
+        default_knobs();
+        test_poison();
+      end
       default:        fail($sformatf("unknown test %s", test));
     endcase
 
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
@@ -425,7 +425,7 @@
           if (head.ready_cycle <= cycle && !(flash_hold && flash_beat == 0) && fill_credit != 0 && !chance(fill_gap_pct)) begin
             fill_valid <= 1'b1;
             fill_data  <= fill_beat(head.page, (head.first_line + flash_beat / 4) % 64, flash_beat % 4, head.fetch);
-            fill_err   <= flash_beat == head.error_beat;
+            fill_err   <= (flash_beat == head.error_beat) | planned_error(head.page, flash_beat);
             if (fill_credit > 0)
               fill_credit--;
           end
@@ -642,6 +642,7 @@
     flash_latency_max = 10;
     for (int i = 0; i < 4; i++) begin
       pages[i] = new_page();
+      poison_workload_page(pages[i], i);
       void'(send(pages[i], 0));
     end
     wait_answered();
@@ -658,6 +659,7 @@
     gbps = (real'(beat_count) * 16.0) / (real'(last_beat_cycle - first_beat_cycle + 1) * period_ns);
     $display("FIGURE response_gbps %0.2f", gbps);
     $display("lane: %0d beats from cycle %0d to %0d", beat_count, first_beat_cycle, last_beat_cycle);
+    check_workload_poison(gbps, 16.0, 800);
 
     install_ready_pct = 100;
     wait_quiet();
@@ -1809,6 +1811,8 @@
   endtask
 
 
+  `include "eco/tb/cauca_slice_poison_tests.svh"
+
   initial begin
     model = new("slice");
     model.use_events = 1;
@@ -1873,7 +1877,10 @@
       "workload":     test_workload();
       "latency":      test_latency();
       "stress":       test_stress();
-      "table_full":   test_table_full();
+      "table_full": begin
+        test_table_full();
+        table_full_ends();
+      end
       "waiters_full": test_waiters_full();
       "slots_busy":   test_slots_busy();
       "fill_error":   test_fill_error();
@@ -1882,6 +1889,7 @@
       "review":       test_review();
       "merge_rate":   test_merge_rate();
       "models":       test_models();
+      "poison":       test_poison();
       default:        fail($sformatf("unknown test %s", test));
     endcase
 
