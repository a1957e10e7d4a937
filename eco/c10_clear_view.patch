Findings C10 and L1 of the Ottawa-STK design review record, with R11-1
and R11-2 of its release 1.1 review: a good slot at which both lanes
show the peer restarting with an epoch other than the view's clears a
view that holds an epoch at once (interface specification, section
7.2), so a view from before a restart of the peer never outlasts the
first new marker seen on its slot.

--- a/rtl/stk_marker_view.sv
+++ b/rtl/stk_marker_view.sv
@@ -16,6 +16,7 @@
 );
 
   logic        match;
+  logic        fresh;
   logic        last_match;
   logic [10:0] last_fields;
   logic [10:0] view;
@@ -37,12 +38,20 @@
     end
   end
 
+  // A peer that shows restarting with an epoch other than the view's has
+  // restarted since the view was taken, so a view with an epoch is dropped
+  // at the first such slot and not kept until the new value stands at a
+  // second one.
+  assign fresh = match && slot_fields[0][9] && view[8:1] != 8'd0 && slot_fields[0][8:1] != view[8:1];
+
   // A value is taken when it stands at two slots in a row
   always_ff @(posedge clk) begin
     if (!rst_n || !aligned) begin
       view <= '0;
     end else if (slot_valid && match && last_match && slot_fields[0] == last_fields) begin
       view <= slot_fields[0];
+    end else if (slot_valid && fresh) begin
+      view <= '0;
     end
   end
 
