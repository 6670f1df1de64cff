// Host access to the coefficient memories, their clear after reset, and the macro port multiplexers.
module mem_access (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // host request from the register file, stable until done
  input  logic        mem_request,     // one-cycle pulse
  input  logic        mem_write,
  input  logic [2:0]  mem_target,      // 0 u_mat_a0, 1 u_mat_a1, 2 u_eig_b0, 3 u_eig_b1, 4 u_wlim
  input  logic [7:0]  mem_word,
  input  logic        mem_half,
  input  logic [31:0] mem_wdata,
  output logic        mem_done,
  output logic [31:0] mem_rdata,
  output logic        clear_busy,
  // core reads from the sequencer
  input  logic [1:0]  mat_read,
  input  logic [7:0]  mat_addr,
  input  logic [1:0]  eig_read,
  input  logic [7:0]  eig_addr,
  input  logic        wlim_read,
  input  logic [5:0]  wlim_addr,
  input  logic [1:0]  prod_read,
  input  logic [3:0]  prod_read_addr,
  input  logic        herm_buffer,
  input  logic [7:0]  mat_select,      // copies of one select, one for each 8 bits
  input  logic [7:0]  eig_select,
  input  logic [7:0]  prod_select,
  // product writes from the Hermitian unit
  input  logic        prod_we,
  input  logic [3:0]  prod_write_addr,
  // words to the channels
  output logic [63:0] mat_word,
  output logic [63:0] eig_word,
  output logic [63:0] prod_word,
  // host write data, common to the five host-loaded macros, and each macro's own bit mask
  output logic [31:0] host_din,
  output logic [4:0][3:0] host_write_half,  // 0 u_mat_a0, 1 u_mat_a1, 2 u_eig_b0, 3 u_eig_b1, 4 u_wlim
  // macro ports
  output logic        mat0_read,
  output logic        mat0_write,
  output logic [7:0]  mat0_addr,
  input  logic [63:0] mat0_dout,
  output logic        mat1_read,
  output logic        mat1_write,
  output logic [7:0]  mat1_addr,
  input  logic [63:0] mat1_dout,
  output logic        eig0_read,
  output logic        eig0_write,
  output logic [7:0]  eig0_addr,
  input  logic [63:0] eig0_dout,
  output logic        eig1_read,
  output logic        eig1_write,
  output logic [7:0]  eig1_addr,
  input  logic [63:0] eig1_dout,
  output logic        wlim_read_out,
  output logic        wlim_write,
  output logic [5:0]  wlim_addr_out,
  input  logic [63:0] wlim_dout,
  output logic        prod0_read,
  output logic        prod0_write,
  output logic [3:0]  prod0_addr,
  input  logic [63:0] prod0_dout,
  output logic        prod1_read,
  output logic        prod1_write,
  output logic [3:0]  prod1_addr,
  input  logic [63:0] prod1_dout
);

  // HOST REQUEST

  logic host_wait;
  logic start_access;

  assign start_access = (mem_request | host_wait) & ~clear_busy;

  // A request that arrives during the clear waits for its end.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_wait <= 1'b0;
    end else if (start_access) begin
      host_wait <= 1'b0;
    end else if (mem_request) begin
      host_wait <= 1'b1;
    end
  end

  // MACRO CONTROL AND CLEAR

  // Reset leaves the clear writing address 0, so it covers 256 words in 256 cycles.
  logic [4:0] host_write_q;      // 0 u_mat_a0, 1 u_mat_a1, 2 u_eig_b0, 3 u_eig_b1, 4 u_wlim
  logic [4:0] host_read_q;
  logic [7:0] host_addr_q;
  logic [4:0] target_onehot;

  assign target_onehot = 5'b00001 << mem_target;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_busy <= 1'b1;
      host_write_q <= 5'b11111;
      host_read_q <= 5'b00000;
      host_addr_q <= 8'd0;
    end else if (clear_busy) begin
      if (host_addr_q == 8'd255) begin
        clear_busy <= 1'b0;
        host_write_q <= 5'b00000;
      end else begin
        host_addr_q <= host_addr_q + 8'd1;
        host_write_q[4] <= (host_addr_q < 8'd63);
      end
    end else if (start_access) begin
      host_addr_q <= mem_word;
      host_write_q <= mem_write ? target_onehot : 5'b00000;
      host_read_q <= mem_write ? 5'b00000 : target_onehot;
    end else begin
      host_write_q <= 5'b00000;
      host_read_q <= 5'b00000;
    end
  end

  // WRITE DATA AND MASK

  // Each macro takes two copies of the half select for each half, 16 mask pins a copy, so that a copy's
  // loads stay within 32 with the scan data pin of the next register in its chain. The gate is open
  // during reset, so that the clear's full mask loads even where a simulator starts with the reset
  // already low.
  logic       host_data_clk;
  logic [3:0] write_half_copy [5];

  clock_gate u_host_data_gate (
    .clk       (clk),
    .enable    (start_access | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (host_data_clk)
  );

  always_ff @(posedge host_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_din <= 32'd0;
      for (int copy = 0; copy < 5; copy++) begin
        write_half_copy[copy] <= 4'b1111;
      end
    end else begin
      host_din <= mem_wdata;
      for (int copy = 0; copy < 5; copy++) begin
        write_half_copy[copy] <= mem_half ? 4'b1100 : 4'b0011;
      end
    end
  end

  // HOST COMPLETION

  // The read data register takes the selected macro's word in the last read stage, with mem_done.
  logic [2:0]  target_q;
  logic        half_q;
  logic        write_stage;
  logic [2:0]  read_stage;
  logic [63:0] read_word;
  logic        rdata_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target_q <= 3'd0;
      half_q <= 1'b0;
      write_stage <= 1'b0;
      read_stage <= 3'd0;
      mem_done <= 1'b0;
    end else begin
      if (start_access) begin
        target_q <= mem_target;
        half_q <= mem_half;
      end
      write_stage <= start_access & mem_write;
      read_stage <= {read_stage[1:0], start_access & ~mem_write};
      mem_done <= write_stage | read_stage[2];
    end
  end

  clock_gate u_rdata_gate (
    .clk       (clk),
    .enable    (read_stage[2] | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_rdata <= 32'd0;
    end else begin
      mem_rdata <= half_q ? read_word[63:32] : read_word[31:0];
    end
  end

  always_comb begin
    case (target_q)
      3'd0:    read_word = mat0_dout;
      3'd1:    read_word = mat1_dout;
      3'd2:    read_word = eig0_dout;
      3'd3:    read_word = eig1_dout;
      default: read_word = wlim_dout;
    endcase
  end

  // MACRO PORTS

  for (genvar copy = 0; copy < 5; copy++) begin : g_write_half
    assign host_write_half[copy] = write_half_copy[copy];
  end

  // The core reads only while running or stopping and the host only while stopped, so they never meet.
  assign mat0_read = mat_read[0] | host_read_q[0];
  assign mat0_write = host_write_q[0];
  assign mat0_addr = mat_read[0] ? mat_addr : host_addr_q;

  assign mat1_read = mat_read[1] | host_read_q[1];
  assign mat1_write = host_write_q[1];
  assign mat1_addr = mat_read[1] ? mat_addr : host_addr_q;

  assign eig0_read = eig_read[0] | host_read_q[2];
  assign eig0_write = host_write_q[2];
  assign eig0_addr = eig_read[0] ? eig_addr : host_addr_q;

  assign eig1_read = eig_read[1] | host_read_q[3];
  assign eig1_write = host_write_q[3];
  assign eig1_addr = eig_read[1] ? eig_addr : host_addr_q;

  assign wlim_read_out = wlim_read | host_read_q[4];
  assign wlim_write = host_write_q[4];
  assign wlim_addr_out = wlim_read ? wlim_addr : host_addr_q[5:0];

  // The Hermitian unit writes one product buffer while channel A reads the other. Channel A
  // goes on reading a buffer for a few steps after the write select has turned to it, so the
  // address follows channel A's read.
  assign prod0_read = prod_read[0];
  assign prod0_write = prod_we & ~herm_buffer;
  assign prod0_addr = prod_read[0] ? prod_read_addr : prod_write_addr;

  assign prod1_read = prod_read[1];
  assign prod1_write = prod_we & herm_buffer;
  assign prod1_addr = prod_read[1] ? prod_read_addr : prod_write_addr;

  // READ DATA TO THE CHANNELS

  for (genvar j = 0; j < 8; j++) begin : g_word
    assign mat_word[8*j+7:8*j] = mat_select[j] ? mat1_dout[8*j+7:8*j] : mat0_dout[8*j+7:8*j];
    assign eig_word[8*j+7:8*j] = eig_select[j] ? eig1_dout[8*j+7:8*j] : eig0_dout[8*j+7:8*j];
    assign prod_word[8*j+7:8*j] = prod_select[j] ? prod1_dout[8*j+7:8*j] : prod0_dout[8*j+7:8*j];
  end

endmodule
