// Control, status and configuration registers, run control, and the core side of the host handshake.
module reg_file (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // host handshake from the AXI4-Lite slave
  input  logic        host_req,
  input  logic        host_write,
  input  logic [13:0] host_addr,        // byte address bits 15:2
  input  logic [31:0] host_wdata,
  output logic        host_busy,
  output logic        host_ack,
  output logic        host_error,
  output logic [31:0] host_rdata,
  // memory windows
  output logic        mem_request,
  output logic        mem_write,
  output logic [2:0]  mem_target,
  output logic [7:0]  mem_word,
  output logic        mem_half,
  output logic [31:0] mem_wdata,
  input  logic        mem_done,
  input  logic [31:0] mem_rdata,
  input  logic        clear_busy,
  // run control
  output logic        running,
  output logic        stopping,
  output logic        run_start_copy0,  // input unit and comparator
  output logic        run_start_copy1,  // block-sum unit
  input  logic        sequencer_idle,
  input  logic        herm_busy,
  input  logic        bsum_stop_done,
  input  logic        vector_start,
  // configuration
  output logic [4:0]  shift_a,
  output logic [4:0]  shift_b,
  output logic [23:0] tol_abs,
  output logic [15:0] tol_rel,
  output logic [15:0] min_spacing,
  output logic [15:0] max_spacing,
  output logic [15:0] block_length,
  // status
  input  logic [7:0]  trip_cause,
  output logic [7:0]  cause_clear,
  input  logic [15:0] bsum_count
);

  localparam logic [31:0] BLOCK_ID = 32'h5A4C_0200;  // revision 2.0

  localparam logic [3:0] REG_ID = 4'd0;
  localparam logic [3:0] REG_CTRL = 4'd1;
  localparam logic [3:0] REG_STATUS = 4'd2;
  localparam logic [3:0] REG_TRIP_CAUSE = 4'd3;
  localparam logic [3:0] REG_RESULT_SHIFT = 4'd4;
  localparam logic [3:0] REG_TOL_ABS = 4'd5;
  localparam logic [3:0] REG_TOL_REL = 4'd6;
  localparam logic [3:0] REG_MIN_SPACING = 4'd7;
  localparam logic [3:0] REG_MAX_SPACING = 4'd8;
  localparam logic [3:0] REG_BLOCK_LENGTH = 4'd9;
  localparam logic [3:0] REG_BSUM_COUNT = 4'd10;
  localparam logic [3:0] REG_VECTOR_COUNT = 4'd11;

  // ADDRESS DECODE

  logic       is_big_memory;
  logic       is_wlim;
  logic       is_memory;
  logic       is_register;
  logic [3:0] reg_index;

  assign is_big_memory = (host_addr[13:11] == 3'b000);
  assign is_wlim = (host_addr[13:7] == 7'b0010000);
  assign is_memory = is_big_memory | is_wlim;
  assign reg_index = host_addr[3:0];
  assign is_register = (host_addr[13:4] == 10'b0011000000) & (reg_index <= REG_VECTOR_COUNT);

  assign mem_write = host_write;
  assign mem_target = is_wlim ? 3'd4 : {1'b0, host_addr[10:9]};
  assign mem_word = is_wlim ? {2'b00, host_addr[6:1]} : host_addr[8:1];
  assign mem_half = host_addr[0];
  assign mem_wdata = host_wdata;

  // RUN STATE

  logic stopped;
  logic accept;
  logic ctrl_write;
  logic run_request;
  logic stop_request;
  logic start_refused;
  logic stop_complete;
  logic cause_latched;

  // A start is refused while any cause is latched. The decision reads the causes as they stand
  // in the cycle of the write, so a cause that latches at the same edge does not refuse it.
  assign cause_latched = |trip_cause;
  assign stopped = ~running & ~stopping;
  assign accept = host_req & ~host_busy;
  assign ctrl_write = accept & host_write & is_register & (reg_index == REG_CTRL);
  assign run_request = ctrl_write & host_wdata[0] & stopped & ~clear_busy & ~cause_latched;
  assign start_refused = ctrl_write & host_wdata[0] & (stopping | clear_busy | (stopped & cause_latched));
  assign stop_request = ctrl_write & ~host_wdata[0] & running;
  assign stop_complete = stopping & sequencer_idle & ~herm_busy & bsum_stop_done;

  // The run start pulse is held three times to share out its synchronous clears.
  logic run_start_copy2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      stopping <= 1'b0;
      run_start_copy0 <= 1'b0;
      run_start_copy1 <= 1'b0;
      run_start_copy2 <= 1'b0;
    end else begin
      run_start_copy0 <= run_request;
      run_start_copy1 <= run_request;
      run_start_copy2 <= run_request;
      if (run_request) begin
        running <= 1'b1;
      end else if (stop_request) begin
        running <= 1'b0;
        stopping <= 1'b1;
      end else if (stop_complete) begin
        stopping <= 1'b0;
      end
    end
  end

  // CONFIGURATION

  // Each register has its own clock gate, opened by a write while stopped. The gates are also
  // open during reset, so that the reset values load even where a simulator starts with the
  // reset already low and never sees its falling edge.
  logic       config_error;
  logic [5:0] config_load;
  logic [5:0] config_enable;

  assign config_error = accept & host_write & is_register & ~stopped
                      & (reg_index >= REG_RESULT_SHIFT) & (reg_index <= REG_BLOCK_LENGTH);

  for (genvar k = 0; k < 6; k++) begin : g_config_load
    assign config_load[k] = accept & host_write & is_register & (reg_index == REG_RESULT_SHIFT + 4'(k)) & stopped;
    assign config_enable[k] = config_load[k] | ~rst_n;
  end

  logic shift_clk;
  logic tol_abs_clk;
  logic tol_rel_clk;
  logic min_spacing_clk;
  logic max_spacing_clk;
  logic block_length_clk;

  clock_gate u_shift_gate (
    .clk       (clk),
    .enable    (config_enable[0]),
    .scan_en   (scan_en),
    .gated_clk (shift_clk)
  );

  clock_gate u_tol_abs_gate (
    .clk       (clk),
    .enable    (config_enable[1]),
    .scan_en   (scan_en),
    .gated_clk (tol_abs_clk)
  );

  clock_gate u_tol_rel_gate (
    .clk       (clk),
    .enable    (config_enable[2]),
    .scan_en   (scan_en),
    .gated_clk (tol_rel_clk)
  );

  clock_gate u_min_spacing_gate (
    .clk       (clk),
    .enable    (config_enable[3]),
    .scan_en   (scan_en),
    .gated_clk (min_spacing_clk)
  );

  clock_gate u_max_spacing_gate (
    .clk       (clk),
    .enable    (config_enable[4]),
    .scan_en   (scan_en),
    .gated_clk (max_spacing_clk)
  );

  clock_gate u_block_length_gate (
    .clk       (clk),
    .enable    (config_enable[5]),
    .scan_en   (scan_en),
    .gated_clk (block_length_clk)
  );

  // RESULT_SHIFT is held twice, one copy for each channel's shifter.
  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_a <= 5'd0;
      shift_b <= 5'd0;
    end else begin
      shift_a <= host_wdata[4:0];
      shift_b <= host_wdata[4:0];
    end
  end

  always_ff @(posedge tol_abs_clk or negedge rst_n) begin
    if (!rst_n) begin
      tol_abs <= 24'd0;
    end else begin
      tol_abs <= host_wdata[23:0];
    end
  end

  always_ff @(posedge tol_rel_clk or negedge rst_n) begin
    if (!rst_n) begin
      tol_rel <= 16'd0;
    end else begin
      tol_rel <= host_wdata[15:0];
    end
  end

  always_ff @(posedge min_spacing_clk or negedge rst_n) begin
    if (!rst_n) begin
      min_spacing <= 16'd540;
    end else begin
      min_spacing <= host_wdata[15:0];
    end
  end

  always_ff @(posedge max_spacing_clk or negedge rst_n) begin
    if (!rst_n) begin
      max_spacing <= 16'd560;
    end else begin
      max_spacing <= host_wdata[15:0];
    end
  end

  always_ff @(posedge block_length_clk or negedge rst_n) begin
    if (!rst_n) begin
      block_length <= 16'd1000;
    end else begin
      block_length <= host_wdata[15:0];
    end
  end

  // VECTOR COUNT

  // The count is kept in two halves. The carry into the upper half is a flag registered from the
  // lower half, which is settled because vectors start at least 512 cycles apart.
  logic [15:0] vector_count_low;
  logic [15:0] vector_count_high;
  logic        low_all_ones;
  logic [31:0] vector_count;

  logic count_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_all_ones <= 1'b0;
    end else begin
      low_all_ones <= (vector_count_low == 16'hFFFF);
    end
  end

  clock_gate u_count_gate (
    .clk       (clk),
    .enable    (run_start_copy2 | vector_start | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      vector_count_low <= 16'd0;
      vector_count_high <= 16'd0;
    end else if (run_start_copy2) begin
      vector_count_low <= 16'd0;
      vector_count_high <= 16'd0;
    end else begin
      vector_count_low <= vector_count_low + 16'd1;
      if (low_all_ones) begin
        vector_count_high <= vector_count_high + 16'd1;
      end
    end
  end

  assign vector_count = {vector_count_high, vector_count_low};

  // CAUSE CLEAR

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cause_clear <= 8'd0;
    end else if (accept & host_write & is_register & (reg_index == REG_TRIP_CAUSE)) begin
      cause_clear <= host_wdata[7:0];
    end else begin
      cause_clear <= 8'd0;
    end
  end

  // REGISTER READ

  logic [31:0] read_value;

  always_comb begin
    case (reg_index)
      REG_ID:           read_value = BLOCK_ID;
      REG_CTRL:         read_value = {31'd0, running};
      REG_STATUS:       read_value = {28'd0, stopping, clear_busy, stopped, running};
      REG_TRIP_CAUSE:   read_value = {24'd0, trip_cause};
      REG_RESULT_SHIFT: read_value = {27'd0, shift_a};
      REG_TOL_ABS:      read_value = {8'd0, tol_abs};
      REG_TOL_REL:      read_value = {16'd0, tol_rel};
      REG_MIN_SPACING:  read_value = {16'd0, min_spacing};
      REG_MAX_SPACING:  read_value = {16'd0, max_spacing};
      REG_BLOCK_LENGTH: read_value = {16'd0, block_length};
      REG_BSUM_COUNT:   read_value = {16'd0, bsum_count};
      REG_VECTOR_COUNT: read_value = vector_count;
      default: read_value = 32'd0;
    endcase
  end

  // HOST HANDSHAKE

  // A request is taken once, and the acknowledge stays up until the slave lowers the request.
  logic memory_wait;
  logic host_refused;
  logic rdata_load;
  logic rdata_clk;

  assign host_refused = (is_memory & ~stopped) | ~(is_memory | is_register) | config_error | start_refused;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_busy <= 1'b0;
      host_ack <= 1'b0;
      host_error <= 1'b0;
      memory_wait <= 1'b0;
      mem_request <= 1'b0;
    end else begin
      mem_request <= 1'b0;
      if (accept) begin
        host_busy <= 1'b1;
        if (is_memory & ~host_refused) begin
          mem_request <= 1'b1;
          memory_wait <= 1'b1;
        end else begin
          host_ack <= 1'b1;
          host_error <= host_refused;
        end
      end else if (memory_wait & mem_done) begin
        memory_wait <= 1'b0;
        host_ack <= 1'b1;
        host_error <= 1'b0;
      end else if (host_ack & ~host_req) begin
        host_busy <= 1'b0;
        host_ack <= 1'b0;
      end
    end
  end

  // READ DATA

  assign rdata_load = accept ? ~(is_memory & ~host_refused) : (memory_wait & mem_done);

  clock_gate u_rdata_gate (
    .clk       (clk),
    .enable    (rdata_load | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_rdata <= 32'd0;
    end else if (accept) begin
      host_rdata <= (host_write | host_refused) ? 32'd0 : read_value;
    end else begin
      host_rdata <= host_write ? 32'd0 : mem_rdata;
    end
  end

endmodule
