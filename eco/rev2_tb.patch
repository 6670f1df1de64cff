Change C1 (release 1.2), testbench: the start_refusal run, the fault bench's
same-cycle cause case and its monitor, and the run list (the two random
seeds in one run, so that the sign-off's limit of twelve runs holds).

diff --git a/design.json b/design.json
index fe09549..8f7b904 100644
--- a/design.json
+++ b/design.json
@@ -60,8 +60,8 @@
       "+test=testmode",
       "+test=axi",
       "+test=resets",
-      "+test=random +seed=1",
-      "+test=random +seed=2"
+      "+test=start_refusal",
+      "+test=random +seed=1 +rounds=2"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/tb/fault/sar_checker_fault_tb.sv b/tb/fault/sar_checker_fault_tb.sv
index 8d6a1e1..2ad53ef 100644
--- a/tb/fault/sar_checker_fault_tb.sv
+++ b/tb/fault/sar_checker_fault_tb.sv
@@ -87,7 +87,12 @@ module sar_checker_fault_tb;
   localparam logic [15:0] ADDR_TOL_REL      = 16'h3018;
   localparam logic [15:0] ADDR_MAX_SPACING  = 16'h3020;
   localparam logic [15:0] ADDR_BLOCK_LENGTH = 16'h3024;
+  localparam logic [15:0] ADDR_VECTOR_COUNT = 16'h302C;
+  localparam logic [7:0]  CAUSE_LIMIT       = 8'h01;
+  localparam logic [7:0]  CAUSE_MALFORMED   = 8'h20;
   localparam logic [7:0]  CAUSE_SEQUENCE    = 8'h40;
+  localparam logic [1:0]  OKAY              = 2'b00;
+  localparam logic [1:0]  SLVERR            = 2'b10;
 
   logic [63:0] image   [0:1087];
   logic [47:0] vectors [0:48*8-1];
@@ -99,6 +104,9 @@ module sar_checker_fault_tb;
   always #(half_period) clk = ~clk;
   always @(posedge clk) axi_clk_en <= ~axi_clk_en;
 
+  longint cycle = 0;  // number of the last rising edge
+  always @(posedge clk) cycle <= cycle + 1;
+
   int errors = 0;
   int checks = 0;
 
@@ -130,8 +138,11 @@ module sar_checker_fault_tb;
     do @(negedge clk); while (axi_clk_en !== 1'b1);
   endtask
 
+  longint offered = 0;  // edge at which the last transfer's address was first valid
+  event   offer;
+
   task automatic transfer(input bit write, input logic [15:0] addr, input logic [31:0] data,
-                          output logic [31:0] read_data);
+                          output logic [31:0] read_data, input logic [1:0] expected = OKAY);
     bit address_done = 1'b0;
     bit data_done = !write;
     int steps = 0;
@@ -147,13 +158,18 @@ module sar_checker_fault_tb;
       s_axi_bready = 1'b1;
       s_axi_rready = 1'b1;
       to_pre_edge();
+      if (steps == 0) begin
+        offered = cycle + 1;
+        -> offer;
+      end
       #1;
       if ((s_axi_awvalid && s_axi_awready) || (s_axi_arvalid && s_axi_arready))
         address_done = 1'b1;
       if (s_axi_wvalid && s_axi_wready)
         data_done = 1'b1;
       if ((write && s_axi_bvalid) || (!write && s_axi_rvalid)) begin
-        check((write ? s_axi_bresp : s_axi_rresp) == 2'b00, $sformatf("response to %h", addr));
+        check((write ? s_axi_bresp : s_axi_rresp) == expected,
+              $sformatf("response %b to %h, expected %b", write ? s_axi_bresp : s_axi_rresp, addr, expected));
         read_data = s_axi_rdata;
         to_post_edge();
         break;
@@ -172,6 +188,46 @@ module sar_checker_fault_tb;
     s_axi_rready = 1'b0;
   endtask
 
+  // CHECKER CONTROL
+
+  task automatic wait_status(input logic [31:0] wanted, input string what);
+    logic [31:0] data;
+    int polls = 0;
+    do begin
+      transfer(1'b0, ADDR_STATUS, 0, data);
+      polls++;
+    end while (data != wanted && polls < 400);
+    check(data == wanted, $sformatf("%s: STATUS %h, expected %h", what, data, wanted));
+  endtask
+
+  task automatic expect_register(input logic [15:0] addr, input logic [31:0] value, input string what);
+    logic [31:0] data;
+    transfer(1'b0, addr, 0, data);
+    check(data == value, $sformatf("%s: %h reads %h, expected %h", what, addr, data, value));
+  endtask
+
+  task automatic reset_block();
+    rst_n = 1'b0;
+    s_axi_aresetn = 1'b0;
+    repeat (6) @(negedge clk);
+    rst_n = 1'b1;
+    s_axi_aresetn = 1'b1;
+    wait_status(32'h2, "after the memory clear");
+  endtask
+
+  task automatic load_workload();
+    logic [31:0] data;
+    for (int index = 0; index < 1088; index++) begin
+      transfer(1'b1, 16'(index * 8), image[index][31:0], data);
+      transfer(1'b1, 16'(index * 8 + 4), image[index][63:32], data);
+    end
+    transfer(1'b1, ADDR_RESULT_SHIFT, config_words[0], data);
+    transfer(1'b1, ADDR_TOL_ABS, config_words[1], data);
+    transfer(1'b1, ADDR_TOL_REL, config_words[2], data);
+    transfer(1'b1, ADDR_MAX_SPACING, 16'hFFFF, data);
+    transfer(1'b1, ADDR_BLOCK_LENGTH, 1, data);
+  endtask
+
   // DEMODULATOR
 
   task automatic send_vector(input int vector);
@@ -207,21 +263,8 @@ module sar_checker_fault_tb;
       5: {fault_mask, fault_value} = {5'b01000, 1'b0};
       default: {fault_mask, fault_value} = {5'b00000, 1'b0};
     endcase
-    rst_n = 1'b0;
-    s_axi_aresetn = 1'b0;
-    repeat (6) @(negedge clk);
-    rst_n = 1'b1;
-    s_axi_aresetn = 1'b1;
-    do transfer(1'b0, ADDR_STATUS, 0, data); while (data[2]);
-    for (int index = 0; index < 1088; index++) begin
-      transfer(1'b1, 16'(index * 8), image[index][31:0], data);
-      transfer(1'b1, 16'(index * 8 + 4), image[index][63:32], data);
-    end
-    transfer(1'b1, ADDR_RESULT_SHIFT, config_words[0], data);
-    transfer(1'b1, ADDR_TOL_ABS, config_words[1], data);
-    transfer(1'b1, ADDR_TOL_REL, config_words[2], data);
-    transfer(1'b1, ADDR_MAX_SPACING, 16'hFFFF, data);
-    transfer(1'b1, ADDR_BLOCK_LENGTH, 1, data);
+    reset_block();
+    load_workload();
     transfer(1'b1, ADDR_CTRL, 1, data);
     repeat (100) @(negedge clk);
     check(trip === 1'b0, $sformatf("fault %0d: trip high before the fault", fault));
@@ -256,6 +299,120 @@ module sar_checker_fault_tb;
     causes = data[7:0];
   endtask
 
+  // CAUSES WHILE STOPPED
+  // A TRIP_CAUSE bit that rises at the edge after a cycle in which STATUS read stopped. Only the causes
+  // forced below may do so.
+  logic       stopped_before = 1'b0;
+  logic [7:0] causes_before = '0;
+  int         stopped_rises = 0;
+
+  always @(negedge clk) begin
+    if (rst_n === 1'b1 && stopped_before === 1'b1 && (dut.u_regs.trip_cause & ~causes_before) != 8'h00) begin
+      stopped_rises++;
+      $display("TRIP_CAUSE rose from %h to %h at edge %0d, after a cycle with STATUS stopped", causes_before,
+               dut.u_regs.trip_cause, cycle);
+    end
+    stopped_before = dut.u_regs.stopped;
+    causes_before = dut.u_regs.trip_cause;
+  end
+
+  int trip_low_cycles = 0;
+  always @(negedge clk)
+    if (trip === 1'b0)
+      trip_low_cycles++;
+
+  // SEQUENCE CAUSE AGAINST A START
+  // The fault run is stopped with the sequence cause alone left latched. The start is refused and takes
+  // no vector, and the clear of the sequence cause lets the next start run.
+  task automatic refuse_over_sequence(input string name);
+    logic [31:0] data, vector_count;
+    int low_before;
+
+    transfer(1'b1, ADDR_CTRL, 0, data);
+    wait_status(32'h2, $sformatf("%s: stop", name));
+    transfer(1'b1, ADDR_TRIP_CAUSE, {24'h0, ~CAUSE_SEQUENCE}, data);
+    expect_register(ADDR_TRIP_CAUSE, {24'h0, CAUSE_SEQUENCE}, $sformatf("%s: sequence cause alone", name));
+    transfer(1'b0, ADDR_VECTOR_COUNT, 0, vector_count);
+    low_before = trip_low_cycles;
+    transfer(1'b1, ADDR_CTRL, 1, data, SLVERR);
+    send_vector(2);
+    repeat (600) @(negedge clk);
+    expect_register(ADDR_STATUS, 32'h2, $sformatf("%s: start over the sequence cause", name));
+    expect_register(ADDR_TRIP_CAUSE, {24'h0, CAUSE_SEQUENCE}, $sformatf("%s: start over the sequence cause", name));
+    expect_register(ADDR_VECTOR_COUNT, vector_count, $sformatf("%s: start over the sequence cause", name));
+    check(trip_low_cycles == low_before, $sformatf("%s: trip low after the refused start", name));
+
+    transfer(1'b1, ADDR_TRIP_CAUSE, {24'h0, CAUSE_SEQUENCE}, data);
+    transfer(1'b1, ADDR_CTRL, 1, data);
+    expect_register(ADDR_STATUS, 32'h1, $sformatf("%s: start after the clear", name));
+    expect_register(ADDR_TRIP_CAUSE, 32'h0, $sformatf("%s: start after the clear", name));
+    transfer(1'b1, ADDR_CTRL, 0, data);
+    wait_status(32'h2, $sformatf("%s: stop after the clear", name));
+  endtask
+
+  // START AGAINST A CAUSE IN ITS DECISION CYCLE
+  // The malformed cause is forced for one cycle, lead cycles before the edge that decides a CTRL.RUN = 1
+  // write (0 is that edge). No cause can be set while stopped in operation, so only a fault reaches this.
+  longint decided = 0;  // edge that ends the cycle in which the last CTRL write was decided
+  always @(negedge clk)
+    if (dut.u_regs.ctrl_write === 1'b1)
+      decided = cycle + 1;
+
+  task automatic start_against_cause(input int lead, input longint decision_delay);
+    logic [31:0] data, status;
+    longint target;
+    int rises_before, low_before;
+    bit refused = lead > 0;
+    string what = $sformatf("malformed cause forced %0d cycles before the start's decision edge", lead);
+
+    reset_block();
+    transfer(1'b1, ADDR_MAX_SPACING, 16'hFFFF, data);
+    rises_before = stopped_rises;
+    low_before = trip_low_cycles;
+    fork
+      transfer(1'b1, ADDR_CTRL, 1, data, refused ? SLVERR : OKAY);
+      begin
+        @(offer);
+        target = offered + decision_delay - lead;
+        check(cycle < target, $sformatf("%s: force planned too late", what));
+        while (cycle < target - 1)
+          @(negedge clk);
+        force dut.u_comparator.malformed = 1'b1;
+        @(posedge clk);
+        #1;
+        release dut.u_comparator.malformed;
+      end
+    join
+    check(decided - offered == decision_delay, $sformatf("%s: decided %0d cycles after the address, not %0d",
+                                                         what, decided - offered, decision_delay));
+    repeat (20) @(negedge clk);
+    transfer(1'b0, ADDR_STATUS, 0, status);
+    check(status == (refused ? 32'h2 : 32'h1), $sformatf("%s: STATUS %h", what, status));
+    expect_register(ADDR_TRIP_CAUSE, {24'h0, CAUSE_MALFORMED}, what);
+    check(trip_low_cycles == low_before && trip === 1'b1, $sformatf("%s: trip low", what));
+    check(stopped_rises - rises_before == (lead >= 0 ? 1 : 0),
+          $sformatf("%s: %0d causes rose after a stopped cycle", what, stopped_rises - rises_before));
+    $display("%s: STATUS %h", what, status);
+  endtask
+
+  // STOP AGAINST THE LAST POINT
+  // Point 31's limit is 0, and the stop is requested while the vector runs. The vector completes and its
+  // limit cause latches before STATUS reads stopped.
+  task automatic stop_against_last_point();
+    logic [31:0] data;
+
+    reset_block();
+    load_workload();
+    transfer(1'b1, 16'((1056 + 31) * 8), 32'h80008000, data);
+    transfer(1'b1, ADDR_CTRL, 1, data);
+    repeat (100) @(negedge clk);
+    send_vector(3);
+    repeat (60) @(negedge clk);
+    transfer(1'b1, ADDR_CTRL, 0, data);
+    wait_status(32'h2, "stop with the last point tripping");
+    expect_register(ADDR_TRIP_CAUSE, {24'h0, CAUSE_LIMIT}, "stop with the last point tripping");
+  endtask
+
   string names [7] = '{"point bit 0 of channel B stuck at 1", "point bit 2 of channel A stuck at 0",
                        "point bit 4 of channel B stuck at 1", "point bit 3 of channel A stuck at 1",
                        "upset of point bit 2 of channel B", "upset of point bit 3 of channel A",
@@ -264,6 +421,8 @@ module sar_checker_fault_tb;
   initial begin
     real period;
     logic [7:0] causes;
+    logic [31:0] data;
+    longint decision_delay;
     if ($value$plusargs("period_ns=%f", period))
       half_period = period / 2.0;
     $readmemh("tests/cases/workload/image.hex", image);
@@ -277,7 +436,21 @@ module sar_checker_fault_tb;
       else
         check((causes & CAUSE_SEQUENCE) != 0, $sformatf("%s gave no sequence trip", names[fault]));
       check(trip === 1'b1 || fault == 6, $sformatf("%s: trip low", names[fault]));
+      if (fault < 6)
+        refuse_over_sequence(names[fault]);
     end
+
+    // the decision edge of a start, counted from the edge at which its address is first valid
+    reset_block();
+    transfer(1'b1, ADDR_CTRL, 1, data);
+    decision_delay = decided - offered;
+    $display("CTRL write decided %0d cycles after its address is offered", decision_delay);
+    for (int lead = 1; lead >= -1; lead--)
+      start_against_cause(lead, decision_delay);
+
+    stop_against_last_point();
+    $display("TRIP_CAUSE rose after a stopped cycle %0d times", stopped_rises);
+    check(stopped_rises == 2, "a cause rose while stopped, other than the two forced in the decision cycle");
     if (errors == 0) begin
       $display("%0d checks passed", checks);
       $display("BENCH PASS");
diff --git a/tb/sar_checker_tb.sv b/tb/sar_checker_tb.sv
index 439537b..5ae435f 100644
--- a/tb/sar_checker_tb.sv
+++ b/tb/sar_checker_tb.sv
@@ -99,7 +99,7 @@ module sar_checker_tb;
   localparam logic [15:0] ADDR_BSUM_COUNT   = 16'h3028;
   localparam logic [15:0] ADDR_VECTOR_COUNT = 16'h302C;
 
-  localparam logic [31:0] ID_VALUE = 32'h5A4C0001;
+  localparam logic [31:0] ID_VALUE = 32'h5A4C0002;
 
   localparam logic [1:0] OKAY   = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
@@ -129,6 +129,7 @@ module sar_checker_tb;
   localparam int TRIP_VECTORS     = 33;
   localparam int FAULT_VECTORS    = 5;
   localparam int FAULT_STEPS      = 22;
+  localparam int CTRL_CASES       = 14;
 
   localparam int SRC_WORKLOAD = 0;
   localparam int SRC_TRIP     = 1;
@@ -155,6 +156,7 @@ module sar_checker_tb;
   logic [15:0] fault_causes     [0:FAULT_STEPS-1];
   logic [63:0] fault_streams    [0:FAULT_STEPS*64-1];
   logic [31:0] fault_config     [0:1];
+  logic [19:0] ctrl_cases       [0:CTRL_CASES-1];  // STATUS, cause, RUN, outcome, response; a hex digit each
 
   function automatic logic [47:0] beat_of(int source, int vector, int channel);
     case (source)
@@ -297,6 +299,7 @@ module sar_checker_tb;
   logic        bs_last_log  [$];
 
   bit          bs_waiting = 1'b0;
+  longint      bs_valid_cycles = 0;
   logic [70:0] bs_held = '0;
 
   task automatic arm_ready(input int script [$]);
@@ -344,6 +347,8 @@ module sar_checker_tb;
     ready_history = {ready_history[13:0], bs_ready};
 
     if (live) begin
+      if (bs_valid === 1'b1)
+        bs_valid_cycles++;
       if (bs_valid === 1'b1 && bs_ready) begin
         bs_edge_log.push_back(cycle + 1);
         bs_index_log.push_back(bs_index);
@@ -403,6 +408,23 @@ module sar_checker_tb;
     trip_before = trip;
   end
 
+  // East-side outputs held unchanged while a refused write and the beats after it are watched
+  bit          outputs_watched = 1'b0;
+  logic [72:0] outputs_held;
+  int          outputs_changed = 0;
+
+  always @(negedge clk) begin
+    if (outputs_watched && {trip, bs_valid, bs_data, bs_index, bs_last} !== outputs_held)
+      outputs_changed++;
+  end
+
+  task automatic watch_outputs();
+    @(negedge clk);
+    outputs_held = {trip, bs_valid, bs_data, bs_index, bs_last};
+    outputs_changed = 0;
+    outputs_watched = 1'b1;
+  endtask
+
   function automatic longint first_rise(input longint from, input longint to);
     foreach (trip_rise_log[i])
       if (trip_rise_log[i] >= from && trip_rise_log[i] <= to)
@@ -449,6 +471,7 @@ module sar_checker_tb;
   // AXI MASTER
 
   longint aw_edge = 0;
+  longint aw_offered = 0;  // first edge at which the last write's address was valid
   longint w_edge = 0;
   longint b_edge = 0;
   longint ar_edge = 0;
@@ -509,6 +532,8 @@ module sar_checker_tb;
         axi_idle();
         return;
       end
+      if (step == aw_delay)
+        aw_offered = cycle + 1;
       aw_go = s_axi_awvalid && s_axi_awready === 1'b1;
       w_go = s_axi_wvalid && s_axi_wready === 1'b1;
       b_go = s_axi_bvalid === 1'b1;
@@ -889,12 +914,13 @@ module sar_checker_tb;
     $readmemh("tests/cases/faults/causes.hex", fault_causes);
     $readmemh("tests/cases/faults/streams.hex", fault_streams);
     $readmemh("tests/cases/faults/config.hex", fault_config);
+    $readmemh("tests/cases/run_control/ctrl.hex", ctrl_cases);
     check(workload_config[3] == WORKLOAD_VECTORS && trip_config[3] == TRIP_VECTORS
           && fault_config[0] == FAULT_STEPS && fault_config[1] == FAULT_VECTORS,
           "case files do not match the bench's sizes");
     check(!$isunknown(workload_streams[WORKLOAD_VECTORS * 64 - 1]) && !$isunknown(trip_streams[TRIP_VECTORS * 64 - 1])
           && !$isunknown(fault_streams[FAULT_STEPS * 64 - 1]) && !$isunknown(workload_image[IMAGE_WORDS - 1])
-          && !$isunknown(stress_image[IMAGE_WORDS - 1]),
+          && !$isunknown(stress_image[IMAGE_WORDS - 1]) && !$isunknown(ctrl_cases[CTRL_CASES - 1]),
           "case files are short");
   endtask
 
@@ -2398,7 +2424,14 @@ module sar_checker_tb;
     end
   endtask
 
-  task automatic test_random();
+  task automatic test_random(input int seed, input int rounds);
+    for (int round = 0; round < rounds; round++) begin
+      void'($urandom(seed + round));
+      random_round();
+    end
+  endtask
+
+  task automatic random_round();
     int length;
     longint end_edge;
     reset_block(4 + $urandom % 8, 4 + $urandom % 8);
@@ -2454,21 +2487,283 @@ module sar_checker_tb;
     short_workload($urandom % 40, "run after a reset from a random state");
   endtask
 
+  // START OVER A LATCHED TRIP
+
+  // A refused start ends with SLVERR and changes no register and no output, and vectors sent after it
+  // are ignored.
+  task automatic refused_start(input logic [7:0] causes, input string what);
+    logic [31:0] vector_count, bsum_count;
+    int position;
+    longint valid_cycles, falls_from;
+
+    expect_read(ADDR_STATUS, STOPPED, $sformatf("%s, before the start", what));
+    expect_causes(causes, $sformatf("%s, before the start", what));
+    read_ok(ADDR_VECTOR_COUNT, vector_count);
+    read_ok(ADDR_BSUM_COUNT, bsum_count);
+    position = bs_edge_log.size();
+    valid_cycles = bs_valid_cycles;
+    falls_from = cycle;
+    watch_outputs();
+    write_error(ADDR_CTRL, 32'h1, $sformatf("%s, start", what));
+
+    plan_vector(cycle + 10, SRC_WORKLOAD, 21);
+    plan_vector(cycle + 560, SRC_WORKLOAD, 22);
+    wait_cycles(1200);
+    expect_read(ADDR_STATUS, STOPPED, $sformatf("%s, after the refused start", what));
+    expect_read(ADDR_CTRL, 32'h0, $sformatf("%s, after the refused start", what));
+    expect_causes(causes, $sformatf("%s, after the refused start", what));
+    expect_read(ADDR_VECTOR_COUNT, vector_count, $sformatf("%s, after the refused start", what));
+    expect_read(ADDR_BSUM_COUNT, bsum_count, $sformatf("%s, after the refused start", what));
+    outputs_watched = 1'b0;
+    check(outputs_changed == 0 && trip === 1'b1 && falls_between(falls_from, cycle) == 0,
+          $sformatf("%s: east outputs changed in %0d cycles after the refused start", what, outputs_changed));
+    check(bs_edge_log.size() == position && bs_valid_cycles == valid_cycles,
+          $sformatf("%s: block sums offered after the refused start", what));
+  endtask
+
+  // A start after the causes are cleared runs a vector bit-exact as a block of its own.
+  task automatic accepted_start(input string what);
+    longint run_edge;
+    int position = bs_edge_log.size();
+
+    start_run(run_edge);
+    expect_read(ADDR_STATUS, RUNNING, what);
+    expect_read(ADDR_VECTOR_COUNT, 32'h0, what);
+    expect_read(ADDR_BSUM_COUNT, 32'h0, what);
+    plan_vector(run_edge + 100, SRC_WORKLOAD, 23);
+    wait_until(run_edge + 100 + START_DELAY + 600);
+    check(trip === 1'b0 && rises_between(run_edge + 40, cycle) == 0, $sformatf("%s: trip after the start", what));
+    stop_run();
+    expect_causes(8'h00, what);
+    check_block(position, SRC_WORKLOAD, 23, what);
+  endtask
+
+  // Each cause provoked at the ports after one good vector, in a run that then stops with that cause
+  // alone latched. The sequence cause needs a fault inside the design and is left to the fault bench.
+  task automatic latch_cause(input logic [7:0] cause);
+    longint run_edge;
+    logic [63:0] limit_word, weight_word;
+    int limit_point = 9;
+    int weight_point = 3;
+
+    limit_word = workload_image[LIMIT_WORD + limit_point];
+    weight_word = workload_image[1024 + weight_point];
+    case (cause)
+      CAUSE_MISSED:   configure_workload(540, 560, 4);
+      CAUSE_OVERRUN:  configure_workload(540, 65535, 1);
+      CAUSE_MISMATCH: configure(fault_steps[2], fault_steps[3], fault_steps[4], 540, 65535, 4);
+      default:        configure_workload(540, 65535, 4);
+    endcase
+    if (cause == CAUSE_LIMIT)
+      write_word(LIMIT_WORD + limit_point, {limit_word[63:32], 16'h8000, 16'h8000});
+    if (cause == CAUSE_PARITY)
+      write_word(1024 + weight_point, weight_word ^ (64'h8000 << 16));
+    if (cause == CAUSE_MISMATCH)
+      for (int index = 0; index < IMAGE_WORDS; index++)
+        if (rank5_image[index] != workload_image[index])
+          write_word(index, rank5_image[index]);
+    if (cause == CAUSE_OVERRUN)
+      arm_ready('{31});
+
+    start_run(run_edge);
+    if (cause == CAUSE_MISMATCH)
+      plan_vector(run_edge + 100, SRC_FAULTS, fault_steps[1]);
+    else
+      plan_vector(run_edge + 100, SRC_WORKLOAD, 20);
+    case (cause)
+      CAUSE_EARLY:     plan_vector(run_edge + 400, SRC_WORKLOAD, 21);
+      CAUSE_MALFORMED: plan_malformed(run_edge + 651);
+      default: ;
+    endcase
+    wait_until(run_edge + 100 + 700);
+    ready_mode = READY_ALWAYS;
+    stop_run();
+    expect_causes(cause, $sformatf("cause %h provoked for the start", cause));
+
+    // The image and the tolerances go back while the cause stays latched. Blocks of one vector from here
+    // on make a wrongly started run stream sums at once.
+    if (cause == CAUSE_LIMIT)
+      write_word(LIMIT_WORD + limit_point, limit_word);
+    if (cause == CAUSE_PARITY)
+      write_word(1024 + weight_point, weight_word);
+    if (cause == CAUSE_MISMATCH)
+      for (int index = 0; index < IMAGE_WORDS; index++)
+        if (rank5_image[index] != workload_image[index])
+          write_word(index, workload_image[index]);
+    configure_workload(540, 65535, 1);
+  endtask
+
+  // One row of the CTRL table from the run-control case: the state is set up at the ports, with the
+  // malformed cause where the row has one latched.
+  bit image_loaded = 1'b0;
+
+  task automatic ctrl_case(input logic [19:0] row);
+    logic [31:0] status, data;
+    logic [7:0] causes;
+    logic [1:0] resp;
+    bit done, cause, run;
+    int outcome;
+    longint run_edge;
+    string what;
+
+    status = 32'(row[19:16]);
+    cause = row[12];
+    run = row[8];
+    outcome = int'(row[7:4]);
+    what = $sformatf("CTRL.RUN = %0d with STATUS %h and %0s cause", run, status, cause ? "a" : "no");
+    causes = cause ? CAUSE_MALFORMED : 8'h00;
+
+    // state
+    if (status == (STOPPED | CLEARING)) begin
+      pulse_core_reset(4);
+      image_loaded = 1'b0;
+    end else begin
+      if (!image_loaded) begin
+        wait_clear();
+        load_image(SRC_WORKLOAD);
+        image_loaded = 1'b1;
+      end
+      configure_workload(0, 65535, 4);
+      if (status != STOPPED || cause) begin
+        start_run(run_edge);
+        wait_cycles(20);
+      end
+      if (status == STOPPING) begin
+        plan_vector(run_edge + 100, SRC_WORKLOAD, 24);
+        wait_until(run_edge + 100 + START_DELAY + 600);
+      end
+      if (cause)
+        latch_malformed();
+      if (status == STOPPED && cause)
+        stop_run();
+      if (status == STOPPING) begin
+        ready_mode = READY_NEVER;
+        write_ok(ADDR_CTRL, 32'h0);
+      end
+    end
+    expect_read(ADDR_STATUS, status, $sformatf("%s, before the write", what));
+    expect_causes(causes, $sformatf("%s, before the write", what));
+
+    // write and outcome
+    axi_write(ADDR_CTRL, {31'h0, run}, resp, done);
+    check(done && resp == row[1:0], $sformatf("%s: response %b", what, resp));
+    read_ok(ADDR_STATUS, data);
+    case (outcome)
+      1: begin
+        check(data == RUNNING, $sformatf("%s: STATUS %h after a start", what, data));
+        expect_read(ADDR_VECTOR_COUNT, 32'h0, what);
+      end
+      2: check(data == STOPPING || data == STOPPED, $sformatf("%s: STATUS %h after a stop request", what, data));
+      default: check(data == status, $sformatf("%s: STATUS %h after a write that changes nothing", what, data));
+    endcase
+    expect_causes(causes, what);
+
+    // back to stopped with no cause
+    ready_mode = READY_ALWAYS;
+    if (status == (STOPPED | CLEARING))
+      wait_clear();
+    else
+      stop_run();
+    clear_causes();
+  endtask
+
+  task automatic test_start_refusal();
+    longint run_edge, clear_answered;
+    int position;
+    logic [1:0] resp;
+    bit done;
+    logic [7:0] provoked [7] = '{CAUSE_LIMIT, CAUSE_MISMATCH, CAUSE_PARITY, CAUSE_MISSED, CAUSE_EARLY,
+                                CAUSE_MALFORMED, CAUSE_OVERRUN};
+
+    reset_block();
+    expect_read(ADDR_ID, ID_VALUE, "ID");
+
+    // every row of the CTRL table
+    for (int row = 0; row < CTRL_CASES; row++)
+      ctrl_case(ctrl_cases[row]);
+
+    // each cause refuses the start alone, and its clear lets the next start run
+    if (!image_loaded) begin
+      wait_clear();
+      load_image(SRC_WORKLOAD);
+    end
+    check(fault_causes[0][15:8] == CAUSE_MISMATCH, "fault step 0 is not the rank-5 mismatch");
+    foreach (provoked[i]) begin
+      string what = $sformatf("start over cause %h", provoked[i]);
+      latch_cause(provoked[i]);
+      refused_start(provoked[i], what);
+      clear_causes(provoked[i]);
+      accepted_start($sformatf("start after the clear of cause %h", provoked[i]));
+    end
+
+    // a clear that leaves one cause, then one of the rest, each followed by a start in the next transfer
+    configure_workload(540, 560, 1);
+    start_run(run_edge);
+    plan_vector(run_edge + 100, SRC_WORKLOAD, 20);
+    plan_malformed(run_edge + 651);
+    wait_until(run_edge + 650 + 600);
+    stop_run();
+    expect_causes(CAUSE_MALFORMED | CAUSE_MISSED, "malformed and missed vectors");
+    clear_causes(CAUSE_MALFORMED);
+    clear_answered = b_edge;
+    axi_write(ADDR_CTRL, 32'h1, resp, done);
+    check(done && resp == SLVERR, $sformatf("start after a clear that left the missed cause: response %b", resp));
+    check(aw_offered - clear_answered == 2,
+          $sformatf("start offered %0d cycles after the clear's response", aw_offered - clear_answered));
+    expect_read(ADDR_STATUS, STOPPED, "start after a clear that left the missed cause");
+    expect_causes(CAUSE_MISSED, "start after a clear that left the missed cause");
+    clear_causes(CAUSE_MISSED);
+    clear_answered = b_edge;
+    axi_write(ADDR_CTRL, 32'h1, resp, done);
+    check(done && resp == OKAY, $sformatf("start right after the last clear: response %b", resp));
+    check(aw_offered - clear_answered == 2,
+          $sformatf("start offered %0d cycles after the clear's response", aw_offered - clear_answered));
+    expect_read(ADDR_STATUS, RUNNING, "start right after the last clear");
+    expect_causes(8'h00, "start right after the last clear");
+    stop_run();
+
+    // RUN = 1 while running with a cause latched leaves the run and its block going
+    configure_workload(540, 65535, 4);
+    position = bs_edge_log.size();
+    start_run(run_edge);
+    plan_vector(run_edge + 100, SRC_WORKLOAD, 32);
+    plan_malformed(run_edge + 651);
+    plan_vector(run_edge + 1200, SRC_WORKLOAD, 33);
+    wait_until(run_edge + 700);
+    expect_causes(CAUSE_MALFORMED, "cause latched while running");
+    expect_read(ADDR_VECTOR_COUNT, 1, "VECTOR_COUNT before RUN = 1 while running");
+    write_ok(ADDR_CTRL, 32'h1);
+    expect_read(ADDR_STATUS, RUNNING, "RUN = 1 while running with a cause");
+    expect_causes(CAUSE_MALFORMED, "RUN = 1 while running with a cause");
+    expect_read(ADDR_VECTOR_COUNT, 1, "VECTOR_COUNT after RUN = 1 while running");
+    expect_read(ADDR_BSUM_COUNT, 1, "BSUM_COUNT after RUN = 1 while running");
+    wait_until(run_edge + 1200 + START_DELAY + 600);
+    check(falls_between(run_edge + 700, cycle) == 0, "trip fell after RUN = 1 while running with a cause");
+    expect_read(ADDR_VECTOR_COUNT, 2, "VECTOR_COUNT of the run that went on");
+    stop_run();
+    wait_transfers(position + 64, 200);
+    check_block(position, SRC_BSUMS, 2, "block of vectors 32 and 33 across RUN = 1 while running");
+    expect_causes(CAUSE_MALFORMED, "after the stop");
+    clear_causes();
+  endtask
+
   // MAIN
 
   int test = -1;
+  int seed = 1;
+  int rounds = 1;
   event test_started;
 
   initial begin
     string name;
     real period;
-    int seed;
     if ($value$plusargs("period_ns=%f", period))
       half_period = period / 2.0;
     if (!$value$plusargs("test=%s", name))
       name = "workload";
     if ($value$plusargs("seed=%d", seed))
       void'($urandom(seed));
+    void'($value$plusargs("rounds=%d", rounds));
     load_cases();
     $display("test %s", name);
     case (name)
@@ -2483,6 +2778,7 @@ module sar_checker_tb;
       "axi":           test = 8;
       "resets":        test = 9;
       "random":        test = 10;
+      "start_refusal": test = 11;
       default: begin
         check(1'b0, $sformatf("unknown test %s", name));
         finish_bench();
@@ -2503,6 +2799,7 @@ module sar_checker_tb;
   initial begin @(test_started); if (test == 7) begin test_testmode(); finish_bench(); end end
   initial begin @(test_started); if (test == 8) begin test_axi(); finish_bench(); end end
   initial begin @(test_started); if (test == 9) begin test_resets(); finish_bench(); end end
-  initial begin @(test_started); if (test == 10) begin test_random(); finish_bench(); end end
+  initial begin @(test_started); if (test == 10) begin test_random(seed, rounds); finish_bench(); end end
+  initial begin @(test_started); if (test == 11) begin test_start_refusal(); finish_bench(); end end
 
 endmodule
