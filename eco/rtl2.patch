--- a/rtl/mse_cpl_rx.sv
+++ b/rtl/mse_cpl_rx.sv
@@ -6,7 +6,8 @@
 // write slot. A line with error status or bad parity is still written but fails its read,
 // and every second beat returns a completion credit whether its line was kept or dropped.
 // A line of status 3 also ends its read: the window then takes the read's missing lines as
-// filled and failed, and later lines of that tag are dropped as already filled.
+// filled and failed, and later lines of that tag are dropped as already filled. A first beat whose
+// second is cut off by the link states falling is dropped without a protocol error.
 module mse_cpl_rx
   import mse_pkg::*;
 (
@@ -121,12 +122,14 @@
   assign paired = first_valid && first_tag == cpl_tag && first_index == index;
   assign accept = beat && second && paired && first_usable;
 
-  // Protocol error on dropped beats
+  // Protocol error on dropped beats. A first beat whose second beat is cut off by the link states falling
+  // (link_up low in the cycle after the first beat) is dropped without one: the power-down that lowered
+  // them already ends the stream in error. Every other first beat without its second still sets it.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       protocol_error <= 1'b0;
     end else begin
-      protocol_error <= (first_valid && !(beat && second))
+      protocol_error <= (first_valid && !(beat && second) && link_up)
                      || (beat && second && !paired)
                      || (beat && second && paired && !first_usable);
     end
