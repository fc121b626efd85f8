diff -ruN base/rtl/prml.sv eco1/rtl/prml.sv
--- base/rtl/prml.sv
+++ eco1/rtl/prml.sv
@@ -44,6 +44,7 @@
 
   logic [NUM_TRACKS-1:0]       enable;
   logic [5:0]                  threshold;
+  logic [5:0]                  ceiling;
   logic [47:0]                 levels;
   logic                        config_write;
   logic [NUM_TRACKS-1:0]       disable_request;
@@ -52,6 +53,7 @@
 
   logic [NUM_TRACKS-1:0]       shadow_enable;
   logic [5:0]                  shadow_threshold;
+  logic [5:0]                  shadow_ceiling;
   logic [47:0]                 shadow_levels;
 
   logic [NUM_TRACKS-1:0]       mirror_armed;
@@ -122,6 +124,7 @@
     .register_read_data  (register_read_data),
     .enable              (enable),
     .threshold           (threshold),
+    .ceiling             (ceiling),
     .levels              (levels),
     .config_write        (config_write),
     .disable_request     (disable_request),
@@ -148,6 +151,7 @@
     .scan_en          (scan_en),
     .enable           (enable),
     .threshold        (threshold),
+    .ceiling          (ceiling),
     .levels           (levels),
     .config_write     (config_write),
     .disable_request  (disable_request),
@@ -155,6 +159,7 @@
     .busy             (config_busy),
     .shadow_enable    (shadow_enable),
     .shadow_threshold (shadow_threshold),
+    .shadow_ceiling   (shadow_ceiling),
     .shadow_levels    (shadow_levels)
   );
 
@@ -205,6 +210,7 @@
       .enable          (shadow_enable[t]),
       .levels          (shadow_levels),
       .threshold       (shadow_threshold),
+      .ceiling         (shadow_ceiling),
       .word_valid      (word_valid[t]),
       .word            (word[t]),
       .word_take       (word_take[t]),
diff -ruN base/rtl/prml_config_cdc.sv eco1/rtl/prml_config_cdc.sv
--- base/rtl/prml_config_cdc.sv
+++ eco1/rtl/prml_config_cdc.sv
@@ -9,6 +9,7 @@
 
   input  logic [NUM_TRACKS-1:0] enable,
   input  logic [5:0]            threshold,
+  input  logic [5:0]            ceiling,
   input  logic [47:0]           levels,
   input  logic                  config_write,
   input  logic [NUM_TRACKS-1:0] disable_request,
@@ -17,11 +18,13 @@
 
   output logic [NUM_TRACKS-1:0] shadow_enable,
   output logic [5:0]            shadow_threshold,
+  output logic [5:0]            shadow_ceiling,
   output logic [47:0]           shadow_levels
 );
 
   // register defaults, target [1, 2, 1] times 6
   localparam logic [5:0]  THRESHOLD_RESET = 6'd8;
+  localparam logic [5:0]  CEILING_RESET   = 6'd63;
   localparam logic [47:0] LEVELS_RESET    = {6'sd24, 6'sd12, 6'sd0, -6'sd12, 6'sd12, 6'sd0, -6'sd12, -6'sd24};
 
   logic                  dirty_q;
@@ -35,6 +38,7 @@
 
   logic [NUM_TRACKS-1:0] held_enable_q;
   logic [5:0]            held_threshold_q;
+  logic [5:0]            held_ceiling_q;
   logic [47:0]           held_levels_q;
   logic                  held_reset_seen_q;
 
@@ -45,6 +49,7 @@
   logic                  core_alive_q;
   logic [NUM_TRACKS-1:0] shadow_enable_q;
   logic [5:0]            shadow_threshold_q;
+  logic [5:0]            shadow_ceiling_q;
   logic [47:0]           shadow_levels_q;
 
   // hclk side
@@ -129,6 +134,7 @@
   always_ff @(posedge held_clk) begin
     held_enable_q     <= enable & ~pending_disable_q;
     held_threshold_q  <= threshold;
+    held_ceiling_q    <= ceiling;
     held_levels_q     <= levels;
     held_reset_seen_q <= ~core_alive_seen_q;
   end
@@ -179,16 +185,19 @@
     if (!core_rst_n) begin
       shadow_enable_q    <= '0;
       shadow_threshold_q <= THRESHOLD_RESET;
+      shadow_ceiling_q   <= CEILING_RESET;
       shadow_levels_q    <= LEVELS_RESET;
     end else begin
       shadow_enable_q    <= held_enable_q & {NUM_TRACKS{core_alive_q | held_reset_seen_q}};
       shadow_threshold_q <= held_threshold_q;
+      shadow_ceiling_q   <= held_ceiling_q;
       shadow_levels_q    <= held_levels_q;
     end
   end
 
   assign shadow_enable    = shadow_enable_q;
   assign shadow_threshold = shadow_threshold_q;
+  assign shadow_ceiling   = shadow_ceiling_q;
   assign shadow_levels    = shadow_levels_q;
 
 endmodule
diff -ruN base/rtl/prml_postproc.sv eco1/rtl/prml_postproc.sv
--- base/rtl/prml_postproc.sv
+++ eco1/rtl/prml_postproc.sv
@@ -13,6 +13,7 @@
   input  logic [3:0]  end_group,
   input  logic [1:0]  last_codewords,
   input  logic        last_partial,
+  input  logic [5:0]  ceiling,
 
   input  logic [3:0]  read_sequence,
   output logic [3:0]  open_sequence,
@@ -26,6 +27,7 @@
   output logic        result_valid,
   output logic [31:0] result_word,
   output logic        fail_pulse,
+  output logic        correct_pulse,
   output logic        drop_pulse,
   output logic [20:0] pending_drops,
   output logic        last_dropped,
@@ -84,6 +86,7 @@
   logic             result_side;
   logic             result_last;
   logic             result_partial;
+  logic             result_uncorrected;
   logic [1:0]       result_codewords;
   logic             result_pending;
   logic [20:0]      result_drops;
@@ -357,11 +360,16 @@
     end
   end
 
+  // a failed group above the ceiling is marked like a partial one, so the decoder does not
+  // flip it and erases every byte
+  assign result_uncorrected = result_partial
+                              | (side_parity[result_side] & (side_least_reliability[result_side] > ceiling));
+
   assign result_partial   = result_last & last_partial;
   assign result_codewords = result_last ? last_codewords : 2'd3;
   assign result_drops     = drops_owner[result_side] ? group_drops : '0;
   // the drop count takes bits 31:17 and, for its high bits, the bits 13:8 that no reader needs
-  assign result_next      = {result_drops[14:0], result_partial, result_codewords,
+  assign result_next      = {result_drops[14:0], result_uncorrected, result_codewords,
                              result_drops[20:15], side_least_position[result_side],
                              side_parity[result_side]};
 
@@ -382,6 +390,7 @@
   assign write_enable  = data_write | result_valid;
   assign write_address = result_valid ? result_address : data_address;
   assign write_data    = result_valid ? result_word : lane;
-  assign fail_pulse    = result_valid & result_word[0] & ~result_word[16];
+  assign fail_pulse    = result_valid & result_word[0] & ~result_partial;
+  assign correct_pulse = result_valid & result_word[0] & ~result_word[16];
 
 endmodule
diff -ruN base/rtl/prml_regs.sv eco1/rtl/prml_regs.sv
--- base/rtl/prml_regs.sv
+++ eco1/rtl/prml_regs.sv
@@ -12,6 +12,7 @@
 
   output logic [NUM_TRACKS-1:0]       enable,
   output logic [5:0]                  threshold,
+  output logic [5:0]                  ceiling,
   output logic [47:0]                 levels,
   output logic                        config_write,
   output logic [NUM_TRACKS-1:0]       disable_request,
@@ -32,6 +33,7 @@
   // word addresses
   localparam logic [9:0] ADDRESS_ENABLE       = 10'h000;
   localparam logic [9:0] ADDRESS_THRESHOLD    = 10'h001;
+  localparam logic [9:0] ADDRESS_CEILING      = 10'h002;
   localparam logic [9:0] ADDRESS_LEVELS_LOW   = 10'h004;
   localparam logic [9:0] ADDRESS_LEVELS_HIGH  = 10'h005;
   localparam logic [9:0] ADDRESS_IRQ_STATUS   = 10'h006;
@@ -44,6 +46,7 @@
 
   logic                  write_enable;
   logic                  write_threshold;
+  logic                  write_ceiling;
   logic                  write_levels_low;
   logic                  write_levels_high;
   logic                  write_irq_status;
@@ -51,6 +54,7 @@
 
   logic [NUM_TRACKS-1:0] enable_q;
   logic [5:0]            threshold_q;
+  logic [5:0]            ceiling_q;
   logic [23:0]           levels_low_q;
   logic [23:0]           levels_high_q;
   logic [NUM_TRACKS-1:0] overflow_status_q;
@@ -67,12 +71,13 @@
   // write decode
   assign write_enable      = register_write & (register_address == ADDRESS_ENABLE);
   assign write_threshold   = register_write & (register_address == ADDRESS_THRESHOLD);
+  assign write_ceiling     = register_write & (register_address == ADDRESS_CEILING);
   assign write_levels_low  = register_write & (register_address == ADDRESS_LEVELS_LOW);
   assign write_levels_high = register_write & (register_address == ADDRESS_LEVELS_HIGH);
   assign write_irq_status  = register_write & (register_address == ADDRESS_IRQ_STATUS);
   assign write_irq_enable  = register_write & (register_address == ADDRESS_IRQ_ENABLE);
 
-  assign config_write    = write_enable | write_threshold | write_levels_low | write_levels_high;
+  assign config_write    = write_enable | write_threshold | write_ceiling | write_levels_low | write_levels_high;
   assign disable_request = write_enable ? ~register_write_data[NUM_TRACKS-1:0] : '0;
 
   // enables and threshold
@@ -95,6 +100,14 @@
     end
   end
 
+  always_ff @(posedge hclk or negedge hresetn) begin
+    if (!hresetn) begin
+      ceiling_q <= 6'd63;
+    end else if (write_ceiling) begin
+      ceiling_q <= register_write_data[5:0];
+    end
+  end
+
   // levels
   // the gates are open in reset, so that the registers take their reset values
   // in simulation also when the reset is low from time zero
@@ -132,6 +145,7 @@
 
   assign enable    = enable_q;
   assign threshold = threshold_q;
+  assign ceiling   = ceiling_q;
   assign levels    = {levels_high_q, levels_low_q};
 
   // interrupt status, set wins over write-1-to-clear
@@ -196,6 +210,9 @@
       ADDRESS_THRESHOLD: begin
         register_read_data[5:0] = threshold_q;
       end
+      ADDRESS_CEILING: begin
+        register_read_data[5:0] = ceiling_q;
+      end
       ADDRESS_LEVELS_LOW: begin
         register_read_data = {2'b00, levels_low_q[23:18], 2'b00, levels_low_q[17:12],
                               2'b00, levels_low_q[11:6], 2'b00, levels_low_q[5:0]};
diff -ruN base/rtl/prml_track.sv eco1/rtl/prml_track.sv
--- base/rtl/prml_track.sv
+++ eco1/rtl/prml_track.sv
@@ -9,6 +9,7 @@
   input  logic        enable,
   input  logic [47:0] levels,
   input  logic [5:0]  threshold,
+  input  logic [5:0]  ceiling,
 
   output logic        word_valid,
   output logic [17:0] word,
@@ -41,6 +42,7 @@
   logic [47:0]  forward_levels;
   logic [47:0]  backward_levels;
   logic [5:0]   track_threshold;
+  logic [5:0]   track_ceiling;
 
   logic [6:0]   received_bit;
   logic [3:0]   received_group;
@@ -67,6 +69,7 @@
   logic         result_valid;
   logic [31:0]  result_word;
   logic         fail_pulse;
+  logic         correct_pulse;
   logic [20:0]  pending_drops;
   logic         last_dropped;
   logic         drain_done;
@@ -123,7 +126,7 @@
   assign armed = (state == ARMED);
   assign idle  = (state == IDLE);
 
-  // levels and threshold follow the shadow while idle
+  // levels, threshold and ceiling follow the shadow while idle
   // the forward branch metrics sit north of the metric store and the other two south of it,
   // so each side keeps its own copy of the levels and only the shared shadow bus crosses the row
   prml_clock_gate u_config_gate (
@@ -143,6 +146,7 @@
   always_ff @(posedge config_clk) begin
     backward_levels <= levels;
     track_threshold <= threshold;
+    track_ceiling   <= ceiling;
   end
 
   always_ff @(posedge forward_config_clk) begin
@@ -207,7 +211,7 @@
       if (failed_count != 16'hFFFF) begin
         failed_count <= failed_count + 16'd1;
       end
-      if (corrected_count != 16'hFFFF) begin
+      if (correct_pulse && corrected_count != 16'hFFFF) begin
         corrected_count <= corrected_count + 16'd1;
       end
     end
@@ -258,6 +262,7 @@
     .end_group       (end_group),
     .last_codewords  (last_codewords),
     .last_partial    (last_partial),
+    .ceiling         (track_ceiling),
     .read_sequence   (read_sequence),
     .open_sequence   (open_sequence),
     .ready_sequence  (ready_sequence),
@@ -268,6 +273,7 @@
     .result_valid    (result_valid),
     .result_word     (result_word),
     .fail_pulse      (fail_pulse),
+    .correct_pulse   (correct_pulse),
     .drop_pulse      (drop_pulse),
     .pending_drops   (pending_drops),
     .last_dropped    (last_dropped),
