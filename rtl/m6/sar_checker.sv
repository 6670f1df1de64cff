// Dual-channel local-SAR cross-checker with one 512x64 memory for each channel's coefficients.
module sar_checker #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_clk_en,
  // demodulator
  input  logic        dm_valid,
  input  logic        dm_last,
  input  logic [2:0]  dm_channel,
  input  logic [11:0] dm_fwd_i,
  input  logic [11:0] dm_fwd_q,
  input  logic [11:0] dm_rfl_i,
  input  logic [11:0] dm_rfl_q,
  // trip
  output logic        trip,
  // block sums
  output logic        bs_valid,
  input  logic        bs_ready,
  output logic [63:0] bs_data,
  output logic [5:0]  bs_index,
  output logic        bs_last,
  // AXI4-Lite
  input  logic        s_axi_aresetn,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  // test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // CLOCKS AND RESETS

  logic axi_clk;
  logic core_rst_n;
  logic axi_rst_n;

  clock_divider u_axi_clock (
    .clk        (clk),
    .axi_clk_en (axi_clk_en),
    .scan_en    (scan_en),
    .axi_clk    (axi_clk)
  );

  // The core reset is taken at axi_clk edges, which are clk edges. The AXI4-Lite slave then sees
  // it as a signal of its own clock and can hold its ready outputs low through the whole reset.
  reset_sync u_core_reset (
    .clk          (axi_clk),
    .reset_n      (rst_n),
    .test_mode    (test_mode),
    .sync_reset_n (core_rst_n)
  );

  reset_sync u_axi_reset (
    .clk          (axi_clk),
    .reset_n      (s_axi_aresetn),
    .test_mode    (test_mode),
    .sync_reset_n (axi_rst_n)
  );

  // HOST INTERFACE

  logic        host_req;
  logic        host_write;
  logic [13:0] host_addr;
  logic [31:0] host_wdata;
  logic        host_busy;
  logic        host_ack;
  logic        host_error;
  logic [31:0] host_rdata;

  axi_lite_slave u_axi (
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .core_rst_n    (core_rst_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .host_req      (host_req),
    .host_write    (host_write),
    .host_addr     (host_addr),
    .host_wdata    (host_wdata),
    .host_busy     (host_busy),
    .host_ack      (host_ack),
    .host_error    (host_error),
    .host_rdata    (host_rdata)
  );

  // REGISTERS AND RUN CONTROL

  logic        mem_request;
  logic        mem_write;
  logic [2:0]  mem_target;
  logic [7:0]  mem_word;
  logic        mem_half;
  logic [31:0] mem_wdata;
  logic        mem_done;
  logic [31:0] mem_rdata;
  logic        clear_busy;
  logic        running;
  logic        stopping;
  logic        run_start_copy0;
  logic        run_start_copy1;
  logic        sequencer_idle;
  logic        herm_busy;
  logic        bsum_stop_done;
  logic        vector_start;
  logic [4:0]  shift_a;
  logic [4:0]  shift_b;
  logic [23:0] tol_abs;
  logic [15:0] tol_rel;
  logic [15:0] min_spacing;
  logic [15:0] max_spacing;
  logic [15:0] block_length;
  logic [7:0]  trip_cause;
  logic [7:0]  cause_clear;
  logic [15:0] bsum_count;

  reg_file u_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .host_req        (host_req),
    .host_write      (host_write),
    .host_addr       (host_addr),
    .host_wdata      (host_wdata),
    .host_busy       (host_busy),
    .host_ack        (host_ack),
    .host_error      (host_error),
    .host_rdata      (host_rdata),
    .mem_request     (mem_request),
    .mem_write       (mem_write),
    .mem_target      (mem_target),
    .mem_word        (mem_word),
    .mem_half        (mem_half),
    .mem_wdata       (mem_wdata),
    .mem_done        (mem_done),
    .mem_rdata       (mem_rdata),
    .clear_busy      (clear_busy),
    .running         (running),
    .stopping        (stopping),
    .run_start_copy0 (run_start_copy0),
    .run_start_copy1 (run_start_copy1),
    .sequencer_idle  (sequencer_idle),
    .herm_busy       (herm_busy),
    .bsum_stop_done  (bsum_stop_done),
    .vector_start    (vector_start),
    .shift_a         (shift_a),
    .shift_b         (shift_b),
    .tol_abs         (tol_abs),
    .tol_rel         (tol_rel),
    .min_spacing     (min_spacing),
    .max_spacing     (max_spacing),
    .block_length    (block_length),
    .trip_cause      (trip_cause),
    .cause_clear     (cause_clear),
    .bsum_count      (bsum_count)
  );

  // INPUT

  logic             herm_start;
  logic [207:0]     vector;
  logic [207:0]     held_vector;
  logic             vector_pending;
  logic             held_load;
  logic [LANES-1:0] held_load_copy;
  logic             missed;
  logic             early;
  logic             malformed;

  input_unit u_input (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .dm_valid       (dm_valid),
    .dm_last        (dm_last),
    .dm_channel     (dm_channel),
    .dm_fwd_i       (dm_fwd_i),
    .dm_fwd_q       (dm_fwd_q),
    .dm_rfl_i       (dm_rfl_i),
    .dm_rfl_q       (dm_rfl_q),
    .running        (running),
    .run_start      (run_start_copy0),
    .min_spacing    (min_spacing),
    .max_spacing    (max_spacing),
    .vector_start   (vector_start),
    .held_load      (held_load),
    .herm_start     (herm_start),
    .vector         (vector),
    .held_vector    (held_vector),
    .vector_pending (vector_pending),
    .missed         (missed),
    .early          (early),
    .malformed      (malformed)
  );

  logic        prod_we;
  logic [3:0]  prod_write_addr;
  logic [63:0] prod_data;

  hermitian_unit u_hermitian (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .start     (herm_start),
    .vector    (vector),
    .prod_we   (prod_we),
    .prod_addr (prod_write_addr),
    .prod_data (prod_data),
    .busy      (herm_busy)
  );

  // SEQUENCER

  logic       b_word_valid;
  logic [4:0] b_word_point;
  logic [4:0] b_word_step;
  logic       weight_load;
  logic       limit_load;
  logic       a_word_valid;
  logic [4:0] a_word_point;
  logic [4:0] a_word_step;
  logic [1:0] eig_read;
  logic [7:0] eig_addr;
  logic       wlim_read;
  logic [5:0] wlim_addr;
  logic [1:0] mat_read;
  logic [7:0] mat_addr;
  logic [1:0] prod_read;
  logic [3:0] prod_read_addr;
  logic       herm_buffer;
  logic [7:0] prod_select;

  // With one macro for each channel's coefficients, the matrix and eigenvector read selects have no load,
  // and synthesis removes their registers.
  sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .running        (running),
    .vector_pending (vector_pending),
    .vector_start   (vector_start),
    .held_load      (held_load),
    .held_load_copy (held_load_copy),
    .sequencer_idle (sequencer_idle),
    .b_word_valid   (b_word_valid),
    .b_word_point   (b_word_point),
    .b_word_step    (b_word_step),
    .weight_load    (weight_load),
    .limit_load     (limit_load),
    .a_word_valid   (a_word_valid),
    .a_word_point   (a_word_point),
    .a_word_step    (a_word_step),
    .eig_read       (eig_read),
    .eig_addr       (eig_addr),
    .wlim_read      (wlim_read),
    .wlim_addr      (wlim_addr),
    .mat_read       (mat_read),
    .mat_addr       (mat_addr),
    .prod_read      (prod_read),
    .prod_addr      (prod_read_addr),
    .herm_buffer    (herm_buffer),
    .eig_select     (),
    .mat_select     (),
    .prod_select    (prod_select)
  );

  // MEMORIES

  logic [63:0]     mat_word;
  logic [63:0]     eig_word;
  logic [63:0]     prod_word;
  logic [31:0]     host_din;
  logic [2:0][3:0] host_write_half;
  logic            mat_port_read;
  logic            mat_write;
  logic [8:0]      mat_port_addr;
  logic [63:0]     mat_dout;
  logic            eig_port_read;
  logic            eig_write;
  logic [8:0]      eig_port_addr;
  logic [63:0]     eig_dout;
  logic            wlim_port_read;
  logic            wlim_write;
  logic [5:0]      wlim_port_addr;
  logic [63:0]     wlim_dout;
  logic            prod0_read;
  logic            prod0_write;
  logic [3:0]      prod0_addr;
  logic [63:0]     prod0_dout;
  logic            prod1_read;
  logic            prod1_write;
  logic [3:0]      prod1_addr;
  logic [63:0]     prod1_dout;
  logic            bsum_read;
  logic            bsum_write;
  logic [5:0]      bsum_addr;
  logic [63:0]     bsum_din;
  logic [63:0]     bsum_dout;

  mem_access u_mem_access (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .mem_request     (mem_request),
    .mem_write       (mem_write),
    .mem_target      (mem_target),
    .mem_word        (mem_word),
    .mem_half        (mem_half),
    .mem_wdata       (mem_wdata),
    .mem_done        (mem_done),
    .mem_rdata       (mem_rdata),
    .clear_busy      (clear_busy),
    .mat_read        (mat_read),
    .mat_addr        (mat_addr),
    .eig_read        (eig_read),
    .eig_addr        (eig_addr),
    .wlim_read       (wlim_read),
    .wlim_addr       (wlim_addr),
    .prod_read       (prod_read),
    .prod_read_addr  (prod_read_addr),
    .herm_buffer     (herm_buffer),
    .prod_select     (prod_select),
    .prod_we         (prod_we),
    .prod_write_addr (prod_write_addr),
    .mat_word        (mat_word),
    .eig_word        (eig_word),
    .prod_word       (prod_word),
    .host_din        (host_din),
    .host_write_half (host_write_half),
    .mat_read_out    (mat_port_read),
    .mat_write       (mat_write),
    .mat_addr_out    (mat_port_addr),
    .mat_dout        (mat_dout),
    .eig_read_out    (eig_port_read),
    .eig_write       (eig_write),
    .eig_addr_out    (eig_port_addr),
    .eig_dout        (eig_dout),
    .wlim_read_out   (wlim_port_read),
    .wlim_write      (wlim_write),
    .wlim_addr_out   (wlim_port_addr),
    .wlim_dout       (wlim_dout),
    .prod0_read      (prod0_read),
    .prod0_write     (prod0_write),
    .prod0_addr      (prod0_addr),
    .prod0_dout      (prod0_dout),
    .prod1_read      (prod1_read),
    .prod1_write     (prod1_write),
    .prod1_addr      (prod1_addr),
    .prod1_dout      (prod1_dout)
  );

  // Host-written macros take the 32-bit write data on both halves, and the mask picks one.
  sram_512x64 u_mat_a (
    .clk        (clk),
    .scan_en    (scan_en),
    .read       (mat_port_read),
    .write      (mat_write),
    .addr       (mat_port_addr),
    .din        ({host_din, host_din}),
    .write_half (host_write_half[0]),
    .dout_q     (mat_dout)
  );

  sram_512x64 u_eig_b (
    .clk        (clk),
    .scan_en    (scan_en),
    .read       (eig_port_read),
    .write      (eig_write),
    .addr       (eig_port_addr),
    .din        ({host_din, host_din}),
    .write_half (host_write_half[1]),
    .dout_q     (eig_dout)
  );

  sram_64x64 u_wlim (
    .clk        (clk),
    .scan_en    (scan_en),
    .read       (wlim_port_read),
    .write      (wlim_write),
    .addr       (wlim_port_addr),
    .din        ({host_din, host_din}),
    .write_half (host_write_half[2]),
    .dout_q     (wlim_dout)
  );

  sram_64x64 u_prod0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .read       (prod0_read),
    .write      (prod0_write),
    .addr       ({2'b00, prod0_addr}),
    .din        (prod_data),
    .write_half (4'b1111),
    .dout_q     (prod0_dout)
  );

  sram_64x64 u_prod1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .read       (prod1_read),
    .write      (prod1_write),
    .addr       ({2'b00, prod1_addr}),
    .din        (prod_data),
    .write_half (4'b1111),
    .dout_q     (prod1_dout)
  );

  sram_64x64 u_bsum (
    .clk        (clk),
    .scan_en    (scan_en),
    .read       (bsum_read),
    .write      (bsum_write),
    .addr       (bsum_addr),
    .din        (bsum_din),
    .write_half (4'b1111),
    .dout_q     (bsum_dout)
  );

  // CHANNELS

  logic        a_result_valid;
  logic [4:0]  a_result_point;
  logic [23:0] a_result;
  logic        a_result_sat;
  logic        a_parity_error;
  logic        b_result_valid;
  logic [4:0]  b_result_point;
  logic [23:0] b_result;
  logic        b_result_sat;
  logic        b_parity_error;

  chan_a #(
    .LANES (LANES)
  ) u_chan_a (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .word_valid   (a_word_valid),
    .word_point   (a_word_point),
    .word_step    (a_word_step),
    .mat_word     (mat_word),
    .prod_word    (prod_word),
    .shift        (shift_a),
    .result_valid (a_result_valid),
    .result_point (a_result_point),
    .result       (a_result),
    .result_sat   (a_result_sat),
    .parity_error (a_parity_error)
  );

  chan_b #(
    .LANES (LANES)
  ) u_chan_b (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .word_valid       (b_word_valid),
    .word_point       (b_word_point),
    .word_step        (b_word_step),
    .eig_word         (eig_word),
    .held_load        (held_load_copy),
    .first_components (vector[13*LANES-1:0]),
    .held_vector      (held_vector),
    .weight_load      (weight_load),
    .weight_word      (wlim_dout),
    .shift            (shift_b),
    .result_valid     (b_result_valid),
    .result_point     (b_result_point),
    .result           (b_result),
    .result_sat       (b_result_sat),
    .parity_error     (b_parity_error)
  );

  // COMPARATOR

  logic bsum_parity_error;
  logic overrun;
  logic parity_error;
  logic trip_register;

  assign parity_error = a_parity_error | b_parity_error | bsum_parity_error;

  comparator u_comparator (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .trip_set_n   (rst_n),
    .a_valid      (a_result_valid),
    .a_point      (a_result_point),
    .a_result     (a_result),
    .a_sat        (a_result_sat),
    .b_valid      (b_result_valid),
    .b_point      (b_result_point),
    .b_result     (b_result),
    .b_sat        (b_result_sat),
    .limit_load   (limit_load),
    .limit_word   (wlim_dout),
    .tol_abs      (tol_abs),
    .tol_rel      (tol_rel),
    .run_start    (run_start_copy0),
    .parity_error (parity_error),
    .missed       (missed),
    .early        (early),
    .malformed    (malformed),
    .overrun      (overrun),
    .cause_clear  (cause_clear),
    .stopped      (~running),
    .trip_cause   (trip_cause),
    .trip         (trip_register)
  );

  // BLOCK SUMS

  block_sum_unit u_bsum_unit (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .a_valid        (a_result_valid),
    .a_result       (a_result),
    .b_valid        (b_result_valid),
    .b_point        (b_result_point),
    .b_result       (b_result),
    .block_length   (block_length),
    .run_start      (run_start_copy1),
    .stopping       (stopping),
    .sequencer_idle (sequencer_idle),
    .stop_done      (bsum_stop_done),
    .bsum_count     (bsum_count),
    .overrun        (overrun),
    .parity_error   (bsum_parity_error),
    .mem_read       (bsum_read),
    .mem_write      (bsum_write),
    .mem_addr       (bsum_addr),
    .mem_din        (bsum_din),
    .mem_dout       (bsum_dout),
    .bs_valid       (bs_valid),
    .bs_ready       (bs_ready),
    .bs_data        (bs_data),
    .bs_index       (bs_index),
    .bs_last        (bs_last)
  );

  // OUTPUTS

  // Test mode holds the trip pin high whatever the scan chains leave in the register.
  assign trip = trip_register | test_mode;

  // The flow stitches the scan chains and reconnects these ports.
  assign scan_out = 8'd0;

endmodule
