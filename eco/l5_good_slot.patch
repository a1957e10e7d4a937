Findings L5 and L4 of the Ottawa-STK design review record, and R11-7 of
its release 1.1 review: a marker slot counts only when the frame that
ends at it passed its check (L5), the slot pair follows that frame without
a pause (L4), the first lane does not hold a control word there (R11-7)
and, until the link is aligned, both lanes show a marker there (the lane
slip case of the release 1.1 testbench), as section 7.1, item 3 of the
interface specification gives.
A lock on cell words then never aligns and never feeds the view.

--- a/rtl/stk_deskew.sv
+++ b/rtl/stk_deskew.sv
@@ -56,7 +56,21 @@
   logic             paired;
   logic             pair_present;
   logic             slot;
-  logic             slot_any_good;
+  logic             frame_end;
+  logic             frame_open;
+  logic             frame_ok;
+  logic             frame_result;
+  logic             slot_wait;
+  logic [2:0]       pair_gap;
+  logic             slot_held_prompt;
+  logic             slot_held_control;
+  logic [1:0]       slot_held_good;
+  logic [1:0][10:0] slot_held_fields;
+  logic             slot_check;
+  logic             slot_frame_ok;
+  logic             slot_marker;
+  logic             slot_counts;
+  logic             slot_framed;
   logic             frame_pair;
   logic             lock;
   logic             release_hold;
@@ -135,9 +149,8 @@
 
   assign pair_present  = paired && &check_valid;
   assign slot          = pair_present && slot_due;
-  assign slot_any_good = |check_marker;
   assign frame_pair    = pair_present && !slot_due;
-  assign lose          = slot && !slot_any_good && bad_before
+  assign lose          = slot_check && !slot_counts && bad_before
                       || frame_failed && fail_count == 3'd7
                       || quiet_out;
 
@@ -203,21 +216,92 @@
     end
   end
 
+  // ====================================================================
+  // Frame before each slot
+  // ====================================================================
+
+  // A slot counts only when the frame that ends at it passed its check
+  // and the slot's pair came promptly after the frame's last one. Words
+  // of a cell can read as markers, and a lock on them never has a passing
+  // frame before its slots, while a stop that drops words just before a
+  // slot shows as a pause. The check result comes a fixed four cycles
+  // after the frame's last pair, which may be before or after the slot,
+  // so the slot waits with its markers held until the result is in.
+  assign frame_end    = frame_pair && pair_count == 3'd4;
+  assign frame_result = frame_passed || frame_failed;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || lock) begin
+      frame_open <= 1'b0;
+    end else if (frame_end) begin
+      frame_open <= 1'b1;
+    end else if (frame_result) begin
+      frame_open <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (frame_result) begin
+      frame_ok <= frame_passed;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || !paired) begin
+      slot_wait <= 1'b0;
+    end else if (slot) begin
+      slot_wait <= 1'b1;
+    end else if (slot_check) begin
+      slot_wait <= 1'b0;
+    end
+  end
+
+  // Core cycles since the last frame pair, which come one or two apart
+  // while the lanes run
+  always_ff @(posedge clk) begin
+    if (frame_pair) begin
+      pair_gap <= '0;
+    end else if (pair_gap != 3'd7) begin
+      pair_gap <= pair_gap + 3'd1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (slot) begin
+      slot_held_prompt    <= pair_gap <= 3'd3;
+      slot_held_control   <= check_word[0][CTL_KIND_LSB +: 4] == KIND_CELL
+                          || check_word[0][CTL_KIND_LSB +: 4] == KIND_IDLE;
+      slot_held_good      <= check_marker;
+      slot_held_fields[0] <= check_word[0][MRK_ALIGNED_BIT:MRK_ACCEPT_BIT];
+      slot_held_fields[1] <= check_word[1][MRK_ALIGNED_BIT:MRK_ACCEPT_BIT];
+    end
+  end
+
+  assign slot_check    = slot_wait && (!frame_open || frame_result);
+  assign slot_frame_ok = frame_open ? frame_passed : frame_ok;
+  // Until the link is aligned both lanes must show a marker, since one
+  // lane can hold on a cell word while the other holds on the marker.
+  assign slot_marker   = aligned ? |slot_held_good : &slot_held_good;
+  // A first-lane control word means the slot sits on a frame's first
+  // pair, where a header on the second lane can read as a marker.
+  assign slot_framed   = slot_frame_ok && slot_held_prompt && !slot_held_control;
+  assign slot_counts   = slot_marker && slot_framed;
+
   // Alignment
   always_ff @(posedge clk) begin
     if (!rst_n || lock) begin
       good_before <= 1'b0;
       bad_before  <= 1'b0;
-    end else if (slot) begin
-      good_before <= slot_any_good;
-      bad_before  <= !slot_any_good;
+    end else if (slot_check) begin
+      good_before <= slot_counts;
+      bad_before  <= !slot_counts;
     end
   end
 
   always_ff @(posedge clk) begin
     if (!rst_n || lose) begin
       aligned <= 1'b0;
-    end else if (slot && slot_any_good && good_before) begin
+    end else if (slot_check && slot_counts && good_before) begin
       aligned <= 1'b1;
     end
   end
@@ -232,7 +316,7 @@
   end
 
   always_ff @(posedge clk) begin
-    if (!rst_n || !paired || slot && slot_any_good) begin
+    if (!rst_n || !paired || slot_check && slot_counts) begin
       quiet_count <= '0;
     end else begin
       quiet_count <= quiet_count + 13'd1;
@@ -260,10 +344,9 @@
   // Outputs
   // ====================================================================
 
-  assign slot_valid     = slot;
-  assign slot_good      = check_marker;
-  assign slot_fields[0] = check_word[0][MRK_ALIGNED_BIT:MRK_ACCEPT_BIT];
-  assign slot_fields[1] = check_word[1][MRK_ALIGNED_BIT:MRK_ACCEPT_BIT];
+  assign slot_valid     = slot_check;
+  assign slot_good      = slot_framed ? slot_held_good : 2'b00;
+  assign slot_fields    = slot_held_fields;
 
   stk_clock_gate u_pair_gate (
     .clk     (clk),
