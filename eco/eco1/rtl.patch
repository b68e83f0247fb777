--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -49,6 +49,9 @@
     logic [31:0] mask1;
     logic [2:0]  writes_dropped_now;
     logic [1:0]  errors_now;
+    logic [6:0]  frames_dropped_sum;
+    logic [6:0]  writes_dropped_sum;
+    logic [6:0]  downlink_errors_sum;
 
     // Decode the command
     assign register_write  = cmd_valid && (cmd_opcode == OPCODE_REGISTER);
@@ -148,16 +151,21 @@
                                 {2'b00, write_drop[2]} + {2'b00, write_drop[3]};
     assign errors_now         = {1'b0, opcode_error} + {1'b0, address_error};
 
-    // Status counters
+    // Add with a carry out
+    assign frames_dropped_sum  = {1'b0, frames_dropped} + {6'd0, frame_drop};
+    assign writes_dropped_sum  = {1'b0, writes_dropped} + {4'd0, writes_dropped_now};
+    assign downlink_errors_sum = {1'b0, downlink_errors} + {5'd0, errors_now};
+
+    // Status counters, held at 63 once they reach it
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             frames_dropped  <= 6'd0;
             writes_dropped  <= 6'd0;
             downlink_errors <= 6'd0;
         end else begin
-            frames_dropped  <= frames_dropped + {5'd0, frame_drop};
-            writes_dropped  <= writes_dropped + {3'd0, writes_dropped_now};
-            downlink_errors <= downlink_errors + {4'd0, errors_now};
+            frames_dropped  <= frames_dropped_sum[6] ? 6'd63 : frames_dropped_sum[5:0];
+            writes_dropped  <= writes_dropped_sum[6] ? 6'd63 : writes_dropped_sum[5:0];
+            downlink_errors <= downlink_errors_sum[6] ? 6'd63 : downlink_errors_sum[5:0];
         end
     end
 
