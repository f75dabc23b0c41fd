--- a/rtl/wrp_link.sv
+++ b/rtl/wrp_link.sv
@@ -191,6 +191,8 @@
     end
   end
 
+  // Invert the parity bit on its way into the launch flop, so every word on the wires is odd and the reset value
+  // of lane_word goes out as 0x800. Odd parity formed in pixel_words would still send 0x000 after a reset.
   always_ff @(posedge clk) begin
     for (int l = 0; l < 3; l++) begin
       if (!rst_n) begin
@@ -198,7 +200,7 @@
       end else if (phase) begin
         lane_data_q[l] <= lane_word[l][5:0];
       end else begin
-        lane_data_q[l] <= lane_word[l][11:6];
+        lane_data_q[l] <= {~lane_word[l][11], lane_word[l][10:6]};
       end
     end
   end
