diff -ruN eco1/rtl/prml.sv eco2/rtl/prml.sv
--- eco1/rtl/prml.sv
+++ eco2/rtl/prml.sv
@@ -45,6 +45,7 @@
   logic [NUM_TRACKS-1:0]       enable;
   logic [5:0]                  threshold;
   logic [5:0]                  ceiling;
+  logic [7:0]                  arb_threshold;
   logic [47:0]                 levels;
   logic                        config_write;
   logic [NUM_TRACKS-1:0]       disable_request;
@@ -54,6 +55,7 @@
   logic [NUM_TRACKS-1:0]       shadow_enable;
   logic [5:0]                  shadow_threshold;
   logic [5:0]                  shadow_ceiling;
+  logic [7:0]                  shadow_arb_limit;
   logic [47:0]                 shadow_levels;
 
   logic [NUM_TRACKS-1:0]       mirror_armed;
@@ -72,6 +74,7 @@
   logic [NUM_TRACKS-1:0]       word_take;
   logic [NUM_TRACKS-1:0]       armed;
   logic [NUM_TRACKS-1:0]       idle;
+  logic [NUM_TRACKS-1:0]       above_next;
   logic [NUM_TRACKS-1:0]       drop_pulse;
   logic [NUM_TRACKS-1:0][15:0] failed_count;
   logic [NUM_TRACKS-1:0][15:0] corrected_count;
@@ -125,6 +128,7 @@
     .enable              (enable),
     .threshold           (threshold),
     .ceiling             (ceiling),
+    .arb_threshold       (arb_threshold),
     .levels              (levels),
     .config_write        (config_write),
     .disable_request     (disable_request),
@@ -152,6 +156,7 @@
     .enable           (enable),
     .threshold        (threshold),
     .ceiling          (ceiling),
+    .arb_threshold    (arb_threshold),
     .levels           (levels),
     .config_write     (config_write),
     .disable_request  (disable_request),
@@ -160,6 +165,7 @@
     .shadow_enable    (shadow_enable),
     .shadow_threshold (shadow_threshold),
     .shadow_ceiling   (shadow_ceiling),
+    .shadow_arb_limit (shadow_arb_limit),
     .shadow_levels    (shadow_levels)
   );
 
@@ -211,11 +217,13 @@
       .levels          (shadow_levels),
       .threshold       (shadow_threshold),
       .ceiling         (shadow_ceiling),
+      .arb_limit       (shadow_arb_limit),
       .word_valid      (word_valid[t]),
       .word            (word[t]),
       .word_take       (word_take[t]),
       .armed           (armed[t]),
       .idle            (idle[t]),
+      .above_next      (above_next[t]),
       .drop_pulse      (drop_pulse[t]),
       .failed_count    (failed_count[t]),
       .corrected_count (corrected_count[t]),
@@ -230,6 +238,7 @@
     .clk         (core_clk),
     .rst_n       (core_reset_n),
     .word_valid  (word_valid),
+    .above_next  (above_next),
     .word        (word),
     .word_take   (word_take),
     .grant_valid (grant_valid),
diff -ruN eco1/rtl/prml_arbiter.sv eco2/rtl/prml_arbiter.sv
--- eco1/rtl/prml_arbiter.sv
+++ eco2/rtl/prml_arbiter.sv
@@ -5,6 +5,7 @@
   input  logic                        rst_n,
 
   input  logic [NUM_TRACKS-1:0]       word_valid,
+  input  logic [NUM_TRACKS-1:0]       above_next,
   input  logic [NUM_TRACKS-1:0][17:0] word,
   output logic [NUM_TRACKS-1:0]       word_take,
 
@@ -18,6 +19,25 @@
   logic [1:0] candidate;
   logic       found;
 
+  logic [NUM_TRACKS-1:0] above;
+  logic                  none_above;
+  // kept as a net of its own, so that the change joins the old arbiter logic where it
+  // read word_valid
+  (* keep *) logic [NUM_TRACKS-1:0] eligible;
+
+  // each track's above flag: its occupancy compare of the cycle before
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      above <= '0;
+    end else begin
+      above <= above_next;
+    end
+  end
+
+  // tracks above the threshold first, then all tracks
+  assign none_above = ~|(word_valid & above);
+  assign eligible   = word_valid & (above | {NUM_TRACKS{none_above}});
+
   // first track with a word, counting upward from the one after the last grant
   always_comb begin
     found       = 1'b0;
@@ -28,7 +48,7 @@
       end else begin
         candidate = 2'(int'(last_q) + offset);
       end
-      if (!found && word_valid[candidate]) begin
+      if (!found && eligible[candidate]) begin
         found       = 1'b1;
         grant_track = candidate;
       end
diff -ruN eco1/rtl/prml_config_cdc.sv eco2/rtl/prml_config_cdc.sv
--- eco1/rtl/prml_config_cdc.sv
+++ eco2/rtl/prml_config_cdc.sv
@@ -10,6 +10,7 @@
   input  logic [NUM_TRACKS-1:0] enable,
   input  logic [5:0]            threshold,
   input  logic [5:0]            ceiling,
+  input  logic [7:0]            arb_threshold,
   input  logic [47:0]           levels,
   input  logic                  config_write,
   input  logic [NUM_TRACKS-1:0] disable_request,
@@ -19,12 +20,14 @@
   output logic [NUM_TRACKS-1:0] shadow_enable,
   output logic [5:0]            shadow_threshold,
   output logic [5:0]            shadow_ceiling,
+  output logic [7:0]            shadow_arb_limit,
   output logic [47:0]           shadow_levels
 );
 
   // register defaults, target [1, 2, 1] times 6
   localparam logic [5:0]  THRESHOLD_RESET = 6'd8;
   localparam logic [5:0]  CEILING_RESET   = 6'd63;
+  localparam logic [7:0]  ARB_LIMIT_RESET = 8'd255;
   localparam logic [47:0] LEVELS_RESET    = {6'sd24, 6'sd12, 6'sd0, -6'sd12, 6'sd12, 6'sd0, -6'sd12, -6'sd24};
 
   logic                  dirty_q;
@@ -39,6 +42,7 @@
   logic [NUM_TRACKS-1:0] held_enable_q;
   logic [5:0]            held_threshold_q;
   logic [5:0]            held_ceiling_q;
+  logic [7:0]            held_arb_limit_q;
   logic [47:0]           held_levels_q;
   logic                  held_reset_seen_q;
 
@@ -50,6 +54,7 @@
   logic [NUM_TRACKS-1:0] shadow_enable_q;
   logic [5:0]            shadow_threshold_q;
   logic [5:0]            shadow_ceiling_q;
+  logic [7:0]            shadow_arb_limit_q;
   logic [47:0]           shadow_levels_q;
 
   // hclk side
@@ -135,6 +140,7 @@
     held_enable_q     <= enable & ~pending_disable_q;
     held_threshold_q  <= threshold;
     held_ceiling_q    <= ceiling;
+    held_arb_limit_q  <= arb_threshold;
     held_levels_q     <= levels;
     held_reset_seen_q <= ~core_alive_seen_q;
   end
@@ -186,11 +192,13 @@
       shadow_enable_q    <= '0;
       shadow_threshold_q <= THRESHOLD_RESET;
       shadow_ceiling_q   <= CEILING_RESET;
+      shadow_arb_limit_q <= ARB_LIMIT_RESET;
       shadow_levels_q    <= LEVELS_RESET;
     end else begin
       shadow_enable_q    <= held_enable_q & {NUM_TRACKS{core_alive_q | held_reset_seen_q}};
       shadow_threshold_q <= held_threshold_q;
       shadow_ceiling_q   <= held_ceiling_q;
+      shadow_arb_limit_q <= held_arb_limit_q;
       shadow_levels_q    <= held_levels_q;
     end
   end
@@ -198,6 +206,7 @@
   assign shadow_enable    = shadow_enable_q;
   assign shadow_threshold = shadow_threshold_q;
   assign shadow_ceiling   = shadow_ceiling_q;
+  assign shadow_arb_limit = shadow_arb_limit_q;
   assign shadow_levels    = shadow_levels_q;
 
 endmodule
diff -ruN eco1/rtl/prml_decoder.sv eco2/rtl/prml_decoder.sv
--- eco1/rtl/prml_decoder.sv
+++ eco2/rtl/prml_decoder.sv
@@ -12,6 +12,7 @@
 
   input  logic        result_valid,
   input  logic [31:0] result_word,
+  output logic        direct_result,
 
   input  logic        drain_done,
   input  logic [20:0] pending_drops,
@@ -47,7 +48,6 @@
   logic         word_allowed;
   logic         issue_word;
   logic         issue_result;
-  logic         direct_result;
   logic [1:0]   codeword_count;
   logic         codeword_busy;
 
diff -ruN eco1/rtl/prml_regs.sv eco2/rtl/prml_regs.sv
--- eco1/rtl/prml_regs.sv
+++ eco2/rtl/prml_regs.sv
@@ -13,6 +13,7 @@
   output logic [NUM_TRACKS-1:0]       enable,
   output logic [5:0]                  threshold,
   output logic [5:0]                  ceiling,
+  output logic [7:0]                  arb_threshold,
   output logic [47:0]                 levels,
   output logic                        config_write,
   output logic [NUM_TRACKS-1:0]       disable_request,
@@ -31,14 +32,15 @@
 );
 
   // word addresses
-  localparam logic [9:0] ADDRESS_ENABLE       = 10'h000;
-  localparam logic [9:0] ADDRESS_THRESHOLD    = 10'h001;
-  localparam logic [9:0] ADDRESS_CEILING      = 10'h002;
-  localparam logic [9:0] ADDRESS_LEVELS_LOW   = 10'h004;
-  localparam logic [9:0] ADDRESS_LEVELS_HIGH  = 10'h005;
-  localparam logic [9:0] ADDRESS_IRQ_STATUS   = 10'h006;
-  localparam logic [9:0] ADDRESS_IRQ_ENABLE   = 10'h007;
-  localparam logic [9:0] ADDRESS_TRACK_STATUS = 10'h008;
+  localparam logic [9:0] ADDRESS_ENABLE        = 10'h000;
+  localparam logic [9:0] ADDRESS_THRESHOLD     = 10'h001;
+  localparam logic [9:0] ADDRESS_CEILING       = 10'h002;
+  localparam logic [9:0] ADDRESS_ARB_THRESHOLD = 10'h003;
+  localparam logic [9:0] ADDRESS_LEVELS_LOW    = 10'h004;
+  localparam logic [9:0] ADDRESS_LEVELS_HIGH   = 10'h005;
+  localparam logic [9:0] ADDRESS_IRQ_STATUS    = 10'h006;
+  localparam logic [9:0] ADDRESS_IRQ_ENABLE    = 10'h007;
+  localparam logic [9:0] ADDRESS_TRACK_STATUS  = 10'h008;
 
   // target [1, 2, 1] times 6
   localparam logic [23:0] LEVELS_LOW_RESET  = {6'sd12, 6'sd0, -6'sd12, -6'sd24};
@@ -47,6 +49,7 @@
   logic                  write_enable;
   logic                  write_threshold;
   logic                  write_ceiling;
+  logic                  write_arb_threshold;
   logic                  write_levels_low;
   logic                  write_levels_high;
   logic                  write_irq_status;
@@ -55,6 +58,7 @@
   logic [NUM_TRACKS-1:0] enable_q;
   logic [5:0]            threshold_q;
   logic [5:0]            ceiling_q;
+  logic [7:0]            arb_threshold_q;
   logic [23:0]           levels_low_q;
   logic [23:0]           levels_high_q;
   logic [NUM_TRACKS-1:0] overflow_status_q;
@@ -69,15 +73,17 @@
   logic [15:0]           count_read_data;
 
   // write decode
-  assign write_enable      = register_write & (register_address == ADDRESS_ENABLE);
-  assign write_threshold   = register_write & (register_address == ADDRESS_THRESHOLD);
-  assign write_ceiling     = register_write & (register_address == ADDRESS_CEILING);
-  assign write_levels_low  = register_write & (register_address == ADDRESS_LEVELS_LOW);
-  assign write_levels_high = register_write & (register_address == ADDRESS_LEVELS_HIGH);
-  assign write_irq_status  = register_write & (register_address == ADDRESS_IRQ_STATUS);
-  assign write_irq_enable  = register_write & (register_address == ADDRESS_IRQ_ENABLE);
+  assign write_enable        = register_write & (register_address == ADDRESS_ENABLE);
+  assign write_threshold     = register_write & (register_address == ADDRESS_THRESHOLD);
+  assign write_ceiling       = register_write & (register_address == ADDRESS_CEILING);
+  assign write_arb_threshold = register_write & (register_address == ADDRESS_ARB_THRESHOLD);
+  assign write_levels_low    = register_write & (register_address == ADDRESS_LEVELS_LOW);
+  assign write_levels_high   = register_write & (register_address == ADDRESS_LEVELS_HIGH);
+  assign write_irq_status    = register_write & (register_address == ADDRESS_IRQ_STATUS);
+  assign write_irq_enable    = register_write & (register_address == ADDRESS_IRQ_ENABLE);
 
-  assign config_write    = write_enable | write_threshold | write_ceiling | write_levels_low | write_levels_high;
+  assign config_write    = write_enable | write_threshold | write_ceiling | write_arb_threshold | write_levels_low
+                           | write_levels_high;
   assign disable_request = write_enable ? ~register_write_data[NUM_TRACKS-1:0] : '0;
 
   // enables and threshold
@@ -108,6 +114,14 @@
     end
   end
 
+  always_ff @(posedge hclk or negedge hresetn) begin
+    if (!hresetn) begin
+      arb_threshold_q <= 8'd255;
+    end else if (write_arb_threshold) begin
+      arb_threshold_q <= register_write_data[7:0];
+    end
+  end
+
   // levels
   // the gates are open in reset, so that the registers take their reset values
   // in simulation also when the reset is low from time zero
@@ -143,10 +157,11 @@
     end
   end
 
-  assign enable    = enable_q;
-  assign threshold = threshold_q;
-  assign ceiling   = ceiling_q;
-  assign levels    = {levels_high_q, levels_low_q};
+  assign enable        = enable_q;
+  assign threshold     = threshold_q;
+  assign ceiling       = ceiling_q;
+  assign arb_threshold = arb_threshold_q;
+  assign levels        = {levels_high_q, levels_low_q};
 
   // interrupt status, set wins over write-1-to-clear
   always_ff @(posedge hclk or negedge hresetn) begin
@@ -213,6 +228,9 @@
       ADDRESS_CEILING: begin
         register_read_data[5:0] = ceiling_q;
       end
+      ADDRESS_ARB_THRESHOLD: begin
+        register_read_data[7:0] = arb_threshold_q;
+      end
       ADDRESS_LEVELS_LOW: begin
         register_read_data = {2'b00, levels_low_q[23:18], 2'b00, levels_low_q[17:12],
                               2'b00, levels_low_q[11:6], 2'b00, levels_low_q[5:0]};
diff -ruN eco1/rtl/prml_track.sv eco2/rtl/prml_track.sv
--- eco1/rtl/prml_track.sv
+++ eco2/rtl/prml_track.sv
@@ -10,6 +10,7 @@
   input  logic [47:0] levels,
   input  logic [5:0]  threshold,
   input  logic [5:0]  ceiling,
+  input  logic [7:0]  arb_limit,
 
   output logic        word_valid,
   output logic [17:0] word,
@@ -17,6 +18,7 @@
 
   output logic        armed,
   output logic        idle,
+  output logic        above_next,
   output logic        drop_pulse,
   output logic [15:0] failed_count,
   output logic [15:0] corrected_count,
@@ -68,6 +70,11 @@
   logic [31:0]  buffer_read_data;
   logic         result_valid;
   logic [31:0]  result_word;
+  logic         direct_result;
+  logic         buffer_word_in;
+  logic [7:0]   buffer_space;
+  logic [7:0]   word_toggle;
+  logic [8:0]   space_margin;
   logic         fail_pulse;
   logic         correct_pulse;
   logic [20:0]  pending_drops;
@@ -192,6 +199,34 @@
     end
   end
 
+  // 255 less the words held in the reliability buffer
+  // a result that the decoder takes from the post-processor is never read from the buffer,
+  // so its write does not count
+  assign buffer_word_in = buffer_write_enable & ~direct_result;
+
+  // a bit toggles when every bit below it is 0 on a write, or 1 on a read
+  always_comb begin
+    word_toggle[0] = buffer_word_in ^ buffer_read_enable;
+    for (int i = 1; i < 8; i++) begin
+      word_toggle[i] = word_toggle[i - 1] & (buffer_space[i - 1] ^ buffer_word_in);
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      buffer_space <= '1;
+    end else begin
+      buffer_space <= buffer_space ^ word_toggle;
+    end
+  end
+
+  // the count is kept as its complement, so that the compare with the threshold is the borrow
+  // of one subtraction, which is set when the words held are not above the threshold
+  // the arbiter registers the compare beside its own logic, so that the whole cycle lies on
+  // the run across the die
+  assign space_margin = {1'b0, ~arb_limit} - {1'b0, buffer_space} - 9'd1;
+  assign above_next   = ~space_margin[8];
+
   // group counts, cleared on leaving idle
   prml_clock_gate u_failed_gate (
     .clk     (clk),
@@ -303,6 +338,7 @@
     .read_sequence   (read_sequence),
     .result_valid    (result_valid),
     .result_word     (result_word),
+    .direct_result   (direct_result),
     .drain_done      (drain_done),
     .pending_drops   (pending_drops),
     .last_dropped    (last_dropped),
