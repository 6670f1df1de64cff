Change C1 (release 1.2), RTL: a start is refused with SLVERR while any trip cause
is latched (doc/specification.rst, section Run control). Applied by make to
the copy build/eco_rev2; the frozen design in rtl/ stays as it is.

diff --git a/rtl/reg_file.sv b/rtl/reg_file.sv
index 90734e4..b118d59 100644
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -45,7 +45,8 @@ module reg_file (
   input  logic [15:0] bsum_count
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h5A4C_0001;
+  // Bits 15:0 are the revision: 0x0002 is the metal revision of release 1.2.
+  localparam logic [31:0] BLOCK_ID = 32'h5A4C_0002;
 
   localparam logic [3:0] REG_ID = 4'd0;
   localparam logic [3:0] REG_CTRL = 4'd1;
@@ -89,12 +90,16 @@ module reg_file (
   logic stop_request;
   logic start_refused;
   logic stop_complete;
+  logic cause_latched;
 
+  // A start is refused while any cause is latched. The decision reads the causes as they stand
+  // in the cycle of the write, so a cause that latches at the same edge does not refuse it.
+  assign cause_latched = |trip_cause;
   assign stopped = ~running & ~stopping;
   assign accept = host_req & ~host_busy;
   assign ctrl_write = accept & host_write & is_register & (reg_index == REG_CTRL);
-  assign run_request = ctrl_write & host_wdata[0] & stopped & ~clear_busy;
-  assign start_refused = ctrl_write & host_wdata[0] & (stopping | clear_busy);
+  assign run_request = ctrl_write & host_wdata[0] & stopped & ~clear_busy & ~cause_latched;
+  assign start_refused = ctrl_write & host_wdata[0] & (stopping | clear_busy | (stopped & cause_latched));
   assign stop_request = ctrl_write & ~host_wdata[0] & running;
   assign stop_complete = stopping & sequencer_idle & ~herm_busy & bsum_stop_done;
 
