// Channel A: dot product of a point's folded matrix with the Hermitian values of the current vector.
module chan_a
  import sar_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        word_valid,
  input  logic [4:0]  word_point,
  input  logic [4:0]  word_step,
  input  logic [63:0] mat_word,
  input  logic [63:0] prod_word,
  input  logic [4:0]  shift,
  output logic        result_valid,
  output logic [4:0]  result_point,
  output logic [23:0] result,
  output logic        result_sat,
  output logic        parity_error
);

  localparam int LATENCY = LATENCY_A;
  localparam int STEPS = 64 / LANES;             // steps per point
  localparam int STEP_BITS = $clog2(STEPS);

  if (LANES != 2 && LANES != 4) begin : g_lanes_check
    $error("chan_a supports LANES = 2 or 4");
  end

  // FIELDS OF THIS STEP
  // At LANES 2 a word is read over two steps, odd steps taking its upper half. The half select is taken
  // from local copies loaded with the half of the next step, each copy driving a quarter of one field
  // multiplexer, so that word_step drives a few gates instead of every lane multiplexer.
  localparam int HALF_COPIES = 4;

  logic [16*LANES-1:0] mat_fields;
  logic [16*LANES-1:0] prod_fields;

  if (LANES == 2) begin : g_half
    logic [2*HALF_COPIES-1:0] a_half_copy;       // matrix fields, then product fields

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        a_half_copy <= '0;
      end else if (word_valid) begin
        a_half_copy <= {2*HALF_COPIES{~word_step[0]}};
      end
    end

    for (genvar k = 0; k < HALF_COPIES; k++) begin : g_quarter
      assign mat_fields[8*k +: 8] = a_half_copy[k] ? mat_word[32+8*k +: 8] : mat_word[8*k +: 8];
      assign prod_fields[8*k +: 8] = a_half_copy[HALF_COPIES+k] ? prod_word[32+8*k +: 8] : prod_word[8*k +: 8];
    end
  end else begin : g_whole
    assign mat_fields = mat_word;
    assign prod_fields = prod_word;
  end

  // OPERANDS AND PARITY
  logic signed [14:0] coefficient [LANES];
  logic signed [14:0] hermitian [LANES];
  logic               word_fail;

  always_comb begin
    word_fail = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      coefficient[lane] = mat_fields[16*lane +: 15];
      hermitian[lane] = prod_fields[16*lane +: 15];
      word_fail |= !field_ok(mat_fields[16*lane +: 16]) | !field_ok(prod_fields[16*lane +: 16]);
    end
  end

  // STAGE 1: PRODUCTS
  // Stage 2 adds the lane products to the accumulator, which keeps the lane sum out of this stage. It
  // also carries the wires from the memory channels.
  logic signed [29:0] step_product [LANES];
  logic               s1_clk;
  logic               a_s1_valid;
  logic               a_s1_parity_error;
  logic signed [29:0] a_s1_prod [LANES];
  logic [2:0]         a_s1_first_copy;           // accumulator bits 13:0, 26:14 and 39:27
  logic               a_s1_last;
  logic [4:0]         a_s1_point;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      step_product[lane] = coefficient[lane] * hermitian[lane];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_s1_valid <= 1'b0;
      a_s1_parity_error <= 1'b0;
    end else begin
      a_s1_valid <= word_valid;
      a_s1_parity_error <= word_valid & word_fail;
    end
  end

  clock_gate u_s1_gate (
    .clk       (clk),
    .enable    (word_valid),
    .scan_en   (scan_en),
    .gated_clk (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    a_s1_prod <= step_product;
    a_s1_first_copy <= {3{word_step[STEP_BITS-1:0] == '0}};
    a_s1_last <= &word_step[STEP_BITS-1:0];
    a_s1_point <= word_point;
  end

  // SCALE
  // RESULT_SHIFT is static during a run, so local copies of it and its saturation mask can follow it a
  // cycle late. They are clocked only when the register differs from them, and during reset so that
  // a simulation that starts in reset loads them.
  logic [2:0][4:0] a_shift_copy;                // one per result byte
  logic [38:0]     a_sat_mask;

  logic shift_copy_clk;

  clock_gate u_shift_copy_gate (
    .clk       (clk),
    .enable    ((shift != a_shift_copy[0]) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (shift_copy_clk)
  );

  always_ff @(posedge shift_copy_clk) begin
    a_shift_copy <= {3{shift}};
    a_sat_mask <= saturation_mask(shift);
  end

  // STAGE 2: ACCUMULATE, SHIFT AND SATURATE
  // The result gate is open during reset, so that the reset values load even where a simulator starts
  // with the reset already low.
  logic signed [39:0] lane_sum;
  logic signed [39:0] sum_base;
  logic signed [39:0] sum_next;
  logic               result_load;
  logic               s2_acc_clk;
  logic               s2_result_clk;
  logic signed [39:0] a_s2_acc;
  logic               a_s2_valid;
  logic [23:0]        a_s2_result;
  logic               a_s2_sat;
  logic [4:0]         a_s2_point;

  assign sum_base[13:0] = a_s1_first_copy[0] ? 14'd0 : a_s2_acc[13:0];
  assign sum_base[26:14] = a_s1_first_copy[1] ? 13'd0 : a_s2_acc[26:14];
  assign sum_base[39:27] = a_s1_first_copy[2] ? 13'd0 : a_s2_acc[39:27];
  always_comb begin
    lane_sum = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_sum = lane_sum + 40'(a_s1_prod[lane]);
    end
  end

  assign sum_next = sum_base + lane_sum;
  assign result_load = a_s1_valid & a_s1_last;

  clock_gate u_s2_acc_gate (
    .clk       (clk),
    .enable    (a_s1_valid),
    .scan_en   (scan_en),
    .gated_clk (s2_acc_clk)
  );

  clock_gate u_s2_result_gate (
    .clk       (clk),
    .enable    (result_load | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (s2_result_clk)
  );

  always_ff @(posedge s2_acc_clk) begin
    a_s2_acc <= sum_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_s2_valid <= 1'b0;
    end else begin
      a_s2_valid <= result_load;
    end
  end

  always_ff @(posedge s2_result_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_s2_result <= '0;
      a_s2_sat <= 1'b0;
      a_s2_point <= '0;
    end else begin
      {a_s2_sat, a_s2_result} <= scale_result(sum_next, a_shift_copy, a_sat_mask);
      a_s2_point <= a_s1_point;
    end
  end

  // OUTPUTS
  assign result_valid = a_s2_valid;
  assign result_point = a_s2_point;
  assign result = a_s2_result;
  assign result_sat = a_s2_sat;
  assign parity_error = a_s1_parity_error;

endmodule
