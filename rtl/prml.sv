module prml #(
  parameter int NUM_TRACKS = 4
) (
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    hclk,
  input  logic                    hresetn,

  input  logic [6*NUM_TRACKS-1:0] sample_data,
  input  logic [NUM_TRACKS-1:0]   sample_valid,

  output logic                    link_valid,
  input  logic                    link_ready,
  output logic [15:0]             link_data,
  output logic [1:0]              link_erasure,
  output logic [1:0]              link_track,

  input  logic                    ahb_hsel,
  input  logic [11:0]             ahb_haddr,
  input  logic [1:0]              ahb_htrans,
  input  logic                    ahb_hwrite,
  input  logic [2:0]              ahb_hsize,
  input  logic [2:0]              ahb_hburst,
  input  logic [3:0]              ahb_hprot,
  input  logic [31:0]             ahb_hwdata,
  input  logic                    ahb_hready,
  output logic                    ahb_hreadyout,
  output logic                    ahb_hresp,
  output logic [31:0]             ahb_hrdata,
  output logic                    irq,

  input  logic                    test_mode,
  input  logic                    scan_en,
  input  logic [7:0]              scan_in,
  output logic [7:0]              scan_out
);

  logic                        core_reset_n;

  logic                        register_write;
  logic [9:0]                  register_address;
  logic [31:0]                 register_write_data;
  logic [31:0]                 register_read_data;

  logic [NUM_TRACKS-1:0]       enable;
  logic [5:0]                  threshold;
  logic [47:0]                 levels;
  logic                        config_write;
  logic [NUM_TRACKS-1:0]       disable_request;
  logic                        core_reset_event;
  logic                        config_busy;

  logic [NUM_TRACKS-1:0]       shadow_enable;
  logic [5:0]                  shadow_threshold;
  logic [47:0]                 shadow_levels;

  logic [NUM_TRACKS-1:0]       mirror_armed;
  logic [NUM_TRACKS-1:0]       mirror_idle;
  logic [NUM_TRACKS-1:0][15:0] mirror_failed;
  logic [NUM_TRACKS-1:0][15:0] mirror_corrected;
  logic [NUM_TRACKS-1:0][15:0] mirror_dropped;
  logic                        mirror_stale;
  logic [NUM_TRACKS-1:0]       overflow_event;

  logic [NUM_TRACKS-1:0]       sample_valid_q;
  logic [NUM_TRACKS-1:0][5:0]  sample_data_q;

  logic [NUM_TRACKS-1:0]       word_valid;
  logic [NUM_TRACKS-1:0][17:0] word;
  logic [NUM_TRACKS-1:0]       word_take;
  logic [NUM_TRACKS-1:0]       armed;
  logic [NUM_TRACKS-1:0]       idle;
  logic [NUM_TRACKS-1:0]       drop_pulse;
  logic [NUM_TRACKS-1:0][15:0] failed_count;
  logic [NUM_TRACKS-1:0][15:0] corrected_count;
  logic [NUM_TRACKS-1:0][15:0] dropped_count;

  logic                        grant_valid;
  logic [17:0]                 grant_word;
  logic [1:0]                  grant_track;
  logic                        grant_ready;

  // chains are stitched after placement
  assign scan_out = '0;

  // core reset
  prml_reset_sync u_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_reset_n)
  );

  // AHB slave and registers
  prml_ahb_slave u_ahb (
    .hclk                (hclk),
    .hresetn             (hresetn),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .ahb_hrdata          (ahb_hrdata),
    .register_write      (register_write),
    .register_address    (register_address),
    .register_write_data (register_write_data),
    .register_read_data  (register_read_data)
  );

  prml_regs #(
    .NUM_TRACKS (NUM_TRACKS)
  ) u_regs (
    .hclk                (hclk),
    .hresetn             (hresetn),
    .scan_en             (scan_en),
    .register_write      (register_write),
    .register_address    (register_address),
    .register_write_data (register_write_data),
    .register_read_data  (register_read_data),
    .enable              (enable),
    .threshold           (threshold),
    .levels              (levels),
    .config_write        (config_write),
    .disable_request     (disable_request),
    .core_reset_event    (core_reset_event),
    .config_busy         (config_busy),
    .mirror_armed        (mirror_armed),
    .mirror_idle         (mirror_idle),
    .mirror_failed       (mirror_failed),
    .mirror_corrected    (mirror_corrected),
    .mirror_dropped      (mirror_dropped),
    .mirror_stale        (mirror_stale),
    .overflow_event      (overflow_event),
    .irq                 (irq)
  );

  // clock domain crossings
  prml_config_cdc #(
    .NUM_TRACKS (NUM_TRACKS)
  ) u_config_cdc (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .core_clk         (core_clk),
    .core_rst_n       (core_reset_n),
    .scan_en          (scan_en),
    .enable           (enable),
    .threshold        (threshold),
    .levels           (levels),
    .config_write     (config_write),
    .disable_request  (disable_request),
    .core_reset_event (core_reset_event),
    .busy             (config_busy),
    .shadow_enable    (shadow_enable),
    .shadow_threshold (shadow_threshold),
    .shadow_levels    (shadow_levels)
  );

  prml_status_cdc #(
    .NUM_TRACKS (NUM_TRACKS)
  ) u_status_cdc (
    .core_clk         (core_clk),
    .core_rst_n       (core_reset_n),
    .hclk             (hclk),
    .hresetn          (hresetn),
    .scan_en          (scan_en),
    .armed            (armed),
    .idle             (idle),
    .drop_pulse       (drop_pulse),
    .failed_count     (failed_count),
    .corrected_count  (corrected_count),
    .dropped_count    (dropped_count),
    .mirror_armed     (mirror_armed),
    .mirror_idle      (mirror_idle),
    .mirror_failed    (mirror_failed),
    .mirror_corrected (mirror_corrected),
    .mirror_dropped   (mirror_dropped),
    .mirror_stale     (mirror_stale),
    .overflow_event   (overflow_event)
  );

  // sample pin registers
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      sample_valid_q <= '0;
    end else begin
      sample_valid_q <= sample_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    sample_data_q <= sample_data;
  end

  // tracks
  for (genvar t = 0; t < NUM_TRACKS; t++) begin : gen_track
    prml_track u_track (
      .clk             (core_clk),
      .rst_n           (core_reset_n),
      .scan_en         (scan_en),
      .sample_valid    (sample_valid_q[t]),
      .sample_data     (sample_data_q[t]),
      .enable          (shadow_enable[t]),
      .levels          (shadow_levels),
      .threshold       (shadow_threshold),
      .word_valid      (word_valid[t]),
      .word            (word[t]),
      .word_take       (word_take[t]),
      .armed           (armed[t]),
      .idle            (idle[t]),
      .drop_pulse      (drop_pulse[t]),
      .failed_count    (failed_count[t]),
      .corrected_count (corrected_count[t]),
      .dropped_count   (dropped_count[t])
    );
  end

  // output arbiter and link stage
  prml_arbiter #(
    .NUM_TRACKS (NUM_TRACKS)
  ) u_arbiter (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .word_valid  (word_valid),
    .word        (word),
    .word_take   (word_take),
    .grant_valid (grant_valid),
    .grant_word  (grant_word),
    .grant_track (grant_track),
    .grant_ready (grant_ready)
  );

  prml_link u_link (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .in_valid     (grant_valid),
    .in_word      (grant_word),
    .in_track     (grant_track),
    .in_ready     (grant_ready),
    .link_valid   (link_valid),
    .link_ready   (link_ready),
    .link_data    (link_data),
    .link_erasure (link_erasure),
    .link_track   (link_track)
  );

endmodule
