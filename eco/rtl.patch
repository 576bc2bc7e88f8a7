diff -ruN rtl/dpm_apb_register_file.sv ../rtlwork/rtl/dpm_apb_register_file.sv
--- rtl/dpm_apb_register_file.sv
+++ rtl/dpm_apb_register_file.sv
@@ -28,7 +28,9 @@
   output logic [39:0]  cfg_gates,
   output logic [127:0] cfg_noise_h,
   output logic [127:0] cfg_noise_v,
-  output logic [15:0]  cfg_threshold
+  output logic [15:0]  cfg_threshold,
+  output logic [63:0]  cfg_zdr_offset,
+  output logic [63:0]  cfg_phidp_offset
 );
 
   localparam logic [31:0] IDENTIFICATION = 32'h44504D01;
@@ -45,6 +47,9 @@
   localparam logic [1:0]  FIELD_DWELL = 2'd1;
   localparam logic [1:0]  FIELD_NOISE_H = 2'd2;
   localparam logic [1:0]  FIELD_NOISE_V = 2'd3;
+  localparam logic [5:0]  CALIBRATION_BLOCK = 6'h06;
+  localparam logic [1:0]  FIELD_ZDR_OFFSET = 2'd0;
+  localparam logic [1:0]  FIELD_PHIDP_OFFSET = 2'd1;
 
   logic [3:0]  tag_error_pulse;
   logic [3:0]  active;
@@ -55,9 +60,12 @@
   logic [9:0]  gates [4];
   logic [31:0] noise_h [4];
   logic [31:0] noise_v [4];
+  logic [15:0] zdr_offset [4];
+  logic [15:0] phidp_offset [4];
 
   logic        access;
   logic        select_beam;
+  logic        select_calibration;
   logic [1:0]  beam;
   logic [1:0]  field;
   logic [9:0]  write_pulses;
@@ -82,6 +90,7 @@
   // Decode
   assign access = apb_alive && request_seen && !acknowledge;
   assign select_beam = request_address[9:4] == BEAM_BLOCK;
+  assign select_calibration = request_address[9:4] == CALIBRATION_BLOCK && !request_address[1];
   assign beam = request_address[3:2];
   assign field = request_address[1:0];
   assign write_pulses = request_write_data[9:0];
@@ -90,6 +99,7 @@
                        && write_gates >= 10'd16 && write_gates <= 10'd512;
 
   assign mapped = select_beam
+               || select_calibration
                || request_address == ADDRESS_ID
                || request_address == ADDRESS_THRESHOLD
                || request_address == ADDRESS_STATUS;
@@ -110,6 +120,12 @@
         FIELD_NOISE_H: read_value = noise_h[beam];
         FIELD_NOISE_V: read_value = noise_v[beam];
       endcase
+    end else if (select_calibration) begin
+      if (field == FIELD_PHIDP_OFFSET) begin
+        read_value = {16'd0, phidp_offset[beam]};
+      end else begin
+        read_value = {16'd0, zdr_offset[beam]};
+      end
     end else begin
       case (request_address)
         ADDRESS_ID: read_value = IDENTIFICATION;
@@ -166,8 +182,12 @@
     logic [9:0]  beam_gates;
     logic [31:0] beam_noise_h;
     logic [31:0] beam_noise_v;
+    logic        write_calibration;
+    logic [15:0] beam_zdr_offset;
+    logic [15:0] beam_phidp_offset;
 
     assign write_beam = write_enable && select_beam && beam == 2'(b);
+    assign write_calibration = write_enable && select_calibration && beam == 2'(b);
 
     always_ff @(posedge clk or negedge rst_n) begin
       if (!rst_n) begin
@@ -189,6 +209,20 @@
       end
     end
 
+    // Calibration offsets
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        beam_zdr_offset <= '0;
+        beam_phidp_offset <= '0;
+      end else if (write_calibration) begin
+        if (field == FIELD_PHIDP_OFFSET) begin
+          beam_phidp_offset <= request_write_data[15:0];
+        end else begin
+          beam_zdr_offset <= request_write_data[15:0];
+        end
+      end
+    end
+
     assign enable[b] = beam_enable;
     assign pulses[b] = beam_pulses;
     assign gates[b] = beam_gates;
@@ -198,6 +232,10 @@
     assign cfg_gates[10*b +: 10] = beam_gates;
     assign cfg_noise_h[32*b +: 32] = beam_noise_h;
     assign cfg_noise_v[32*b +: 32] = beam_noise_v;
+    assign zdr_offset[b] = beam_zdr_offset;
+    assign phidp_offset[b] = beam_phidp_offset;
+    assign cfg_zdr_offset[16*b +: 16] = beam_zdr_offset;
+    assign cfg_phidp_offset[16*b +: 16] = beam_phidp_offset;
   end
 
   assign cfg_enable = enable;
diff -ruN rtl/dpm_apb_regs.sv ../rtlwork/rtl/dpm_apb_regs.sv
--- rtl/dpm_apb_regs.sv
+++ rtl/dpm_apb_regs.sv
@@ -26,7 +26,9 @@
   output logic [39:0]  cfg_gates,
   output logic [127:0] cfg_noise_h,
   output logic [127:0] cfg_noise_v,
-  output logic [15:0]  cfg_threshold
+  output logic [15:0]  cfg_threshold,
+  output logic [63:0]  cfg_zdr_offset,
+  output logic [63:0]  cfg_phidp_offset
 );
 
   logic        core_alive;
@@ -111,7 +113,9 @@
     .cfg_gates         (cfg_gates),
     .cfg_noise_h       (cfg_noise_h),
     .cfg_noise_v       (cfg_noise_v),
-    .cfg_threshold     (cfg_threshold)
+    .cfg_threshold     (cfg_threshold),
+    .cfg_zdr_offset    (cfg_zdr_offset),
+    .cfg_phidp_offset  (cfg_phidp_offset)
   );
 
 endmodule
diff -ruN rtl/dpm_moment_unit.sv ../rtlwork/rtl/dpm_moment_unit.sv
--- rtl/dpm_moment_unit.sv
+++ rtl/dpm_moment_unit.sv
@@ -18,6 +18,8 @@
   input  logic [127:0] cfg_noise_h,
   input  logic [127:0] cfg_noise_v,
   input  logic [15:0]  cfg_threshold,
+  input  logic [63:0]  cfg_zdr_offset,
+  input  logic [63:0]  cfg_phidp_offset,
   output logic         out_valid,
   output logic [106:0] out_data
 );
@@ -32,6 +34,8 @@
   logic        [31:0]  noise_h_copy [4];
   logic        [31:0]  noise_v_copy [4];
   logic        [15:0]  threshold_copy [4];
+  logic        [15:0]  zdr_offset_copy [4];
+  logic        [14:0]  phidp_offset_copy [4];
 
   logic                capture_clk;
   logic                chain_clk;
@@ -69,6 +73,8 @@
   logic        [8:0]   gate_4;
   logic        [9:0]   pulses_4;
   logic        [15:0]  threshold_4;
+  logic        [15:0]  zdr_offset_4;
+  logic        [14:0]  phidp_offset_4;
   logic        [9:0]   count_h_4;
   logic        [9:0]   count_v_4;
   logic        [9:0]   count_lag1;
@@ -114,6 +120,9 @@
   logic signed [15:0]  power_ratio_db;
   logic                weak_gate;
   logic                weak_fill;
+  logic signed [15:0]  zdr_offset_8;
+  logic signed [16:0]  zdr_difference;
+  logic signed [15:0]  zdr_corrected;
 
   logic                word_6_clk;
   logic                word_7_clk;
@@ -150,22 +159,32 @@
     logic [31:0] noise_h_held;
     logic [31:0] noise_v_held;
     logic [15:0] threshold_held;
+    logic [15:0] zdr_offset_held;
+    logic [14:0] phidp_offset_held;
 
+    // Only the low 15 bits of the PhiDP offset matter, since PhiDP is
+    // folded modulo 180 degrees.
     always_ff @(posedge copy_clk[b] or negedge rst_n) begin
       if (!rst_n) begin
         noise_h_held <= '0;
         noise_v_held <= '0;
         threshold_held <= 16'h8000;
+        zdr_offset_held <= '0;
+        phidp_offset_held <= '0;
       end else begin
         noise_h_held <= cfg_noise_h[32*b +: 32];
         noise_v_held <= cfg_noise_v[32*b +: 32];
         threshold_held <= cfg_threshold;
+        zdr_offset_held <= cfg_zdr_offset[16*b +: 16];
+        phidp_offset_held <= cfg_phidp_offset[16*b +: 15];
       end
     end
 
     assign noise_h_copy[b] = noise_h_held;
     assign noise_v_copy[b] = noise_v_held;
     assign threshold_copy[b] = threshold_held;
+    assign zdr_offset_copy[b] = zdr_offset_held;
+    assign phidp_offset_copy[b] = phidp_offset_held;
   end
 
   // Gate capture
@@ -284,6 +303,8 @@
     gate_4 <= gate_0;
     pulses_4 <= pulses_0;
     threshold_4 <= threshold_copy[beam_0];
+    zdr_offset_4 <= zdr_offset_copy[beam_0];
+    phidp_offset_4 <= phidp_offset_copy[beam_0];
   end
 
   assign count_h_4 = 10'((11'(pulses_4) + 11'd1) >> 1);
@@ -311,7 +332,7 @@
   always_ff @(posedge step_5_clk) begin
     lag1_h_magnitude <= magnitude;
     lag1_h_shift <= shift;
-    lag1_h_rotation <= rotation;
+    lag1_h_rotation <= rotation + phidp_offset_4;
   end
 
   // Sum of the two r1 magnitudes, step 6. We shift only the one with the
@@ -329,7 +350,8 @@
   end
 
   // The difference of the rotations is half the angle difference d, so it
-  // is floor(d / 2) already.
+  // is floor(d / 2) already. The PhiDP offset rides on the H rotation, so
+  // the 15-bit difference comes out folded and corrected in one step.
   assign phase_difference = rotation - lag1_h_rotation;
 
   // Lag logarithms: the counts in steps 4 and 5, the magnitudes in step 7
@@ -453,7 +475,7 @@
 
   dpm_clock_gate u_word_8_gate (
     .clk         (clk),
-    .enable      (step[8] | weak_fill),
+    .enable      (step[8] | step[9]),
     .test_enable (scan_en),
     .gated_clk   (word_8_clk)
   );
@@ -478,6 +500,20 @@
     end
   end
 
+  // The next gate reloads zdr_offset_4 at this gate's step 7, so its ZDR
+  // offset moves on with the gate.
+  always_ff @(posedge word_7_clk) begin
+    zdr_offset_8 <= zdr_offset_4;
+  end
+
+  // ZDR calibration in step 9, from the word written in step 8, saturated
+  // so that only a weak gate carries 0x8000. Subtracting straight after
+  // the dB scaler missed the clock by 2.3 ns.
+  assign zdr_difference = 17'($signed(zdr_word)) - 17'(zdr_offset_8);
+  assign zdr_corrected = zdr_difference > 17'sd32767 ? 16'sd32767
+                       : zdr_difference < -17'sd32767 ? -16'sd32767
+                       : zdr_difference[15:0];
+
   always_ff @(posedge word_7_clk or negedge rst_n) begin
     if (!rst_n) begin
       beam_word <= '0;
@@ -505,7 +541,7 @@
     if (!rst_n) begin
       zdr_word <= '0;
     end else if (step[9]) begin
-      zdr_word <= WEAK_CODE;
+      zdr_word <= weak_gate ? WEAK_CODE : zdr_corrected;
     end else begin
       zdr_word <= power_db;
     end
diff -ruN rtl/dpm_top.sv ../rtlwork/rtl/dpm_top.sv
--- rtl/dpm_top.sv
+++ rtl/dpm_top.sv
@@ -66,6 +66,8 @@
   logic [127:0] cfg_noise_h;
   logic [127:0] cfg_noise_v;
   logic [15:0]  cfg_threshold;
+  logic [63:0]  cfg_zdr_offset;
+  logic [63:0]  cfg_phidp_offset;
   logic [3:0]   st_tag_error;
   logic [3:0]   st_active;
 
@@ -246,6 +248,8 @@
     .cfg_noise_h  (cfg_noise_h),
     .cfg_noise_v  (cfg_noise_v),
     .cfg_threshold(cfg_threshold),
+    .cfg_zdr_offset(cfg_zdr_offset),
+    .cfg_phidp_offset(cfg_phidp_offset),
     .out_valid    (moment_out_valid),
     .out_data     (moment_out_data)
   );
@@ -286,7 +290,9 @@
     .cfg_gates    (cfg_gates),
     .cfg_noise_h  (cfg_noise_h),
     .cfg_noise_v  (cfg_noise_v),
-    .cfg_threshold(cfg_threshold)
+    .cfg_threshold(cfg_threshold),
+    .cfg_zdr_offset(cfg_zdr_offset),
+    .cfg_phidp_offset(cfg_phidp_offset)
   );
 
 endmodule
