--- a/tb/prml_tb.sv
+++ b/tb/prml_tb.sv
@@ -29,6 +29,7 @@
 
   localparam logic [31:0] LEVELS_LO_RESET = 32'h0C00_3428;
   localparam logic [31:0] LEVELS_HI_RESET = 32'h180C_0034;
+  localparam logic [31:0] CEILING_RESET   = 32'h0000_003F;
   localparam logic [17:0] PLACEHOLDER     = 18'h3_0000;
   localparam logic [31:0] IDLE_ALL        = 32'h0000_0F00;
   localparam logic [31:0] CONFIG_BUSY     = 32'h0001_0000;
@@ -115,6 +116,8 @@
   int          case_corrected  [SLOTS][TRACKS];
   logic [5:0]  case_sample     [SLOTS][TRACKS][SAMPLE_DEPTH];
   logic [17:0] case_word       [SLOTS][TRACKS][WORD_DEPTH];
+  logic [5:0]  case_ceiling    [SLOTS];
+  logic [7:0]  case_arbiter    [SLOTS];
   logic [31:0] file_value      [$];
 
   // sample feed
@@ -346,6 +349,17 @@
              case_failed[slot][0], case_failed[slot][1], case_failed[slot][2], case_failed[slot][3]);
   endtask
 
+  // register values of a case for the ECO revisions
+  task automatic load_eco(input int slot);
+    read_hex({"tests/cases/", case_name[slot], "/eco.hex"}, 2);
+    if (file_value.size() != 2) begin
+      fail($sformatf("%s eco.hex has %0d lines, not 2", case_name[slot], file_value.size()));
+      return;
+    end
+    case_ceiling[slot] = file_value[0][5:0];
+    case_arbiter[slot] = file_value[1][7:0];
+  endtask
+
   function automatic logic [TRACKS-1:0] case_mask(input int slot);
     logic [TRACKS-1:0] mask;
     for (int t = 0; t < TRACKS; t++) mask[t] = case_samples[slot][t] != 0;
@@ -1367,6 +1381,7 @@
     program_config(0);
     write_enable(mask);
     wait_armed(mask);
+    ahb_write(FLIP_CEILING, 32'h0);
     core_wait(1);
     longest = 0;
     for (int t = 0; t < TRACKS; t++) if (case_samples[0][t] > longest) longest = case_samples[0][t];
@@ -1395,7 +1410,7 @@
     irq_must_be_low = 1;
     ahb_expect(ENABLE, 32'h0, "ENABLE default");
     ahb_expect(THRESHOLD, 32'h8, "THRESHOLD default");
-    ahb_expect(FLIP_CEILING, 32'h0, "FLIP_CEILING default");
+    ahb_expect(FLIP_CEILING, CEILING_RESET, "FLIP_CEILING default");
     ahb_expect(ARB_THRESHOLD, 32'h0, "ARB_THRESHOLD default");
     ahb_expect(LEVELS_LO, LEVELS_LO_RESET, "LEVELS_LO default");
     ahb_expect(LEVELS_HI, LEVELS_HI_RESET, "LEVELS_HI default");
@@ -1465,6 +1480,7 @@
     ahb_add(0, 1'b1, LEVELS_HI, $urandom & 32'h3f3f3f3f);
     ahb_add(0, 1'b1, THRESHOLD, $urandom);
     ahb_add(0, 1'b1, IRQ_ENABLE, $urandom);
+    ahb_add(0, 1'b1, FLIP_CEILING, $urandom);
     ahb_add(0, 1'b1, ENABLE, $urandom);
     ahb_issue();
     random_traffic();
@@ -1497,6 +1513,7 @@
         end else begin
           ahb_expect(ENABLE, 32'h0, what);
           ahb_expect(THRESHOLD, 32'h8, what);
+          ahb_expect(FLIP_CEILING, CEILING_RESET, what);
           ahb_expect(LEVELS_LO, LEVELS_LO_RESET, what);
           ahb_expect(LEVELS_HI, LEVELS_HI_RESET, what);
           ahb_expect(IRQ_ENABLE, 32'h0, what);
@@ -1571,7 +1588,7 @@
     // reset values
     ahb_expect(ENABLE, 32'h0, "ENABLE reset");
     ahb_expect(THRESHOLD, 32'h8, "THRESHOLD reset");
-    ahb_expect(FLIP_CEILING, 32'h0, "FLIP_CEILING reset");
+    ahb_expect(FLIP_CEILING, CEILING_RESET, "FLIP_CEILING reset");
     ahb_expect(ARB_THRESHOLD, 32'h0, "ARB_THRESHOLD reset");
     ahb_expect(LEVELS_LO, LEVELS_LO_RESET, "LEVELS_LO reset");
     ahb_expect(LEVELS_HI, LEVELS_HI_RESET, "LEVELS_HI reset");
@@ -1608,7 +1625,7 @@
     if (op_data[3] !== 32'h3f3f3f3f) fail($sformatf("LEVELS_LO reads 0x%08x after all ones", op_data[3]));
     if (op_data[5] !== 32'h3f3f3f3f) fail($sformatf("LEVELS_HI reads 0x%08x after all ones", op_data[5]));
     if (op_data[7] !== 32'h10f) fail($sformatf("IRQ_ENABLE reads 0x%08x after all ones", op_data[7]));
-    if (op_data[9] !== 32'h0) fail($sformatf("FLIP_CEILING reads 0x%08x after all ones", op_data[9]));
+    if (op_data[9] !== 32'h3f) fail($sformatf("FLIP_CEILING reads 0x%08x after all ones", op_data[9]));
     if (op_data[11] !== 32'h0) fail($sformatf("ARB_THRESHOLD reads 0x%08x after all ones", op_data[11]));
     if (op_data[13] !== 32'h0) fail($sformatf("IRQ_STATUS reads 0x%08x after writing ones", op_data[13]));
     if ((op_data[15] & ~CONFIG_BUSY) !== IDLE_ALL) fail($sformatf("TRACK_STATUS reads 0x%08x after writing ones", op_data[15]));
@@ -1674,6 +1691,23 @@
       end
     end
 
+    // flip ceiling: six bits, the rest reads 0
+    for (int i = 0; i < 4; i++) begin
+      a = $urandom;
+      ahb_clear();
+      ahb_add(0, 1'b1, FLIP_CEILING, a);
+      ahb_add(0, 1'b0, FLIP_CEILING, 32'h0);
+      ahb_add(0, 1'b0, THRESHOLD, 32'h0);
+      ahb_add(0, 1'b1, FLIP_CEILING, ~a);
+      ahb_add(0, 1'b0, FLIP_CEILING, 32'h0);
+      ahb_add(0, 1'b0, FLIP_CEILING, 32'h0);
+      ahb_issue();
+      if (op_data[1] !== (a & 32'h3f) || op_data[4] !== (~a & 32'h3f) || op_data[5] !== (~a & 32'h3f)) begin
+        fail($sformatf("FLIP_CEILING pass %0d read 0x%08x 0x%08x 0x%08x after 0x%08x", i, op_data[1], op_data[4],
+                       op_data[5], a));
+      end
+    end
+
     // reads in consecutive cycles, and a read, write, read of one address
     ahb_clear();
     ahb_add(0, 1'b1, THRESHOLD, 32'h15);
@@ -1723,6 +1757,70 @@
     ahb_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS at the end");
   endtask
 
+  // flip ceiling: failed groups whose weakest bit lies below, at and above it
+  task automatic test_ceiling();
+    logic [TRACKS-1:0] mask;
+    load_case(0, "ceiling63");
+    load_eco(0);
+    load_case(1, "ceiling8");
+    load_eco(1);
+    mask = case_mask(1);
+    if (case_ceiling[0] != 6'h3f || case_ceiling[1] == 6'h3f) fail("the ceiling cases need 63 and a lower ceiling");
+    for (int t = 0; t < TRACKS; t++) begin
+      if (case_failed[1][t] == case_corrected[1][t]) fail($sformatf("ceiling case track %0d corrects every group", t));
+    end
+    ahb_write(IRQ_ENABLE, 32'h10f);
+    irq_must_be_low = 1;
+
+    // reset value: every failed group corrected
+    ahb_expect(FLIP_CEILING, CEILING_RESET, "FLIP_CEILING before the first record");
+    run_case(0, 100);
+
+    // a ceiling written just ahead of the enable, then a write while the tracks run
+    ready_percent = 80;
+    program_config(1);
+    ahb_clear();
+    ahb_add(0, 1'b1, FLIP_CEILING, {26'h0, case_ceiling[1]});
+    ahb_add(0, 1'b1, ENABLE, {28'h0, mask});
+    ahb_issue();
+    enable_shadow = {28'h0, mask};
+    wait_armed(mask);
+    core_wait(1);
+    for (int t = 0; t < TRACKS; t++) begin
+      expect_record(1, t, case_samples[1][t], accepted[t]);
+      feed_record(1, t, case_samples[1][t], 90, 0);
+    end
+    core_wait(900);
+    ahb_write(FLIP_CEILING, 32'h0);
+    wait_feeds(mask);
+    write_enable(0);
+    ahb_write(FLIP_CEILING, {26'h0, case_ceiling[0]});
+    wait_idle(mask);
+    core_wait(20);
+    check_all_received("ceiling written while running and draining");
+    check_counts(1, mask, "ceiling written while running and draining");
+
+    // the write reached the idle tracks, and a write while armed waits for the next record
+    program_config(0);
+    write_enable(mask);
+    wait_armed(mask);
+    ahb_write(FLIP_CEILING, 32'hffff_ffc0 | case_ceiling[1]);
+    wait_transfer_done("ceiling while armed");
+    core_wait(1);
+    for (int t = 0; t < TRACKS; t++) begin
+      expect_record(0, t, case_samples[0][t], accepted[t]);
+      feed_record(0, t, case_samples[0][t], 95, 0);
+    end
+    wait_feeds(mask);
+    finish_records(0, mask, "ceiling written while armed");
+    ahb_expect(FLIP_CEILING, {26'h0, case_ceiling[1]}, "FLIP_CEILING after the records");
+    run_case(1, 100);
+  endtask
+
+  task automatic test_eco();
+    test_ceiling();
+  endtask
+
   task automatic test_unknown();
     fail($sformatf("no test named %s", test_name));
   endtask
@@ -1819,6 +1917,7 @@
       "reenable":    test_reenable();
       "ahb":         test_ahb();
       "long_drops":  test_long_drops();
+      "eco":         test_eco();
       default:       test_unknown();
     endcase
 
