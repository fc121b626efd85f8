--- a/tb/prml_tb.sv
+++ b/tb/prml_tb.sv
@@ -30,6 +30,8 @@
   localparam logic [31:0] LEVELS_LO_RESET = 32'h0C00_3428;
   localparam logic [31:0] LEVELS_HI_RESET = 32'h180C_0034;
   localparam logic [31:0] CEILING_RESET   = 32'h0000_003F;
+  localparam logic [31:0] ARBITER_RESET   = 32'h0000_00FF;
+  localparam int          ORDER_DEPTH     = 64;
   localparam logic [17:0] PLACEHOLDER     = 18'h3_0000;
   localparam logic [31:0] IDLE_ALL        = 32'h0000_0F00;
   localparam logic [31:0] CONFIG_BUSY     = 32'h0001_0000;
@@ -118,6 +120,9 @@
   logic [17:0] case_word       [SLOTS][TRACKS][WORD_DEPTH];
   logic [5:0]  case_ceiling    [SLOTS];
   logic [7:0]  case_arbiter    [SLOTS];
+  int          case_stall      [SLOTS];
+  int          case_order_size [SLOTS];
+  int          case_order      [SLOTS][ORDER_DEPTH];
   logic [31:0] file_value      [$];
 
   // sample feed
@@ -164,6 +169,17 @@
   bit          latency_bounded;
   int          order_left;
   int          order_last;
+  int          order_skip;
+  int          order_list      [ORDER_DEPTH];
+  int          order_list_size;
+  int          order_list_next;
+  int          run_length;
+  int          run_track;
+  int          run_set;
+  int          known_left      [TRACKS];
+  int          known_skip;
+  int          known_watch;
+  int          known_last;
   int          max_latency_word;
   bit          long_check;
   int          long_received;
@@ -360,6 +376,18 @@
     case_arbiter[slot] = file_value[1][7:0];
   endtask
 
+  // stall and first link words of an arbiter case
+  task automatic load_link(input int slot);
+    read_hex({"tests/cases/", case_name[slot], "/link.hex"}, 2 + ORDER_DEPTH);
+    if (file_value.size() < 2 || file_value.size() != 2 + file_value[1]) begin
+      fail($sformatf("%s link.hex has %0d lines", case_name[slot], file_value.size()));
+      return;
+    end
+    case_stall[slot]      = file_value[0];
+    case_order_size[slot] = file_value[1];
+    for (int i = 0; i < case_order_size[slot]; i++) case_order[slot][i] = file_value[2 + i];
+  endtask
+
   function automatic logic [TRACKS-1:0] case_mask(input int slot);
     logic [TRACKS-1:0] mask;
     for (int t = 0; t < TRACKS; t++) mask[t] = case_samples[slot][t] != 0;
@@ -737,8 +765,48 @@
 
       // transfers
       if (link_valid && link_ready) begin
-        // while every track has words waiting the grants go round in order
-        if (order_left > 0) begin
+        // a round robin grant never passes a track whose words are known to wait
+        if (known_watch > 0) begin
+          if (known_skip > 0) begin
+            known_skip--;
+          end else begin
+            for (int k = 1; k < TRACKS; k++) begin
+              int passed;
+              passed = (known_last + k) % TRACKS;
+              if (passed == int'(link_track)) break;
+              if (known_left[passed] > 0) begin
+                fail($sformatf("track %0d served first, ahead of track %0d with %0d words waiting", link_track, passed,
+                               known_left[passed]));
+                break;
+              end
+            end
+            known_watch--;
+          end
+          known_last = int'(link_track);
+          if (known_left[link_track] > 0) known_left[link_track]--;
+        end
+
+        if (order_list_next < order_list_size) begin
+          if (int'(link_track) != order_list[order_list_next]) begin
+            fail($sformatf("link word %0d of the case from track %0d, expected track %0d", order_list_next,
+                           link_track, order_list[order_list_next]));
+          end
+          order_list_next++;
+        end
+
+        // words granted before a stall, then a run of grants among a set of tracks taken in turn
+        if (order_skip > 0) begin
+          order_skip--;
+          order_last = int'(link_track);
+          run_track  = next_in_set(int'(link_track), run_set);
+        end else if (run_length > 0) begin
+          if (int'(link_track) != run_track) begin
+            fail($sformatf("track %0d granted where the set 0x%0x gives track %0d", link_track, run_set, run_track));
+          end
+          run_track = next_in_set(int'(link_track), run_set);
+          run_length--;
+        end else if (order_left > 0) begin
+          // while every track has words waiting the grants go round in order
           if (order_last >= 0 && int'(link_track) != (order_last + 1) % TRACKS) begin
             fail($sformatf("round robin served track %0d after track %0d", link_track, order_last));
           end
@@ -754,6 +822,11 @@
     end
   end
 
+  function automatic int next_in_set(input int last, input int set);
+    for (int k = 1; k <= TRACKS; k++) if (set[(last + k) % TRACKS]) return (last + k) % TRACKS;
+    return -1;
+  endfunction
+
   // ahb side monitor
   always @(posedge hclk) begin
     if (bench_started) begin
@@ -1382,6 +1455,7 @@
     write_enable(mask);
     wait_armed(mask);
     ahb_write(FLIP_CEILING, 32'h0);
+    ahb_write(ARB_THRESHOLD, 32'h0);
     core_wait(1);
     longest = 0;
     for (int t = 0; t < TRACKS; t++) if (case_samples[0][t] > longest) longest = case_samples[0][t];
@@ -1411,7 +1485,7 @@
     ahb_expect(ENABLE, 32'h0, "ENABLE default");
     ahb_expect(THRESHOLD, 32'h8, "THRESHOLD default");
     ahb_expect(FLIP_CEILING, CEILING_RESET, "FLIP_CEILING default");
-    ahb_expect(ARB_THRESHOLD, 32'h0, "ARB_THRESHOLD default");
+    ahb_expect(ARB_THRESHOLD, ARBITER_RESET, "ARB_THRESHOLD default");
     ahb_expect(LEVELS_LO, LEVELS_LO_RESET, "LEVELS_LO default");
     ahb_expect(LEVELS_HI, LEVELS_HI_RESET, "LEVELS_HI default");
     ahb_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS default");
@@ -1481,6 +1555,7 @@
     ahb_add(0, 1'b1, THRESHOLD, $urandom);
     ahb_add(0, 1'b1, IRQ_ENABLE, $urandom);
     ahb_add(0, 1'b1, FLIP_CEILING, $urandom);
+    ahb_add(0, 1'b1, ARB_THRESHOLD, $urandom);
     ahb_add(0, 1'b1, ENABLE, $urandom);
     ahb_issue();
     random_traffic();
@@ -1514,6 +1589,7 @@
           ahb_expect(ENABLE, 32'h0, what);
           ahb_expect(THRESHOLD, 32'h8, what);
           ahb_expect(FLIP_CEILING, CEILING_RESET, what);
+          ahb_expect(ARB_THRESHOLD, ARBITER_RESET, what);
           ahb_expect(LEVELS_LO, LEVELS_LO_RESET, what);
           ahb_expect(LEVELS_HI, LEVELS_HI_RESET, what);
           ahb_expect(IRQ_ENABLE, 32'h0, what);
@@ -1589,7 +1665,7 @@
     ahb_expect(ENABLE, 32'h0, "ENABLE reset");
     ahb_expect(THRESHOLD, 32'h8, "THRESHOLD reset");
     ahb_expect(FLIP_CEILING, CEILING_RESET, "FLIP_CEILING reset");
-    ahb_expect(ARB_THRESHOLD, 32'h0, "ARB_THRESHOLD reset");
+    ahb_expect(ARB_THRESHOLD, ARBITER_RESET, "ARB_THRESHOLD reset");
     ahb_expect(LEVELS_LO, LEVELS_LO_RESET, "LEVELS_LO reset");
     ahb_expect(LEVELS_HI, LEVELS_HI_RESET, "LEVELS_HI reset");
     ahb_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS reset");
@@ -1626,7 +1702,7 @@
     if (op_data[5] !== 32'h3f3f3f3f) fail($sformatf("LEVELS_HI reads 0x%08x after all ones", op_data[5]));
     if (op_data[7] !== 32'h10f) fail($sformatf("IRQ_ENABLE reads 0x%08x after all ones", op_data[7]));
     if (op_data[9] !== 32'h3f) fail($sformatf("FLIP_CEILING reads 0x%08x after all ones", op_data[9]));
-    if (op_data[11] !== 32'h0) fail($sformatf("ARB_THRESHOLD reads 0x%08x after all ones", op_data[11]));
+    if (op_data[11] !== 32'hff) fail($sformatf("ARB_THRESHOLD reads 0x%08x after all ones", op_data[11]));
     if (op_data[13] !== 32'h0) fail($sformatf("IRQ_STATUS reads 0x%08x after writing ones", op_data[13]));
     if ((op_data[15] & ~CONFIG_BUSY) !== IDLE_ALL) fail($sformatf("TRACK_STATUS reads 0x%08x after writing ones", op_data[15]));
     for (int t = 0; t < TRACKS; t++) begin
@@ -1708,6 +1784,23 @@
       end
     end
 
+    // arbiter threshold: eight bits, the rest reads 0
+    for (int i = 0; i < 4; i++) begin
+      a = $urandom;
+      ahb_clear();
+      ahb_add(0, 1'b1, ARB_THRESHOLD, a);
+      ahb_add(0, 1'b0, ARB_THRESHOLD, 32'h0);
+      ahb_add(0, 1'b0, FLIP_CEILING, 32'h0);
+      ahb_add(0, 1'b1, ARB_THRESHOLD, ~a);
+      ahb_add(0, 1'b0, ARB_THRESHOLD, 32'h0);
+      ahb_add(0, 1'b0, ARB_THRESHOLD, 32'h0);
+      ahb_issue();
+      if (op_data[1] !== (a & 32'hff) || op_data[4] !== (~a & 32'hff) || op_data[5] !== (~a & 32'hff)) begin
+        fail($sformatf("ARB_THRESHOLD pass %0d read 0x%08x 0x%08x 0x%08x after 0x%08x", i, op_data[1], op_data[4],
+                       op_data[5], a));
+      end
+    end
+
     // reads in consecutive cycles, and a read, write, read of one address
     ahb_clear();
     ahb_add(0, 1'b1, THRESHOLD, 32'h15);
@@ -1817,7 +1910,239 @@
     run_case(1, 100);
   endtask
 
+  // a core reset at its minimum length, so that the round robin starts again at track 0
+  task automatic restart_core();
+    irq_must_be_low = 0;
+    core_rst_n = 1'b0;
+    #(core_reset_length());
+    core_rst_n = 1'b1;
+    hclk_wait(75);
+    ahb_expect(ENABLE, 32'h0, "ENABLE after a core reset");
+    ahb_write(IRQ_STATUS, 32'h100);
+    wait_transfer_done("configuration after a core reset");
+    irq_must_be_low = 1;
+  endtask
+
+  // the link cases: two long records and two one-group records that drain in a stall
+  task automatic run_link_case(input int slot);
+    logic [TRACKS-1:0] mask;
+    logic [TRACKS-1:0] short_tracks;
+    int first;
+    load_eco(slot);
+    load_link(slot);
+    mask = case_mask(slot);
+    short_tracks = '0;
+    for (int t = 0; t < TRACKS; t++) short_tracks[t] = case_samples[slot][t] <= 68;
+    restart_core();
+    program_config(slot);
+    ahb_write(ARB_THRESHOLD, {24'h0, case_arbiter[slot]});
+    wait_transfer_done("threshold of a link case");
+    ready_hold_low = 1;
+    write_enable(mask);
+    wait_armed(mask);
+    core_wait(1);
+    order_list_size = case_order_size[slot];
+    order_list_next = 0;
+    for (int i = 0; i < case_order_size[slot]; i++) order_list[i] = case_order[slot][i];
+    for (int t = 0; t < TRACKS; t++) begin
+      expect_record(slot, t, case_samples[slot][t], accepted[t]);
+      feed_record(slot, t, case_samples[slot][t], 100, 0);
+    end
+    first = int'(core_edge) + 1;
+
+    wait_feeds(short_tracks);
+    write_enable(mask & ~short_tracks);
+    while (int'(core_edge) < first + case_stall[slot] - 1) core_wait(1);
+    ready_hold_low = 0;
+    wait_feeds(mask);
+    finish_records(slot, mask, case_name[slot]);
+    if (order_list_next != order_list_size) fail($sformatf("%s: %0d words of the listed order seen", case_name[slot], order_list_next));
+    order_list_size = 0;
+  endtask
+
+  // a threshold write in a stall, and the stall's end at the first arbitration that may use it
+  task automatic write_threshold_in_stall(input logic [7:0] threshold);
+    longint written;
+    fork
+      ahb_write(ARB_THRESHOLD, {24'h0, threshold});
+      begin
+        @(negedge hclk);
+        repeat (2) @(posedge hclk);
+        written = core_edge;
+      end
+    join
+    while (core_edge < written + 5) @(posedge core_clk);
+    #(core_period / 4.0);
+  endtask
+
+  // one track faster than the others, then two, with stalls inside the stall tolerance
+  task automatic test_arbiter_stalls();
+    logic [TRACKS-1:0] mask;
+    int length [TRACKS];
+    load_case(0, "workload");
+    mask = case_mask(0);
+    length = '{110 * 68, 34 * 68, 75 * 68, 34 * 68};
+    ahb_write(IRQ_ENABLE, 32'h10f);
+    irq_must_be_low = 1;
+    program_config(0);
+    ahb_expect(ARB_THRESHOLD, ARBITER_RESET, "ARB_THRESHOLD before the stalls");
+    write_enable(mask);
+    wait_armed(mask);
+    core_wait(1);
+    for (int t = 0; t < TRACKS; t++) begin
+      expect_record(0, t, length[t], accepted[t]);
+      feed_record(0, t, length[t], t == 0 ? 100 : 30, 0);
+    end
+    core_wait(1500);
+
+    // reset value: the base round robin after the two words granted as the stall began, which
+    // may both come from track 0 when the slow tracks had no word then
+    ready_hold_low = 1;
+    core_wait(650);
+    order_skip     = 2;
+    order_left     = 14;
+    ready_hold_low = 0;
+    core_wait(500);
+    if (order_left != 0 || order_skip != 0) fail("fewer than 16 words after the stall at the reset threshold");
+
+    // a threshold written while the tracks run takes effect at once: track 0 alone is above
+    ready_hold_low = 1;
+    core_wait(600);
+    run_set    = 4'b0001;
+    run_length = 4;
+    order_skip = 2;
+    write_threshold_in_stall(8'd100);
+    ready_hold_low = 0;
+    core_wait(500);
+    if (run_length != 0 || order_skip != 0) fail("fewer than 6 words after the stall with track 0 above");
+
+    // tracks 0 and 2 above, served in turn
+    feed_valid_percent[2] = 100;
+    core_wait(300);
+    ready_hold_low = 1;
+    core_wait(650);
+    run_set    = 4'b0101;
+    run_length = 8;
+    order_skip = 2;
+    ready_hold_low = 0;
+    core_wait(500);
+    if (run_length != 0 || order_skip != 0) fail("fewer than 10 words after the stall with tracks 0 and 2 above");
+
+    // back to the reset value in a stall: the base round robin after the first two words
+    ready_hold_low = 1;
+    core_wait(600);
+    order_skip = 2;
+    order_left = 14;
+    write_threshold_in_stall(8'hff);
+    ready_hold_low = 0;
+    core_wait(500);
+    if (order_left != 0 || order_skip != 0) fail("fewer than 16 words after the stall at threshold 255");
+
+    // records cut short of the case, so only the counts' agreement is known
+    wait_feeds(mask);
+    write_enable(0);
+    wait_idle(mask);
+    core_wait(20);
+    check_all_received("arbiter stalls");
+    for (int t = 0; t < TRACKS; t++) begin
+      logic [31:0] failed;
+      logic [31:0] corrected;
+      ahb_read(FAILED + 12'(16 * t), failed);
+      ahb_read(CORRECTED + 12'(16 * t), corrected);
+      if (failed != corrected || failed > case_failed[0][t]) begin
+        fail($sformatf("arbiter stalls track %0d FAILED %0d CORRECTED %0d", t, failed, corrected));
+      end
+      ahb_expect(DROPPED + 12'(16 * t), 32'h0, $sformatf("arbiter stalls track %0d DROPPED", t));
+    end
+    ahb_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS after the arbiter stalls");
+  endtask
+
+  task automatic test_arbiter();
+    test_arbiter_stalls();
+    load_case(0, "arbiter255");
+    run_link_case(0);
+    load_case(1, "arbiter0");
+    run_link_case(1);
+    ahb_write(ARB_THRESHOLD, ARBITER_RESET);
+    wait_transfer_done("threshold back to its reset value");
+  endtask
+
+  // words in the reliability buffer against the threshold: track 0 stops in its record with its
+  // decoder held by a link stall, and tracks 1 and 3 each queue the four words of a one-group record
+  // in the stall. A group that ends at window position 63 is followed by one that starts at position
+  // 0, so at stop_at track 0 has just opened group 16 and written a few of its words
+  task automatic threshold_case(input logic [7:0] threshold, input int stall_at, input int stop_at, input bit above,
+                                input string what);
+    logic [TRACKS-1:0] mask;
+    int first;
+    mask = 4'b1011;
+    restart_core();
+    program_config(0);
+    ahb_write(ARB_THRESHOLD, {24'h0, threshold});
+    wait_transfer_done(what);
+    write_enable(mask);
+    wait_armed(mask);
+    core_wait(1);
+    first = int'(core_edge) + 1;
+    expect_record(0, 0, case_samples[0][0], accepted[0]);
+    feed_record(0, 0, stop_at, 100, 0);
+    for (int t = 1; t < TRACKS; t += 2) begin
+      expect_record(0, t, case_samples[0][t], accepted[t]);
+      feed_record(0, t, case_samples[0][t], 100, stall_at - 280);
+    end
+    fork
+      begin
+        wait_feeds(4'b1010);
+        write_enable(4'b0001);
+      end
+      begin
+        while (int'(core_edge) < first + stall_at) core_wait(1);
+        ready_hold_low = 1;
+      end
+    join
+    while (int'(core_edge) < first + 1450) core_wait(1);
+
+    // after the two words in the link stage
+    if (above) begin
+      order_skip = 2;
+      run_set    = 4'b0001;
+      run_length = 2;
+    end else begin
+      known_left  = '{-1, 4, 0, 4};
+      known_skip  = 2;
+      known_watch = 8;
+      known_last  = -1;
+    end
+    ready_hold_low = 0;
+    core_wait(200);
+    if (run_length != 0 || known_watch != 0) fail($sformatf("%s: too few words after the stall", what));
+    known_watch = 0;
+    run_length  = 0;
+    order_skip  = 0;
+
+    feed_length[0] = case_samples[0][0];
+    wait_feeds(4'b0001);
+    finish_records(0, mask, what);
+  endtask
+
+  task automatic test_threshold_words();
+    load_case(0, "arbiter255");
+    if (case_samples[0][0] < 1360 || case_samples[0][1] != 68 || case_samples[0][3] != 68) begin
+      fail("arbiter255 case no longer fits the threshold cases");
+    end
+    // two groups held and one just opened: at most 39 words, not above 40
+    threshold_case(8'd40, 1140, 1300, 0, "threshold 40 with two groups and one just opened");
+    // one group just opened with at most five words written, not above 17
+    threshold_case(8'd17, 1270, 1300, 0, "threshold 17 with one group just opened");
+    // words written and not read, above 0
+    threshold_case(8'd0, 1270, 1320, 1, "threshold 0 with words written");
+    ahb_write(ARB_THRESHOLD, ARBITER_RESET);
+    wait_transfer_done("threshold back to its reset value");
+  endtask
+
   task automatic test_eco();
+    test_arbiter();
+    test_threshold_words();
     test_ceiling();
   endtask
 
@@ -1844,6 +2169,15 @@
     latency_bounded        = 0;
     order_left             = 0;
     order_last             = -1;
+    order_skip             = 0;
+    order_list_size        = 0;
+    order_list_next        = 0;
+    run_length             = 0;
+    run_track              = -1;
+    run_set                = 0;
+    known_skip             = 0;
+    known_watch            = 0;
+    known_last             = -1;
     span_armed             = 0;
     span_start             = 0;
     span_end               = 0;
