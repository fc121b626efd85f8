module prml_postproc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,

  input  logic        rel_valid,
  input  logic [5:0]  rel_position,
  input  logic        rel_decision,
  input  logic [5:0]  rel_reliability,

  input  logic        draining,
  input  logic [3:0]  end_group,
  input  logic [1:0]  last_codewords,
  input  logic        last_partial,

  input  logic [3:0]  read_sequence,
  output logic [3:0]  open_sequence,
  output logic [3:0]  ready_sequence,
  output logic [3:0]  closed_sequence,

  output logic        write_enable,
  output logic [7:0]  write_address,
  output logic [31:0] write_data,

  output logic        result_valid,
  output logic [31:0] result_word,
  output logic        fail_pulse,
  output logic        drop_pulse,
  output logic [20:0] pending_drops,
  output logic        last_dropped,
  output logic        drain_done
);

  localparam int SLOTS = 14;
  localparam logic [7:0] LAST_SLOT_BASE = 8'(18 * (SLOTS - 1));

  logic             input_clk;
  logic             in_valid;
  logic [5:0]       in_position;
  logic             in_decision;
  logic [5:0]       in_reliability;

  logic [4:0]       window_phase;
  logic [3:0]       open_index;
  logic             opening_window;
  logic             new_side;
  logic             side;
  logic             close_side;
  logic [6:0]       group_bit;
  logic [4:0]       word_index;

  logic             open_event;
  logic             close_event;
  logic             window_end;
  logic [3:0]       held_slots;
  logic             open_blocked;
  logic             keep;
  logic             drop;
  logic             is_last;
  logic [7:0]       allocate_base;
  logic             drops_nonzero;
  logic             drops_clk;
  logic [20:0]      group_drops;
  logic [1:0]       drops_owner;

  logic [1:0]       side_active;
  logic [1:0]       side_clk;
  logic [1:0]       open_clk;
  logic [1:0]       side_parity;
  logic [1:0][5:0]  side_least_reliability;
  logic [1:0][6:0]  side_least_position;
  logic [1:0][7:0]  side_base;
  logic [1:0]       less_reliable;

  logic [3:0]       lane_clk;
  logic [3:0][7:0]  lane;

  logic             word_complete;
  logic             data_write;
  logic [7:0]       data_address;
  logic             ready_mark;

  logic             result_side;
  logic             result_last;
  logic             result_partial;
  logic [1:0]       result_codewords;
  logic             result_pending;
  logic [20:0]      result_drops;
  logic [31:0]      result_next;
  logic             result_clk;
  logic [7:0]       result_address;
  logic             last_close_stage2;
  logic             last_close_stage3;

  // input register
  prml_clock_gate u_input_gate (
    .clk     (clk),
    .enable  (rel_valid),
    .scan_en (scan_en),
    .gclk    (input_clk)
  );

  always_ff @(posedge input_clk) begin
    in_position    <= rel_position;
    in_decision    <= rel_decision;
    in_reliability <= rel_reliability;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= rel_valid & ~drain_done;
    end
  end

  // which group the bit belongs to
  // a window of phase p opens a group at position 4p and closes the previous one below it
  assign opening_window = ~window_phase[4];
  assign new_side       = opening_window & (in_position[5:2] >= window_phase[3:0]);
  assign side           = new_side ? open_index[0] : ~open_index[0];
  assign close_side     = ~open_index[0];
  assign group_bit      = {1'b0, in_position} - {window_phase, 2'b00} + (new_side ? 7'd0 : 7'd68);
  assign word_index     = group_bit[6:2];

  assign open_event  = in_valid & new_side & (in_position == 6'd63);
  assign close_event = in_valid & ~new_side & (in_position == 6'd0);
  assign window_end  = in_valid & (in_position == 6'd0);

  // slot allocation
  // in a drain the window that closes the last group would open the next one, and the track
  // keeps stepping for a few cycles after the close, so no group opens from then on
  assign held_slots   = open_sequence - read_sequence;
  assign is_last      = draining & (open_index == end_group);
  assign open_blocked = is_last | last_close_stage2 | last_close_stage3;
  assign keep         = open_event & ~open_blocked & (held_slots != 4'(SLOTS));
  assign drop         = open_event & ~open_blocked & (held_slots == 4'(SLOTS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_phase <= '0;
      open_index   <= '0;
    end else if (start) begin
      window_phase <= '0;
      open_index   <= '0;
    end else if (window_end) begin
      if (window_phase[4]) begin
        window_phase <= '0;
      end else begin
        window_phase <= window_phase + 5'd1;
        open_index   <= open_index + 4'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_sequence <= '0;
      allocate_base <= '0;
    end else if (keep) begin
      open_sequence <= open_sequence + 4'd1;
      if (allocate_base == LAST_SLOT_BASE) begin
        allocate_base <= '0;
      end else begin
        allocate_base <= allocate_base + 8'd18;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_drops <= '0;
      drop_pulse    <= 1'b0;
    end else begin
      drop_pulse <= drop;
      if (start || keep) begin
        pending_drops <= '0;
      end else if (drop && pending_drops != '1) begin
        pending_drops <= pending_drops + 21'd1;
      end
    end
  end

  // drops ahead of each open group
  // a side opens with drops pending only when the other side's last open dropped, and that
  // side opens again only after this keep has cleared the count, so both sides share one
  // register, owned by the side that last kept with drops pending
  assign drops_nonzero = (pending_drops != '0);

  prml_clock_gate u_drops_gate (
    .clk     (clk),
    .enable  (keep & drops_nonzero),
    .scan_en (scan_en),
    .gclk    (drops_clk)
  );

  always_ff @(posedge drops_clk) begin
    group_drops <= pending_drops;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drops_owner <= '0;
    end else if (keep) begin
      drops_owner[side]  <= drops_nonzero;
      drops_owner[~side] <= drops_owner[~side] & ~drops_nonzero;
    end
  end

  // parity and least reliable bit of each open group
  // bits come in falling position within each part of a group, and the second part lies above
  // the first, so on equal reliability the new bit is lower unless the kept one is in the first part
  for (genvar s = 0; s < 2; s++) begin : gen_side
    logic        active;
    logic        parity;
    logic [5:0]  least_reliability;
    logic [6:0]  least_position;
    logic        second_part;
    logic [7:0]  base;

    assign less_reliable[s] = (in_reliability < least_reliability)
                              | ((in_reliability == least_reliability) & (new_side | second_part));

    prml_clock_gate u_side_gate (
      .clk     (clk),
      .enable  (in_valid && side == 1'(s)),
      .scan_en (scan_en),
      .gclk    (side_clk[s])
    );

    prml_clock_gate u_open_gate (
      .clk     (clk),
      .enable  (open_event && side == 1'(s)),
      .scan_en (scan_en),
      .gclk    (open_clk[s])
    );

    always_ff @(posedge side_clk[s]) begin
      if (open_event) begin
        parity            <= in_decision;
        least_reliability <= in_reliability;
        least_position    <= group_bit;
        second_part       <= 1'b0;
      end else begin
        parity <= parity ^ in_decision;
        if (less_reliable[s]) begin
          least_reliability <= in_reliability;
          least_position    <= group_bit;
          second_part       <= ~new_side;
        end
      end
    end

    always_ff @(posedge open_clk[s]) begin
      base <= allocate_base;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        active <= 1'b0;
      end else if (start) begin
        active <= 1'b0;
      end else if (open_event && side == 1'(s)) begin
        active <= keep;
      end
    end

    assign side_active[s]            = active;
    assign side_parity[s]            = parity;
    assign side_least_reliability[s] = least_reliability;
    assign side_least_position[s]    = least_position;
    assign side_base[s]              = base;
  end

  // data words, one byte per bit
  for (genvar k = 0; k < 4; k++) begin : gen_lane
    logic [7:0] lane_byte;

    prml_clock_gate u_lane_gate (
      .clk     (clk),
      .enable  (in_valid && in_position[1:0] == 2'(k)),
      .scan_en (scan_en),
      .gclk    (lane_clk[k])
    );

    always_ff @(posedge lane_clk[k]) begin
      lane_byte <= {in_decision, 1'b0, in_reliability};
    end

    assign lane[k] = lane_byte;
  end

  assign word_complete = in_valid & side_active[side] & (in_position[1:0] == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_write <= 1'b0;
    end else begin
      data_write <= word_complete;
    end
  end

  // words 0 to 4 can be read once word 0 of a group that opened at phase 11 or
  // below is written, and otherwise once its last data word is written
  always_ff @(posedge clk) begin
    if (word_complete) begin
      data_address <= side_base[side] + 8'(word_index);
      ready_mark   <= new_side ? (word_index == 5'd0 && window_phase < 5'd12)
                               : (in_position == 6'd0 && window_phase >= 5'd13);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_sequence <= '0;
    end else if (data_write && ready_mark) begin
      ready_sequence <= ready_sequence + 4'd1;
    end
  end

  // result of the closing group
  always_ff @(posedge clk) begin
    if (close_event) begin
      result_side <= close_side;
      result_last <= is_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_pending    <= 1'b0;
      result_valid      <= 1'b0;
      closed_sequence   <= '0;
      last_close_stage2 <= 1'b0;
      last_close_stage3 <= 1'b0;
      last_dropped      <= 1'b0;
      drain_done        <= 1'b0;
    end else begin
      result_pending    <= close_event & side_active[close_side];
      result_valid      <= result_pending;
      last_close_stage2 <= close_event & is_last;
      last_close_stage3 <= last_close_stage2;
      if (result_valid) begin
        closed_sequence <= closed_sequence + 4'd1;
      end
      if (start) begin
        last_dropped <= 1'b0;
      end else if (close_event && is_last) begin
        last_dropped <= ~side_active[close_side];
      end
      if (start) begin
        drain_done <= 1'b0;
      end else if (last_close_stage3) begin
        drain_done <= 1'b1;
      end
    end
  end

  assign result_partial   = result_last & last_partial;
  assign result_codewords = result_last ? last_codewords : 2'd3;
  assign result_drops     = drops_owner[result_side] ? group_drops : '0;
  // the drop count takes bits 31:17 and, for its high bits, the bits 13:8 that no reader needs
  assign result_next      = {result_drops[14:0], result_partial, result_codewords,
                             result_drops[20:15], side_least_position[result_side],
                             side_parity[result_side]};

  // the side can open its next group before the write port is free, so the result is held here
  prml_clock_gate u_result_gate (
    .clk     (clk),
    .enable  (result_pending),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_word    <= result_next;
    result_address <= side_base[result_side] + 8'd17;
  end

  // write port, result one cycle after the last data word
  assign write_enable  = data_write | result_valid;
  assign write_address = result_valid ? result_address : data_address;
  assign write_data    = result_valid ? result_word : lane;
  assign fail_pulse    = result_valid & result_word[0] & ~result_word[16];

endmodule
