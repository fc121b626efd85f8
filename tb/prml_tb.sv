`timescale 1ns/1ps

module prml_tb;

  localparam int TRACKS        = 4;
  localparam int SLOTS         = 2;
  localparam int SAMPLE_DEPTH  = 40960;
  localparam int WORD_DEPTH    = 2560;
  localparam int ACCEPT_DEPTH  = 65536;
  localparam int EXPECT_DEPTH  = 8192;
  localparam int PERIOD_CYCLES = 1088;
  localparam int SPAN_PERIODS  = 16;
  localparam int LATENCY_LIMIT = 340;
  localparam int RATE_LIMIT    = 941;
  localparam int STALL_PERIODS = 18;
  localparam int PACE_GROUPS   = 8;

  localparam logic [11:0] ENABLE        = 12'h000;
  localparam logic [11:0] THRESHOLD     = 12'h004;
  localparam logic [11:0] FLIP_CEILING  = 12'h008;
  localparam logic [11:0] ARB_THRESHOLD = 12'h00C;
  localparam logic [11:0] LEVELS_LO     = 12'h010;
  localparam logic [11:0] LEVELS_HI     = 12'h014;
  localparam logic [11:0] IRQ_STATUS    = 12'h018;
  localparam logic [11:0] IRQ_ENABLE    = 12'h01C;
  localparam logic [11:0] TRACK_STATUS  = 12'h020;
  localparam logic [11:0] FAILED        = 12'h040;
  localparam logic [11:0] CORRECTED     = 12'h044;
  localparam logic [11:0] DROPPED       = 12'h048;

  localparam logic [31:0] LEVELS_LO_RESET = 32'h0C00_3428;
  localparam logic [31:0] LEVELS_HI_RESET = 32'h180C_0034;
  localparam logic [17:0] PLACEHOLDER     = 18'h3_0000;
  localparam logic [31:0] IDLE_ALL        = 32'h0000_0F00;
  localparam logic [31:0] CONFIG_BUSY     = 32'h0001_0000;

  // ports
  logic                  core_clk;
  logic                  core_rst_n;
  logic                  hclk;
  logic                  hresetn;
  logic [6*TRACKS-1:0]   sample_data;
  logic [TRACKS-1:0]     sample_valid;
  logic                  link_valid;
  logic                  link_ready;
  logic [15:0]           link_data;
  logic [1:0]            link_erasure;
  logic [1:0]            link_track;
  logic                  ahb_hsel;
  logic [11:0]           ahb_haddr;
  logic [1:0]            ahb_htrans;
  logic                  ahb_hwrite;
  logic [2:0]            ahb_hsize;
  logic [2:0]            ahb_hburst;
  logic [3:0]            ahb_hprot;
  logic [31:0]           ahb_hwdata;
  logic                  ahb_hready;
  logic                  ahb_hreadyout;
  logic                  ahb_hresp;
  logic [31:0]           ahb_hrdata;
  logic                  irq;
  logic                  test_mode;
  logic                  scan_en;
  logic [7:0]            scan_in;
  logic [7:0]            scan_out;

  prml dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .sample_data   (sample_data),
    .sample_valid  (sample_valid),
    .link_valid    (link_valid),
    .link_ready    (link_ready),
    .link_data     (link_data),
    .link_erasure  (link_erasure),
    .link_track    (link_track),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run settings
  string       test_name;
  real         watchdog_us;
  int unsigned seed;
  real         core_period;
  real         hclk_period;
  real         hclk_phase;
  int          errors;
  longint      core_edge;
  bit          bench_started;

  // test cases
  string       case_name       [SLOTS];
  logic [5:0]  case_level      [SLOTS][8];
  logic [5:0]  case_threshold  [SLOTS];
  int          case_samples    [SLOTS][TRACKS];
  int          case_words      [SLOTS][TRACKS];
  int          case_failed     [SLOTS][TRACKS];
  int          case_corrected  [SLOTS][TRACKS];
  logic [5:0]  case_sample     [SLOTS][TRACKS][SAMPLE_DEPTH];
  logic [17:0] case_word       [SLOTS][TRACKS][WORD_DEPTH];
  logic [31:0] file_value      [$];

  // sample feed
  typedef enum logic [1:0] {FEED_OFF, FEED_RANDOM, FEED_RECORD, FEED_CODED} feed_mode_t;
  feed_mode_t  feed_mode          [TRACKS];
  int          feed_slot          [TRACKS];
  int          feed_index         [TRACKS];
  int          feed_length        [TRACKS];
  int          feed_delay         [TRACKS];
  int          feed_valid_percent [TRACKS];
  int          random_valid_percent;
  int          accepted           [TRACKS];
  int          accept_edge        [TRACKS][ACCEPT_DEPTH];

  // coded records
  logic [67:0] coded_bits         [TRACKS];
  int          coded_group        [TRACKS];
  logic [1:0]  coded_previous     [TRACKS];

  // link
  int          ready_percent;
  bit          ready_hold_low;
  bit          link_must_be_idle;
  bit          previous_stalled;
  logic [19:0] previous_word;
  int          edges_since_core_reset;

  // scoreboard
  bit          check_words;
  bit          allow_drops;
  logic [17:0] expect_word        [TRACKS][EXPECT_DEPTH];
  bit          expect_exact       [TRACKS][EXPECT_DEPTH];
  bit          expect_partial     [TRACKS][EXPECT_DEPTH];
  int          expect_group_first [TRACKS][EXPECT_DEPTH];
  int          expect_group_size  [TRACKS][EXPECT_DEPTH];
  int          expect_first_bit   [TRACKS][EXPECT_DEPTH];
  bit          expect_steady      [TRACKS][EXPECT_DEPTH];
  int          expect_count       [TRACKS];
  int          received           [TRACKS];
  int          dropped_seen       [TRACKS];
  int          unchecked_words;
  logic [17:0] group_word         [TRACKS][4];
  int          max_latency;
  bit          latency_bounded;
  int          order_left;
  int          order_last;
  int          max_latency_word;
  bit          long_check;
  int          long_received;
  int          long_group_placeholders;
  int          long_dropped;
  int          long_run;
  int          long_longest;
  int          long_mismatches;
  int          long_first_placeholder;
  bit          span_armed;
  longint      span_start;
  longint      span_end;
  int          span_words         [TRACKS];

  // register side
  logic [31:0] enable_shadow;
  bit          irq_must_be_low;
  logic [31:0] hrdata_at_edge;

  // reporting
  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0t ps, core edge %0d: %s", $time, core_edge, message);
    if (errors >= 20) begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $finish;
    end
  endfunction

  function automatic logic [5:0] random_sample();
    return 6'($urandom);
  endfunction

  // coded records: user word n of a record, written with the substitution rule and sent as
  // noise-free samples at the reset levels, so that every word is known at any length
  function automatic logic [15:0] coded_user(input int n);
    logic [31:0] x;
    x = 32'(n) * 32'h9e37_79b1;
    x = x ^ (x >> 15);
    return x[31:16] ^ x[15:0];
  endfunction

  function automatic logic [16:0] codeword(input logic [15:0] user, input logic flag);
    logic [15:0] data;
    data = flag ? user ^ 16'haaaa : user;
    return {flag, data};
  endfunction

  function automatic int transitions(input logic [16:0] x);
    int count;
    count = 0;
    for (int k = 0; k < 16; k++) count += int'(x[k] != x[k + 1]);
    return count;
  endfunction

  // group bit 17c + k is x[k] of codeword c
  function automatic logic [67:0] coded_group_bits(input int group);
    logic [67:0] bits;
    logic parity;
    parity = 1'b0;
    for (int c = 0; c < 4; c++) begin
      logic [15:0] user;
      logic [16:0] word;
      logic flag;
      user = coded_user(4 * group + c);
      if (c < 3) flag = transitions(codeword(user, 1'b1)) < transitions(codeword(user, 1'b0));
      else flag = parity ^ (^user);
      word = codeword(user, flag);
      parity = parity ^ (^word);
      for (int k = 0; k < 17; k++) bits[17 * c + k] = word[16 - k];
    end
    return bits;
  endfunction

  function automatic logic [5:0] reset_level(input int pattern);
    logic [63:0] levels;
    levels = {LEVELS_HI_RESET, LEVELS_LO_RESET};
    return levels[8 * pattern +: 6];
  endfunction

  function automatic logic [5:0] coded_sample(input int t, input int n);
    logic bit_now;
    if (n / 68 != coded_group[t]) begin
      coded_group[t] = n / 68;
      coded_bits[t]  = coded_group_bits(n / 68);
    end
    bit_now = coded_bits[t][n % 68];
    coded_sample = reset_level({bit_now, coded_previous[t]});
    coded_previous[t] = {bit_now, coded_previous[t][1]};
  endfunction

  // clocks
  // periods are read from the plusargs at time 0, before the first edge
  initial begin
    core_clk = 1'b0;
    #(0.5);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    hclk = 1'b0;
    #(0.5);
    #(hclk_phase);
    forever #(hclk_period / 2.0) hclk = ~hclk;
  end

  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge core_clk);
    #(core_period / 4.0);
  endtask

  task automatic hclk_wait(input int cycles);
    repeat (cycles) @(negedge hclk);
  endtask

  // case files
  task automatic read_hex(input string path, input int limit);
    int fd;
    logic [31:0] value;
    file_value.delete();
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fscanf(fd, "%h", value) == 1) begin
      if (file_value.size() >= limit) begin
        fail($sformatf("%s holds more than %0d lines", path, limit));
        break;
      end
      file_value.push_back(value);
    end
    $fclose(fd);
  endtask

  task automatic load_case(input int slot, input string name);
    string directory;
    directory = {"tests/cases/", name, "/"};
    case_name[slot] = name;

    read_hex({directory, "config.hex"}, 9);
    if (file_value.size() != 9) begin
      fail($sformatf("%sconfig.hex has %0d lines, not 9", directory, file_value.size()));
      return;
    end
    for (int p = 0; p < 8; p++) case_level[slot][p] = file_value[p][5:0];
    case_threshold[slot] = file_value[8][5:0];

    read_hex({directory, "summary.hex"}, 16);
    if (file_value.size() != 16) begin
      fail($sformatf("%ssummary.hex has %0d lines, not 16", directory, file_value.size()));
      return;
    end
    for (int t = 0; t < TRACKS; t++) begin
      case_samples[slot][t]   = file_value[4 * t];
      case_words[slot][t]     = file_value[4 * t + 1];
      case_failed[slot][t]    = file_value[4 * t + 2];
      case_corrected[slot][t] = file_value[4 * t + 3];
    end

    for (int t = 0; t < TRACKS; t++) begin
      if (case_samples[slot][t] == 0) continue;
      read_hex($sformatf("%strack%0d.samples.hex", directory, t), SAMPLE_DEPTH);
      if (file_value.size() != case_samples[slot][t]) begin
        fail($sformatf("%s track %0d has %0d samples, summary says %0d", name, t, file_value.size(),
                       case_samples[slot][t]));
      end
      for (int i = 0; i < file_value.size(); i++) case_sample[slot][t][i] = file_value[i][5:0];

      read_hex($sformatf("%strack%0d.expect.hex", directory, t), WORD_DEPTH);
      if (file_value.size() != case_words[slot][t]) begin
        fail($sformatf("%s track %0d has %0d words, summary says %0d", name, t, file_value.size(),
                       case_words[slot][t]));
      end
      if (case_words[slot][t] != (case_samples[slot][t] + 16) / 17) begin
        fail($sformatf("%s track %0d: %0d words for %0d samples", name, t, case_words[slot][t],
                       case_samples[slot][t]));
      end
      for (int i = 0; i < file_value.size(); i++) case_word[slot][t][i] = file_value[i][17:0];
    end
    $display("case %s: samples %0d %0d %0d %0d, failed groups %0d %0d %0d %0d", name,
             case_samples[slot][0], case_samples[slot][1], case_samples[slot][2], case_samples[slot][3],
             case_failed[slot][0], case_failed[slot][1], case_failed[slot][2], case_failed[slot][3]);
  endtask

  function automatic logic [TRACKS-1:0] case_mask(input int slot);
    logic [TRACKS-1:0] mask;
    for (int t = 0; t < TRACKS; t++) mask[t] = case_samples[slot][t] != 0;
    return mask;
  endfunction

  // ahb master
  // kinds: 0 nonseq, 1 seq, 2 idle, 3 busy, 4 not selected, 5 hready low
  int          op_count;
  int          op_kind    [16];
  logic        op_write   [16];
  logic [11:0] op_address [16];
  logic [2:0]  op_size    [16];
  logic [31:0] op_data    [16];

  always @(posedge hclk) begin
    hrdata_at_edge <= ahb_hrdata;
  end

  task automatic ahb_idle_phase();
    ahb_hsel   = 1'($urandom);
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'($urandom);
    ahb_haddr  = 12'($urandom);
    ahb_hsize  = 3'b010;
    ahb_hburst = 3'b000;
    ahb_hprot  = 4'b0011;
    ahb_hready = 1'b1;
  endtask

  task automatic ahb_clear();
    op_count = 0;
  endtask

  task automatic ahb_add(input int kind, input logic write, input logic [11:0] address,
                         input logic [31:0] data, input logic [2:0] size = 3'b010);
    op_kind[op_count]    = kind;
    op_write[op_count]   = write;
    op_address[op_count] = address;
    op_data[op_count]    = data;
    op_size[op_count]    = size;
    op_count++;
  endtask

  // issues the list back to back from the next hclk falling edge
  task automatic ahb_issue(input bit at_this_edge = 0);
    if (!at_this_edge) @(negedge hclk);
    for (int k = 0; k <= op_count + 1; k++) begin
      if (k > 0) @(negedge hclk);
      if (k >= 2 && !op_write[k - 2]) op_data[k - 2] = hrdata_at_edge;
      if (k >= 1 && k <= op_count && op_write[k - 1]) ahb_hwdata = op_data[k - 1];
      else ahb_hwdata = $urandom;
      if (k < op_count) begin
        ahb_hsel   = 1'b1;
        ahb_htrans = 2'b10;
        ahb_hwrite = op_write[k];
        ahb_haddr  = op_address[k];
        ahb_hsize  = op_size[k];
        ahb_hburst = 3'($urandom);
        ahb_hprot  = 4'($urandom);
        ahb_hready = 1'b1;
        case (op_kind[k])
          1: ahb_htrans = 2'b11;
          2: ahb_htrans = 2'b00;
          3: ahb_htrans = 2'b01;
          4: ahb_hsel = 1'b0;
          5: ahb_hready = 1'b0;
          default: ;
        endcase
      end else begin
        ahb_idle_phase();
      end
    end
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    ahb_clear();
    ahb_add(0, 1'b1, address, data);
    ahb_issue();
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    ahb_clear();
    ahb_add(0, 1'b0, address, 32'h0);
    ahb_issue();
    data = op_data[0];
  endtask

  task automatic ahb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    ahb_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: read 0x%03x returned 0x%08x, expected 0x%08x", what, address, data, expected));
    end
  endtask

  // polls until (value & mask) == want, and fails after timeout_us
  task automatic ahb_poll(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] want,
                          input int timeout_us, input string what);
    logic [31:0] data;
    realtime limit;
    limit = $realtime + timeout_us * 1000.0;
    forever begin
      ahb_read(address, data);
      if ((data & mask) == want) return;
      if ($realtime > limit) begin
        fail($sformatf("%s: 0x%03x reads 0x%08x after %0d us, waiting for 0x%08x under mask 0x%08x",
                       what, address, data, timeout_us, want, mask));
        return;
      end
      hclk_wait(8);
    end
  endtask

  task automatic wait_transfer_done(input string what);
    hclk_wait(40);
    ahb_poll(TRACK_STATUS, CONFIG_BUSY, 32'h0, 20, what);
  endtask

  // software steps
  task automatic program_config(input int slot);
    logic [31:0] low;
    logic [31:0] high;
    low  = {2'b00, case_level[slot][3], 2'b00, case_level[slot][2], 2'b00, case_level[slot][1],
            2'b00, case_level[slot][0]};
    high = {2'b00, case_level[slot][7], 2'b00, case_level[slot][6], 2'b00, case_level[slot][5],
            2'b00, case_level[slot][4]};
    ahb_clear();
    ahb_add(0, 1'b1, LEVELS_LO, low);
    ahb_add(0, 1'b1, LEVELS_HI, high);
    ahb_add(0, 1'b1, THRESHOLD, {26'h0, case_threshold[slot]});
    ahb_add(0, 1'b0, LEVELS_LO, 32'h0);
    ahb_add(0, 1'b0, LEVELS_HI, 32'h0);
    ahb_add(0, 1'b0, THRESHOLD, 32'h0);
    ahb_issue();
    if (op_data[3] !== low || op_data[4] !== high || op_data[5] !== {26'h0, case_threshold[slot]}) begin
      fail($sformatf("configuration of %s reads back 0x%08x 0x%08x 0x%08x", case_name[slot], op_data[3],
                     op_data[4], op_data[5]));
    end
  endtask

  task automatic write_enable(input logic [TRACKS-1:0] mask);
    enable_shadow = {28'h0, mask};
    ahb_write(ENABLE, enable_shadow);
  endtask

  task automatic wait_armed(input logic [TRACKS-1:0] mask);
    ahb_poll(TRACK_STATUS, {28'h0, mask}, {28'h0, mask}, 40, "armed");
  endtask

  // the mirrors can be 1 us old, so an idle bit is trusted only after that
  task automatic wait_idle(input logic [TRACKS-1:0] mask, input int timeout_us = 60);
    wait_transfer_done("transfer before idle");
    hclk_wait(75);
    ahb_poll(TRACK_STATUS, {20'h0, mask, 8'h0}, {20'h0, mask, 8'h0}, timeout_us, "idle");
  endtask

  // scoreboard
  task automatic scoreboard_clear();
    for (int t = 0; t < TRACKS; t++) begin
      expect_count[t] = 0;
      received[t]     = 0;
      dropped_seen[t] = 0;
    end
  endtask

  // expected words of the first length samples of a slot's track
  // window w takes its values from samples before 64(w+2) but is produced in slot w+3, so a
  // record cut short has a tail of groups whose data are unknown, and the groups of the last four
  // windows of a record wait for the drain and are left out of the latency
  task automatic expect_record(input int slot, input int t, input int length, input int first_sample);
    int words;
    int base;
    bit cut;
    base  = expect_count[t];
    cut   = length < case_samples[slot][t];
    words = (length + 16) / 17;
    if (base + words > EXPECT_DEPTH) begin
      fail("scoreboard depth exceeded");
      return;
    end
    for (int i = 0; i < words; i++) begin
      int group;
      int group_end;
      int last_window;
      group       = i / 4;
      group_end   = 68 * group + 67;
      last_window = group_end / 64;
      expect_word[t][base + i]        = case_word[slot][t][i];
      expect_partial[t][base + i]     = group_end >= length;
      expect_exact[t][base + i]       = !cut || (!expect_partial[t][base + i] && 64 * (last_window + 2) <= length);
      expect_steady[t][base + i]      = !expect_partial[t][base + i] && 64 * (last_window + 4) <= length;
      expect_group_first[t][base + i] = base + 4 * group;
      expect_group_size[t][base + i]  = (words - 4 * group) < 4 ? words - 4 * group : 4;
      expect_first_bit[t][base + i]   = 17 * i + 1 < length ? first_sample + 17 * i + 1 : -1;
      if (!cut && expect_partial[t][base + i] && case_word[slot][t][i][17:16] != 2'b11) begin
        fail($sformatf("%s track %0d word %0d of the partial last group lacks the erasure flags",
                       case_name[slot], t, i));
      end
    end
    expect_count[t] = base + words;
  endtask

  // drop whatever a reset removed
  task automatic expect_truncate();
    for (int t = 0; t < TRACKS; t++) expect_count[t] = received[t];
  endtask

  function automatic void take_word(input int t, input logic [17:0] word);
    int i;
    int first;
    int size;
    bit placeholder;
    bit good;
    int matched;
    int placeholders;
    i = received[t];
    if (i >= expect_count[t]) begin
      fail($sformatf("track %0d: unexpected word 0x%05x (%0d words expected)", t, word, expect_count[t]));
      return;
    end
    first       = expect_group_first[t][i];
    size        = expect_group_size[t][i];
    placeholder = word == PLACEHOLDER;
    group_word[t][i - first] = word;
    good = expect_exact[t][i] ? word == expect_word[t][i] : !expect_partial[t][i] || word[17:16] == 2'b11;
    if (!good && !placeholder) begin
      fail($sformatf("track %0d word %0d: got 0x%05x, expected 0x%05x%s", t, i, word, expect_word[t][i],
                     expect_exact[t][i] ? "" : " (erasure flags only)"));
    end
    // latency counts where samples went on after the group; groups at a record end wait for the drain
    if (!placeholder && expect_steady[t][i] && expect_first_bit[t][i] < accepted[t]) begin
      int latency;
      latency = int'(core_edge) - accept_edge[t][expect_first_bit[t][i]];
      if (latency_bounded && latency > LATENCY_LIMIT) begin
        fail($sformatf("track %0d word %0d left %0d cycles after its first user bit", t, i, latency));
      end
      if (latency > max_latency) begin
        max_latency      = latency;
        max_latency_word = i;
      end
    end
    received[t] = i + 1;
    if (i != first + size - 1) return;

    // whole group seen
    matched      = 0;
    placeholders = 0;
    for (int k = 0; k < size; k++) begin
      if (expect_exact[t][first + k] && group_word[t][k] == expect_word[t][first + k]) matched++;
      // a partial group of a record cut short has unknown data under both erasure flags, which can
      // decode to 0 and look exactly like a placeholder, so such a word is not counted as one
      if (group_word[t][k] == PLACEHOLDER && (expect_exact[t][first + k] || !expect_partial[t][first + k])) placeholders++;
    end
    if (matched == size) return;
    if (placeholders == size && size == 4) begin
      dropped_seen[t]++;
      if (!allow_drops) fail($sformatf("track %0d: group at word %0d dropped without a long stall", t, first));
    end else if (placeholders != 0) begin
      fail($sformatf("track %0d: group at word %0d mixes %0d placeholders with words", t, first, placeholders));
    end
  endfunction

  // coded record of track 0: every word in its place, dropped groups as four placeholders
  function automatic void long_take(input int t, input logic [17:0] word);
    int n;
    int last_window;
    n = long_received;
    long_received++;
    if (t != 0) begin
      fail($sformatf("word 0x%05x from track %0d, which has no record", word, t));
      return;
    end
    // groups that end within two windows of the record end depend on the drain padding
    last_window = (68 * (n / 4) + 67) / 64;
    if (word == PLACEHOLDER) begin
      long_group_placeholders++;
      if (long_first_placeholder < 0) long_first_placeholder = n;
    end else if (64 * (last_window + 2) <= feed_length[0] && word !== {2'b00, coded_user(n)}) begin
      long_mismatches++;
      if (long_mismatches <= 4) fail($sformatf("long record word %0d: got 0x%05x, expected 0x%05x", n, word,
                                               {2'b00, coded_user(n)}));
    end
    if (n % 4 != 3) return;
    if (long_group_placeholders == 4) begin
      long_dropped++;
      long_run++;
      if (long_run > long_longest) long_longest = long_run;
    end else begin
      if (long_group_placeholders != 0) begin
        fail($sformatf("long record group at word %0d mixes %0d placeholders with words", n - 3,
                       long_group_placeholders));
      end
      long_run = 0;
    end
    long_group_placeholders = 0;
  endfunction

  task automatic check_all_received(input string what);
    for (int t = 0; t < TRACKS; t++) begin
      if (received[t] != expect_count[t]) begin
        fail($sformatf("%s: track %0d delivered %0d of %0d words", what, t, received[t], expect_count[t]));
      end
    end
  endtask

  task automatic check_counts(input int slot, input logic [TRACKS-1:0] mask, input string what);
    for (int t = 0; t < TRACKS; t++) begin
      if (!mask[t]) continue;
      ahb_expect(FAILED + 12'(16 * t), case_failed[slot][t], $sformatf("%s track %0d FAILED", what, t));
      ahb_expect(CORRECTED + 12'(16 * t), case_corrected[slot][t], $sformatf("%s track %0d CORRECTED", what, t));
      ahb_expect(DROPPED + 12'(16 * t), dropped_seen[t], $sformatf("%s track %0d DROPPED", what, t));
    end
  endtask

  // sample driver
  always @(negedge core_clk) begin
    for (int t = 0; t < TRACKS; t++) begin
      logic valid;
      logic [5:0] data;
      valid = 1'b0;
      data  = random_sample();
      case (feed_mode[t])
        FEED_RANDOM: valid = ($urandom % 100) < random_valid_percent;
        FEED_RECORD: begin
          if (feed_delay[t] > 0) begin
            feed_delay[t]--;
          end else if (feed_index[t] < feed_length[t]) begin
            valid = ($urandom % 100) < feed_valid_percent[t];
            if (valid) data = case_sample[feed_slot[t]][t][feed_index[t]];
          end
        end
        // a sample every cycle, so each one driven is taken at the next edge
        FEED_CODED: begin
          if (feed_index[t] < feed_length[t]) begin
            valid = 1'b1;
            data  = coded_sample(t, feed_index[t]);
            feed_index[t]++;
          end
        end
        default: ;
      endcase
      sample_valid[t]          = valid;
      sample_data[6 * t +: 6] = data;
    end
    link_ready = !ready_hold_low && ($urandom % 100) < ready_percent;
  end

  // core side monitor
  always @(posedge core_clk) begin
    core_edge++;
    if (core_rst_n) edges_since_core_reset++;
    else edges_since_core_reset = 0;

    // accepted samples
    for (int t = 0; t < TRACKS; t++) begin
      if (feed_mode[t] == FEED_RECORD && sample_valid[t] && feed_delay[t] == 0 && feed_index[t] < feed_length[t]) begin
        if (accepted[t] < ACCEPT_DEPTH) accept_edge[t][accepted[t]] = int'(core_edge);
        accepted[t]++;
        feed_index[t]++;
      end
    end

    if (bench_started) begin
      // link rules
      if ((!core_rst_n || edges_since_core_reset <= 2) && link_valid) fail("link_valid during a core reset");
      if (link_must_be_idle && link_valid) fail("link_valid while no track may send");
      if (!core_rst_n || edges_since_core_reset <= 2) previous_stalled = 0;
      if (previous_stalled && (!link_valid || {link_erasure, link_track, link_data} != previous_word)) begin
        fail($sformatf("stalled link word changed from 0x%05x to 0x%05x (valid %0d)", previous_word,
                       {link_erasure, link_track, link_data}, link_valid));
      end
      previous_stalled = link_valid && !link_ready;
      previous_word    = {link_erasure, link_track, link_data};

      // transfers
      if (link_valid && link_ready) begin
        // while every track has words waiting the grants go round in order
        if (order_left > 0) begin
          if (order_last >= 0 && int'(link_track) != (order_last + 1) % TRACKS) begin
            fail($sformatf("round robin served track %0d after track %0d", link_track, order_last));
          end
          order_last = int'(link_track);
          order_left--;
        end
        if (int'(link_track) >= TRACKS) fail($sformatf("link_track %0d", link_track));
        else if (long_check) long_take(int'(link_track), {link_erasure, link_data});
        else if (!check_words) unchecked_words++;
        else take_word(int'(link_track), {link_erasure, link_data});
        if (span_armed && core_edge >= span_start && core_edge < span_end) span_words[link_track]++;
      end
    end
  end

  // ahb side monitor
  always @(posedge hclk) begin
    if (bench_started) begin
      if (ahb_hreadyout !== 1'b1) fail("ahb_hreadyout is not 1");
      if (ahb_hresp !== 1'b0) fail("ahb_hresp is not 0");
      if (irq_must_be_low && irq !== 1'b0) fail("irq raised");
    end
  end

  // resets
  task automatic reset_both();
    #(1.0);
    core_rst_n = 1'b0;
    hresetn    = 1'b0;
    hclk_wait(6);
    core_rst_n = 1'b1;
    hresetn    = 1'b1;
    hclk_wait(2);
  endtask

  function automatic real core_reset_length();
    real length;
    length = 4.0 * core_period;
    if (4.0 * hclk_period > length) length = 4.0 * hclk_period;
    return length;
  endfunction

  // records
  task automatic feed_record(input int slot, input int t, input int length, input int valid_percent,
                             input int delay);
    feed_slot[t]          = slot;
    feed_index[t]         = 0;
    feed_length[t]        = length;
    feed_delay[t]         = delay;
    feed_valid_percent[t] = valid_percent;
    feed_mode[t]          = FEED_RECORD;
  endtask

  function automatic bit feed_done(input int t);
    return feed_mode[t] != FEED_RECORD || feed_index[t] >= feed_length[t];
  endfunction

  task automatic start_records(input int slot, input logic [TRACKS-1:0] mask, input int valid_percent);
    write_enable(mask);
    wait_armed(mask);
    core_wait(1);
    for (int t = 0; t < TRACKS; t++) begin
      if (!mask[t]) continue;
      expect_record(slot, t, case_samples[slot][t], accepted[t]);
      feed_record(slot, t, case_samples[slot][t], valid_percent, 0);
    end
  endtask

  task automatic wait_feeds(input logic [TRACKS-1:0] mask);
    bit busy;
    do begin
      core_wait(16);
      busy = 0;
      for (int t = 0; t < TRACKS; t++) if (mask[t] && !feed_done(t)) busy = 1;
    end while (busy);
    for (int t = 0; t < TRACKS; t++) if (mask[t]) feed_mode[t] = FEED_OFF;
  endtask

  task automatic finish_records(input int slot, input logic [TRACKS-1:0] mask, input string what);
    write_enable(enable_shadow[TRACKS-1:0] & ~mask);
    wait_idle(mask);
    core_wait(20);
    check_all_received(what);
    check_counts(slot, mask, what);
  endtask

  task automatic run_case(input int slot, input int valid_percent);
    logic [TRACKS-1:0] mask;
    mask = case_mask(slot);
    program_config(slot);
    start_records(slot, mask, valid_percent);
    wait_feeds(mask);
    finish_records(slot, mask, case_name[slot]);
  endtask

  // workload: every track a sample per cycle, link always ready
  task automatic test_workload();
    logic [TRACKS-1:0] mask;
    logic [31:0] last_failed [TRACKS];
    logic [31:0] value;
    int rate;
    int slowest;
    load_case(0, "workload");
    mask = case_mask(0);
    if (mask != 4'hf) fail("workload case must drive every track");
    for (int t = 0; t < TRACKS; t++) begin
      if (case_samples[0][t] < (3 + SPAN_PERIODS + 2) * PERIOD_CYCLES) fail("workload case is too short");
      last_failed[t] = 0;
    end
    ahb_write(IRQ_ENABLE, 32'h10f);
    irq_must_be_low = 1;
    latency_bounded = 1;
    program_config(0);
    order_last = TRACKS - 1;
    order_left = TRACKS;
    start_records(0, mask, 100);
    span_start = core_edge + 1 + 3 * PERIOD_CYCLES;
    span_end   = span_start + SPAN_PERIODS * PERIOD_CYCLES;
    span_armed = 1;

    // counts read while counting never fall
    while (!feed_done(0)) begin
      core_wait(1500);
      for (int t = 0; t < TRACKS; t++) begin
        ahb_read(FAILED + 12'(16 * t), value);
        if (value < last_failed[t] || value > case_failed[0][t]) begin
          fail($sformatf("track %0d FAILED read 0x%0x while counting, after 0x%0x", t, value, last_failed[t]));
        end
        last_failed[t] = value;
      end
    end
    wait_feeds(mask);
    finish_records(0, mask, "workload");

    slowest = 0;
    rate    = 1 << 30;
    for (int t = 0; t < TRACKS; t++) begin
      int track_rate;
      track_rate = int'((longint'(span_words[t]) * 16 * 1000) / (span_end - span_start));
      if (track_rate < rate) begin
        rate    = track_rate;
        slowest = t;
      end
    end
    $display("FIGURE latency_cycles %0d", max_latency);
    $display("FIGURE track_bits_per_kcycle %0d", rate);
    $display("largest latency at word %0d", max_latency_word);
    $display("slowest track %0d: %0d words in %0d cycles", slowest, span_words[slowest], span_end - span_start);
    if (max_latency > LATENCY_LIMIT) fail($sformatf("latency %0d cycles over %0d", max_latency, LATENCY_LIMIT));
    if (rate < RATE_LIMIT) fail($sformatf("throughput %0d user bits per 1000 cycles under %0d", rate, RATE_LIMIT));
  endtask

  // noisy channels and random samples, with sample gaps and link backpressure
  task automatic test_noisy();
    ahb_write(IRQ_ENABLE, 32'h10f);
    irq_must_be_low = 1;
    ready_percent   = 70;
    load_case(0, "noisy");
    run_case(0, 85);
    load_case(1, "noisy2");
    run_case(1, 70);
    load_case(0, "stress");
    run_case(0, 100);
    load_case(1, "fine");
    run_case(1, 85);
    load_case(0, "impulse");
    run_case(0, 75);
  endtask

  task automatic test_dr1();
    irq_must_be_low = 1;
    load_case(0, "dr1");
    latency_bounded = 1;
    run_case(0, 100);
    latency_bounded = 0;
    ready_percent = 60;
    run_case(0, 90);
  endtask

  // link stalls: 700 cycles without a drop, then a long one that drops groups, then the pace of
  // one track alone after a stall
  task automatic release_stall();
    ready_hold_low = 0;
    order_last     = -1;
    order_left     = 16;
  endtask

  task automatic test_stalls();
    logic [TRACKS-1:0] mask;
    logic [31:0] value;
    int length;
    load_case(0, "workload");
    mask   = case_mask(0);
    length = case_samples[0][0];
    if (length < 1550 + STALL_PERIODS * 1050 + 2000) fail("workload case too short for the stall periods");
    ahb_write(IRQ_ENABLE, 32'h100);
    irq_must_be_low = 1;
    program_config(0);
    write_enable(mask);
    wait_armed(mask);
    core_wait(1);
    for (int t = 0; t < TRACKS; t++) begin
      expect_record(0, t, length, accepted[t]);
      feed_record(0, t, length, 100, 0);
    end

    // the specified stall tolerance, again and again with 350 ready cycles between stalls, which
    // must clear each stall's backlog
    core_wait(1200);
    for (int stall = 0; stall < STALL_PERIODS; stall++) begin
      ready_hold_low = 1;
      core_wait(700);
      release_stall();
      core_wait(350);
      if (order_left != 0) fail($sformatf("fewer than 16 words after stall %0d", stall));
    end
    core_wait(350);
    for (int t = 0; t < TRACKS; t++) begin
      ahb_expect(DROPPED + 12'(16 * t), 32'h0, $sformatf("track %0d after %0d stalls of 700 cycles", t, STALL_PERIODS));
    end
    ahb_expect(IRQ_STATUS, 32'h0, "status after the 700-cycle stalls");

    // a stall past the record end
    allow_drops    = 1;
    ready_hold_low = 1;
    core_wait(2000);
    ahb_read(IRQ_STATUS, value);
    if (value[TRACKS-1:0] != mask) fail($sformatf("IRQ_STATUS 0x%0x during the long stall", value));
    wait_feeds(mask);
    write_enable(0);
    core_wait(800);
    release_stall();
    wait_idle(mask);
    core_wait(20);
    check_all_received("stalls");

    for (int t = 0; t < TRACKS; t++) begin
      logic [31:0] failed;
      logic [31:0] corrected;
      if (dropped_seen[t] == 0) fail($sformatf("track %0d dropped no group in the long stall", t));
      if (group_word[t][0] != PLACEHOLDER) begin
        fail($sformatf("track %0d: the last group of the record was not dropped", t));
      end
      ahb_expect(DROPPED + 12'(16 * t), dropped_seen[t], $sformatf("track %0d DROPPED", t));
      ahb_read(FAILED + 12'(16 * t), failed);
      ahb_read(CORRECTED + 12'(16 * t), corrected);
      if (failed != corrected || failed > case_failed[0][t] + 4) begin
        fail($sformatf("track %0d FAILED %0d CORRECTED %0d with %0d in the whole record", t, failed, corrected,
                       case_failed[0][t]));
      end
    end

    // overflow status and interrupt
    ahb_expect(IRQ_STATUS, {28'h0, mask}, "overflow status");
    if (irq !== 1'b0) fail("irq with only the core-reset bit enabled");
    irq_must_be_low = 0;
    ahb_write(IRQ_ENABLE, 32'h10f);
    hclk_wait(3);
    if (irq !== 1'b1) fail("irq low with overflow status enabled");
    for (int t = 0; t < TRACKS; t++) begin
      ahb_write(IRQ_STATUS, 32'h1 << t);
      hclk_wait(3);
      ahb_expect(IRQ_STATUS, {28'h0, mask} & ~((32'h2 << t) - 1), $sformatf("status after clearing bit %0d", t));
      if (irq !== (t < TRACKS - 1)) fail($sformatf("irq is %0d after clearing overflow bit %0d", irq, t));
    end

    backlog_pace();
  endtask

  // one track alone with a backlog reads a buffer word in every cycle, so after a stall it
  // delivers a group every 18 cycles until the backlog has left
  task automatic backlog_pace();
    int length;
    length = 68 * 48;
    scoreboard_clear();
    allow_drops = 0;
    write_enable(4'b0001);
    wait_armed(4'b0001);
    core_wait(1);
    expect_record(0, 0, length, accepted[0]);
    feed_record(0, 0, length, 100, 0);
    core_wait(1200);
    ready_hold_low = 1;
    core_wait(700);
    ready_hold_low = 0;

    // the queue and the link stage empty first, and the buffer's backlog of about ten groups
    // lasts about 200 cycles
    span_words[0] = 0;
    span_start    = core_edge + 24;
    span_end      = span_start + 18 * PACE_GROUPS;
    span_armed    = 1;
    core_wait(24 + 18 * PACE_GROUPS + 1);
    span_armed = 0;
    $display("backlog of track 0: %0d words in %0d cycles", span_words[0], span_end - span_start);
    if (span_words[0] < 4 * PACE_GROUPS) begin
      fail($sformatf("track 0 delivered %0d words in %0d cycles with a backlog, not a group every 18 cycles",
                     span_words[0], span_end - span_start));
    end

    wait_feeds(4'b0001);
    write_enable(4'b0000);
    wait_idle(4'b0001);
    core_wait(20);
    check_all_received("backlog of one track");
    ahb_expect(DROPPED, 32'h0, "track 0 DROPPED after a 700-cycle stall alone");
  endtask

  // a stall long enough to drop more groups than a 15-bit count holds, with one track at a sample
  // per cycle; too long for the sign-off runs, so only make long-bench runs it
  task automatic test_long_drops();
    int stall_cycles;
    int groups;
    int spare;
    longint stall_end;
    logic [31:0] value;
    if (!$value$plusargs("stall_cycles=%d", stall_cycles)) stall_cycles = 2_250_000;
    // no erasures for reliability, so every word of a group that is not dropped is exact
    irq_must_be_low = 0;
    ahb_write(THRESHOLD, 32'h0);
    wait_transfer_done("threshold of the long record");
    write_enable(4'b0001);
    wait_armed(4'b0001);
    core_wait(1);
    long_check        = 1;
    coded_group[0]    = -1;
    coded_previous[0] = 2'b00;
    feed_index[0]     = 0;
    feed_length[0]    = 32'h7fff_ffff;
    feed_mode[0]      = FEED_CODED;

    core_wait(3000);
    if (long_received == 0 || long_dropped != 0) fail($sformatf("%0d words and %0d drops before the stall",
                                                              long_received, long_dropped));
    ahb_expect(DROPPED, 32'h0, "DROPPED before the stall");
    ready_hold_low = 1;
    core_wait(stall_cycles);
    $display("stall of %0d cycles ends, %0d words delivered, %0d groups sent", stall_cycles, long_received,
             feed_index[0] / 68);
    ready_hold_low = 0;

    // the link takes a word a cycle and the track makes four in 68, so the backlog and the drops
    // that it causes clear
    spare = 0;
    stall_end = core_edge;
    while (spare < 20) begin
      core_wait(1000);
      if (long_received >= 4 * (feed_index[0] / 68) - 80) spare++;
      else spare = 0;
      if (core_edge > stall_end + stall_cycles / 10 + 100000) begin
        fail($sformatf("backlog not cleared: %0d words of %0d groups", long_received, feed_index[0] / 68));
        break;
      end
    end
    ahb_read(DROPPED, value);
    $display("after the stall: %0d words, %0d dropped groups, longest run %0d, DROPPED %0d", long_received,
             long_dropped, long_longest, value);
    if (value != long_dropped) fail($sformatf("DROPPED reads %0d with %0d groups delivered as placeholders", value,
                                              long_dropped));

    // end on a group boundary and drain
    groups = feed_index[0] / 68 + 40;
    feed_length[0] = 68 * groups;
    while (feed_index[0] < feed_length[0]) core_wait(16);
    feed_mode[0] = FEED_OFF;
    write_enable(4'b0000);
    wait_idle(4'b0001);
    core_wait(20);
    ahb_read(DROPPED, value);
    $display("long record: %0d groups, %0d words, %0d placeholder groups from word %0d, longest run %0d", groups,
             long_received, long_dropped, long_first_placeholder, long_longest);
    if (long_received != 4 * groups) fail($sformatf("long record delivered %0d words for %0d groups", long_received,
                                                    groups));
    if (value != long_dropped) fail($sformatf("DROPPED reads %0d after the drain, %0d groups were placeholders",
                                              value, long_dropped));
    if (long_longest <= 32767) fail($sformatf("the stall dropped at most %0d groups in a row", long_longest));
    if (long_mismatches != 0) fail($sformatf("%0d words of the long record out of place", long_mismatches));
    long_check = 0;
  endtask

  // records that end at odd positions, each track disabled when its own record ends
  task automatic test_drain();
    logic [TRACKS-1:0] mask;
    logic [TRACKS-1:0] running;
    load_case(0, "drain");
    mask = case_mask(0);
    ahb_write(IRQ_ENABLE, 32'h10f);
    irq_must_be_low = 1;
    program_config(0);
    write_enable(mask);
    wait_armed(mask);
    core_wait(1);
    for (int t = 0; t < TRACKS; t++) begin
      if (!mask[t]) continue;
      if (case_samples[0][t] % 68 == 0) $display("drain case track %0d ends on a group boundary", t);
      expect_record(0, t, case_samples[0][t], accepted[t]);
      feed_record(0, t, case_samples[0][t], t < 2 ? 100 : 80, 0);
    end

    running = mask;
    while (running != 0) begin
      core_wait(8);
      for (int t = 0; t < TRACKS; t++) begin
        if (running[t] && feed_done(t)) begin
          feed_mode[t] = FEED_OFF;
          running[t]   = 1'b0;
          write_enable(enable_shadow[TRACKS-1:0] & ~(4'b1 << t));
          wait_transfer_done("disable");
          // draining tracks ignore samples
          feed_mode[t] = FEED_RANDOM;
        end
      end
    end
    random_valid_percent = 100;
    wait_idle(mask);
    for (int t = 0; t < TRACKS; t++) feed_mode[t] = FEED_OFF;
    core_wait(20);
    check_all_received("drain");
    check_counts(0, mask, "drain");
  endtask

  // core reset alone in mid-traffic
  task automatic test_core_reset();
    logic [TRACKS-1:0] mask;
    load_case(0, "workload");
    load_case(1, "short");
    mask = case_mask(0);
    ahb_write(IRQ_ENABLE, 32'h100);
    program_config(0);
    start_records(0, mask, 100);
    core_wait(1500 + $urandom % 200);
    #(core_period * ($urandom % 100) / 100.0);

    core_rst_n = 1'b0;
    random_valid_percent = 100;
    for (int t = 0; t < TRACKS; t++) feed_mode[t] = FEED_RANDOM;
    expect_truncate();
    #(0.01);
    if (link_valid !== 1'b0) fail("link_valid not cleared by the core reset");
    link_must_be_idle = 1;
    for (int t = 0; t < TRACKS; t++) if (received[t] == 0) fail($sformatf("track %0d sent nothing before the reset", t));
    #(core_reset_length());
    core_rst_n = 1'b1;

    // first cycle after the reset
    ahb_clear();
    ahb_add(0, 1'b1, THRESHOLD, 32'h2a);
    ahb_add(0, 1'b0, THRESHOLD, 32'h0);
    ahb_issue();
    if (op_data[1] !== 32'h2a) fail($sformatf("THRESHOLD reads 0x%0x after a write in the first cycle", op_data[1]));

    hclk_wait(75);
    ahb_expect(ENABLE, 32'h0, "ENABLE after a core reset");
    ahb_expect(IRQ_STATUS, 32'h100, "IRQ_STATUS after a core reset");
    ahb_expect(TRACK_STATUS, IDLE_ALL, "TRACK_STATUS after a core reset");
    for (int t = 0; t < TRACKS; t++) begin
      ahb_expect(FAILED + 12'(16 * t), 32'h0, "FAILED after a core reset");
      ahb_expect(CORRECTED + 12'(16 * t), 32'h0, "CORRECTED after a core reset");
      ahb_expect(DROPPED + 12'(16 * t), 32'h0, "DROPPED after a core reset");
    end
    if (irq !== 1'b1) fail("irq low after a core reset");
    ahb_write(IRQ_STATUS, 32'h100);
    hclk_wait(3);
    ahb_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS after its clear");
    if (irq !== 1'b0) fail("irq high after the clear");
    irq_must_be_low = 1;
    core_wait(200);

    // the tracks restart only when enabled again
    for (int t = 0; t < TRACKS; t++) feed_mode[t] = FEED_OFF;
    core_wait(2);
    link_must_be_idle = 0;
    run_case(1, 100);

    // a reset while drained words wait behind a stalled link
    program_config(1);
    start_records(1, case_mask(1), 100);
    wait_feeds(case_mask(1));
    ready_hold_low = 1;
    write_enable(0);
    core_wait(700);
    #(core_period * ($urandom % 100) / 100.0);
    irq_must_be_low = 0;
    core_rst_n = 1'b0;
    expect_truncate();
    #(core_reset_length());
    core_rst_n = 1'b1;
    link_must_be_idle = 1;
    ready_hold_low    = 0;
    hclk_wait(75);
    ahb_expect(TRACK_STATUS, IDLE_ALL, "TRACK_STATUS after a reset in the drain");
    ahb_expect(IRQ_STATUS, 32'h100, "IRQ_STATUS after a reset in the drain");
    ahb_write(IRQ_STATUS, 32'h100);
    link_must_be_idle = 0;
    run_case(1, 100);

    // short records right after a reset in mid-record
    for (int round = 0; round < 3; round++) begin
      int length [TRACKS];
      length = '{1 + round, 17 + round, 68 - round, 69 + 40 * round};
      program_config(1);
      start_records(1, case_mask(1), 100);
      core_wait(150 + $urandom % 200);
      #(core_period * ($urandom % 100) / 100.0);
      irq_must_be_low = 0;
      core_rst_n = 1'b0;
      for (int t = 0; t < TRACKS; t++) feed_mode[t] = FEED_RANDOM;
      expect_truncate();
      #(core_reset_length());
      core_rst_n = 1'b1;
      link_must_be_idle = 1;
      hclk_wait(75);
      ahb_expect(TRACK_STATUS, IDLE_ALL, "TRACK_STATUS after a reset in mid-record");
      ahb_write(IRQ_STATUS, 32'h100);
      for (int t = 0; t < TRACKS; t++) feed_mode[t] = FEED_OFF;
      link_must_be_idle = 0;

      write_enable(4'hf);
      wait_armed(4'hf);
      core_wait(1);
      for (int t = 0; t < TRACKS; t++) begin
        expect_record(1, t, length[t], accepted[t]);
        feed_record(1, t, length[t], 100, 0);
      end
      wait_feeds(4'hf);
      write_enable(0);
      wait_idle(4'hf);
      core_wait(20);
      check_all_received("short records after a reset");
    end

    counts_through_reset(2000.0 + 1.0 * ($urandom % 2001));
    record_after_reset(1, 600.0);
    record_after_reset(1, 1200.0);
    record_after_reset(1, 2000.0);
  endtask

  // mirror reads during and after a long core reset: from 1 us into it every read must give a
  // state the core had within the last 1 us, so counts and armed bits read 0
  task automatic counts_through_reset(input real length_ns);
    logic [31:0] value;
    logic [31:0] failed [TRACKS];
    realtime fall;
    realtime rise;
    realtime start;
    bit reading;
    int reads;
    int checked;
    int stale;
    load_case(0, "noisy");
    program_config(0);

    // tracks 0 and 1 end records with failed and dropped groups, tracks 2 and 3 stay armed
    irq_must_be_low = 0;
    allow_drops = 1;
    write_enable(4'b0011);
    wait_armed(4'b0011);
    core_wait(1);
    for (int t = 0; t < 2; t++) begin
      expect_record(0, t, case_samples[0][t], accepted[t]);
      feed_record(0, t, case_samples[0][t], 100, 0);
    end
    core_wait(300);
    ready_hold_low = 1;
    core_wait(1600);
    ready_hold_low = 0;
    wait_feeds(4'b0011);
    write_enable(4'b0000);
    wait_idle(4'b0011);
    core_wait(20);
    check_all_received("records before a long core reset");
    allow_drops = 0;
    for (int t = 0; t < 2; t++) begin
      ahb_read(FAILED + 12'(16 * t), failed[t]);
      ahb_expect(DROPPED + 12'(16 * t), dropped_seen[t], "DROPPED before a long core reset");
      if (failed[t] == 0 || dropped_seen[t] == 0) begin
        fail($sformatf("track %0d: FAILED %0d and %0d dropped groups before a long core reset", t, failed[t],
                       dropped_seen[t]));
      end
    end
    write_enable(4'b1100);
    wait_armed(4'b1100);
    ahb_expect(TRACK_STATUS, 32'h0000_030c, "TRACK_STATUS before a long core reset");

    reads   = 0;
    checked = 0;
    stale   = 0;
    reading = 1;
    fall    = $realtime;
    rise    = fall + length_ns;
    fork
      begin
        core_rst_n = 1'b0;
        expect_truncate();
        #(length_ns);
        core_rst_n = 1'b1;
      end
      while (reading) begin
        for (int k = 0; k < 1 + 3 * TRACKS; k++) begin
          logic [11:0] address;
          address = k == 0 ? TRACK_STATUS : (FAILED + 12'(16 * ((k - 1) / 3) + 4 * ((k - 1) % 3)));
          start = $realtime;
          ahb_read(address, value);
          reads++;
          if (address == TRACK_STATUS) value = value & ~CONFIG_BUSY;
          // the core's tracks are idle once the reset has ended
          if (start >= fall + 1100.0) begin
            checked++;
            if ((start >= rise + 1200.0 && address == TRACK_STATUS && value !== IDLE_ALL)
                || (address == TRACK_STATUS ? value[TRACKS-1:0] != 0 : value != 0)) begin
              stale++;
              if (stale <= 4) fail($sformatf("0x%03x reads 0x%08x %0.0f ns into a core reset of %0.0f ns", address,
                                             value, start - fall, length_ns));
            end
          end
        end
        if ($realtime > rise + 3000.0) reading = 0;
      end
    join
    $display("core reset of %0.0f ns: %0d mirror reads, %0d of them checked", length_ns, reads, checked);
    if (stale != 0) fail($sformatf("%0d of %0d reads from 1.1 us into a core reset of %0.0f ns gave a state older than 1 us",
                                   stale, checked, length_ns));
    ahb_expect(ENABLE, 32'h0, "ENABLE after a long core reset");
    ahb_write(IRQ_STATUS, 32'h10f);
    scoreboard_clear();
  endtask

  // the software sequence of a record, started while the core is still in reset: the first sample
  // driven after the armed bit reads 1 must be bit 0 of the record
  task automatic record_after_reset(input int slot, input real length_ns);
    logic [TRACKS-1:0] mask;
    logic [31:0] value;
    logic [31:0] enable;
    realtime fall;
    realtime armed_at;
    mask = case_mask(slot);
    program_config(slot);
    write_enable(mask);
    wait_armed(mask);
    irq_must_be_low = 0;
    fall = $realtime;
    fork
      begin
        core_rst_n = 1'b0;
        expect_truncate();
        #(length_ns);
        core_rst_n = 1'b1;
      end
      begin
        for (int i = 0; i < 100; i++) begin
          ahb_read(IRQ_STATUS, value);
          ahb_read(ENABLE, enable);
          if (value[8] && enable == 0) break;
        end
        if (!value[8] || enable != 0) fail($sformatf("IRQ_STATUS 0x%0x and ENABLE 0x%0x in a core reset", value, enable));
        ahb_write(IRQ_STATUS, 32'h100);
        write_enable(mask);
        wait_armed(mask);
        armed_at = $realtime;
        core_wait(1);
        for (int t = 0; t < TRACKS; t++) begin
          if (!mask[t]) continue;
          expect_record(slot, t, case_samples[slot][t], accepted[t]);
          feed_record(slot, t, case_samples[slot][t], 100, 0);
        end
      end
    join
    $display("core reset of %0.0f ns: armed read %0.0f ns after it began", length_ns, armed_at - fall);
    wait_feeds(mask);
    finish_records(slot, mask, $sformatf("record armed in a core reset of %0.0f ns", length_ns));
    ahb_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS after a record armed in a core reset");
  endtask

  // hclk reset alone in mid-traffic, with accesses in the first cycle after it
  task automatic test_hclk_reset();
    logic [TRACKS-1:0] mask;
    int longest;
    load_case(0, "drain");
    load_case(1, "short");
    mask = case_mask(0);
    ahb_write(IRQ_ENABLE, 32'h10f);
    program_config(0);
    write_enable(mask);
    wait_armed(mask);
    core_wait(1);
    longest = 0;
    for (int t = 0; t < TRACKS; t++) if (case_samples[0][t] > longest) longest = case_samples[0][t];
    for (int t = 0; t < TRACKS; t++) begin
      if (!mask[t]) continue;
      expect_record(0, t, case_samples[0][t], accepted[t]);
      feed_record(0, t, case_samples[0][t], 100, longest - case_samples[0][t]);
    end
    wait_feeds(mask);

    // every record ends in the same cycle, and the reset follows
    @(negedge hclk);
    hresetn = 1'b0;
    hclk_wait(1);
    ahb_clear();
    ahb_add(0, 1'b1, IRQ_ENABLE, 32'h10f);
    ahb_add(0, 1'b0, IRQ_ENABLE, 32'h0);
    fork
      begin
        @(negedge hclk);
        hresetn = 1'b1;
      end
      ahb_issue();
    join
    if (op_data[1] !== 32'h10f) fail($sformatf("IRQ_ENABLE reads 0x%0x after a write in the first cycle", op_data[1]));
    irq_must_be_low = 1;
    ahb_expect(ENABLE, 32'h0, "ENABLE default");
    ahb_expect(THRESHOLD, 32'h8, "THRESHOLD default");
    ahb_expect(FLIP_CEILING, 32'h0, "FLIP_CEILING default");
    ahb_expect(ARB_THRESHOLD, 32'h0, "ARB_THRESHOLD default");
    ahb_expect(LEVELS_LO, LEVELS_LO_RESET, "LEVELS_LO default");
    ahb_expect(LEVELS_HI, LEVELS_HI_RESET, "LEVELS_HI default");
    ahb_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS default");

    // the tracks drain
    wait_idle(mask);
    core_wait(20);
    check_all_received("drain after an hclk reset");
    check_counts(0, mask, "drain after an hclk reset");

    // a read in the first cycle
    @(negedge hclk);
    hresetn = 1'b0;
    hclk_wait(1);
    ahb_clear();
    ahb_add(0, 1'b0, LEVELS_HI, 32'h0);
    ahb_add(0, 1'b0, IRQ_ENABLE, 32'h0);
    fork
      begin
        @(negedge hclk);
        hresetn = 1'b1;
      end
      ahb_issue();
    join
    if (op_data[0] !== LEVELS_HI_RESET || op_data[1] !== 32'h0) begin
      fail($sformatf("reads in the first cycles after an hclk reset gave 0x%08x 0x%08x", op_data[0], op_data[1]));
    end
    wait_transfer_done("transfer after an hclk reset");
    wait_idle(4'hf);
    run_case(1, 100);
  endtask

  // resets at their minimum length from a random state, swept over a configuration transfer
  task automatic random_traffic();
    ready_percent      = 30 + $urandom % 71;
    random_valid_percent = 20 + $urandom % 81;
    for (int t = 0; t < TRACKS; t++) feed_mode[t] = FEED_RANDOM;
  endtask

  task automatic pulse_reset(input int kind);
    int cycles;
    cycles = int'(core_reset_length() / hclk_period + 0.999);
    if (kind == 0) begin
      core_rst_n = 1'b0;
      #(core_reset_length());
      core_rst_n = 1'b1;
    end else begin
      @(negedge hclk);
      hresetn = 1'b0;
      if (kind == 2) core_rst_n = 1'b0;
      hclk_wait(kind == 2 ? cycles : 2);
      hresetn    = 1'b1;
      core_rst_n = 1'b1;
    end
  endtask

  task automatic test_resets();
    int steps [3];
    steps = '{16, 10, 10};
    load_case(0, "short");
    check_words = 0;

    // random start
    ahb_clear();
    ahb_add(0, 1'b1, LEVELS_LO, $urandom & 32'h3f3f3f3f);
    ahb_add(0, 1'b1, LEVELS_HI, $urandom & 32'h3f3f3f3f);
    ahb_add(0, 1'b1, THRESHOLD, $urandom);
    ahb_add(0, 1'b1, IRQ_ENABLE, $urandom);
    ahb_add(0, 1'b1, ENABLE, $urandom);
    ahb_issue();
    random_traffic();
    core_wait(300 + $urandom % 2000);

    for (int kind = 0; kind < 3; kind++) begin
      for (int step = 0; step < steps[kind]; step++) begin
        logic [31:0] value;
        logic [31:0] threshold;
        string what;
        what = $sformatf("%s reset %0d cycles into a transfer", kind == 0 ? "core" : kind == 1 ? "hclk" : "both",
                         step);
        if ($urandom % 2) ahb_write(ENABLE, $urandom);
        else ahb_write(THRESHOLD, $urandom);
        if (kind == 0) begin
          core_wait(step);
          #(core_period * ($urandom % 100) / 100.0);
        end else begin
          hclk_wait(step);
        end
        pulse_reset(kind);
        if (kind != 1) link_must_be_idle = 1;
        hclk_wait(75);

        if (kind == 0) begin
          ahb_expect(ENABLE, 32'h0, what);
          ahb_read(IRQ_STATUS, value);
          if (!value[8]) fail($sformatf("%s: no core-reset status", what));
          ahb_write(IRQ_STATUS, 32'h100);
        end else begin
          ahb_expect(ENABLE, 32'h0, what);
          ahb_expect(THRESHOLD, 32'h8, what);
          ahb_expect(LEVELS_LO, LEVELS_LO_RESET, what);
          ahb_expect(LEVELS_HI, LEVELS_HI_RESET, what);
          ahb_expect(IRQ_ENABLE, 32'h0, what);
          ahb_expect(IRQ_STATUS, 32'h0, what);
        end
        // no track restarts on its own after a core reset
        if (kind != 1) begin
          ahb_expect(TRACK_STATUS, IDLE_ALL, what);
          for (int t = 0; t < TRACKS; t++) ahb_expect(FAILED + 12'(16 * t), 32'h0, what);
          link_must_be_idle = 0;
        end

        // the handshake still runs
        threshold = $urandom & 32'h3f;
        ahb_write(THRESHOLD, threshold);
        wait_transfer_done(what);
        ahb_expect(THRESHOLD, threshold, what);
        ahb_write(ENABLE, $urandom);
      end
    end

    // a clean record afterwards
    write_enable(0);
    for (int t = 0; t < TRACKS; t++) feed_mode[t] = FEED_OFF;
    ready_percent = 100;
    wait_idle(4'hf);
    core_wait(30);
    $display("resets: %0d words before the final record were not checked", unchecked_words);
    scoreboard_clear();
    check_words = 1;
    ahb_write(IRQ_STATUS, 32'hffffffff);
    run_case(0, 100);
  endtask

  // disable and enable one cycle apart, with new levels for the next record
  task automatic test_reenable();
    logic [TRACKS-1:0] mask;
    load_case(0, "short");
    load_case(1, "noisy2");
    mask = case_mask(0);
    if (case_threshold[0] == case_threshold[1] && case_level[0] == case_level[1]) fail("the two cases share a config");
    program_config(0);
    start_records(0, mask, 100);
    wait_feeds(mask);
    program_config(1);

    ahb_clear();
    ahb_add(0, 1'b1, ENABLE, 32'h0);
    ahb_add(0, 1'b1, ENABLE, {28'h0, mask});
    ahb_issue();
    wait_armed(mask);
    core_wait(1);
    for (int t = 0; t < TRACKS; t++) begin
      expect_record(1, t, case_samples[1][t], accepted[t]);
      feed_record(1, t, case_samples[1][t], 100, 0);
    end
    wait_feeds(mask);
    finish_records(1, mask, "record after the re-enable");
  endtask

  // register map and back-to-back transfers
  task automatic test_ahb();
    logic [11:0] unmapped [12];
    logic [31:0] value;
    logic [31:0] a;
    logic [31:0] b;
    unmapped = '{12'h024, 12'h028, 12'h03c, 12'h04c, 12'h05c, 12'h07c, 12'h080, 12'h100, 12'h440, 12'h800,
                 12'h818, 12'hffc};
    irq_must_be_low = 1;
    hclk_wait(75);

    // reset values
    ahb_expect(ENABLE, 32'h0, "ENABLE reset");
    ahb_expect(THRESHOLD, 32'h8, "THRESHOLD reset");
    ahb_expect(FLIP_CEILING, 32'h0, "FLIP_CEILING reset");
    ahb_expect(ARB_THRESHOLD, 32'h0, "ARB_THRESHOLD reset");
    ahb_expect(LEVELS_LO, LEVELS_LO_RESET, "LEVELS_LO reset");
    ahb_expect(LEVELS_HI, LEVELS_HI_RESET, "LEVELS_HI reset");
    ahb_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS reset");
    ahb_expect(IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset");
    ahb_expect(TRACK_STATUS, IDLE_ALL, "TRACK_STATUS reset");
    for (int t = 0; t < TRACKS; t++) begin
      ahb_expect(FAILED + 12'(16 * t), 32'h0, "FAILED reset");
      ahb_expect(CORRECTED + 12'(16 * t), 32'h0, "CORRECTED reset");
      ahb_expect(DROPPED + 12'(16 * t), 32'h0, "DROPPED reset");
    end
    foreach (unmapped[i]) ahb_expect(unmapped[i], 32'h0, "unmapped address");

    // access types
    ahb_clear();
    ahb_add(0, 1'b1, THRESHOLD, 32'hffffffff);
    ahb_add(0, 1'b0, THRESHOLD, 32'h0);
    ahb_add(0, 1'b1, LEVELS_LO, 32'hffffffff);
    ahb_add(0, 1'b0, LEVELS_LO, 32'h0);
    ahb_add(0, 1'b1, LEVELS_HI, 32'hffffffff);
    ahb_add(0, 1'b0, LEVELS_HI, 32'h0);
    ahb_add(0, 1'b1, IRQ_ENABLE, 32'hffffffff);
    ahb_add(0, 1'b0, IRQ_ENABLE, 32'h0);
    ahb_add(0, 1'b1, FLIP_CEILING, 32'hffffffff);
    ahb_add(0, 1'b0, FLIP_CEILING, 32'h0);
    ahb_add(0, 1'b1, ARB_THRESHOLD, 32'hffffffff);
    ahb_add(0, 1'b0, ARB_THRESHOLD, 32'h0);
    ahb_add(0, 1'b1, IRQ_STATUS, 32'hffffffff);
    ahb_add(0, 1'b0, IRQ_STATUS, 32'h0);
    ahb_add(0, 1'b1, TRACK_STATUS, 32'hffffffff);
    ahb_add(0, 1'b0, TRACK_STATUS, 32'h0);
    ahb_issue();
    if (op_data[1] !== 32'h3f) fail($sformatf("THRESHOLD reads 0x%08x after all ones", op_data[1]));
    if (op_data[3] !== 32'h3f3f3f3f) fail($sformatf("LEVELS_LO reads 0x%08x after all ones", op_data[3]));
    if (op_data[5] !== 32'h3f3f3f3f) fail($sformatf("LEVELS_HI reads 0x%08x after all ones", op_data[5]));
    if (op_data[7] !== 32'h10f) fail($sformatf("IRQ_ENABLE reads 0x%08x after all ones", op_data[7]));
    if (op_data[9] !== 32'h0) fail($sformatf("FLIP_CEILING reads 0x%08x after all ones", op_data[9]));
    if (op_data[11] !== 32'h0) fail($sformatf("ARB_THRESHOLD reads 0x%08x after all ones", op_data[11]));
    if (op_data[13] !== 32'h0) fail($sformatf("IRQ_STATUS reads 0x%08x after writing ones", op_data[13]));
    if ((op_data[15] & ~CONFIG_BUSY) !== IDLE_ALL) fail($sformatf("TRACK_STATUS reads 0x%08x after writing ones", op_data[15]));
    for (int t = 0; t < TRACKS; t++) begin
      ahb_clear();
      ahb_add(0, 1'b1, FAILED + 12'(16 * t), 32'hffffffff);
      ahb_add(0, 1'b1, CORRECTED + 12'(16 * t), 32'hffffffff);
      ahb_add(0, 1'b1, DROPPED + 12'(16 * t), 32'hffffffff);
      ahb_add(0, 1'b0, FAILED + 12'(16 * t), 32'h0);
      ahb_add(0, 1'b0, CORRECTED + 12'(16 * t), 32'h0);
      ahb_add(0, 1'b0, DROPPED + 12'(16 * t), 32'h0);
      ahb_issue();
      if (op_data[3] !== 0 || op_data[4] !== 0 || op_data[5] !== 0) fail($sformatf("track %0d counts writable", t));
    end

    // ENABLE arms the tracks
    ahb_clear();
    ahb_add(0, 1'b1, ENABLE, 32'hffffffff);
    ahb_add(0, 1'b0, ENABLE, 32'h0);
    ahb_issue();
    if (op_data[1] !== 32'hf) fail($sformatf("ENABLE reads 0x%08x after all ones", op_data[1]));
    wait_armed(4'hf);
    ahb_expect(TRACK_STATUS, 32'h0000_000f, "TRACK_STATUS armed");
    ahb_write(ENABLE, 32'h0);
    wait_idle(4'hf);

    // unmapped writes go nowhere
    foreach (unmapped[i]) ahb_write(unmapped[i], 32'hffffffff);
    foreach (unmapped[i]) ahb_expect(unmapped[i], 32'h0, "unmapped address after a write");
    ahb_expect(ENABLE, 32'h0, "ENABLE after unmapped writes");
    ahb_expect(THRESHOLD, 32'h3f, "THRESHOLD after unmapped writes");
    ahb_expect(LEVELS_LO, 32'h3f3f3f3f, "LEVELS_LO after unmapped writes");
    ahb_expect(LEVELS_HI, 32'h3f3f3f3f, "LEVELS_HI after unmapped writes");
    ahb_expect(IRQ_ENABLE, 32'h10f, "IRQ_ENABLE after unmapped writes");
    ahb_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS after unmapped writes");

    // write then read of one address in consecutive cycles
    for (int i = 0; i < 6; i++) begin
      a = $urandom;
      b = $urandom;
      ahb_clear();
      ahb_add(0, 1'b1, THRESHOLD, a);
      ahb_add(0, 1'b0, THRESHOLD, 32'h0);
      ahb_add(0, 1'b1, LEVELS_LO, b);
      ahb_add(0, 1'b0, LEVELS_LO, 32'h0);
      ahb_add(0, 1'b1, LEVELS_HI, a ^ b);
      ahb_add(0, 1'b0, LEVELS_HI, 32'h0);
      ahb_add(0, 1'b1, IRQ_ENABLE, b);
      ahb_add(0, 1'b0, IRQ_ENABLE, 32'h0);
      ahb_add(0, 1'b0, LEVELS_LO, 32'h0);
      ahb_add(0, 1'b0, THRESHOLD, 32'h0);
      ahb_add(0, 1'b0, LEVELS_HI, 32'h0);
      ahb_add(0, 1'b1, THRESHOLD, ~a);
      ahb_add(0, 1'b1, THRESHOLD, b);
      ahb_add(0, 1'b0, THRESHOLD, 32'h0);
      ahb_issue();
      if (op_data[1] !== (a & 32'h3f) || op_data[9] !== (a & 32'h3f) || op_data[3] !== (b & 32'h3f3f3f3f)
          || op_data[8] !== (b & 32'h3f3f3f3f) || op_data[5] !== ((a ^ b) & 32'h3f3f3f3f)
          || op_data[10] !== ((a ^ b) & 32'h3f3f3f3f) || op_data[7] !== (b & 32'h10f)
          || op_data[13] !== (b & 32'h3f)) begin
        fail($sformatf("back-to-back pass %0d read %08x %08x %08x %08x %08x %08x %08x %08x", i, op_data[1],
                       op_data[3], op_data[5], op_data[7], op_data[8], op_data[9], op_data[10], op_data[13]));
      end
    end

    // reads in consecutive cycles, and a read, write, read of one address
    ahb_clear();
    ahb_add(0, 1'b1, THRESHOLD, 32'h15);
    ahb_add(0, 1'b1, IRQ_ENABLE, 32'h00a);
    ahb_add(0, 1'b1, LEVELS_LO, 32'h01020304);
    ahb_add(0, 1'b1, LEVELS_HI, 32'h05060708);
    ahb_add(0, 1'b0, ENABLE, 32'h0);
    ahb_add(0, 1'b0, THRESHOLD, 32'h0);
    ahb_add(0, 1'b0, LEVELS_LO, 32'h0);
    ahb_add(0, 1'b0, LEVELS_HI, 32'h0);
    ahb_add(0, 1'b0, IRQ_ENABLE, 32'h0);
    ahb_add(0, 1'b0, TRACK_STATUS, 32'h0);
    ahb_add(0, 1'b0, 12'h024, 32'h0);
    ahb_add(0, 1'b0, THRESHOLD, 32'h0);
    ahb_add(0, 1'b1, THRESHOLD, 32'h2b);
    ahb_add(0, 1'b0, THRESHOLD, 32'h0);
    ahb_issue();
    if (op_data[4] !== 0 || op_data[5] !== 32'h15 || op_data[6] !== 32'h01020304 || op_data[7] !== 32'h05060708
        || op_data[8] !== 32'h00a || (op_data[9] & ~CONFIG_BUSY) !== IDLE_ALL || op_data[10] !== 0 || op_data[11] !== 32'h15
        || op_data[13] !== 32'h2b) begin
      fail($sformatf("consecutive reads %08x %08x %08x %08x %08x %08x %08x %08x %08x", op_data[4], op_data[5],
                     op_data[6], op_data[7], op_data[8], op_data[9], op_data[10], op_data[11], op_data[13]));
    end

    // transfers that are not taken, a sequential one, and address bits 1:0 and size ignored
    ahb_clear();
    ahb_add(2, 1'b1, THRESHOLD, 32'h01);
    ahb_add(3, 1'b1, THRESHOLD, 32'h02);
    ahb_add(4, 1'b1, THRESHOLD, 32'h03);
    ahb_add(5, 1'b1, THRESHOLD, 32'h04);
    ahb_add(0, 1'b0, THRESHOLD, 32'h0);
    ahb_add(1, 1'b1, THRESHOLD, 32'h05);
    ahb_add(1, 1'b0, THRESHOLD, 32'h0);
    ahb_add(0, 1'b1, THRESHOLD | 12'h2, 32'h3f00_0006, 3'b000);
    ahb_add(0, 1'b0, THRESHOLD | 12'h3, 32'h0, 3'b000);
    ahb_add(0, 1'b1, LEVELS_LO | 12'h1, 32'h0a0b0c0d, 3'b001);
    ahb_add(0, 1'b0, LEVELS_LO | 12'h2, 32'h0, 3'b001);
    ahb_issue();
    if (op_data[4] !== 32'h2b) fail($sformatf("a transfer not taken changed THRESHOLD to 0x%0x", op_data[4]));
    if (op_data[6] !== 32'h05) fail($sformatf("a sequential write left THRESHOLD at 0x%0x", op_data[6]));
    if (op_data[8] !== 32'h06) fail($sformatf("a byte write at offset 2 left THRESHOLD at 0x%0x", op_data[8]));
    if (op_data[10] !== 32'h0a0b0c0d) fail($sformatf("a halfword write left LEVELS_LO at 0x%0x", op_data[10]));

    // irq follows enabled status only
    ahb_write(IRQ_ENABLE, 32'h10f);
    hclk_wait(4);
    ahb_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS at the end");
  endtask

  task automatic test_unknown();
    fail($sformatf("no test named %s", test_name));
  endtask

  // main
  initial begin
    errors                 = 0;
    core_edge              = 0;
    bench_started          = 0;
    core_period            = 11.764;
    hclk_period            = 20.0;
    max_latency            = 0;
    long_check             = 0;
    long_received          = 0;
    long_group_placeholders = 0;
    long_dropped           = 0;
    long_run               = 0;
    long_longest           = 0;
    long_mismatches        = 0;
    long_first_placeholder = -1;
    latency_bounded        = 0;
    order_left             = 0;
    order_last             = -1;
    span_armed             = 0;
    span_start             = 0;
    span_end               = 0;
    ready_percent          = 100;
    ready_hold_low         = 0;
    link_must_be_idle      = 0;
    previous_stalled       = 0;
    previous_word          = '0;
    edges_since_core_reset = 0;
    check_words            = 1;
    allow_drops            = 0;
    unchecked_words        = 0;
    irq_must_be_low        = 0;
    enable_shadow          = 0;
    random_valid_percent   = 50;
    hrdata_at_edge         = '0;
    for (int t = 0; t < TRACKS; t++) begin
      feed_mode[t]          = FEED_OFF;
      feed_slot[t]          = 0;
      feed_index[t]         = 0;
      feed_length[t]        = 0;
      feed_delay[t]         = 0;
      feed_valid_percent[t] = 100;
      accepted[t]           = 0;
      span_words[t]         = 0;
      coded_group[t]        = -1;
      coded_previous[t]     = 2'b00;
      case_samples[0][t]    = 0;
      case_samples[1][t]    = 0;
    end
    scoreboard_clear();

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    case (test_name)
      "stalls":     watchdog_us = 1000.0;
      "long_drops": watchdog_us = 60000.0;
      default:      watchdog_us = 600.0;
    endcase
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if ($value$plusargs("period_ns=%f", core_period)) begin
      if (core_period <= 0.0) core_period = 11.764;
    end
    void'($urandom(seed));
    hclk_phase = 0.1 * ($urandom % 200);
    $display("test %s, seed %0d, core_clk period %0.3f ns", test_name, seed, core_period);

    core_rst_n   = 1'b1;
    hresetn      = 1'b1;
    sample_valid = '0;
    sample_data  = '0;
    link_ready   = 1'b1;
    test_mode    = 1'b0;
    scan_en      = 1'b0;
    scan_in      = '0;
    ahb_hwdata   = '0;
    ahb_idle_phase();
    ahb_hsel     = 1'b0;

    reset_both();
    bench_started = 1;

    case (test_name)
      "workload":    test_workload();
      "noisy":       test_noisy();
      "dr1":         test_dr1();
      "stalls":      test_stalls();
      "drain":       test_drain();
      "core_reset":  test_core_reset();
      "hclk_reset":  test_hclk_reset();
      "resets":      test_resets();
      "reenable":    test_reenable();
      "ahb":         test_ahb();
      "long_drops":  test_long_drops();
      default:       test_unknown();
    endcase

    core_wait(10);
    $display("%s: %0d core cycles, %0d errors", test_name, core_edge, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  // watchdog
  initial begin
    realtime limit_us;
    #(0.5);
    limit_us = watchdog_us * core_period / 11.764;
    #(limit_us * 1000.0);
    $display("ERROR: watchdog after %0.0f us in test %s", limit_us, test_name);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
