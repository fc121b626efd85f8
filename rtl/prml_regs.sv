module prml_regs #(
  parameter int NUM_TRACKS = 4
) (
  input  logic                        hclk,
  input  logic                        hresetn,
  input  logic                        scan_en,

  input  logic                        register_write,
  input  logic [9:0]                  register_address,
  input  logic [31:0]                 register_write_data,
  output logic [31:0]                 register_read_data,

  output logic [NUM_TRACKS-1:0]       enable,
  output logic [5:0]                  threshold,
  output logic [47:0]                 levels,
  output logic                        config_write,
  output logic [NUM_TRACKS-1:0]       disable_request,
  input  logic                        core_reset_event,
  input  logic                        config_busy,

  input  logic [NUM_TRACKS-1:0]       mirror_armed,
  input  logic [NUM_TRACKS-1:0]       mirror_idle,
  input  logic [NUM_TRACKS-1:0][15:0] mirror_failed,
  input  logic [NUM_TRACKS-1:0][15:0] mirror_corrected,
  input  logic [NUM_TRACKS-1:0][15:0] mirror_dropped,
  input  logic                        mirror_stale,
  input  logic [NUM_TRACKS-1:0]       overflow_event,

  output logic                        irq
);

  // word addresses
  localparam logic [9:0] ADDRESS_ENABLE       = 10'h000;
  localparam logic [9:0] ADDRESS_THRESHOLD    = 10'h001;
  localparam logic [9:0] ADDRESS_LEVELS_LOW   = 10'h004;
  localparam logic [9:0] ADDRESS_LEVELS_HIGH  = 10'h005;
  localparam logic [9:0] ADDRESS_IRQ_STATUS   = 10'h006;
  localparam logic [9:0] ADDRESS_IRQ_ENABLE   = 10'h007;
  localparam logic [9:0] ADDRESS_TRACK_STATUS = 10'h008;

  // target [1, 2, 1] times 6
  localparam logic [23:0] LEVELS_LOW_RESET  = {6'sd12, 6'sd0, -6'sd12, -6'sd24};
  localparam logic [23:0] LEVELS_HIGH_RESET = {6'sd24, 6'sd12, 6'sd0, -6'sd12};

  logic                  write_enable;
  logic                  write_threshold;
  logic                  write_levels_low;
  logic                  write_levels_high;
  logic                  write_irq_status;
  logic                  write_irq_enable;

  logic [NUM_TRACKS-1:0] enable_q;
  logic [5:0]            threshold_q;
  logic [23:0]           levels_low_q;
  logic [23:0]           levels_high_q;
  logic [NUM_TRACKS-1:0] overflow_status_q;
  logic                  core_reset_status_q;
  logic [NUM_TRACKS-1:0] overflow_irq_enable_q;
  logic                  core_reset_irq_enable_q;
  logic                  irq_q;

  logic                  levels_low_clk;
  logic                  levels_high_clk;

  logic [15:0]           count_read_data;

  // write decode
  assign write_enable      = register_write & (register_address == ADDRESS_ENABLE);
  assign write_threshold   = register_write & (register_address == ADDRESS_THRESHOLD);
  assign write_levels_low  = register_write & (register_address == ADDRESS_LEVELS_LOW);
  assign write_levels_high = register_write & (register_address == ADDRESS_LEVELS_HIGH);
  assign write_irq_status  = register_write & (register_address == ADDRESS_IRQ_STATUS);
  assign write_irq_enable  = register_write & (register_address == ADDRESS_IRQ_ENABLE);

  assign config_write    = write_enable | write_threshold | write_levels_low | write_levels_high;
  assign disable_request = write_enable ? ~register_write_data[NUM_TRACKS-1:0] : '0;

  // enables and threshold
  // a detected core reset clears every enable and wins over a write in the same cycle
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      enable_q <= '0;
    end else if (core_reset_event) begin
      enable_q <= '0;
    end else if (write_enable) begin
      enable_q <= register_write_data[NUM_TRACKS-1:0];
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      threshold_q <= 6'd8;
    end else if (write_threshold) begin
      threshold_q <= register_write_data[5:0];
    end
  end

  // levels
  // the gates are open in reset, so that the registers take their reset values
  // in simulation also when the reset is low from time zero
  prml_clock_gate u_levels_low_gate (
    .clk     (hclk),
    .enable  (write_levels_low | ~hresetn),
    .scan_en (scan_en),
    .gclk    (levels_low_clk)
  );

  prml_clock_gate u_levels_high_gate (
    .clk     (hclk),
    .enable  (write_levels_high | ~hresetn),
    .scan_en (scan_en),
    .gclk    (levels_high_clk)
  );

  always_ff @(posedge levels_low_clk or negedge hresetn) begin
    if (!hresetn) begin
      levels_low_q <= LEVELS_LOW_RESET;
    end else begin
      levels_low_q <= {register_write_data[29:24], register_write_data[21:16],
                       register_write_data[13:8], register_write_data[5:0]};
    end
  end

  always_ff @(posedge levels_high_clk or negedge hresetn) begin
    if (!hresetn) begin
      levels_high_q <= LEVELS_HIGH_RESET;
    end else begin
      levels_high_q <= {register_write_data[29:24], register_write_data[21:16],
                        register_write_data[13:8], register_write_data[5:0]};
    end
  end

  assign enable    = enable_q;
  assign threshold = threshold_q;
  assign levels    = {levels_high_q, levels_low_q};

  // interrupt status, set wins over write-1-to-clear
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      overflow_status_q   <= '0;
      core_reset_status_q <= 1'b0;
    end else begin
      if (write_irq_status) begin
        overflow_status_q   <= (overflow_status_q & ~register_write_data[NUM_TRACKS-1:0]) | overflow_event;
        core_reset_status_q <= (core_reset_status_q & ~register_write_data[8]) | core_reset_event;
      end else begin
        overflow_status_q   <= overflow_status_q | overflow_event;
        core_reset_status_q <= core_reset_status_q | core_reset_event;
      end
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      overflow_irq_enable_q   <= '0;
      core_reset_irq_enable_q <= 1'b0;
    end else if (write_irq_enable) begin
      overflow_irq_enable_q   <= register_write_data[NUM_TRACKS-1:0];
      core_reset_irq_enable_q <= register_write_data[8];
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= (|(overflow_status_q & overflow_irq_enable_q)) | (core_reset_status_q & core_reset_irq_enable_q);
    end
  end

  assign irq = irq_q;

  // read multiplexer
  // counts at word 0x10 + 4t + k, with k 0 failed, 1 corrected, 2 dropped
  // stale mirrors read as the core's reset state: armed 0, idle 1, counts 0
  always_comb begin
    count_read_data = '0;
    for (int t = 0; t < NUM_TRACKS; t++) begin
      if (register_address[3:2] == 2'(t) && !mirror_stale) begin
        case (register_address[1:0])
          2'd0:    count_read_data = mirror_failed[t];
          2'd1:    count_read_data = mirror_corrected[t];
          2'd2:    count_read_data = mirror_dropped[t];
          default: count_read_data = '0;
        endcase
      end
    end
  end

  always_comb begin
    register_read_data = '0;
    case (register_address)
      ADDRESS_ENABLE: begin
        register_read_data[NUM_TRACKS-1:0] = enable_q;
      end
      ADDRESS_THRESHOLD: begin
        register_read_data[5:0] = threshold_q;
      end
      ADDRESS_LEVELS_LOW: begin
        register_read_data = {2'b00, levels_low_q[23:18], 2'b00, levels_low_q[17:12],
                              2'b00, levels_low_q[11:6], 2'b00, levels_low_q[5:0]};
      end
      ADDRESS_LEVELS_HIGH: begin
        register_read_data = {2'b00, levels_high_q[23:18], 2'b00, levels_high_q[17:12],
                              2'b00, levels_high_q[11:6], 2'b00, levels_high_q[5:0]};
      end
      ADDRESS_IRQ_STATUS: begin
        register_read_data[NUM_TRACKS-1:0] = overflow_status_q;
        register_read_data[8]              = core_reset_status_q;
      end
      ADDRESS_IRQ_ENABLE: begin
        register_read_data[NUM_TRACKS-1:0] = overflow_irq_enable_q;
        register_read_data[8]              = core_reset_irq_enable_q;
      end
      ADDRESS_TRACK_STATUS: begin
        register_read_data[NUM_TRACKS-1:0]   = mirror_stale ? '0 : mirror_armed;
        register_read_data[NUM_TRACKS+7:8]   = mirror_stale ? '1 : mirror_idle;
        register_read_data[16]               = config_busy;
      end
      default: begin
        if (register_address[9:4] == 6'h01) begin
          register_read_data[15:0] = count_read_data;
        end
      end
    endcase
  end

endmodule
