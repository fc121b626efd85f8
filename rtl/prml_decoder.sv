module prml_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [5:0]  threshold,

  input  logic [3:0]  open_sequence,
  input  logic [3:0]  ready_sequence,
  input  logic [3:0]  closed_sequence,
  output logic [3:0]  read_sequence,

  input  logic        result_valid,
  input  logic [31:0] result_word,

  input  logic        drain_done,
  input  logic [20:0] pending_drops,
  input  logic        last_dropped,
  input  logic [1:0]  last_codewords,

  output logic        read_enable,
  output logic [7:0]  read_address,
  input  logic [31:0] read_data,

  output logic        push,
  output logic [17:0] push_word,
  input  logic        queue_full,

  output logic        drained
);

  localparam int SLOTS = 14;
  localparam logic [7:0] LAST_SLOT_BASE = 8'(18 * (SLOTS - 1));

  typedef enum logic [1:0] {
    PREFETCH,
    RESULT,
    BODY
  } issue_state_t;

  issue_state_t state;
  logic [4:0]   issue_index;
  logic [7:0]   head_base;
  logic         head_ready;
  logic         head_closed;
  logic         boundary;
  logic         word_allowed;
  logic         issue_word;
  logic         issue_result;
  logic         direct_result;
  logic [1:0]   codeword_count;
  logic         codeword_busy;

  logic [4:0]   read_index;
  logic         read_result;
  logic         macro_valid;
  logic [4:0]   macro_index;
  logic         macro_result;
  logic         capture_valid;
  logic [4:0]   capture_index;
  logic         capture_result;
  logic         word_clk;
  logic         word_loaded;
  logic [4:0]   word_index;
  logic         word_result;
  logic [31:0]  word_data;

  logic         assemble;
  logic         assemble_boundary;
  logic         assembly_clk;
  logic [15:0]  decision_history;
  logic [19:0]  decision_shifted;
  logic         high_weak;
  logic         low_weak;
  logic [3:0]   current_high_mask;
  logic [3:0]   current_low_mask;
  logic [3:0]   next_high_mask;
  logic [3:0]   next_low_mask;
  logic [3:0]   byte_decision;
  logic [3:0]   byte_weak;
  logic         high_before;
  logic         low_before;
  logic         high_current;
  logic         low_current;
  logic         high_next;
  logic         low_next;

  logic [16:0]  assembled_bits;
  logic [1:0]   assembled_index;
  logic         codeword_load;
  logic         codeword_clk;
  logic         codeword_valid;
  logic [16:0]  codeword_bits;
  logic         codeword_high_weak;
  logic         codeword_low_weak;
  logic [1:0]   codeword_index;
  logic         spare_load;
  logic         spare_clk;
  logic         spare_valid;
  logic [16:0]  spare_bits;
  logic         spare_high_weak;
  logic         spare_low_weak;
  logic [1:0]   spare_index;

  logic         load_result;
  logic [31:0]  result_source;
  logic         result_clk;
  logic         result_loaded;
  logic         result_flip;
  logic [1:0]   result_flip_codeword;
  logic [4:0]   result_flip_bit;
  logic [1:0]   result_codewords;
  logic         result_partial;
  logic [6:0]   source_position;
  logic [1:0]   source_codeword;
  logic [6:0]   source_offset;

  logic [20:0]  result_drops;
  logic [22:0]  placeholder_count;
  logic         placeholder_pending;
  logic         codeword_ready;
  logic         deliver;
  logic         codeword_leave;
  logic [16:0]  flip_mask;
  logic [16:0]  corrected_bits;
  logic [15:0]  user_word;
  logic         erase_high;
  logic         erase_low;

  logic         tail_done;
  logic         issue_idle;
  logic         pipeline_empty;
  logic         tail_load;
  logic [22:0]  tail_count;

  // read issue, words 0 to 4 ahead of the result
  assign head_ready    = ready_sequence != read_sequence;
  assign head_closed   = closed_sequence != read_sequence;
  assign boundary      = (issue_index[1:0] == 2'd0) & (issue_index != 5'd0);
  assign word_allowed  = ~boundary | ~codeword_busy;
  assign issue_word    = word_allowed & ((state == PREFETCH && head_ready) || state == BODY);
  assign direct_result = (state == RESULT) & result_valid & ~head_closed & ~result_loaded;
  assign issue_result  = (state == RESULT) & head_closed & ~result_loaded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= PREFETCH;
      issue_index   <= '0;
      head_base     <= '0;
      read_sequence <= '0;
    end else begin
      case (state)
        PREFETCH: begin
          if (issue_word) begin
            if (issue_index == 5'd4) begin
              state <= RESULT;
            end else begin
              issue_index <= issue_index + 5'd1;
            end
          end
        end
        RESULT: begin
          if (direct_result || issue_result) begin
            state       <= BODY;
            issue_index <= 5'd5;
          end
        end
        default: begin
          if (issue_word) begin
            if (issue_index == 5'd16) begin
              state         <= PREFETCH;
              issue_index   <= '0;
              read_sequence <= read_sequence + 4'd1;
              if (head_base == LAST_SLOT_BASE) begin
                head_base <= '0;
              end else begin
                head_base <= head_base + 8'd18;
              end
            end else begin
              issue_index <= issue_index + 5'd1;
            end
          end
        end
      endcase
    end
  end

  // at most two codewords between the read of their last word and the queue
  // the read pipeline cannot stall, so a third last word waits until one of them has left
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      codeword_count <= '0;
    end else if (issue_word && boundary && !codeword_leave) begin
      codeword_count <= codeword_count + 2'd1;
    end else if (codeword_leave && !(issue_word && boundary)) begin
      codeword_count <= codeword_count - 2'd1;
    end
  end

  assign codeword_busy = codeword_count[1];

  // read, macro output, capture register and word register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable   <= 1'b0;
      macro_valid   <= 1'b0;
      capture_valid <= 1'b0;
      word_loaded   <= 1'b0;
    end else begin
      read_enable   <= issue_word | issue_result;
      macro_valid   <= read_enable;
      capture_valid <= macro_valid;
      word_loaded   <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_word || issue_result) begin
      read_address <= head_base + (issue_result ? 8'd17 : 8'(issue_index));
      read_index   <= issue_index;
      read_result  <= issue_result;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      macro_index  <= read_index;
      macro_result <= read_result;
    end
    if (macro_valid) begin
      capture_index  <= macro_index;
      capture_result <= macro_result;
    end
  end

  // read data arrives late in the cycle, so it is only copied here
  prml_clock_gate u_word_gate (
    .clk     (clk),
    .enable  (capture_valid),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_data   <= read_data;
    word_index  <= capture_index;
    word_result <= capture_result;
  end

  // codeword assembly
  assign assemble          = word_loaded & ~word_result;
  assign assemble_boundary = assemble & (word_index[1:0] == 2'd0) & (word_index != 5'd0);

  for (genvar k = 0; k < 4; k++) begin : gen_byte
    assign byte_decision[k] = word_data[8 * k + 7];
    assign byte_weak[k]     = word_data[8 * k + 5:8 * k] < threshold;
  end

  // bytes of each word by codeword bit: flag in both halves, x[1..8] high, x[9..16] low
  always_comb begin
    current_high_mask = 4'b0000;
    current_low_mask  = 4'b0000;
    next_high_mask    = 4'b0000;
    next_low_mask     = 4'b0000;
    case (word_index)
      5'd0: begin
        current_high_mask = 4'b1111;
        current_low_mask  = 4'b0001;
      end
      5'd1, 5'd5, 5'd9, 5'd13, 5'd14: begin
        current_high_mask = 4'b1111;
      end
      5'd2: begin
        current_high_mask = 4'b0001;
        current_low_mask  = 4'b1110;
      end
      5'd4: begin
        current_low_mask = 4'b0001;
        next_high_mask   = 4'b1110;
        next_low_mask    = 4'b0010;
      end
      5'd6: begin
        current_high_mask = 4'b0011;
        current_low_mask  = 4'b1100;
      end
      5'd8: begin
        current_low_mask = 4'b0011;
        next_high_mask   = 4'b1100;
        next_low_mask    = 4'b0100;
      end
      5'd10: begin
        current_high_mask = 4'b0111;
        current_low_mask  = 4'b1000;
      end
      5'd12: begin
        current_low_mask = 4'b0111;
        next_high_mask   = 4'b1000;
        next_low_mask    = 4'b1000;
      end
      default: begin
        current_low_mask = 4'b1111;
      end
    endcase
  end

  // the threshold holds still during a record, so a byte is erased when any of its bits is weak
  assign high_before  = (word_index != 5'd0) & high_weak;
  assign low_before   = (word_index != 5'd0) & low_weak;
  assign high_current = high_before | (|(byte_weak & current_high_mask));
  assign low_current  = low_before | (|(byte_weak & current_low_mask));
  assign high_next    = |(byte_weak & next_high_mask);
  assign low_next     = |(byte_weak & next_low_mask);

  // the oldest bit is x[0], so a codeword ends at an offset that falls by one per codeword
  assign decision_shifted = {decision_history, byte_decision[0], byte_decision[1], byte_decision[2],
                             byte_decision[3]};

  prml_clock_gate u_assembly_gate (
    .clk     (clk),
    .enable  (assemble),
    .scan_en (scan_en),
    .gclk    (assembly_clk)
  );

  always_ff @(posedge assembly_clk) begin
    decision_history <= decision_shifted[15:0];
    if (assemble_boundary) begin
      high_weak <= high_next;
      low_weak  <= low_next;
    end else begin
      high_weak <= high_current;
      low_weak  <= low_current;
    end
  end

  always_comb begin
    case (word_index[4:2])
      3'd1:    assembled_bits = decision_shifted[19:3];
      3'd2:    assembled_bits = decision_shifted[18:2];
      3'd3:    assembled_bits = decision_shifted[17:1];
      default: assembled_bits = decision_shifted[16:0];
    endcase
  end

  assign assembled_index = 2'(word_index[4:2] - 3'd1);

  // codeword register, and a spare for the next codeword while the first one waits
  // the spare is only ever full while the codeword register is
  assign codeword_load = spare_valid ? codeword_leave : assemble_boundary & (~codeword_valid | codeword_leave);
  assign spare_load    = assemble_boundary & codeword_valid & ~codeword_leave;

  prml_clock_gate u_codeword_gate (
    .clk     (clk),
    .enable  (codeword_load),
    .scan_en (scan_en),
    .gclk    (codeword_clk)
  );

  always_ff @(posedge codeword_clk) begin
    if (spare_valid) begin
      codeword_bits      <= spare_bits;
      codeword_high_weak <= spare_high_weak;
      codeword_low_weak  <= spare_low_weak;
      codeword_index     <= spare_index;
    end else begin
      codeword_bits      <= assembled_bits;
      codeword_high_weak <= high_current;
      codeword_low_weak  <= low_current;
      codeword_index     <= assembled_index;
    end
  end

  prml_clock_gate u_spare_gate (
    .clk     (clk),
    .enable  (spare_load),
    .scan_en (scan_en),
    .gclk    (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_bits      <= assembled_bits;
    spare_high_weak <= high_current;
    spare_low_weak  <= low_current;
    spare_index     <= assembled_index;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      codeword_valid <= 1'b0;
      spare_valid    <= 1'b0;
    end else begin
      if (codeword_load) begin
        codeword_valid <= 1'b1;
      end else if (codeword_leave) begin
        codeword_valid <= 1'b0;
      end
      if (spare_load) begin
        spare_valid <= 1'b1;
      end else if (codeword_leave) begin
        spare_valid <= 1'b0;
      end
    end
  end

  // group result, from the post-processor or from word 17
  // the result of a group is taken only after the last codeword of the group before has left
  assign load_result     = direct_result | (word_loaded & word_result);
  assign result_source   = word_result ? word_data : result_word;
  assign source_position = result_source[7:1];

  always_comb begin
    if (source_position >= 7'd51) begin
      source_codeword = 2'd3;
      source_offset   = 7'd67;
    end else if (source_position >= 7'd34) begin
      source_codeword = 2'd2;
      source_offset   = 7'd50;
    end else if (source_position >= 7'd17) begin
      source_codeword = 2'd1;
      source_offset   = 7'd33;
    end else begin
      source_codeword = 2'd0;
      source_offset   = 7'd16;
    end
  end

  prml_clock_gate u_result_gate (
    .clk     (clk),
    .enable  (load_result),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  // codeword bit 16 - (position mod 17) holds x[position mod 17]
  always_ff @(posedge result_clk) begin
    result_flip          <= result_source[0] & ~result_source[16];
    result_flip_codeword <= source_codeword;
    result_flip_bit      <= 5'(source_offset - source_position);
    result_codewords     <= result_source[15:14];
    result_partial       <= result_source[16];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_loaded <= 1'b0;
    end else if (load_result) begin
      result_loaded <= 1'b1;
    end else if (codeword_leave && codeword_index == 2'd3) begin
      result_loaded <= 1'b0;
    end
  end

  // placeholders of dropped groups go ahead of the group that follows them
  // the drop count is split in the result word, low bits in 31:17 and high bits in 13:8
  assign result_drops = {result_source[13:8], result_source[31:17]};
  assign tail_count   = {pending_drops, 2'b00} - (last_dropped ? 23'(2'd3 - last_codewords) : 23'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      placeholder_count   <= '0;
      placeholder_pending <= 1'b0;
    end else if (load_result) begin
      placeholder_count   <= {result_drops, 2'b00};
      placeholder_pending <= (result_drops != 21'd0);
    end else if (tail_load) begin
      placeholder_count   <= tail_count;
      placeholder_pending <= (pending_drops != 21'd0);
    end else if (push && placeholder_pending) begin
      placeholder_count   <= placeholder_count - 23'd1;
      placeholder_pending <= (placeholder_count != 23'd1);
    end
  end

  // output to the queue
  assign codeword_ready = codeword_valid & result_loaded & ~placeholder_pending;
  assign deliver        = codeword_index <= result_codewords;
  assign push           = ~queue_full & (placeholder_pending | (codeword_ready & deliver));
  assign codeword_leave = codeword_ready & (~deliver | ~queue_full);

  assign flip_mask      = (result_flip && result_flip_codeword == codeword_index) ? 17'd1 << result_flip_bit
                                                                                 : 17'd0;
  assign corrected_bits = codeword_bits ^ flip_mask;
  assign user_word      = corrected_bits[15:0] ^ (corrected_bits[16] ? 16'hAAAA : 16'h0000);
  assign erase_high     = result_partial | codeword_high_weak;
  assign erase_low      = result_partial | codeword_low_weak;
  assign push_word      = placeholder_pending ? {2'b11, 16'h0000} : {erase_high, erase_low, user_word};

  // end of a drain, with the dropped groups after the last kept one
  assign issue_idle     = (state == PREFETCH) & (issue_index == 5'd0) & (open_sequence == read_sequence);
  assign pipeline_empty = ~read_enable & ~macro_valid & ~capture_valid & ~word_loaded & ~codeword_valid
                          & ~result_loaded & ~placeholder_pending;
  assign tail_load      = drain_done & ~tail_done & issue_idle & pipeline_empty;
  assign drained        = tail_done & issue_idle & pipeline_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_done <= 1'b0;
    end else if (start) begin
      tail_done <= 1'b0;
    end else if (tail_load) begin
      tail_done <= 1'b1;
    end
  end

endmodule
