Release 1.2: testbench of CTRL.HALT, STATUS.HALTED and ID 0x4D485032

diff --git a/tb/osmanthus_mhp_tb.sv b/tb/osmanthus_mhp_tb.sv
index 8f1785e..c24f918 100644
--- a/tb/osmanthus_mhp_tb.sv
+++ b/tb/osmanthus_mhp_tb.sv
@@ -29,12 +29,13 @@ module osmanthus_mhp_tb;
   localparam logic [31:0] REG_ERROR = 32'h14;
   localparam logic [31:0] REG_LATENCY = 32'h18;
   localparam logic [31:0] REG_SCRATCH = 32'h1C;
-  localparam logic [31:0] ID_VALUE = 32'h4D485031;
+  localparam logic [31:0] ID_VALUE = 32'h4D485032;
   localparam int LATENCY_LIMIT = 24;
   localparam int HYP_QUEUE_DEPTH = 4;
   localparam int FILL_HOLD_CYCLES = 40;
   localparam int SHADOW_TO_ACTIVE = 2;
   localparam int LANES_TO_OUTPUT = 9;
+  localparam int TRACE_LENGTH = 160;
 
   localparam int OKAY = 0;
   localparam int ERROR = 1;
@@ -212,6 +213,23 @@ module osmanthus_mhp_tb;
   logic ctrl_enable = 1'b1;
   int latency_max_seen = 0;
 
+  // halt model
+  logic ctrl_halt = 1'b0;
+  logic halt_settled = 1'b1;
+  int halt_from = 0;
+  int error_block = -1;
+  logic error_checks = 1'b1;
+  int desc_from = 0;
+  int done_block = -1;
+  int done_from = 0;
+
+  // descriptor port trace of a sweep trial, one entry per core cycle after the aligned fabric edge
+  logic trace_on = 1'b0;
+  int trace_base = 0;
+  logic trace_ready [0:TRACE_LENGTH-1];
+  logic trace_fire [0:TRACE_LENGTH-1];
+  logic trace_done [0:TRACE_LENGTH-1];
+
   // reset synchronizer models
   logic core_sync1 = 1'b0;
   logic core_sync2 = 1'b0;
@@ -337,8 +355,10 @@ module osmanthus_mhp_tb;
         error_recorded = 1'b1;
         error_code = block_mem[desc_next][116:112];
         error_tag = block_tag(desc_next);
+        error_block = desc_next;
+        halt_from = core_cycle + 1;
       end
-      if ((block_flags(desc_next) & CHECK_ERROR) != 0) begin
+      if (error_checks && (block_flags(desc_next) & CHECK_ERROR) != 0) begin
         desc_hold = 1'b1;
         check_block = desc_next;
       end
@@ -441,6 +461,8 @@ module osmanthus_mhp_tb;
     lic_since_clear = 1'b0;
     error_recorded = 1'b0;
     ctrl_enable = 1'b1;
+    ctrl_halt = 1'b0;
+    halt_settled = 1'b1;
     idle_cycles = 0;
   endfunction
 
@@ -500,7 +522,8 @@ module osmanthus_mhp_tb;
     // descriptors
     if (desc_gap > 0) begin
       desc_gap--;
-    end else if (!desc_valid && !desc_hold && desc_next < desc_limit && desc_next < num_blocks) begin
+    end else if (!desc_valid && !desc_hold && desc_next < desc_limit && desc_next < num_blocks
+                 && core_cycle >= desc_from) begin
       desc_valid = 1'b1;
       desc_data = block_mem[desc_next][63:0];
     end
@@ -549,6 +572,9 @@ module osmanthus_mhp_tb;
     end
 
     pred_ready = !chance(pred_stall_rate);
+    if (pred_block == done_block && pred_beat == out_beats(pred_block) - 1) begin
+      pred_ready = core_cycle >= done_from;
+    end
   endfunction
 
   function automatic void check_prediction();
@@ -632,6 +658,20 @@ module osmanthus_mhp_tb;
     end
   endfunction
 
+  // While CTRL.HALT and ERROR.DESC are set, desc_ready is low from the second edge after the
+  // malformed descriptor. A sweep trial moves the start to the end of its trace.
+  function automatic void check_halt();
+    if (halt_settled && ctrl_halt && error_recorded && core_cycle >= halt_from && desc_ready) begin
+      fail($sformatf("desc_ready high with CTRL.HALT and ERROR.DESC set, block %0d malformed", error_block));
+    end
+    if (trace_on && core_cycle - trace_base < TRACE_LENGTH) begin
+      trace_ready[core_cycle - trace_base] = desc_ready;
+      trace_fire[core_cycle - trace_base] = desc_fire;
+      trace_done[core_cycle - trace_base] = pred_fire && pred_block == done_block
+                                            && pred_beat == out_beats(pred_block) - 1;
+    end
+  endfunction
+
   function automatic logic work_open();
     return pred_block < desc_next || (desc_next < num_blocks && desc_next < desc_limit);
   endfunction
@@ -665,6 +705,7 @@ module osmanthus_mhp_tb;
         hyp_fire = hyp_valid && hyp_ready;
         check_hyp_fill();
         check_prediction();
+        check_halt();
         if (idle_cycles > STALL_LIMIT && work_open() && !desc_hold && !hyp_hold) begin
           fail($sformatf("no transfer for %0d cycles: descriptors %0d, reference block %0d, reconstructed block %0d, hypothesis block %0d beat %0d, prediction block %0d beat %0d",
                          idle_cycles, desc_next, ref_block, rec_block, hyp_block, hyp_beat, pred_block, pred_beat));
@@ -910,11 +951,11 @@ module osmanthus_mhp_tb;
   task automatic end_checks();
     logic [31:0] data;
     wait_done();
-    reg_expect(REG_STATUS, 32'h1, "STATUS");
+    reg_expect(REG_STATUS, {30'b0, ctrl_halt && error_recorded, 1'b1}, "STATUS");
     reg_expect(REG_BLOCKS, blocks_since_clear, "BLOCKS");
     reg_expect(REG_LAST_TAG, tag_valid ? {23'b0, 1'b1, last_tag} : 32'h0, "LAST_TAG");
     reg_expect(REG_ERROR, error_recorded ? {8'b0, error_tag, 3'b0, error_code, 7'b0, 1'b1} : 32'h0, "ERROR");
-    reg_expect(REG_CTRL, {31'b0, ctrl_enable}, "CTRL");
+    reg_expect(REG_CTRL, {29'b0, ctrl_halt, 1'b0, ctrl_enable}, "CTRL");
     check_latency_register();
     if (latency_max_seen > 0) begin
       $display("FIGURE template_latency_max %0d", latency_max_seen);
@@ -961,6 +1002,656 @@ module osmanthus_mhp_tb;
     end
   endtask
 
+  // halt on a malformed descriptor
+
+  function automatic logic malformed(int block);
+    return block_mem[block][119:112] != 0;
+  endfunction
+
+  function automatic logic [31:0] error_word(int block);
+    return {8'b0, block_tag(block), 3'b0, block_mem[block][116:112], 7'b0, 1'b1};
+  endfunction
+
+  function automatic logic halted();
+    return ctrl_halt && error_recorded;
+  endfunction
+
+  task automatic wait_drained();
+    while (pred_block < desc_next) begin
+      @(negedge clk_core);
+    end
+    core_cycles(10);
+  endtask
+
+  task automatic expect_halted_bit(logic expected, string name);
+    logic [31:0] data;
+    reg_read(REG_STATUS, data);
+    if (data[31:1] !== {30'b0, expected}) begin
+      fail($sformatf("%s: STATUS reads %h, HALTED expected %b", name, data, expected));
+    end
+  endtask
+
+  // Nothing is accepted while the port is halted, so the model takes the released state when the
+  // write starts. The rise is judged from the response, as for CTRL.ENABLE.
+  task automatic release_halt(logic by_error);
+    int accepted = desc_next;
+    if (!halted()) begin
+      fail("testbench: release of a halt that the model does not hold");
+    end
+    if (by_error) begin
+      error_recorded = 1'b0;
+      reg_write(REG_ERROR, 32'h1);
+    end else begin
+      ctrl_halt = 1'b0;
+      reg_write(REG_CTRL, {31'b0, ctrl_enable});
+    end
+    core_cycles(4);
+    if (!desc_ready && desc_next == accepted) begin
+      fail($sformatf("desc_ready still low four core cycles after the write that clears %s",
+                     by_error ? "ERROR.DESC" : "CTRL.HALT"));
+    end
+  endtask
+
+  // back to HALT and ERROR clear with no descriptor offered
+  task automatic settle_clear();
+    logic by_error = 1'b1;
+    desc_hold = 1'b1;
+    forever begin
+      if (halted()) begin
+        wait_drained();
+        release_halt(by_error);
+        by_error = !by_error;
+      end else if (desc_valid) begin
+        @(negedge clk_core);
+      end else begin
+        break;
+      end
+    end
+    wait_drained();
+    if (ctrl_halt) begin
+      ctrl_halt = 1'b0;
+      reg_write(REG_CTRL, {31'b0, ctrl_enable});
+    end
+    if (error_recorded) begin
+      reg_write(REG_ERROR, 32'h1);
+      error_recorded = 1'b0;
+    end
+    desc_hold = 1'b0;
+  endtask
+
+  task automatic rewind_case();
+    desc_limit = num_blocks;
+    wait_done();
+    @(posedge clk_core);
+    desc_next = 0;
+    desc_limit = 0;
+    ref_block = 0;
+    ref_beat = 0;
+    rec_block = 0;
+    rec_beat = 0;
+    hyp_block = 0;
+    hyp_beat = 0;
+    pred_block = 0;
+    pred_beat = 0;
+    fill_block = -1;
+    fill_released = -1;
+    if (error_recorded) begin
+      reg_write(REG_ERROR, 32'h1);
+      error_recorded = 1'b0;
+    end
+  endtask
+
+  // Offers well-formed blocks until the next one is malformed and has room blocks after it. The
+  // rest of the case is sent with HALT clear.
+  task automatic next_malformed(int room);
+    forever begin
+      if (desc_next + room >= num_blocks) begin
+        if (ctrl_halt && desc_next < num_blocks) begin
+          fail("testbench: the end of the case would be sent with CTRL.HALT set");
+        end
+        rewind_case();
+      end
+      if (malformed(desc_next)) begin
+        break;
+      end
+      desc_limit = desc_next + 1;
+      while (desc_next < desc_limit) begin
+        @(negedge clk_core);
+      end
+    end
+    desc_limit = desc_next;
+    wait_drained();
+  endtask
+
+  // Each trial starts its write at the same phase of clk_fabric against clk_core, so the write
+  // reaches the core at the same core edge after the aligned fabric edge in every trial.
+  int sweep_phase = -1;
+  int trial_data = 0;
+  int trial_response = 0;
+  int bus_data = -1;
+  int bus_response = -1;
+  int arrival = -1;
+  int ctrl_earliest = -1;
+
+  task automatic align_phase();
+    int period_ps = $rtoi(2000.0 * core_half_ns + 0.5);
+    int waited = 0;
+    fabric_cycles(20);
+    forever begin
+      int phase = $rtoi($realtime * 1000.0 + 0.5) % period_ps;
+      if (sweep_phase < 0 && phase > period_ps / 4 && phase < 3 * period_ps / 4) begin
+        sweep_phase = phase;
+      end
+      if (phase == sweep_phase) begin
+        break;
+      end
+      waited++;
+      if (waited > 4000) begin
+        fail($sformatf("clock phase %0d ps does not recur", sweep_phase));
+        finish_run();
+      end
+      @(negedge clk_fabric);
+    end
+  endtask
+
+  task automatic sweep_write(logic [31:0] address, logic [31:0] value, int offset, int limit);
+    logic [31:0] unused;
+    int result;
+    int cycles;
+    int data_cycle = 0;
+    align_phase();
+    trace_base = core_cycle;
+    for (int j = 0; j < TRACE_LENGTH; j++) begin
+      trace_ready[j] = 1'b0;
+      trace_fire[j] = 1'b0;
+      trace_done[j] = 1'b0;
+    end
+    trace_on = 1'b1;
+    halt_settled = 1'b0;
+    desc_from = trace_base + offset;
+    done_from = trace_base + offset;
+    desc_limit = limit;
+    fork
+      ahb_transfer(1'b1, address, value, 3'd2, 1'b1, unused, result, cycles);
+      begin
+        @(negedge clk_fabric);
+        data_cycle = core_cycle;
+      end
+    join
+    if (result != OKAY) begin
+      fail($sformatf("write of %h to %h: response %0d", value, address, result));
+    end
+    trial_data = data_cycle - trace_base;
+    trial_response = core_cycle - trace_base;
+    if (bus_response >= 0 && (trial_data != bus_data || trial_response != bus_response)) begin
+      fail($sformatf("a write at clock phase %0d ps has its data at core cycle %0d and response at %0d, first %0d and %0d",
+                     sweep_phase, trial_data, trial_response, bus_data, bus_response));
+    end
+    while (core_cycle - trace_base < trial_response + 40) begin
+      @(negedge clk_core);
+    end
+    trace_on = 1'b0;
+    desc_from = 0;
+    if (trial_response + 40 >= TRACE_LENGTH) begin
+      fail($sformatf("register write of %0d core cycles is longer than the trace", trial_response));
+    end
+  endtask
+
+  function automatic int trace_first_fire();
+    for (int j = 0; j < TRACE_LENGTH; j++) begin
+      if (trace_fire[j]) begin
+        return j;
+      end
+    end
+    return -1;
+  endfunction
+
+  function automatic int trace_last_fire();
+    for (int j = TRACE_LENGTH - 1; j >= 0; j--) begin
+      if (trace_fire[j]) begin
+        return j;
+      end
+    end
+    return -1;
+  endfunction
+
+  function automatic int trace_fires_after(int edge_index);
+    int count = 0;
+    for (int j = edge_index + 1; j < TRACE_LENGTH; j++) begin
+      count += int'(trace_fire[j]);
+    end
+    return count;
+  endfunction
+
+  function automatic int trace_first_ready(int from, int last);
+    for (int j = from; j <= last && j < TRACE_LENGTH; j++) begin
+      if (trace_ready[j]) begin
+        return j;
+      end
+    end
+    return -1;
+  endfunction
+
+  // bus timing at the sweep phase
+  task automatic measure_bus();
+    sweep_write(REG_SCRATCH, 32'h0, 0, desc_next);
+    bus_data = trial_data;
+    bus_response = trial_response;
+    halt_settled = 1'b1;
+    $display("at clock phase %0d ps a register write has its data from core cycle %0d and its response at %0d",
+             sweep_phase, bus_data, bus_response);
+  endtask
+
+  // A clear of ERROR that meets a malformed descriptor: the descriptor is offered alone at offset
+  // core cycles after the aligned edge and ERROR shows whether the clear came first.
+  task automatic clear_trial(int offset, output logic recorded, output int block);
+    logic [31:0] data;
+    next_malformed(0);
+    block = desc_next;
+    sweep_write(REG_ERROR, 32'h1, offset, block + 1);
+    if (trace_first_fire() != offset || trace_fires_after(offset) != 0) begin
+      fail($sformatf("descriptor of block %0d offered at core cycle %0d accepted at %0d", block, offset,
+                     trace_first_fire()));
+    end
+    reg_read(REG_ERROR, data);
+    recorded = data === error_word(block);
+    if (!recorded && data !== 32'h0) begin
+      fail($sformatf("ERROR reads %h after a clear around the descriptor of block %0d, expected %h or 0", data, block,
+                     error_word(block)));
+    end
+    error_recorded = recorded;
+    halt_from = core_cycle;
+    halt_settled = 1'b1;
+  endtask
+
+  // With HALT clear the clear sweep finds the core edge at which a write to ERROR takes effect:
+  // a descriptor accepted at that edge or later keeps its error, an earlier one loses it.
+  task automatic clear_sweep();
+    logic recorded;
+    int block;
+    int first = bus_data > 1 ? bus_data - 1 : 1;
+    for (int offset = first; offset <= bus_response + 1; offset++) begin
+      clear_trial(offset, recorded, block);
+      wait_drained();
+      reg_expect(REG_STATUS, 32'h1, $sformatf("STATUS after a clear around block %0d with HALT clear", block));
+      if (recorded && arrival < 0) begin
+        arrival = offset;
+      end else if (!recorded && arrival >= 0) begin
+        fail($sformatf("ERROR is cleared by a write %0d core cycles before the descriptor of block %0d, kept at %0d",
+                       arrival - offset, block, arrival));
+      end
+      if (recorded) begin
+        reg_write(REG_ERROR, 32'h1);
+        error_recorded = 1'b0;
+      end
+    end
+    if (arrival <= first || arrival > bus_response) begin
+      fail($sformatf("a write to ERROR takes effect at core cycle %0d, outside its data at %0d and response at %0d",
+                     arrival, bus_data, bus_response));
+      finish_run();
+    end
+    $display("a write to ERROR takes effect at core edge %0d after the aligned fabric edge", arrival);
+  endtask
+
+  // the same clears with HALT set: the new error is recorded and the port halts on it
+  task automatic halt_clear_sweep();
+    logic recorded;
+    int block;
+    ctrl_halt = 1'b1;
+    reg_write(REG_CTRL, 32'h5);
+    for (int offset = arrival > 3 ? arrival - 3 : 1; offset <= arrival + 2; offset++) begin
+      int rise;
+      clear_trial(offset, recorded, block);
+      if (recorded != (offset >= arrival)) begin
+        fail($sformatf("with HALT set, a clear at core edge %0d and the descriptor of block %0d at %0d leave ERROR %s",
+                       arrival, block, offset, recorded ? "set" : "clear"));
+      end
+      if (offset >= arrival) begin
+        rise = trace_first_ready(offset + 2, TRACE_LENGTH - 1);
+        if (rise >= 0) begin
+          fail($sformatf("desc_ready high at core cycle %0d, halted on block %0d accepted at %0d", rise, block, offset));
+        end
+      end else begin
+        rise = trace_first_ready(offset + 2, TRACE_LENGTH - 1);
+        if (rise >= 0 && rise <= arrival) begin
+          fail($sformatf("desc_ready high at core cycle %0d, before the clear at %0d reached the core", rise, arrival));
+        end else if (rise < 0 || rise > bus_response + 4) begin
+          fail($sformatf("desc_ready rises at core cycle %0d after a clear with its response at %0d", rise,
+                         bus_response));
+        end
+      end
+      $display("clear at core edge %0d with HALT set, block %0d at %0d: ERROR %s, desc_ready high again at %0d", arrival,
+               block, offset, recorded ? "set" : "clear", rise);
+      wait_drained();
+      reg_expect(REG_STATUS, {30'b0, recorded, 1'b1}, $sformatf("STATUS after a clear around block %0d with HALT set",
+                                                                  block));
+      if (recorded) begin
+        release_halt(1'b1);
+        expect_halted_bit(1'b0, "after the halt is released");
+      end
+    end
+    settle_clear();
+  endtask
+
+  task automatic next_block_without_templates();
+    forever begin
+      if (desc_next >= num_blocks) begin
+        rewind_case();
+      end
+      if (template_beats(desc_next) == 0) begin
+        break;
+      end
+      desc_limit = desc_next + 1;
+      while (desc_next < desc_limit) begin
+        @(negedge clk_core);
+      end
+    end
+    desc_limit = desc_next;
+    wait_drained();
+    if (error_recorded) begin
+      reg_write(REG_ERROR, 32'h1);
+      error_recorded = 1'b0;
+    end
+  endtask
+
+  // CLEAR counts a block that completes in the cycle of the clear or later. The last prediction beat
+  // of a block without templates is held until the offset, and BLOCKS shows whether the clear came
+  // first. The completion may reach the register after the port transfer, so the first counted
+  // offset is the earliest edge at which the write can have arrived. The write also sets HALT, so
+  // that the HALT sweep repeats the same write at the same phase.
+  task automatic ctrl_clear_sweep();
+    int first = bus_data > 1 ? bus_data - 1 : 1;
+    for (int offset = first; offset <= bus_response + 1; offset++) begin
+      logic [31:0] data;
+      int block;
+      int done;
+      logic counted;
+      next_block_without_templates();
+      block = desc_next;
+      reg_write(REG_CTRL, 32'h3);
+      blocks_since_clear = 0;
+      lic_since_clear = 1'b0;
+      done_block = block;
+      done_from = core_cycle + 1000000;
+      desc_limit = block + 1;
+      while (!(pred_block == block && pred_beat == out_beats(block) - 1 && pred_valid)) begin
+        @(negedge clk_core);
+      end
+      core_cycles(4);
+      sweep_write(REG_CTRL, 32'h7, offset, block + 1);
+      ctrl_halt = 1'b1;
+      halt_from = core_cycle;
+      halt_settled = 1'b1;
+      done = -1;
+      for (int j = 0; j < TRACE_LENGTH; j++) begin
+        if (trace_done[j] && done < 0) begin
+          done = j;
+        end
+      end
+      if (done != offset) begin
+        fail($sformatf("last prediction beat of block %0d released at core cycle %0d transferred at %0d", block,
+                       offset, done));
+      end
+      reg_read(REG_BLOCKS, data);
+      counted = data == 32'h1;
+      if (!counted && data != 32'h0) begin
+        fail($sformatf("BLOCKS reads %0d after a clear around the completion of block %0d", data, block));
+      end
+      blocks_since_clear = int'(counted);
+      if (counted && ctrl_earliest < 0) begin
+        ctrl_earliest = offset;
+      end else if (!counted && ctrl_earliest >= 0) begin
+        fail($sformatf("BLOCKS is cleared by a write %0d core cycles before block %0d completes, kept at %0d",
+                       ctrl_earliest - offset, block, ctrl_earliest));
+      end
+      done_block = -1;
+      settle_clear();
+    end
+    if (ctrl_earliest <= first || ctrl_earliest > bus_response) begin
+      fail($sformatf("a write to CTRL takes effect at core cycle %0d, outside its data at %0d and response at %0d",
+                     ctrl_earliest, bus_data, bus_response));
+      finish_run();
+    end
+    $display("a write to CTRL counts a block that completes at core edge %0d or later", ctrl_earliest);
+  endtask
+
+  // HALT set across the acceptance of a malformed descriptor that is followed by four more. The
+  // arrival edge of the write is known only to lie between the CLEAR threshold and the response, so
+  // the trials must fit the bounds for one edge in that range, and the sweep hits the same cycle for
+  // every such edge.
+  function automatic int halt_limit(int offset, int arrival_edge);
+    if (offset >= arrival_edge) begin
+      return offset + 1;
+    end else if (offset == arrival_edge - 1) begin
+      return offset + 2;
+    end
+    return arrival_edge + 3;
+  endfunction
+
+  task automatic halt_set_sweep();
+    int release_count = 0;
+    int first = ctrl_earliest > 3 ? ctrl_earliest - 3 : 1;
+    int trials = 0;
+    int offsets [0:63];
+    int last_ready [0:63];
+    int fitting = 0;
+    int fit_low = -1;
+    int fit_high = -1;
+    for (int offset = first; offset <= bus_response + 1; offset++) begin
+      int block;
+      next_malformed(4);
+      block = desc_next;
+      sweep_write(REG_CTRL, 32'h7, offset, block + 5);
+      ctrl_halt = 1'b1;
+      if (trace_first_fire() != offset) begin
+        fail($sformatf("descriptor of block %0d offered at core cycle %0d accepted at %0d", block, offset,
+                       trace_first_fire()));
+      end
+      offsets[trials] = offset;
+      last_ready[trials] = -1;
+      for (int j = 0; j < TRACE_LENGTH; j++) begin
+        if (trace_ready[j]) begin
+          last_ready[trials] = j;
+        end
+      end
+      $display("HALT written, malformed block %0d at core edge %0d: %0d more accepted, the last at %0d, desc_ready last high at %0d",
+               block, offset, trace_fires_after(offset), trace_last_fire(), last_ready[trials]);
+      trials++;
+      halt_from = core_cycle;
+      halt_settled = 1'b1;
+      reg_expect(REG_ERROR, error_word(block), $sformatf("ERROR after HALT around block %0d", block));
+      reg_expect(REG_CTRL, 32'h5, "CTRL with HALT set");
+      wait_drained();
+      reg_expect(REG_STATUS, 32'h3, $sformatf("STATUS halted on block %0d", block));
+      reg_write(REG_CTRL, 32'h7);
+      blocks_since_clear = 0;
+      lic_since_clear = 1'b0;
+      release_halt(release_count % 2 == 0);
+      if (release_count % 2 != 0) begin
+        expect_halted_bit(1'b0, "with ERROR.DESC set and HALT cleared");
+        reg_expect(REG_ERROR, error_word(block), "ERROR after HALT is cleared");
+      end
+      release_count++;
+      settle_clear();
+    end
+
+    for (int arrival_edge = ctrl_earliest; arrival_edge <= bus_response; arrival_edge++) begin
+      logic fits = 1'b1;
+      for (int i = 0; i < trials; i++) begin
+        fits &= last_ready[i] <= halt_limit(offsets[i], arrival_edge);
+      end
+      if (fits) begin
+        fitting++;
+        fit_low = fit_low < 0 ? arrival_edge : fit_low;
+        fit_high = arrival_edge;
+      end
+    end
+    if (fitting == 0) begin
+      for (int i = 0; i < trials; i++) begin
+        fail($sformatf("HALT sweep fits no arrival edge from %0d to %0d: malformed descriptor at %0d, desc_ready high until %0d",
+                       ctrl_earliest, bus_response, offsets[i], last_ready[i]));
+      end
+    end else begin
+      $display("the HALT sweep fits an arrival of the write at core edges %0d to %0d", fit_low, fit_high);
+    end
+  endtask
+
+  // Streams the case with HALT set. Each halt is released by a clear of ERROR or of HALT in turn,
+  // and after a clear of HALT the error is cleared and HALT set again.
+  task automatic halt_stream();
+    int release_count = 0;
+    rewind_case();
+    ctrl_halt = 1'b1;
+    reg_write(REG_CTRL, 32'h5);
+    desc_limit = num_blocks;
+    while (desc_next < num_blocks || halted()) begin
+      if (halted()) begin
+        int block;
+        logic by_error;
+        block = error_block;
+        by_error = release_count % 2 == 0;
+        wait_drained();
+        if (desc_next > block + 2) begin
+          fail($sformatf("%0d descriptors accepted after the malformed descriptor of block %0d with HALT set",
+                         desc_next - block - 1, block));
+        end
+        reg_expect(REG_STATUS, 32'h3, $sformatf("STATUS halted on block %0d", block));
+        reg_expect(REG_ERROR, error_word(block), $sformatf("ERROR halted on block %0d", block));
+        release_halt(by_error);
+        if (!by_error) begin
+          expect_halted_bit(1'b0, "with ERROR.DESC set and HALT cleared");
+          desc_hold = 1'b1;
+          while (desc_valid) begin
+            @(negedge clk_core);
+          end
+          reg_expect(REG_ERROR, error_word(block), "ERROR after HALT is cleared");
+          reg_write(REG_ERROR, 32'h1);
+          error_recorded = 1'b0;
+          ctrl_halt = 1'b1;
+          reg_write(REG_CTRL, 32'h5);
+          desc_hold = 1'b0;
+        end
+        release_count++;
+      end else begin
+        @(negedge clk_core);
+      end
+    end
+    $display("%0d halts released while streaming with HALT set", release_count);
+    settle_clear();
+  endtask
+
+  // a write to CTRL after which desc_ready must stay low
+  task automatic write_ctrl_low(logic [31:0] value, string name);
+    int accepted = desc_next;
+    logic done = 1'b0;
+    ctrl_enable = value[0];
+    ctrl_halt = value[2];
+    halt_from = core_cycle;
+    fork
+      begin
+        reg_write(REG_CTRL, value);
+        core_cycles(100);
+        done = 1'b1;
+      end
+      while (!done) begin
+        @(negedge clk_core);
+        if (desc_ready) begin
+          fail($sformatf("desc_ready high after %s", name));
+        end
+      end
+    join
+    if (desc_next != accepted) begin
+      fail($sformatf("descriptor accepted after %s", name));
+    end
+  endtask
+
+  task automatic enable_with_halt();
+    int accepted;
+    int block;
+
+    // halted, then ENABLE and HALT cleared by one write
+    next_malformed(2);
+    block = desc_next;
+    ctrl_halt = 1'b1;
+    reg_write(REG_CTRL, 32'h5);
+    desc_limit = block + 3;
+    while (!halted()) begin
+      @(negedge clk_core);
+    end
+    wait_drained();
+    write_ctrl_low(32'h0, "ENABLE and HALT cleared together");
+    reg_expect(REG_CTRL, 32'h0, "CTRL after ENABLE and HALT are cleared together");
+    reg_expect(REG_STATUS, 32'h1, "STATUS with ENABLE and HALT clear and ERROR.DESC set");
+    reg_expect(REG_ERROR, error_word(block), "ERROR after ENABLE and HALT are cleared together");
+
+    // both set again by one write, with the error still recorded
+    write_ctrl_low(32'h5, "ENABLE and HALT set together with ERROR.DESC set");
+    reg_expect(REG_CTRL, 32'h5, "CTRL after ENABLE and HALT are set together");
+    reg_expect(REG_STATUS, 32'h3, "STATUS after ENABLE and HALT are set together");
+    release_halt(1'b1);
+    settle_clear();
+
+    // both set by one write from clear with no error: the port opens and halts on the next one
+    next_malformed(2);
+    block = desc_next;
+    ctrl_enable = 1'b0;
+    reg_write(REG_CTRL, 32'h0);
+    core_cycles(4);
+    desc_limit = block + 3;
+    core_cycles(20);
+    if (desc_next != block || desc_ready) begin
+      fail("descriptor port open with ENABLE clear");
+    end
+    accepted = desc_next;
+    ctrl_enable = 1'b1;
+    ctrl_halt = 1'b1;
+    reg_write(REG_CTRL, 32'h5);
+    core_cycles(4);
+    if (desc_next == accepted) begin
+      fail("no descriptor accepted four core cycles after ENABLE and HALT are set together");
+    end
+    while (desc_next < desc_limit && !halted()) begin
+      @(negedge clk_core);
+    end
+    if (!halted() || error_block != block) begin
+      fail($sformatf("no halt on block %0d after ENABLE and HALT are set together", block));
+    end
+    wait_drained();
+    reg_expect(REG_STATUS, 32'h3, $sformatf("STATUS halted on block %0d", block));
+    if (desc_next > block + 2) begin
+      fail($sformatf("%0d descriptors accepted after the malformed descriptor of block %0d", desc_next - block - 1,
+                     block));
+    end
+    settle_clear();
+  endtask
+
+  // The first cycle after the release is checked by the stream engine, which wants desc_ready high.
+  task automatic reset_while_halted();
+    int block;
+    int resets_before = core_resets;
+    next_malformed(2);
+    block = desc_next;
+    ctrl_halt = 1'b1;
+    reg_write(REG_CTRL, 32'h5);
+    desc_limit = block + 3;
+    while (!halted()) begin
+      @(negedge clk_core);
+    end
+    wait_drained();
+    reg_expect(REG_STATUS, 32'h3, $sformatf("STATUS halted on block %0d", block));
+    desc_hold = 1'b1;
+    core_reset(core_min_reset_ns);
+    wait_core_release(resets_before);
+    fabric_cycles(4);
+    reg_expect(REG_CTRL, 32'h1, "CTRL after a core reset while halted");
+    reg_expect(REG_ERROR, 32'h0, "ERROR after a core reset while halted");
+    reg_expect(REG_STATUS, 32'h1, "STATUS after a core reset while halted");
+    if (!desc_ready) begin
+      fail("desc_ready low after a core reset while halted");
+    end
+    desc_hold = 1'b0;
+  endtask
+
   // tests
 
   task automatic test_workload();
@@ -1096,6 +1787,18 @@ module osmanthus_mhp_tb;
       end
       @(negedge clk_core);
     end
+
+    // the same case again with HALT
+    error_checks = 1'b0;
+    measure_bus();
+    clear_sweep();
+    halt_clear_sweep();
+    ctrl_clear_sweep();
+    halt_set_sweep();
+    halt_stream();
+    enable_with_halt();
+    reset_while_halted();
+    desc_limit = num_blocks;
     end_checks();
   endtask
 
@@ -1425,24 +2128,31 @@ module osmanthus_mhp_tb;
     end
     reg_expect(REG_CTRL, 32'h0, "CTRL with ENABLE clear");
     reg_expect(REG_BLOCKS, 32'h3, "BLOCKS after three blocks");
+    // bit 2 is HALT, so the malformed descriptor of block 3 halts the port; ENABLE was clear,
+    // so nothing is accepted before the write arrives and the model takes HALT at once
+    ctrl_halt = 1'b1;
     reg_write(REG_CTRL, 32'hFFFF_FFFD);
     ctrl_enable = 1'b1;
-    reg_expect(REG_CTRL, 32'h1, "CTRL after ENABLE is set");
+    reg_expect(REG_CTRL, 32'h5, "CTRL after ENABLE and HALT are set");
     wait (pred_block == 4);
     core_cycles(10);
+    reg_expect(REG_STATUS, 32'h3, "STATUS halted on block 3");
 
     // the malformed descriptor of block 3, and writes of 0 leave ERROR alone
     reg_expect(REG_ERROR, {8'b0, block_tag(3), 3'b0, block_mem[3][116:112], 7'b0, 1'b1}, "ERROR after block 3");
     reg_write(REG_ERROR, 32'h0);
     reg_write(REG_ERROR, 32'hFFFF_FFFE);
     reg_expect(REG_ERROR, {8'b0, block_tag(3), 3'b0, block_mem[3][116:112], 7'b0, 1'b1}, "ERROR after writes of 0");
-    reg_write(REG_ERROR, 32'h1);
-    error_recorded = 1'b0;
+    reg_expect(REG_STATUS, 32'h3, "STATUS after writes of 0 to ERROR");
+    release_halt(1'b1);
     reg_expect(REG_ERROR, 32'h0, "ERROR after it was cleared");
+    reg_expect(REG_STATUS, 32'h1, "STATUS after the halt is released");
+    reg_expect(REG_CTRL, 32'h5, "CTRL after the halt is released");
 
     // CLEAR empties BLOCKS and LATENCY.MAX and keeps LATENCY.LAST
     reg_read(REG_LATENCY, latency);
     reg_write(REG_CTRL, 32'h3);
+    ctrl_halt = 1'b0;
     blocks_since_clear = 0;
     lic_since_clear = 1'b0;
     reg_expect(REG_CTRL, 32'h1, "CTRL after CLEAR");
diff --git a/tb/reset_x_tb.sv b/tb/reset_x_tb.sv
--- a/tb/reset_x_tb.sv
+++ b/tb/reset_x_tb.sv
@@ -216,7 +216,7 @@
     join
 
     repeat (8) @(posedge clk_fabric);
-    expect_read(32'h00, 32'h4D48_5031);
+    expect_read(32'h00, 32'h4D48_5032);
     ahb_access(1'b1, 32'h1C, 32'h5A5A_0F0F, data);
 
     // each reset alone
