module prml_status_cdc #(
  parameter int NUM_TRACKS = 4
) (
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic                        hclk,
  input  logic                        hresetn,
  input  logic                        scan_en,

  input  logic [NUM_TRACKS-1:0]       armed,
  input  logic [NUM_TRACKS-1:0]       idle,
  input  logic [NUM_TRACKS-1:0]       drop_pulse,
  input  logic [NUM_TRACKS-1:0][15:0] failed_count,
  input  logic [NUM_TRACKS-1:0][15:0] corrected_count,
  input  logic [NUM_TRACKS-1:0][15:0] dropped_count,

  output logic [NUM_TRACKS-1:0]       mirror_armed,
  output logic [NUM_TRACKS-1:0]       mirror_idle,
  output logic [NUM_TRACKS-1:0][15:0] mirror_failed,
  output logic [NUM_TRACKS-1:0][15:0] mirror_corrected,
  output logic [NUM_TRACKS-1:0][15:0] mirror_dropped,
  output logic                        mirror_stale,
  output logic [NUM_TRACKS-1:0]       overflow_event
);

  logic                        req_q;
  logic                        ack_sync;
  logic                        start;
  logic                        held_clk;
  logic [NUM_TRACKS-1:0]       overflow_q;
  logic                        core_active_q;

  logic [NUM_TRACKS-1:0]       held_armed_q;
  logic [NUM_TRACKS-1:0]       held_idle_q;
  logic [NUM_TRACKS-1:0]       held_overflow_q;
  logic [NUM_TRACKS-1:0][15:0] held_failed_q;
  logic [NUM_TRACKS-1:0][15:0] held_corrected_q;
  logic [NUM_TRACKS-1:0][15:0] held_dropped_q;

  logic                        req_sync;
  logic                        ack_q;
  logic                        load;
  logic                        core_active_sync;
  logic                        stale_q;
  logic                        mirror_clk;

  logic [NUM_TRACKS-1:0]       mirror_armed_q;
  logic [NUM_TRACKS-1:0]       mirror_idle_q;
  logic [NUM_TRACKS-1:0][15:0] mirror_failed_q;
  logic [NUM_TRACKS-1:0][15:0] mirror_corrected_q;
  logic [NUM_TRACKS-1:0][15:0] mirror_dropped_q;

  // core_clk side

  // the synchronizer resets to busy, so that no transfer starts before the
  // acknowledge of a transfer cut short by a core reset has fallen
  prml_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (ack_q),
    .q     (ack_sync)
  );

  // transfers run back to back
  assign start = ~req_q & ~ack_sync;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      req_q <= 1'b0;
    end else if (start) begin
      req_q <= 1'b1;
    end else if (ack_sync) begin
      req_q <= 1'b0;
    end
  end

  // overflow events, a drop in the copy cycle goes to the next transfer
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      overflow_q <= '0;
    end else if (start) begin
      overflow_q <= drop_pulse;
    end else begin
      overflow_q <= overflow_q | drop_pulse;
    end
  end

  // core reset state, seen by the hclk side
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_active_q <= 1'b0;
    end else begin
      core_active_q <= 1'b1;
    end
  end

  // held copy
  prml_clock_gate u_held_gate (
    .clk     (core_clk),
    .enable  (start),
    .scan_en (scan_en),
    .gclk    (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_armed_q     <= armed;
    held_idle_q      <= idle;
    held_overflow_q  <= overflow_q;
    held_failed_q    <= failed_count;
    held_corrected_q <= corrected_count;
    held_dropped_q   <= dropped_count;
  end

  // hclk side

  prml_sync #(
    .RESET_VALUE (1'b0)
  ) u_req_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (req_q),
    .q     (req_sync)
  );

  assign load = req_sync & ~ack_q;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= req_sync;
    end
  end

  assign overflow_event = load ? held_overflow_q : '0;

  // resets to active, so that an hclk reset alone leaves the mirrors at 0
  // until the first transfer
  prml_sync #(
    .RESET_VALUE (1'b1)
  ) u_core_active_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_active_q),
    .q     (core_active_sync)
  );

  // mirrors
  // the gate is open in reset, so that the registers take their reset values
  // in simulation also when the reset is low from time zero
  prml_clock_gate u_mirror_gate (
    .clk     (hclk),
    .enable  (load | ~hresetn),
    .scan_en (scan_en),
    .gclk    (mirror_clk)
  );

  always_ff @(posedge mirror_clk or negedge hresetn) begin
    if (!hresetn) begin
      mirror_armed_q     <= '0;
      mirror_idle_q      <= '0;
      mirror_failed_q    <= '0;
      mirror_corrected_q <= '0;
      mirror_dropped_q   <= '0;
    end else begin
      mirror_armed_q     <= held_armed_q;
      mirror_idle_q      <= held_idle_q;
      mirror_failed_q    <= held_failed_q;
      mirror_corrected_q <= held_corrected_q;
      mirror_dropped_q   <= held_dropped_q;
    end
  end

  // mirrors stale from a core reset until the first transfer after it
  // req_q falls with the core reset, so a transfer begun before it loads by the
  // third hclk edge of the reset, and the core is seen active again only after the
  // minimum reset length and two more hclk edges. The load that clears the flag
  // therefore carries values from after the reset.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      stale_q <= 1'b0;
    end else if (!core_active_sync) begin
      stale_q <= 1'b1;
    end else if (load) begin
      stale_q <= 1'b0;
    end
  end

  assign mirror_armed     = mirror_armed_q;
  assign mirror_idle      = mirror_idle_q;
  assign mirror_failed    = mirror_failed_q;
  assign mirror_corrected = mirror_corrected_q;
  assign mirror_dropped   = mirror_dropped_q;
  assign mirror_stale     = stale_q;

endmodule
