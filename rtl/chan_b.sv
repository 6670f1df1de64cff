// Channel B: projections of the held vector onto a point's eigenvectors and their weighted squared magnitudes.
module chan_b
  import sar_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                word_valid,
  input  logic [4:0]          word_point,
  input  logic [4:0]          word_step,
  input  logic [63:0]         eig_word,
  input  logic [LANES-1:0]    held_load,         // copies for the I and Q operands of each lane pair
  input  logic [13*LANES-1:0] first_components,  // input register components of a vector's first step
  input  logic [207:0]        held_vector,
  input  logic                weight_load,
  input  logic [63:0]         weight_word,
  input  logic [4:0]          shift,
  output logic                result_valid,
  output logic [4:0]          result_point,
  output logic [23:0]         result,
  output logic                result_sat,
  output logic                parity_error
);

  localparam int LATENCY = LATENCY_B;
  localparam int PAIRS = LANES / 2;              // complex components per step
  localparam int EIGEN_STEPS = 16 / LANES;       // steps per eigenvector
  localparam int SELECT_BITS = $clog2(EIGEN_STEPS);
  localparam int HALF_COPIES = 4;
  localparam logic signed [31:0] ROUND_BIAS = 32'sd4095;

  if (LANES != 2 && LANES != 4) begin : g_lanes_check
    $error("chan_b supports LANES = 2 or 4");
  end

  // OPERANDS
  // The held-vector components of each step are selected a cycle ahead into operand registers, so that
  // stage 1 starts from registers. The first step of a vector takes its components from the input
  // register, at the edge at which the held vector loads from it (held_load). Each operand is held
  // twice, once for the products of the real sum and once for those of the imaginary sum.
  logic                   operand_clk;
  logic [SELECT_BITS-1:0] next_step;
  logic [EIGEN_STEPS-1:0] next_select;
  logic signed [12:0]     next_i [PAIRS];
  logic signed [12:0]     next_q [PAIRS];
  logic signed [12:0]     b_vec_i_copy [2][PAIRS];   // real sum, imaginary sum
  logic signed [12:0]     b_vec_q_copy [2][PAIRS];

  assign next_step = word_step[SELECT_BITS-1:0] + 1'b1;
  assign next_select = EIGEN_STEPS'(1) << next_step;

  always_comb begin
    for (int j = 0; j < PAIRS; j++) begin
      next_i[j] = '0;
      next_q[j] = '0;
      for (int q = 0; q < EIGEN_STEPS; q++) begin
        next_i[j] |= {13{next_select[q]}} & held_vector[26*(q*PAIRS+j) +: 13];
        next_q[j] |= {13{next_select[q]}} & held_vector[26*(q*PAIRS+j)+13 +: 13];
      end
      if (held_load[2*j]) begin
        next_i[j] = first_components[26*j +: 13];
      end
      if (held_load[2*j+1]) begin
        next_q[j] = first_components[26*j+13 +: 13];
      end
    end
  end

  clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (word_valid | held_load[0]),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    for (int copy = 0; copy < 2; copy++) begin
      b_vec_i_copy[copy] <= next_i;
      b_vec_q_copy[copy] <= next_q;
    end
  end

  // FIELDS OF THIS STEP
  // At LANES 2 a word is read over two steps, odd steps taking its upper half. The half select is loaded
  // with the operands, in copies that each drive a quarter of the field multiplexer.
  logic [32*PAIRS-1:0] eig_fields;

  if (PAIRS == 1) begin : g_half
    logic [HALF_COPIES-1:0] b_half_copy;

    always_ff @(posedge operand_clk) begin
      b_half_copy <= {HALF_COPIES{next_step[0] & ~held_load[1]}};
    end

    for (genvar k = 0; k < HALF_COPIES; k++) begin : g_quarter
      assign eig_fields[8*k +: 8] = b_half_copy[k] ? eig_word[32+8*k +: 8] : eig_word[8*k +: 8];
    end
  end else begin : g_whole
    assign eig_fields = eig_word;
  end

  logic signed [14:0] eig_re [PAIRS];
  logic signed [14:0] eig_im [PAIRS];

  always_comb begin
    for (int j = 0; j < PAIRS; j++) begin
      eig_re[j] = eig_fields[32*j +: 15];
      eig_im[j] = eig_fields[32*j+16 +: 15];
    end
  end

  // PARITY
  logic eig_fail;
  logic weight_fail;

  always_comb begin
    eig_fail = 1'b0;
    weight_fail = 1'b0;
    for (int f = 0; f < 2 * PAIRS; f++) begin
      eig_fail |= !field_ok(eig_fields[16*f +: 16]);
    end
    for (int f = 0; f < 4; f++) begin
      weight_fail |= !field_ok(weight_word[16*f +: 16]);
    end
  end

  // STAGE 1: COMPLEX PRODUCTS
  // Each component's two products are summed on their own, and stage 2 adds the components, so the
  // first stage, which also carries the wires from the memory channel, ends one adder level earlier.
  logic signed [28:0] step_re [PAIRS];
  logic signed [28:0] step_im [PAIRS];
  logic               s1_clk;
  logic               b_s1_valid;
  logic               b_s1_parity_error;
  logic signed [28:0] b_s1_re [PAIRS];
  logic signed [28:0] b_s1_im [PAIRS];
  logic [3:0]         b_s1_first_copy;           // halves of the real and the imaginary accumulator
  logic               b_s1_last;
  logic [1:0]         b_s1_eigen;
  logic [4:0]         b_s1_point;

  always_comb begin
    for (int j = 0; j < PAIRS; j++) begin
      step_re[j] = eig_re[j] * b_vec_i_copy[0][j] + eig_im[j] * b_vec_q_copy[0][j];
      step_im[j] = eig_re[j] * b_vec_q_copy[1][j] - eig_im[j] * b_vec_i_copy[1][j];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_s1_valid <= 1'b0;
      b_s1_parity_error <= 1'b0;
    end else begin
      b_s1_valid <= word_valid;
      b_s1_parity_error <= (word_valid & eig_fail) | (weight_load & weight_fail);
    end
  end

  clock_gate u_s1_gate (
    .clk       (clk),
    .enable    (word_valid),
    .scan_en   (scan_en),
    .gated_clk (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    b_s1_re <= step_re;
    b_s1_im <= step_im;
    b_s1_first_copy <= {4{word_step[SELECT_BITS-1:0] == '0}};
    b_s1_last <= &word_step[SELECT_BITS-1:0];
    b_s1_eigen <= word_step[SELECT_BITS +: 2];
    b_s1_point <= word_point;
  end

  // STAGE 2: PROJECTION, ROUND AND SATURATE
  // The accumulators start from 4095, so rnd(x, 13) needs only an increment of the upper bits, on a tie
  // of a non-negative sum.
  function automatic logic signed [15:0] round_projection(input logic signed [31:0] biased);
    logic               tie_up;
    logic signed [18:0] rounded;
    tie_up = &biased[12:0] & ~biased[31];
    rounded = $signed(biased[31:13]) + $signed({18'd0, tie_up});
    if (rounded > 19'sd32767) begin
      return 16'sh7FFF;
    end
    if (rounded < -19'sd32768) begin
      return 16'sh8000;
    end
    return rounded[15:0];
  endfunction

  logic signed [31:0] step_sum_re;
  logic signed [31:0] step_sum_im;
  logic signed [31:0] acc_re_base;
  logic signed [31:0] acc_im_base;
  logic signed [31:0] acc_re_next;
  logic signed [31:0] acc_im_next;
  logic               s2_acc_clk;
  logic               s2_proj_clk;
  logic signed [31:0] b_s2_acc_re;
  logic signed [31:0] b_s2_acc_im;
  logic               b_s2_valid;
  logic signed [15:0] b_s2_proj_re;
  logic signed [15:0] b_s2_proj_im;
  logic [1:0]         b_s2_eigen;
  logic [4:0]         b_s2_point;

  assign acc_re_base[15:0] = b_s1_first_copy[0] ? ROUND_BIAS[15:0] : b_s2_acc_re[15:0];
  assign acc_re_base[31:16] = b_s1_first_copy[1] ? ROUND_BIAS[31:16] : b_s2_acc_re[31:16];
  assign acc_im_base[15:0] = b_s1_first_copy[2] ? ROUND_BIAS[15:0] : b_s2_acc_im[15:0];
  assign acc_im_base[31:16] = b_s1_first_copy[3] ? ROUND_BIAS[31:16] : b_s2_acc_im[31:16];
  always_comb begin
    step_sum_re = '0;
    step_sum_im = '0;
    for (int j = 0; j < PAIRS; j++) begin
      step_sum_re = step_sum_re + 32'(b_s1_re[j]);
      step_sum_im = step_sum_im + 32'(b_s1_im[j]);
    end
  end

  assign acc_re_next = acc_re_base + step_sum_re;
  assign acc_im_next = acc_im_base + step_sum_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_s2_valid <= 1'b0;
    end else begin
      b_s2_valid <= b_s1_valid & b_s1_last;
    end
  end

  clock_gate u_s2_acc_gate (
    .clk       (clk),
    .enable    (b_s1_valid),
    .scan_en   (scan_en),
    .gated_clk (s2_acc_clk)
  );

  clock_gate u_s2_proj_gate (
    .clk       (clk),
    .enable    (b_s1_valid & b_s1_last),
    .scan_en   (scan_en),
    .gated_clk (s2_proj_clk)
  );

  always_ff @(posedge s2_acc_clk) begin
    b_s2_acc_re <= acc_re_next;
    b_s2_acc_im <= acc_im_next;
  end

  always_ff @(posedge s2_proj_clk) begin
    b_s2_proj_re <= round_projection(acc_re_next);
    b_s2_proj_im <= round_projection(acc_im_next);
    b_s2_eigen <= b_s1_eigen;
    b_s2_point <= b_s1_point;
  end

  // STAGE 3: SQUARED MAGNITUDE
  logic signed [32:0] energy;
  logic [15:0]        magnitude;
  logic               s3_clk;
  logic               b_s3_valid;
  logic [15:0]        b_s3_mag;
  logic [1:0]         b_s3_eigen;
  logic [4:0]         b_s3_point;

  assign energy = b_s2_proj_re * b_s2_proj_re + b_s2_proj_im * b_s2_proj_im + 33'sd8192;
  assign magnitude = |energy[32:30] ? 16'hFFFF : energy[29:14];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_s3_valid <= 1'b0;
    end else begin
      b_s3_valid <= b_s2_valid;
    end
  end

  clock_gate u_s3_gate (
    .clk       (clk),
    .enable    (b_s2_valid),
    .scan_en   (scan_en),
    .gated_clk (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    b_s3_mag <= magnitude;
    b_s3_eigen <= b_s2_eigen;
    b_s3_point <= b_s2_point;
  end

  // WEIGHTS
  // A point's weights move from the load register to the working register when its first squared
  // magnitude enters stage 3, so the next point's weights can load while this point's last products run.
  // weight_load for point p must therefore come between step 16/LANES + 1 of point p - 1 and step
  // 16/LANES of point p (steps 5 to 4 at LANES 4).
  logic               weight_next_clk;
  logic               weight_cur_clk;
  logic signed [14:0] b_weight_next [4];
  logic signed [14:0] b_weight_cur [4];

  clock_gate u_weight_next_gate (
    .clk       (clk),
    .enable    (weight_load),
    .scan_en   (scan_en),
    .gated_clk (weight_next_clk)
  );

  clock_gate u_weight_cur_gate (
    .clk       (clk),
    .enable    (b_s2_valid & (b_s2_eigen == 2'd0)),
    .scan_en   (scan_en),
    .gated_clk (weight_cur_clk)
  );

  always_ff @(posedge weight_next_clk) begin
    for (int e = 0; e < 4; e++) begin
      b_weight_next[e] <= weight_word[16*e +: 15];
    end
  end

  always_ff @(posedge weight_cur_clk) begin
    b_weight_cur <= b_weight_next;
  end

  // STAGE 4: WEIGHT PRODUCT
  logic signed [31:0] weighted;
  logic               s4_clk;
  logic               b_s4_valid;
  logic signed [31:0] b_s4_prod;
  logic [1:0]         b_s4_eigen;
  logic [4:0]         b_s4_point;

  assign weighted = b_weight_cur[b_s3_eigen] * $signed({1'b0, b_s3_mag});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_s4_valid <= 1'b0;
    end else begin
      b_s4_valid <= b_s3_valid;
    end
  end

  clock_gate u_s4_gate (
    .clk       (clk),
    .enable    (b_s3_valid),
    .scan_en   (scan_en),
    .gated_clk (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    b_s4_prod <= weighted;
    b_s4_eigen <= b_s3_eigen;
    b_s4_point <= b_s3_point;
  end

  // SCALE
  // RESULT_SHIFT is static during a run, so local copies of it and its saturation mask can follow it a
  // cycle late. They are clocked only when the register differs from them, and during reset so that
  // a simulation that starts in reset loads them.
  logic [2:0][4:0] b_shift_copy;                // one per result byte
  logic [38:0]     b_sat_mask;

  logic shift_copy_clk;

  clock_gate u_shift_copy_gate (
    .clk       (clk),
    .enable    ((shift != b_shift_copy[0]) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (shift_copy_clk)
  );

  always_ff @(posedge shift_copy_clk) begin
    b_shift_copy <= {3{shift}};
    b_sat_mask <= saturation_mask(shift);
  end

  // STAGE 5: ACCUMULATE, SHIFT AND SATURATE
  // The result gate is open during reset, so that the reset values load even where a simulator starts
  // with the reset already low.
  logic signed [39:0] sum_next;
  logic               result_load;
  logic               s5_acc_clk;
  logic               s5_result_clk;
  logic signed [39:0] b_s5_acc;
  logic               b_s5_valid;
  logic [23:0]        b_s5_result;
  logic               b_s5_sat;
  logic [4:0]         b_s5_point;

  assign sum_next = (b_s4_eigen == 2'd0 ? 40'sd0 : b_s5_acc) + 40'(b_s4_prod);
  assign result_load = b_s4_valid & (b_s4_eigen == 2'd3);

  clock_gate u_s5_acc_gate (
    .clk       (clk),
    .enable    (b_s4_valid),
    .scan_en   (scan_en),
    .gated_clk (s5_acc_clk)
  );

  clock_gate u_s5_result_gate (
    .clk       (clk),
    .enable    (result_load | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (s5_result_clk)
  );

  always_ff @(posedge s5_acc_clk) begin
    b_s5_acc <= sum_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_s5_valid <= 1'b0;
    end else begin
      b_s5_valid <= result_load;
    end
  end

  always_ff @(posedge s5_result_clk or negedge rst_n) begin
    if (!rst_n) begin
      b_s5_result <= '0;
      b_s5_sat <= 1'b0;
      b_s5_point <= '0;
    end else begin
      {b_s5_sat, b_s5_result} <= scale_result(sum_next, b_shift_copy, b_sat_mask);
      b_s5_point <= b_s4_point;
    end
  end

  // OUTPUTS
  assign result_valid = b_s5_valid;
  assign result_point = b_s5_point;
  assign result = b_s5_result;
  assign result_sat = b_s5_sat;
  assign parity_error = b_s1_parity_error;

endmodule
