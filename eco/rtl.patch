Release 1.2: CTRL.HALT, STATUS.HALTED and ID 0x4D485032 (Osmanthus-MHP interface, section Halt on a malformed descriptor)

diff --git a/rtl/mhp_desc_fifo.sv b/rtl/mhp_desc_fifo.sv
index 69e9768..d91c55d 100644
--- a/rtl/mhp_desc_fifo.sv
+++ b/rtl/mhp_desc_fifo.sv
@@ -7,6 +7,8 @@ module mhp_desc_fifo (
   input  logic [63:0] desc_data,
 
   input  logic        ctrl_enable,
+  input  logic        ctrl_halt,
+  input  logic        error_held,
 
   output logic        sd_valid,
   input  logic        sd_pop,
@@ -93,7 +95,7 @@ module mhp_desc_fifo (
       desc_error_code <= 5'd0;
       desc_error_tag <= 8'd0;
     end else begin
-      desc_error <= port_taken & (|error_code);
+      desc_error <= port_error;
       if (port_taken) begin
         desc_error_code <= error_code;
         desc_error_tag <= tag;
@@ -173,14 +175,21 @@ module mhp_desc_fifo (
   assign td_count = write_pointer - td_pointer;
   assign count = (sd_count > td_count) ? sd_count : td_count;
 
+  // halt from the cycle after a malformed descriptor is accepted until the error or the halt is cleared
+  logic port_error;
+  logic halt_block;
+
+  assign port_error = port_taken & (|error_code);
+  assign halt_block = ctrl_halt & (error_held | desc_error | port_error);
+
   // the descriptor taken at this edge is written one cycle later, so it holds a place already
   always_ff @(posedge clk) begin
     if (rst) begin
       ready_q <= 1'b1;
     end else if (desc_valid & ready_q) begin
-      ready_q <= ctrl_enable & (count_next < 3'd3);
+      ready_q <= ctrl_enable & ~halt_block & (count_next < 3'd3);
     end else begin
-      ready_q <= ctrl_enable & (count_next < 3'd4);
+      ready_q <= ctrl_enable & ~halt_block & (count_next < 3'd4);
     end
   end
 
diff --git a/rtl/mhp_regs.sv b/rtl/mhp_regs.sv
index ef0d816..766b160 100644
--- a/rtl/mhp_regs.sv
+++ b/rtl/mhp_regs.sv
@@ -9,6 +9,8 @@ module mhp_regs (
   output logic [31:0] reg_rdata,
 
   output logic        ctrl_enable,
+  output logic        ctrl_halt,
+  output logic        error_desc,
 
   input  logic        blk_done,
   input  logic [7:0]  blk_done_tag,
@@ -22,7 +24,7 @@ module mhp_regs (
   input  logic        desc_empty
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h4D48_5031;
+  localparam logic [31:0] BLOCK_ID = 32'h4D48_5032;
 
   localparam logic [3:0] ADDR_ID = 4'h0;
   localparam logic [3:0] ADDR_CTRL = 4'h1;
@@ -54,6 +56,14 @@ module mhp_regs (
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      ctrl_halt <= 1'b0;
+    end else if (write_ctrl) begin
+      ctrl_halt <= reg_wdata[2];
+    end
+  end
+
   // status
   logic status_idle;
 
@@ -113,7 +123,6 @@ module mhp_regs (
   end
 
   // descriptor error capture, a new error wins over a clear in the same cycle
-  logic       error_desc;
   logic [4:0] error_code;
   logic [7:0] error_tag;
 
@@ -145,11 +154,15 @@ module mhp_regs (
   end
 
   // read
+  logic status_halted;
+
+  assign status_halted = ctrl_halt & error_desc;
+
   always_comb begin
     case (reg_addr)
       ADDR_ID: reg_rdata = BLOCK_ID;
-      ADDR_CTRL: reg_rdata = {31'd0, ctrl_enable};
-      ADDR_STATUS: reg_rdata = {31'd0, status_idle};
+      ADDR_CTRL: reg_rdata = {29'd0, ctrl_halt, 1'b0, ctrl_enable};
+      ADDR_STATUS: reg_rdata = {30'd0, status_halted, status_idle};
       ADDR_BLOCKS: reg_rdata = blocks;
       ADDR_LAST_TAG: reg_rdata = {23'd0, last_tag_valid, last_tag};
       ADDR_ERROR: reg_rdata = {8'd0, error_tag, 3'd0, error_code, 7'd0, error_desc};
diff --git a/rtl/osmanthus_mhp.sv b/rtl/osmanthus_mhp.sv
index 2154c1f..dbdf66d 100644
--- a/rtl/osmanthus_mhp.sv
+++ b/rtl/osmanthus_mhp.sv
@@ -129,6 +129,8 @@ module osmanthus_mhp #(
 
   // registers
   logic       ctrl_enable;
+  logic       ctrl_halt;
+  logic       error_desc;
   logic       blk_done;
   logic [7:0] blk_done_tag;
   logic       lat_valid;
@@ -149,6 +151,8 @@ module osmanthus_mhp #(
     .reg_wdata      (reg_wdata),
     .reg_rdata      (reg_rdata),
     .ctrl_enable    (ctrl_enable),
+    .ctrl_halt      (ctrl_halt),
+    .error_desc     (error_desc),
     .blk_done       (blk_done),
     .blk_done_tag   (blk_done_tag),
     .lat_valid      (lat_valid),
@@ -177,6 +181,8 @@ module osmanthus_mhp #(
     .desc_ready     (desc_ready),
     .desc_data      (desc_data),
     .ctrl_enable    (ctrl_enable),
+    .ctrl_halt      (ctrl_halt),
+    .error_held     (error_desc),
     .sd_valid       (sd_valid),
     .sd_pop         (sd_pop),
     .sd_data        (sd_data),
