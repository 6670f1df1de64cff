// Single-port 64x64 SRAM macro with its read data captured at the macro edge.
module sram_64x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read,
  input  logic        write,
  input  logic [5:0]  addr,
  input  logic [63:0] din,
  input  logic [3:0]  write_half,   // bit mask, one net per 16 bits, two for each 32-bit half
  output logic [63:0] dout_q
);

  logic        enable;
  logic [63:0] bit_mask;
  logic [63:0] dout;

  assign enable = read | write;
  assign bit_mask = {{16{write_half[3]}}, {16{write_half[2]}}, {16{write_half[1]}}, {16{write_half[0]}}};

  // A_DLY is tied to 1 as the datasheet asks, and the BIST port is unused.
  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (bit_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

  // READ CAPTURE
  // The macro holds its output from one read to the next, so the capture register is clocked only in
  // the cycle after a read.
  logic read_q;
  logic capture_clk;

  always_ff @(posedge clk) begin
    read_q <= read;
  end

  clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (read_q),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    dout_q <= dout;
  end

endmodule
