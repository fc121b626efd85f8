module prml_track (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        sample_valid,
  input  logic [5:0]  sample_data,

  input  logic        enable,
  input  logic [47:0] levels,
  input  logic [5:0]  threshold,

  output logic        word_valid,
  output logic [17:0] word,
  input  logic        word_take,

  output logic        armed,
  output logic        idle,
  output logic        drop_pulse,
  output logic [15:0] failed_count,
  output logic [15:0] corrected_count,
  output logic [15:0] dropped_count
);

  typedef enum logic [1:0] {
    IDLE,
    ARMED,
    RUNNING,
    DRAINING
  } track_state_t;

  track_state_t state;
  logic         leave_idle;
  logic         accept;
  logic         start;
  logic         step;
  logic [5:0]   step_sample;

  logic         config_clk;
  logic         forward_config_clk;
  logic [47:0]  forward_levels;
  logic [47:0]  backward_levels;
  logic [5:0]   track_threshold;

  logic [6:0]   received_bit;
  logic [3:0]   received_group;
  logic [1:0]   received_codewords;
  logic [3:0]   end_group;
  logic [1:0]   last_codewords;
  logic         last_partial;

  logic         rel_valid;
  logic [5:0]   rel_position;
  logic         rel_decision;
  logic [5:0]   rel_reliability;

  logic [3:0]   open_sequence;
  logic [3:0]   ready_sequence;
  logic [3:0]   closed_sequence;
  logic [3:0]   read_sequence;
  logic         buffer_write_enable;
  logic [7:0]   buffer_write_address;
  logic [31:0]  buffer_write_data;
  logic         buffer_read_enable;
  logic [7:0]   buffer_read_address;
  logic [31:0]  buffer_read_data;
  logic         result_valid;
  logic [31:0]  result_word;
  logic         fail_pulse;
  logic [20:0]  pending_drops;
  logic         last_dropped;
  logic         drain_done;
  logic         drained;

  logic         push;
  logic [17:0]  push_word;
  logic         queue_full;
  logic         queue_empty;

  logic         failed_clk;
  logic         dropped_clk;

  // track state
  assign leave_idle  = (state == IDLE) & enable;
  assign accept      = sample_valid & enable & (state == ARMED || state == RUNNING);
  assign step        = accept | ((state == DRAINING) & ~drain_done);
  assign step_sample = (state == DRAINING) ? 6'd0 : sample_data;

  // start is high in every cycle between leaving idle and the first step
  assign start = leave_idle | ((state == ARMED) & ~sample_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (enable) begin
            state <= ARMED;
          end
        end
        ARMED: begin
          if (!enable) begin
            state <= IDLE;
          end else if (sample_valid) begin
            state <= RUNNING;
          end
        end
        RUNNING: begin
          if (!enable) begin
            state <= DRAINING;
          end
        end
        default: begin
          if (drain_done && drained && queue_empty) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign armed = (state == ARMED);
  assign idle  = (state == IDLE);

  // levels and threshold follow the shadow while idle
  // the forward branch metrics sit north of the metric store and the other two south of it,
  // so each side keeps its own copy of the levels and only the shared shadow bus crosses the row
  prml_clock_gate u_config_gate (
    .clk     (clk),
    .enable  (state == IDLE),
    .scan_en (scan_en),
    .gclk    (config_clk)
  );

  prml_clock_gate u_forward_config_gate (
    .clk     (clk),
    .enable  (state == IDLE),
    .scan_en (scan_en),
    .gclk    (forward_config_clk)
  );

  always_ff @(posedge config_clk) begin
    backward_levels <= levels;
    track_threshold <= threshold;
  end

  always_ff @(posedge forward_config_clk) begin
    forward_levels <= levels;
  end

  // received bits, for the end of a drain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      received_bit   <= '0;
      received_group <= '0;
    end else if (start) begin
      received_bit   <= '0;
      received_group <= '0;
    end else if (accept) begin
      if (received_bit == 7'd67) begin
        received_bit   <= '0;
        received_group <= received_group + 4'd1;
      end else begin
        received_bit <= received_bit + 7'd1;
      end
    end
  end

  // the last received bit: the group after it, and its codewords less one
  always_comb begin
    if (received_bit >= 7'd51) begin
      received_codewords = 2'd3;
    end else if (received_bit >= 7'd34) begin
      received_codewords = 2'd2;
    end else if (received_bit >= 7'd17) begin
      received_codewords = 2'd1;
    end else begin
      received_codewords = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      end_group      <= received_group + 4'd1;
      last_codewords <= received_codewords;
      last_partial   <= (received_bit != 7'd67);
    end
  end

  // group counts, cleared on leaving idle
  prml_clock_gate u_failed_gate (
    .clk     (clk),
    .enable  (leave_idle | fail_pulse),
    .scan_en (scan_en),
    .gclk    (failed_clk)
  );

  always_ff @(posedge failed_clk or negedge rst_n) begin
    if (!rst_n) begin
      failed_count    <= '0;
      corrected_count <= '0;
    end else if (leave_idle) begin
      failed_count    <= '0;
      corrected_count <= '0;
    end else begin
      if (failed_count != 16'hFFFF) begin
        failed_count <= failed_count + 16'd1;
      end
      if (corrected_count != 16'hFFFF) begin
        corrected_count <= corrected_count + 16'd1;
      end
    end
  end

  prml_clock_gate u_dropped_gate (
    .clk     (clk),
    .enable  (leave_idle | drop_pulse),
    .scan_en (scan_en),
    .gclk    (dropped_clk)
  );

  always_ff @(posedge dropped_clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_count <= '0;
    end else if (leave_idle) begin
      dropped_count <= '0;
    end else if (dropped_count != 16'hFFFF) begin
      dropped_count <= dropped_count + 16'd1;
    end
  end

  prml_detector u_detector (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .start           (start),
    .step            (step),
    .sample          (step_sample),
    .forward_levels  (forward_levels),
    .backward_levels (backward_levels),
    .rel_valid       (rel_valid),
    .rel_position    (rel_position),
    .rel_decision    (rel_decision),
    .rel_reliability (rel_reliability)
  );

  prml_postproc u_postproc (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .start           (start),
    .rel_valid       (rel_valid),
    .rel_position    (rel_position),
    .rel_decision    (rel_decision),
    .rel_reliability (rel_reliability),
    .draining        (state == DRAINING),
    .end_group       (end_group),
    .last_codewords  (last_codewords),
    .last_partial    (last_partial),
    .read_sequence   (read_sequence),
    .open_sequence   (open_sequence),
    .ready_sequence  (ready_sequence),
    .closed_sequence (closed_sequence),
    .write_enable    (buffer_write_enable),
    .write_address   (buffer_write_address),
    .write_data      (buffer_write_data),
    .result_valid    (result_valid),
    .result_word     (result_word),
    .fail_pulse      (fail_pulse),
    .drop_pulse      (drop_pulse),
    .pending_drops   (pending_drops),
    .last_dropped    (last_dropped),
    .drain_done      (drain_done)
  );

  prml_sram u_reliability_buffer (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (buffer_write_enable),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data),
    .read_enable   (buffer_read_enable),
    .read_address  (buffer_read_address),
    .read_data     (buffer_read_data)
  );

  prml_decoder u_decoder (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .start           (start),
    .threshold       (track_threshold),
    .open_sequence   (open_sequence),
    .ready_sequence  (ready_sequence),
    .closed_sequence (closed_sequence),
    .read_sequence   (read_sequence),
    .result_valid    (result_valid),
    .result_word     (result_word),
    .drain_done      (drain_done),
    .pending_drops   (pending_drops),
    .last_dropped    (last_dropped),
    .last_codewords  (last_codewords),
    .read_enable     (buffer_read_enable),
    .read_address    (buffer_read_address),
    .read_data       (buffer_read_data),
    .push            (push),
    .push_word       (push_word),
    .queue_full      (queue_full),
    .drained         (drained)
  );

  prml_out_queue u_out_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (push),
    .push_word  (push_word),
    .full       (queue_full),
    .empty      (queue_empty),
    .word_valid (word_valid),
    .word       (word),
    .word_take  (word_take)
  );

endmodule
