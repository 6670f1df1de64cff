// Per-point block sums of both channels, their output queue and the flush on stop.
module block_sum_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // results of both channels, in the same cycle
  input  logic        a_valid,
  input  logic [23:0] a_result,
  input  logic        b_valid,
  input  logic [4:0]  b_point,
  input  logic [23:0] b_result,
  // run control
  input  logic [15:0] block_length,
  input  logic        run_start,
  input  logic        stopping,
  input  logic        sequencer_idle,
  output logic        stop_done,
  output logic [15:0] bsum_count,
  // causes
  output logic        overrun,
  output logic        parity_error,
  // u_bsum
  output logic        mem_read,
  output logic        mem_write,
  output logic [5:0]  mem_addr,
  output logic [63:0] mem_din,
  input  logic [63:0] mem_dout,
  // block-sum port
  output logic        bs_valid,
  input  logic        bs_ready,
  output logic [63:0] bs_data,
  output logic [5:0]  bs_index,
  output logic        bs_last
);

  // BLOCK POSITION

  // Both flags are formed a cycle ahead. The count changes after a vector's last point and the
  // block length only while stopped, and the next result comes at least 16 cycles later.
  logic [15:0] length_minus_one;
  logic        count_is_first;
  logic        count_is_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      length_minus_one <= 16'd0;
      count_is_first <= 1'b1;
      count_is_last <= 1'b1;
    end else begin
      length_minus_one <= block_length - 16'd1;
      count_is_first <= (bsum_count == 16'd0);
      count_is_last <= (block_length == 16'd0) | (bsum_count >= length_minus_one);
    end
  end

  // RESULT CAPTURE

  // A point's two words take phases 0 to 7. They are read, added in four field stages one
  // cycle apart, and written back, and the pair is pushed at the end of phase 7.
  logic        result_valid;
  logic        result_clk;
  logic [23:0] result_a;
  logic [23:0] result_b;
  logic [4:0]  point;
  logic        block_first;
  logic        block_last;
  logic        keep_copy0;       // old sum bits 19:0 are added
  logic        keep_copy1;       // old sum bits 39:20 are added
  logic        keep_copy2;       // old sum bits 59:40 are added
  logic        take_b_copy0;     // the addend is channel B's result, bits 11:0
  logic        take_b_copy1;     // the addend is channel B's result, bits 23:12
  logic [7:0]  phase;
  logic        point_busy;

  assign result_valid = a_valid | b_valid;
  assign point_busy = |phase;

  clock_gate u_result_gate (
    .clk       (clk),
    .enable    (result_valid),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_a <= a_result;
    result_b <= b_result;
    point <= b_point;
  end

  // The first vector of a block replaces the sums and never reads the stored words.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 8'd0;
      block_first <= 1'b0;
      block_last <= 1'b0;
      keep_copy0 <= 1'b0;
      keep_copy1 <= 1'b0;
      keep_copy2 <= 1'b0;
      take_b_copy0 <= 1'b0;
      take_b_copy1 <= 1'b0;
    end else begin
      phase <= {phase[6:0], result_valid};
      take_b_copy0 <= phase[1];
      take_b_copy1 <= phase[1];
      if (result_valid) begin
        block_first <= count_is_first;
        block_last <= count_is_last;
        keep_copy0 <= ~count_is_first;
        keep_copy1 <= ~count_is_first;
        keep_copy2 <= ~count_is_first;
      end
    end
  end

  // SUM

  // The 60-bit sum is added one 15-bit field a cycle, A's word a cycle ahead of B's, so that no
  // carry runs further than one field in a cycle.
  logic [23:0] addend;
  logic [59:0] old_sum;
  logic        old_parity_bad;
  logic        stage1_clk;
  logic        stage2_clk;
  logic        stage3_clk;
  logic [15:0] field0_sum;
  logic [15:0] field1_sum;
  logic [15:0] field2_sum;
  logic [14:0] field3_sum;
  logic [14:0] s1_field0;
  logic        s1_carry;
  logic [8:0]  s1_addend_high;
  logic [44:0] s1_old_high;
  logic [29:0] s2_fields;
  logic        s2_carry;
  logic [29:0] s2_old_high;
  logic [44:0] s3_fields;
  logic        s3_carry;
  logic [14:0] s3_old_high;
  logic [59:0] sum;

  assign old_sum[19:0] = {mem_dout[20:16], mem_dout[14:0]} & {20{keep_copy0}};
  assign old_sum[39:20] = {mem_dout[41:32], mem_dout[30:21]} & {20{keep_copy1}};
  assign old_sum[59:40] = {mem_dout[62:48], mem_dout[46:42]} & {20{keep_copy2}};
  assign old_parity_bad = ~(^mem_dout[15:0]) | ~(^mem_dout[31:16]) | ~(^mem_dout[47:32]) | ~(^mem_dout[63:48]);

  // The addend is channel A's result for the first word and channel B's for the second.
  logic addend_clk;

  clock_gate u_addend_gate (
    .clk       (clk),
    .enable    (phase[1] | phase[2]),
    .scan_en   (scan_en),
    .gated_clk (addend_clk)
  );

  always_ff @(posedge addend_clk) begin
    addend[11:0] <= take_b_copy0 ? result_b[11:0] : result_a[11:0];
    addend[23:12] <= take_b_copy1 ? result_b[23:12] : result_a[23:12];
  end

  assign field0_sum = {1'b0, old_sum[14:0]} + {1'b0, addend[14:0]};
  assign field1_sum = {1'b0, s1_old_high[14:0]} + {7'd0, s1_addend_high} + {15'd0, s1_carry};
  assign field2_sum = {1'b0, s2_old_high[14:0]} + {15'd0, s2_carry};
  assign field3_sum = s3_old_high + {14'd0, s3_carry};

  clock_gate u_stage1_gate (
    .clk       (clk),
    .enable    (phase[2] | phase[3]),
    .scan_en   (scan_en),
    .gated_clk (stage1_clk)
  );

  clock_gate u_stage2_gate (
    .clk       (clk),
    .enable    (phase[3] | phase[4]),
    .scan_en   (scan_en),
    .gated_clk (stage2_clk)
  );

  clock_gate u_stage3_gate (
    .clk       (clk),
    .enable    (phase[4] | phase[5]),
    .scan_en   (scan_en),
    .gated_clk (stage3_clk)
  );

  always_ff @(posedge stage1_clk) begin
    s1_field0 <= field0_sum[14:0];
    s1_carry <= field0_sum[15];
    s1_addend_high <= addend[23:15];
    s1_old_high <= old_sum[59:15];
  end

  always_ff @(posedge stage2_clk) begin
    s2_fields <= {field1_sum[14:0], s1_field0};
    s2_carry <= field1_sum[15];
    s2_old_high <= s1_old_high[44:15];
  end

  always_ff @(posedge stage3_clk) begin
    s3_fields <= {field2_sum[14:0], s2_fields};
    s3_carry <= field2_sum[15];
    s3_old_high <= s2_old_high[29:15];
  end

  // The carry out of the top field is dropped, since 2^60 is far beyond any block.
  assign sum = {field3_sum, s3_fields};

  // FLUSH

  // The flush reads one word at a time and only when the queue has room, so it never overruns.
  logic       flush_active;
  logic       flush_done;
  logic [5:0] flush_index;
  logic [2:0] flush_stage;
  logic       flush_begin;
  logic       flush_request;
  logic       flush_push;
  logic [2:0] queue_count;
  logic [1:0] write_pointer;
  logic [5:0] flush_a_copy;     // flush select for word A, one copy for each 13 bits and the index
  logic [5:0] flush_b_copy;     // flush select for word B
  logic       flush_to_a;
  logic       flush_to_b;

  assign flush_begin = stopping & sequencer_idle & ~point_busy & ~result_valid & ~flush_active & ~flush_done;
  assign flush_to_a = flush_stage[1] & ~write_pointer[0];
  assign flush_to_b = flush_stage[1] & write_pointer[0];
  assign flush_request = flush_active & (flush_stage == 3'd0) & (queue_count != 3'd4);
  assign flush_push = flush_stage[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_active <= 1'b0;
      flush_done <= 1'b0;
      flush_index <= 6'd0;
      flush_stage <= 3'd0;
      flush_a_copy <= 6'd0;
      flush_b_copy <= 6'd0;
    end else if (run_start) begin
      flush_active <= 1'b0;
      flush_done <= 1'b0;
      flush_index <= 6'd0;
      flush_stage <= 3'd0;
    end else begin
      flush_stage <= {flush_stage[1:0], flush_request};
      flush_a_copy <= {6{flush_active}};
      flush_b_copy <= {6{flush_active}};
      if (flush_begin) begin
        flush_active <= (bsum_count != 16'd0);
        flush_done <= (bsum_count == 16'd0);
        flush_index <= 6'd0;
      end else if (flush_push) begin
        flush_index <= flush_index + 6'd1;
        if (flush_index == 6'd63) begin
          flush_active <= 1'b0;
          flush_done <= 1'b1;
        end
      end
    end
  end

  // STORED WORDS

  // Each field holds 15 bits of the sum and an odd parity bit above them.
  function automatic logic [63:0] stored_word(input logic [59:0] value);
    for (int f = 0; f < 4; f++) begin
      stored_word[16*f+14 -: 15] = value[15*f+14 -: 15];
      stored_word[16*f+15] = ~(^value[15*f+14 -: 15]);
    end
  endfunction

  // The two word registers also carry the flushed words on their way to the queue. A flushed
  // word goes through word A when it will enter an even entry and through word B otherwise.
  // The flush select is held six times for each register, a copy for each 13 bits of the word
  // and one for the index, since a multiplexer takes the select and its inverse.
  logic        word_a_clk;
  logic        word_b_clk;
  logic [63:0] word_a;
  logic [63:0] word_b;
  logic [5:0]  index_a;
  logic [5:0]  index_b;
  logic        last_a;
  logic        last_b;
  logic [63:0] new_word;

  assign new_word = stored_word(sum);

  clock_gate u_word_a_gate (
    .clk       (clk),
    .enable    (phase[5] | flush_to_a),
    .scan_en   (scan_en),
    .gated_clk (word_a_clk)
  );

  clock_gate u_word_b_gate (
    .clk       (clk),
    .enable    (phase[6] | flush_to_b),
    .scan_en   (scan_en),
    .gated_clk (word_b_clk)
  );

  for (genvar k = 0; k < 5; k++) begin : g_word_slice
    localparam int LOW = 13 * k;
    localparam int HIGH = (k == 4) ? 63 : 13 * k + 12;

    always_ff @(posedge word_a_clk) begin
      word_a[HIGH:LOW] <= flush_a_copy[k] ? mem_dout[HIGH:LOW] : new_word[HIGH:LOW];
    end

    always_ff @(posedge word_b_clk) begin
      word_b[HIGH:LOW] <= flush_b_copy[k] ? mem_dout[HIGH:LOW] : new_word[HIGH:LOW];
    end
  end

  always_ff @(posedge word_a_clk) begin
    index_a <= flush_a_copy[5] ? flush_index : {point, 1'b0};
    last_a <= flush_a_copy[5] & (flush_index == 6'd63);
  end

  always_ff @(posedge word_b_clk) begin
    index_b <= flush_b_copy[5] ? flush_index : {point, 1'b1};
    last_b <= flush_b_copy[5] ? (flush_index == 6'd63) : (point == 5'd31);
  end

  // MEMORY PORT

  always_comb begin
    mem_read = 1'b0;
    mem_write = 1'b0;
    mem_addr = {point, 1'b0};
    mem_din = word_a;
    if (phase[0] & ~block_first) begin
      mem_read = 1'b1;
    end else if (phase[1] & ~block_first) begin
      mem_read = 1'b1;
      mem_addr = {point, 1'b1};
    end else if (phase[6]) begin
      mem_write = 1'b1;
    end else if (phase[7]) begin
      mem_write = 1'b1;
      mem_addr = {point, 1'b1};
      mem_din = word_b;
    end else if (flush_request) begin
      mem_read = 1'b1;
      mem_addr = flush_index;
    end
  end

  // BLOCK COUNT
  logic count_clk;

  clock_gate u_count_gate (
    .clk       (clk),
    .enable    (run_start | (phase[7] & (point == 5'd31)) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      bsum_count <= 16'd0;
    end else if (run_start) begin
      bsum_count <= 16'd0;
    end else begin
      bsum_count <= block_last ? 16'd0 : bsum_count + 16'd1;
    end
  end

  // OUTPUT QUEUE

  // Four entries in a ring. Pushes write at the write pointer and a transfer only moves the head
  // select, so bs_ready, which arrives late, reaches no entry. A pair of sums enters together
  // at the last vector of a block if two entries are free after this edge's transfer.
  logic       pop;
  logic       pair_ready;
  logic       push_pair;
  logic [2:0] count_after_pop;
  logic [2:0] count_next;

  assign pop = bs_valid & bs_ready;
  assign pair_ready = phase[7] & block_last;
  assign push_pair = pair_ready & ((queue_count <= 3'd2) | ((queue_count == 3'd3) & pop));
  assign count_after_pop = queue_count - {2'd0, pop};
  assign count_next = count_after_pop + (push_pair ? 3'd2 : 3'd0) + {2'd0, flush_push};

  logic [63:0] entry_data [4];
  logic [5:0]  entry_index [4];
  logic        entry_last [4];

  // Pairs enter at an even write pointer, since the flush between blocks moves it by 64, so
  // the even entries only ever take word A and the odd ones word B.
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic        entry_clk;
    logic        at_write;
    logic        after_write;
    logic        entry_load;
    logic [63:0] data;
    logic [5:0]  index;
    logic        last;

    assign at_write = (write_pointer == 2'(i));
    assign after_write = (write_pointer + 2'd1 == 2'(i));
    assign entry_load = (push_pair & (at_write | after_write)) | (flush_push & at_write);

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_load),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    if (i % 2 == 0) begin : g_even
      always_ff @(posedge entry_clk) begin
        data <= word_a;
        index <= index_a;
        last <= last_a;
      end
    end else begin : g_odd
      always_ff @(posedge entry_clk) begin
        data <= word_b;
        index <= index_b;
        last <= last_b;
      end
    end

    assign entry_data[i] = data;
    assign entry_index[i] = index;
    assign entry_last[i] = last;
  end

  // The head select is one-hot and held three times, each copy driving a third of the port.
  logic [3:0] head_copy0;
  logic [3:0] head_copy1;
  logic [3:0] head_copy2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      queue_count <= 3'd0;
      bs_valid <= 1'b0;
      head_copy0 <= 4'b0001;
      head_copy1 <= 4'b0001;
      head_copy2 <= 4'b0001;
    end else begin
      queue_count <= count_next;
      bs_valid <= (count_next != 3'd0);
      if (push_pair) begin
        write_pointer <= write_pointer + 2'd2;
      end else if (flush_push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        head_copy0 <= {head_copy0[2:0], head_copy0[3]};
        head_copy1 <= {head_copy1[2:0], head_copy1[3]};
        head_copy2 <= {head_copy2[2:0], head_copy2[3]};
      end
    end
  end

  // PORT

  always_comb begin
    bs_data = 64'd0;
    bs_index = 6'd0;
    bs_last = 1'b0;
    for (int i = 0; i < 4; i++) begin
      bs_data[23:0] |= entry_data[i][23:0] & {24{head_copy0[i]}};
      bs_data[47:24] |= entry_data[i][47:24] & {24{head_copy1[i]}};
      bs_data[63:48] |= entry_data[i][63:48] & {16{head_copy2[i]}};
      bs_index |= entry_index[i] & {6{head_copy2[i]}};
      bs_last |= entry_last[i] & head_copy2[i];
    end

    // The entries have no reset, so the flag is held low while no sum is offered.
    bs_last &= bs_valid;
  end

  // CAUSES

  logic old_read;

  assign old_read = (phase[2] | phase[3]) & ~block_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun <= 1'b0;
      parity_error <= 1'b0;
    end else begin
      overrun <= pair_ready & ~push_pair;
      parity_error <= (old_read | flush_push) & old_parity_bad;
    end
  end

  assign stop_done = flush_done & (queue_count == 3'd0) & ~point_busy;

endmodule
