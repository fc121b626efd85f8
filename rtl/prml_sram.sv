module prml_sram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data
);

  logic        write_select_n;
  logic        read_select_n;
  logic [31:0] macro_read_data;
  logic        read_pending;
  logic        capture_clk;

  // chip selects stay off during shift so the chains cannot write the array
  assign write_select_n = ~(write_enable & ~scan_en);
  assign read_select_n  = ~(read_enable & ~scan_en);

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (write_select_n),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (),
    .clk1   (clk),
    .csb1   (read_select_n),
    .addr1  (read_address),
    .dout1  (macro_read_data)
  );

  // capture register next to the macro
  // read data comes from the falling edge, so it has half a cycle to reach this register
  always_ff @(posedge clk) begin
    read_pending <= ~read_select_n;
  end

  prml_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (read_pending),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= macro_read_data;
  end

endmodule
