// Host access to the coefficient memories, their clear after reset, and the macro port multiplexers.
module mem_access (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // host request from the register file, stable until done
  input  logic        mem_request,     // one-cycle pulse
  input  logic        mem_write,
  input  logic [2:0]  mem_target,      // 0 and 1 u_mat_a, 2 and 3 u_eig_b, 4 u_wlim
  input  logic [7:0]  mem_word,
  input  logic        mem_half,
  input  logic [31:0] mem_wdata,
  output logic        mem_done,
  output logic [31:0] mem_rdata,
  output logic        clear_busy,
  // core reads from the sequencer
  input  logic [1:0]  mat_read,        // points 0 to 15 and 16 to 31
  input  logic [7:0]  mat_addr,
  input  logic [1:0]  eig_read,
  input  logic [7:0]  eig_addr,
  input  logic        wlim_read,
  input  logic [5:0]  wlim_addr,
  input  logic [1:0]  prod_read,
  input  logic [3:0]  prod_read_addr,
  input  logic        herm_buffer,
  input  logic [7:0]  prod_select,     // copies of one select, one for each 8 bits
  // product writes from the Hermitian unit
  input  logic        prod_we,
  input  logic [3:0]  prod_write_addr,
  // words to the channels
  output logic [63:0] mat_word,
  output logic [63:0] eig_word,
  output logic [63:0] prod_word,
  // host write data, common to the three host-loaded macros, and each macro's own bit mask
  output logic [31:0] host_din,
  output logic [2:0][3:0] host_write_half,  // 0 u_mat_a, 1 u_eig_b, 2 u_wlim
  // macro ports
  output logic        mat_read_out,
  output logic        mat_write,
  output logic [8:0]  mat_addr_out,
  input  logic [63:0] mat_dout,
  output logic        eig_read_out,
  output logic        eig_write,
  output logic [8:0]  eig_addr_out,
  input  logic [63:0] eig_dout,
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

  // Reset leaves the clear writing address 0, so it covers 512 words in 512 cycles. Host targets 0 and 1
  // are the two halves of u_mat_a, and 2 and 3 those of u_eig_b.
  logic [2:0] host_write_q;      // 0 u_mat_a, 1 u_eig_b, 2 u_wlim
  logic [2:0] host_read_q;
  logic [8:0] host_addr_q;
  logic [2:0] target_onehot;

  assign target_onehot = 3'b001 << mem_target[2:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_busy <= 1'b1;
      host_write_q <= 3'b111;
      host_read_q <= 3'b000;
      host_addr_q <= 9'd0;
    end else if (clear_busy) begin
      if (host_addr_q == 9'd511) begin
        clear_busy <= 1'b0;
        host_write_q <= 3'b000;
      end else begin
        host_addr_q <= host_addr_q + 9'd1;
        host_write_q[2] <= (host_addr_q < 9'd63);
      end
    end else if (start_access) begin
      host_addr_q <= {mem_target[0], mem_word};
      host_write_q <= mem_write ? target_onehot : 3'b000;
      host_read_q <= mem_write ? 3'b000 : target_onehot;
    end else begin
      host_write_q <= 3'b000;
      host_read_q <= 3'b000;
    end
  end

  // WRITE DATA AND MASK

  // Each macro takes two copies of the half select for each half, 16 mask pins a copy, so that a copy's
  // loads stay within 32 with the scan data pin of the next register in its chain. The gate is open
  // during reset, so that the clear's full mask loads even where a simulator starts with the reset
  // already low.
  logic       host_data_clk;
  logic [3:0] write_half_copy [3];

  clock_gate u_host_data_gate (
    .clk       (clk),
    .enable    (start_access | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (host_data_clk)
  );

  always_ff @(posedge host_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_din <= 32'd0;
      for (int copy = 0; copy < 3; copy++) begin
        write_half_copy[copy] <= 4'b1111;
      end
    end else begin
      host_din <= mem_wdata;
      for (int copy = 0; copy < 3; copy++) begin
        write_half_copy[copy] <= mem_half ? 4'b1100 : 4'b0011;
      end
    end
  end

  // HOST COMPLETION

  // The read data register takes the selected macro's word in the last read stage, with mem_done.
  logic [1:0]  target_q;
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
        target_q <= mem_target[2:1];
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
      2'd0:    read_word = mat_dout;
      2'd1:    read_word = eig_dout;
      default: read_word = wlim_dout;
    endcase
  end

  // MACRO PORTS

  for (genvar copy = 0; copy < 3; copy++) begin : g_write_half
    assign host_write_half[copy] = write_half_copy[copy];
  end

  // The sequencer's read enable of points 16 to 31 equals bit 4 of the point while a channel reads. It
  // is taken as the top bit of the core's 9-bit address {point, step}.
  logic       core_mat_read;
  logic [8:0] core_mat_addr;
  logic       core_eig_read;
  logic [8:0] core_eig_addr;

  assign core_mat_read = mat_read[0] | mat_read[1];
  assign core_mat_addr = {mat_read[1], mat_addr};
  assign core_eig_read = eig_read[0] | eig_read[1];
  assign core_eig_addr = {eig_read[1], eig_addr};

  // The core reads only while running or stopping and the host only while stopped, so they never meet.
  assign mat_read_out = core_mat_read | host_read_q[0];
  assign mat_write = host_write_q[0];
  assign mat_addr_out = core_mat_read ? core_mat_addr : host_addr_q;

  assign eig_read_out = core_eig_read | host_read_q[1];
  assign eig_write = host_write_q[1];
  assign eig_addr_out = core_eig_read ? core_eig_addr : host_addr_q;

  assign wlim_read_out = wlim_read | host_read_q[2];
  assign wlim_write = host_write_q[2];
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

  // Each channel reads one macro. Its word is the capture register held at zero outside the cycle after a
  // read, so the channel's operands rest between reads. A copy of the flag for each byte keeps every
  // capture register and flag copy within 32 loads: in sar_checker the read-select multiplexer stood there.
  logic       mat_read_q;
  logic       eig_read_q;
  logic [7:0] mat_valid_copy;
  logic [7:0] eig_valid_copy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mat_read_q <= 1'b0;
      eig_read_q <= 1'b0;
      mat_valid_copy <= 8'd0;
      eig_valid_copy <= 8'd0;
    end else begin
      mat_read_q <= |mat_read;
      eig_read_q <= |eig_read;
      mat_valid_copy <= {8{mat_read_q}};
      eig_valid_copy <= {8{eig_read_q}};
    end
  end

  for (genvar j = 0; j < 8; j++) begin : g_channel_word
    assign mat_word[8*j+7:8*j] = mat_dout[8*j+7:8*j] & {8{mat_valid_copy[j]}};
    assign eig_word[8*j+7:8*j] = eig_dout[8*j+7:8*j] & {8{eig_valid_copy[j]}};
  end

  for (genvar j = 0; j < 8; j++) begin : g_word
    assign prod_word[8*j+7:8*j] = prod_select[j] ? prod1_dout[8*j+7:8*j] : prod0_dout[8*j+7:8*j];
  end

endmodule
