--- a/rtl/control_regs.sv
+++ b/rtl/control_regs.sv
@@ -24,6 +24,9 @@
   input  logic         sample_complete,
   input  logic         sample_sent,
   input  logic         framing_error,
+  input  logic [7:0]   requant_clip,        // one-cycle flag of each group requantizer
+  input  logic         requant_pass,        // the groups' results reach the reducers or the softmax
+  input  logic [3:0]   output_clip,         // one-cycle flag of each task reducer
 
   output logic         hold,
   output logic [127:0] expert_scale,        // 16 bits per expert
@@ -65,6 +68,7 @@
   logic       is_expert;
   logic       is_task;
   logic       is_stage;
+  logic       is_saturation;
   logic       in_map;
   logic       read_only;
   logic       config_access;
@@ -81,8 +85,10 @@
   assign is_expert = low_page & (word[5:3] == 3'd2);
   assign is_task = low_page & (word[5:2] == 4'd6);
   assign is_stage = low_page & (word[5:3] == 3'd4);
-  assign in_map = is_id | is_control | is_status | is_lanes | is_counter | is_window | is_expert | is_task | is_stage;
-  assign read_only = is_id | is_status | is_lanes | is_counter;
+  assign is_saturation = low_page & ((word == 6'd9) | (word == 6'd10));
+  assign in_map = is_id | is_control | is_status | is_lanes | is_counter | is_saturation | is_window | is_expert
+                | is_task | is_stage;
+  assign read_only = is_id | is_status | is_lanes | is_counter | is_saturation;
   assign config_access = is_window | is_expert | is_task;
   assign bad_window = is_window & req_write_data[12] & (req_write_data[8:6] != 3'd0);
 
@@ -249,6 +255,46 @@
     end
   end
 
+  // SATURATION COUNTERS
+  // The flags come a long way from the groups and reducers, so they are
+  // registered here first and counted a cycle later. A group result that
+  // reaches neither the reducers nor the softmax is dropped at the copy.
+  logic [7:0]  requant_flags;
+  logic [3:0]  output_flags;
+  logic [3:0]  requant_flag_sum;
+  logic [2:0]  output_flag_sum;
+  logic [3:0]  requant_flag_count;
+  logic [2:0]  output_flag_count;
+  logic [31:0] requant_saturations;
+  logic [31:0] output_saturations;
+
+  always_comb begin
+    requant_flag_sum = 4'd0;
+    for (int e = 0; e < 8; e++)
+      requant_flag_sum = requant_flag_sum + {3'd0, requant_flags[e]};
+    output_flag_sum = 3'd0;
+    for (int t = 0; t < 4; t++)
+      output_flag_sum = output_flag_sum + {2'd0, output_flags[t]};
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_q_n) begin
+      requant_flags <= 8'd0;
+      output_flags <= 4'd0;
+      requant_flag_count <= 4'd0;
+      output_flag_count <= 3'd0;
+      requant_saturations <= 32'd0;
+      output_saturations <= 32'd0;
+    end else begin
+      requant_flags <= requant_clip & {8{requant_pass}};
+      output_flags <= output_clip;
+      requant_flag_count <= requant_flag_sum;
+      output_flag_count <= output_flag_sum;
+      requant_saturations <= requant_saturations + {28'd0, requant_flag_count};
+      output_saturations <= output_saturations + {29'd0, output_flag_count};
+    end
+  end
+
   // READ MUX
   logic [31:0] status;
   logic [4:0]  scale_shift;
@@ -284,6 +330,8 @@
         default: read_value = config_errors;
       endcase
     end
+    if (is_saturation)
+      read_value = word[0] ? requant_saturations : output_saturations;
     if (is_window)
       read_value = {window_write_bit, 18'd0, window_gate, 3'd0, window_index};
     if (is_expert | is_task)
@@ -292,4 +340,25 @@
       read_value = stage[32*word[2:0] +: 32];
   end
 
+  // ASSERTIONS
+  // Every flag of a finished sample must be in the counters by the time the
+  // sequencer reports idle, so that a counter read after STATUS.IDLE is
+  // complete. The checks wait until the registered reset has been low once,
+  // because every register may start at 1. The two-state flag starts at 0
+  // and has no load, and synthesis removes it.
+  bit reset_seen;
+
+  always_ff @(posedge clk) begin
+    if (!rst_q_n)
+      reset_seen <= 1'b1;
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst_q_n && reset_seen) begin
+      assert (!(idle && (requant_clip != 8'd0 || output_clip != 4'd0)));
+      assert (!(idle && (requant_flags != 8'd0 || output_flags != 4'd0)));
+      assert (!(idle && (requant_flag_count != 4'd0 || output_flag_count != 3'd0)));
+    end
+  end
+
 endmodule
