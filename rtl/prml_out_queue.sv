module prml_out_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push,
  input  logic [17:0] push_word,
  output logic        full,
  output logic        empty,

  output logic        word_valid,
  output logic [17:0] word,
  input  logic        word_take
);

  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [2:0]       count;
  logic [2:0]       count_next;
  logic             occupied;
  logic             pop;
  logic [3:0]       entry_clk;
  logic [3:0][17:0] entry;

  assign pop = word_take & occupied;

  // one gated clock per entry, so the entries need no load multiplexers
  for (genvar e = 0; e < 4; e++) begin : gen_entry
    logic [17:0] entry_word;

    prml_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (push && write_pointer == 2'(e)),
      .scan_en (scan_en),
      .gclk    (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      entry_word <= push_word;
    end

    assign entry[e] = entry_word;
  end

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 3'd1;
    end else if (pop && !push) begin
      count_next = count - 3'd1;
    end
  end

  // occupied is a register of its own, so the arbiter's round trip across the die
  // starts at a flip-flop and not at a decode of the count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      occupied      <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count    <= count_next;
      occupied <= (count_next != 3'd0);
    end
  end

  assign full       = count[2];
  assign empty      = ~occupied;
  assign word_valid = occupied;
  assign word       = entry[read_pointer];

endmodule
