`timescale 1ns/1ps

module osmanthus_mhp_tb;

  localparam int MAX_BLOCKS = 256;
  localparam int MAX_TPL = 4096;
  localparam int MAX_HYP = 16384;
  localparam int MAX_PRED = 8192;
  localparam int MAX_ERRORS = 20;
  localparam int STALL_LIMIT = 5000;
  localparam real TIME_LIMIT_NS = 150000.0;

  // block flags of the case files
  localparam logic [7:0] HYP_GAPS = 8'h01;
  localparam logic [7:0] CHECK_ERROR = 8'h02;
  localparam logic [7:0] REC_LAG = 8'h04;
  localparam logic [7:0] HYP_LATE = 8'h08;
  localparam logic [7:0] REC_GREEDY = 8'h10;
  localparam logic [7:0] HYP_AFTER_REC = 8'h20;
  localparam logic [7:0] HYP_FILL = 8'h40;
  localparam logic [7:0] END_MARK = 8'h80;

  // registers
  localparam logic [31:0] REG_ID = 32'h00;
  localparam logic [31:0] REG_CTRL = 32'h04;
  localparam logic [31:0] REG_STATUS = 32'h08;
  localparam logic [31:0] REG_BLOCKS = 32'h0C;
  localparam logic [31:0] REG_LAST_TAG = 32'h10;
  localparam logic [31:0] REG_ERROR = 32'h14;
  localparam logic [31:0] REG_LATENCY = 32'h18;
  localparam logic [31:0] REG_SCRATCH = 32'h1C;
  localparam logic [31:0] ID_VALUE = 32'h4D485032;
  localparam int LATENCY_LIMIT = 24;
  localparam int HYP_QUEUE_DEPTH = 4;
  localparam int FILL_HOLD_CYCLES = 40;
  localparam int SHADOW_TO_ACTIVE = 2;
  localparam int LANES_TO_OUTPUT = 9;
  localparam int TRACE_LENGTH = 160;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORTED = 2;

  // clocks
  real period_ns = 0.84175;
  real core_half_ns = 0.421;
  real fabric_half_ns = 1.25;
  real core_min_reset_ns = 13.472;
  real fabric_min_reset_ns = 10.0;
  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;

  // design ports
  logic rst_core_n = 1'b0;
  logic rst_fabric_n = 1'b0;
  logic hyp_valid = 1'b0;
  logic [255:0] hyp_data = '0;
  logic hyp_ready;
  logic reftpl_valid = 1'b0;
  logic [79:0] reftpl_data = '0;
  logic reftpl_ready;
  logic rectpl_valid = 1'b0;
  logic [39:0] rectpl_data = '0;
  logic rectpl_ready;
  logic desc_valid = 1'b0;
  logic [63:0] desc_data = '0;
  logic desc_ready;
  logic pred_valid;
  logic [79:0] pred_data;
  logic pred_ready = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [31:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = 3'd0;
  logic [3:0] ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  // a single slave, so the bus ready is the slave's own
  assign ahb_hready = ahb_hreadyout;

  osmanthus_mhp dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .clk_fabric   (clk_fabric),
    .rst_fabric_n (rst_fabric_n),
    .hyp_valid    (hyp_valid),
    .hyp_ready    (hyp_ready),
    .hyp_data     (hyp_data),
    .reftpl_valid (reftpl_valid),
    .reftpl_ready (reftpl_ready),
    .reftpl_data  (reftpl_data),
    .rectpl_valid (rectpl_valid),
    .rectpl_ready (rectpl_ready),
    .rectpl_data  (rectpl_data),
    .desc_valid   (desc_valid),
    .desc_ready   (desc_ready),
    .desc_data    (desc_data),
    .pred_valid   (pred_valid),
    .pred_ready   (pred_ready),
    .pred_data    (pred_data),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hburst   (ahb_hburst),
    .ahb_hprot    (ahb_hprot),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hready),
    .ahb_hrdata   (ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // run state
  string test_name = "workload";
  string case_name = "workload";
  int seed = 1;
  int errors = 0;
  logic [63:0] random_state = 64'h9E3779B97F4A7C15;

  // case data
  logic [127:0] block_mem [0:MAX_BLOCKS];
  logic [79:0] ref_mem [0:MAX_TPL-1];
  logic [39:0] rec_mem [0:MAX_TPL-1];
  logic [255:0] hyp_mem [0:MAX_HYP-1];
  logic [79:0] pred_mem [0:MAX_PRED-1];
  int num_blocks = 0;
  int tpl_offset [0:MAX_BLOCKS];
  int hyp_offset [0:MAX_BLOCKS];
  int pred_offset [0:MAX_BLOCKS];
  int rec_done_cycle [0:MAX_BLOCKS];

  // stream policy, per mille and longest gap
  int desc_gap_rate = 0;
  int desc_gap_max = 1;
  int ref_gap_rate = 0;
  int ref_gap_max = 1;
  int rec_gap_rate = 0;
  int rec_gap_max = 1;
  int hyp_gap_rate = 0;
  int hyp_gap_max = 1;
  int hyp_short_gap_rate = 300;
  int pred_stall_rate = 0;

  // stream state
  logic engine_on = 1'b0;
  logic desc_hold = 1'b0;
  logic hyp_hold = 1'b0;
  int desc_limit = MAX_BLOCKS;
  int core_cycle = 0;
  int desc_next = 0;
  int desc_gap = 0;
  int ref_block = 0;
  int ref_beat = 0;
  int ref_gap = 0;
  int ref_stall = 0;
  int rec_block = 0;
  int rec_beat = 0;
  int rec_gap = 0;
  int hyp_block = 0;
  int hyp_beat = 0;
  int hyp_gap = 0;
  int pred_block = 0;
  int pred_beat = 0;
  logic desc_fire = 1'b0;
  logic ref_fire = 1'b0;
  logic rec_fire = 1'b0;
  logic hyp_fire = 1'b0;
  logic pred_fire = 1'b0;
  logic pred_held = 1'b0;
  logic [79:0] pred_held_data = '0;
  int idle_cycles = 0;
  int check_block = 0;
  int fill_block = -1;
  int fill_released = -1;
  int fill_count = 0;
  int fill_wait = 0;
  logic fill_gaps = 1'b1;

  // template latency at the ports
  logic latency_paced = 1'b0;
  logic latency_pending = 1'b0;
  int latency_block = -1;
  int latency_edges = 0;

  // figures and expected register contents
  int hyp_accepted = 0;
  int first_hyp_cycle = -1;
  int last_pred_cycle = -1;
  int blocks_done = 0;
  int blocks_since_clear = 0;
  logic [7:0] last_tag = '0;
  logic tag_valid = 1'b0;
  logic lic_since_clear = 1'b0;
  logic error_recorded = 1'b0;
  logic [4:0] error_code = '0;
  logic [7:0] error_tag = '0;
  logic ctrl_enable = 1'b1;
  int latency_max_seen = 0;

  // halt model
  logic ctrl_halt = 1'b0;
  logic halt_settled = 1'b1;
  int halt_from = 0;
  int error_block = -1;
  logic error_checks = 1'b1;
  int desc_from = 0;
  int done_block = -1;
  int done_from = 0;

  // descriptor port trace of a sweep trial, one entry per core cycle after the aligned fabric edge
  logic trace_on = 1'b0;
  int trace_base = 0;
  logic trace_ready [0:TRACE_LENGTH-1];
  logic trace_fire [0:TRACE_LENGTH-1];
  logic trace_done [0:TRACE_LENGTH-1];

  // reset synchronizer models
  logic core_sync1 = 1'b0;
  logic core_sync2 = 1'b0;
  logic core_was_reset = 1'b0;
  logic fabric_sync1 = 1'b0;
  logic fabric_sync2 = 1'b0;
  logic fabric_in_reset = 1'b0;
  int core_resets = 0;
  logic ahb_busy = 1'b0;

  always @(posedge clk_core) begin
    core_sync1 <= !rst_core_n;
    core_sync2 <= core_sync1;
  end

  always @(posedge clk_fabric) begin
    fabric_sync1 <= !rst_fabric_n;
    fabric_sync2 <= fabric_sync1;
    fabric_in_reset <= fabric_sync2;
  end

  // helpers

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic int below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic logic chance(int per_mille);
    return below(1000) < per_mille;
  endfunction

  function automatic real fraction();
    return 0.05 + 0.9 * real'(below(1000)) / 1000.0;
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
    end
    $finish;
  endtask

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("ERROR at %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, message);
    end
    if (errors == MAX_ERRORS) begin
      $display("BENCH FAIL: stopped after %0d errors in run %s", errors, test_name);
      $finish;
    end
  endfunction

  function automatic logic [7:0] block_flags(int block);
    return block_mem[block][127:120];
  endfunction

  function automatic int template_beats(int block);
    return int'(block_mem[block][79:64]);
  endfunction

  function automatic int hyp_beats(int block);
    return int'(block_mem[block][95:80]);
  endfunction

  function automatic int out_beats(int block);
    return int'(block_mem[block][111:96]);
  endfunction

  function automatic logic [7:0] block_tag(int block);
    return block_mem[block][31:24];
  endfunction

  task automatic load_case(string name);
    case_name = name;
    for (int i = 0; i <= MAX_BLOCKS; i++) begin
      block_mem[i] = {END_MARK, 120'b0};
    end
    $readmemh({"tests/cases/", name, ".blocks.hex"}, block_mem);
    $readmemh({"tests/cases/", name, ".ref.hex"}, ref_mem);
    $readmemh({"tests/cases/", name, ".rec.hex"}, rec_mem);
    $readmemh({"tests/cases/", name, ".hyp.hex"}, hyp_mem);
    $readmemh({"tests/cases/", name, ".pred.hex"}, pred_mem);

    num_blocks = 0;
    while (num_blocks < MAX_BLOCKS && block_flags(num_blocks) != END_MARK) begin
      num_blocks++;
    end
    tpl_offset[0] = 0;
    hyp_offset[0] = 0;
    pred_offset[0] = 0;
    for (int b = 0; b < num_blocks; b++) begin
      tpl_offset[b + 1] = tpl_offset[b] + template_beats(b);
      hyp_offset[b + 1] = hyp_offset[b] + hyp_beats(b);
      pred_offset[b + 1] = pred_offset[b] + out_beats(b);
    end
    for (int b = 0; b <= MAX_BLOCKS; b++) begin
      rec_done_cycle[b] = 0;
    end
    if (num_blocks == 0 || tpl_offset[num_blocks] > MAX_TPL || hyp_offset[num_blocks] > MAX_HYP
        || pred_offset[num_blocks] > MAX_PRED) begin
      fail($sformatf("case %s is empty or too large", name));
      finish_run();
    end
    $display("case %s: %0d blocks, %0d template, %0d hypothesis and %0d prediction beats", name, num_blocks,
             tpl_offset[num_blocks], hyp_offset[num_blocks], pred_offset[num_blocks]);
  endtask

  // stream engine, one step at each falling edge of clk_core

  function automatic void commit_transfers();
    if (desc_fire) begin
      if (block_mem[desc_next][119:112] != 0 && !error_recorded) begin
        error_recorded = 1'b1;
        error_code = block_mem[desc_next][116:112];
        error_tag = block_tag(desc_next);
        error_block = desc_next;
        halt_from = core_cycle + 1;
      end
      if (error_checks && (block_flags(desc_next) & CHECK_ERROR) != 0) begin
        desc_hold = 1'b1;
        check_block = desc_next;
      end
      desc_next++;
      desc_valid = 1'b0;
      desc_gap = chance(desc_gap_rate) ? 1 + below(desc_gap_max) : 0;
    end

    if (ref_fire) begin
      ref_beat++;
      if (ref_beat == template_beats(ref_block)) begin
        ref_block++;
        ref_beat = 0;
      end
      reftpl_valid = 1'b0;
      ref_gap = chance(ref_gap_rate) ? 1 + below(ref_gap_max) : 0;
    end

    if (rec_fire) begin
      rec_beat++;
      if (rec_beat == template_beats(rec_block)) begin
        rec_done_cycle[rec_block] = core_cycle;
        if (latency_measured(rec_block)) begin
          latency_block = rec_block;
        end
        rec_block++;
        rec_beat = 0;
      end
      rectpl_valid = 1'b0;
      rec_gap = chance(rec_gap_rate) ? 1 + below(rec_gap_max) : 0;
    end

    if (hyp_fire) begin
      if (first_hyp_cycle < 0) begin
        first_hyp_cycle = core_cycle;
      end
      hyp_accepted++;
      hyp_beat++;
      if (hyp_beat == hyp_beats(hyp_block)) begin
        hyp_block++;
        hyp_beat = 0;
      end
      hyp_valid = 1'b0;
      hyp_gap = chance(hyp_gap_rate) ? 1 + below(hyp_gap_max) : 0;
      if (hyp_block < num_blocks && (block_flags(hyp_block) & HYP_GAPS) != 0 && chance(hyp_short_gap_rate)) begin
        hyp_gap = 1;
      end
      if (fill_block >= 0) begin
        hyp_gap = fill_gaps ? 1 + below(3) : 0;
      end
    end

    if (pred_fire) begin
      last_pred_cycle = core_cycle;
      if (template_beats(pred_block) != 0) begin
        lic_since_clear = 1'b1;
      end
      pred_beat++;
      if (pred_beat == out_beats(pred_block)) begin
        blocks_done++;
        blocks_since_clear++;
        last_tag = block_tag(pred_block);
        tag_valid = 1'b1;
        pred_block++;
        pred_beat = 0;
      end
    end

    if (desc_fire || ref_fire || rec_fire || hyp_fire || pred_fire) begin
      idle_cycles = 0;
    end else begin
      idle_cycles++;
    end
    ref_stall = ref_fire ? 0 : ref_stall + 1;
    desc_fire = 1'b0;
    ref_fire = 1'b0;
    rec_fire = 1'b0;
    hyp_fire = 1'b0;
    pred_fire = 1'b0;
  endfunction

  function automatic void restart_streams();
    ref_block = desc_next;
    ref_beat = 0;
    rec_block = desc_next;
    rec_beat = 0;
    hyp_block = desc_next;
    hyp_beat = 0;
    pred_block = desc_next;
    pred_beat = 0;
    desc_gap = 0;
    ref_gap = 0;
    rec_gap = 0;
    hyp_gap = 0;
    fill_block = -1;
    fill_released = -1;
    pred_held = 1'b0;
    blocks_since_clear = 0;
    tag_valid = 1'b0;
    lic_since_clear = 1'b0;
    error_recorded = 1'b0;
    ctrl_enable = 1'b1;
    ctrl_halt = 1'b0;
    halt_settled = 1'b1;
    idle_cycles = 0;
  endfunction

  // In the latency run the last reconstructed beat of a LIC block without extra hypotheses waits
  // until nothing but its parameters can hold the block's first issue: every earlier prediction is
  // out, a hypothesis of the block is queued and the last comparison is done.
  function automatic logic latency_measured(int block);
    return latency_paced && block_mem[block][15:14] == 2'd0;
  endfunction

  function automatic logic latency_clear(int block);
    return pred_block == block && !pred_valid && (hyp_block > block || hyp_beat > 0) && latency_block < 0
           && !latency_pending;
  endfunction

  function automatic logic rec_allowed(int block);
    logic [7:0] flags = block_flags(block);
    if (latency_measured(block) && rec_beat == template_beats(block) - 1 && !latency_clear(block)) begin
      return 1'b0;
    end
    if (rec_beat != 0) begin
      return 1'b1;
    end
    if ((flags & HYP_FILL) != 0) begin
      return fill_released == block;
    end
    if ((flags & REC_LAG) != 0) begin
      return ref_block > ((block + 1 < num_blocks) ? block + 1 : block);
    end
    if ((flags & REC_GREEDY) != 0) begin
      return ref_block > block && ref_stall >= 16;
    end
    return 1'b1;
  endfunction

  function automatic logic hyp_allowed(int block);
    logic [7:0] flags = block_flags(block);
    if (hyp_hold) begin
      return 1'b0;
    end
    if (hyp_beat != 0) begin
      return 1'b1;
    end
    if ((flags & HYP_FILL) != 0) begin
      return pred_block == block;
    end
    if ((flags & HYP_LATE) != 0) begin
      return rec_block > block && core_cycle >= rec_done_cycle[block] + 60;
    end
    if ((flags & HYP_AFTER_REC) != 0) begin
      return rec_block > block && core_cycle >= rec_done_cycle[block] + 40;
    end
    return 1'b1;
  endfunction

  function automatic void drive_streams();
    // descriptors
    if (desc_gap > 0) begin
      desc_gap--;
    end else if (!desc_valid && !desc_hold && desc_next < desc_limit && desc_next < num_blocks
                 && core_cycle >= desc_from) begin
      desc_valid = 1'b1;
      desc_data = block_mem[desc_next][63:0];
    end
    if (!desc_valid) begin
      desc_data = {random32(), random32()};
    end

    // reference templates
    while (ref_block < desc_next && template_beats(ref_block) == 0) begin
      ref_block++;
    end
    if (ref_gap > 0) begin
      ref_gap--;
    end else if (!reftpl_valid && ref_block < desc_next) begin
      reftpl_valid = 1'b1;
      reftpl_data = ref_mem[tpl_offset[ref_block] + ref_beat];
    end
    if (!reftpl_valid) begin
      reftpl_data = {random32(), random32(), random32()};
    end

    // reconstructed templates
    while (rec_block < desc_next && template_beats(rec_block) == 0) begin
      rec_done_cycle[rec_block] = core_cycle;
      rec_block++;
    end
    if (rec_gap > 0) begin
      rec_gap--;
    end else if (!rectpl_valid && rec_block < desc_next && rec_allowed(rec_block)) begin
      rectpl_valid = 1'b1;
      rectpl_data = rec_mem[tpl_offset[rec_block] + rec_beat];
    end
    if (!rectpl_valid) begin
      rectpl_data = {random32(), random32()};
    end

    // hypotheses
    if (hyp_gap > 0) begin
      hyp_gap--;
    end else if (!hyp_valid && hyp_block < desc_next && hyp_allowed(hyp_block)) begin
      hyp_valid = 1'b1;
      hyp_data = hyp_mem[hyp_offset[hyp_block] + hyp_beat];
    end
    if (!hyp_valid) begin
      hyp_data = ~hyp_mem[hyp_offset[hyp_block] + hyp_beat];
    end

    pred_ready = !chance(pred_stall_rate);
    if (pred_block == done_block && pred_beat == out_beats(pred_block) - 1) begin
      pred_ready = core_cycle >= done_from;
    end
  endfunction

  function automatic void check_prediction();
    int index;
    if (pred_held && (!pred_valid || pred_data !== pred_held_data)) begin
      fail("pred_valid fell or pred_data changed before the transfer");
    end
    if (pred_valid && !pred_held && pred_beat == 0 && pred_block == latency_block && !latency_pending) begin
      latency_edges = core_cycle - rec_done_cycle[pred_block];
      latency_pending = 1'b1;
    end
    pred_held = pred_valid && !pred_ready;
    pred_held_data = pred_data;
    if (!(pred_valid && pred_ready)) begin
      return;
    end
    pred_fire = 1'b1;
    if (pred_block >= num_blocks || pred_block >= desc_next) begin
      fail($sformatf("prediction beat %h with no block open", pred_data));
      return;
    end
    if (template_beats(pred_block) != 0 && rec_block <= pred_block) begin
      fail($sformatf("case %s block %0d (tag %02h) sends beat %0d before its reconstructed template is complete",
                     case_name, pred_block, block_tag(pred_block), pred_beat));
    end
    index = pred_offset[pred_block] + pred_beat;
    if (pred_data !== pred_mem[index]) begin
      fail($sformatf("case %s block %0d (tag %02h) beat %0d of %0d: expected %h, got %h", case_name, pred_block,
                     block_tag(pred_block), pred_beat, out_beats(pred_block), pred_mem[index], pred_data));
    end
  endfunction

  // A HYP_FILL block's reconstructed template is held back, so none of its beats can issue and the
  // queue alone sets hyp_ready. Its hypotheses are offered in every cycle for one such block and
  // with gaps for the next.
  function automatic void check_hyp_fill();
    if (fill_block < 0 && hyp_valid && hyp_beat == 0 && hyp_block < num_blocks
        && (block_flags(hyp_block) & HYP_FILL) != 0 && fill_released != hyp_block) begin
      fill_block = hyp_block;
      fill_count = 0;
      fill_wait = 0;
      fill_gaps = !fill_gaps;
    end
    if (fill_block < 0) begin
      return;
    end

    if (fill_count < HYP_QUEUE_DEPTH && !hyp_ready) begin
      fail($sformatf("case %s block %0d (tag %02h): hyp_ready low after %0d hypothesis transfers into an empty queue",
                     case_name, fill_block, block_tag(fill_block), fill_count));
      fill_wait = FILL_HOLD_CYCLES;
    end else if (fill_count >= HYP_QUEUE_DEPTH && hyp_ready) begin
      fail($sformatf("case %s block %0d (tag %02h): hyp_ready high after %0d hypothesis transfers with no beat issued",
                     case_name, fill_block, block_tag(fill_block), fill_count));
      fill_wait = FILL_HOLD_CYCLES;
    end else if (fill_count >= HYP_QUEUE_DEPTH) begin
      fill_wait++;
    end
    if (hyp_fire) begin
      fill_count++;
    end

    // then the template is let go
    if (fill_wait >= FILL_HOLD_CYCLES) begin
      fill_released = fill_block;
      fill_block = -1;
    end
  endfunction

  function automatic void check_in_reset();
    if (hyp_ready || reftpl_ready || rectpl_ready || desc_ready || pred_valid) begin
      fail($sformatf("core in reset with hyp_ready %b, reftpl_ready %b, rectpl_ready %b, desc_ready %b, pred_valid %b",
                     hyp_ready, reftpl_ready, rectpl_ready, desc_ready, pred_valid));
    end
  endfunction

  function automatic void check_after_core_reset();
    if (!desc_ready || !hyp_ready || reftpl_ready || rectpl_ready || pred_valid) begin
      fail($sformatf("first cycle after the core reset: desc_ready %b, hyp_ready %b, reftpl_ready %b, rectpl_ready %b, pred_valid %b",
                     desc_ready, hyp_ready, reftpl_ready, rectpl_ready, pred_valid));
    end
  endfunction

  // While CTRL.HALT and ERROR.DESC are set, desc_ready is low from the second edge after the
  // malformed descriptor. A sweep trial moves the start to the end of its trace.
  function automatic void check_halt();
    if (halt_settled && ctrl_halt && error_recorded && core_cycle >= halt_from && desc_ready) begin
      fail($sformatf("desc_ready high with CTRL.HALT and ERROR.DESC set, block %0d malformed", error_block));
    end
    if (trace_on && core_cycle - trace_base < TRACE_LENGTH) begin
      trace_ready[core_cycle - trace_base] = desc_ready;
      trace_fire[core_cycle - trace_base] = desc_fire;
      trace_done[core_cycle - trace_base] = pred_fire && pred_block == done_block
                                            && pred_beat == out_beats(pred_block) - 1;
    end
  endfunction

  function automatic logic work_open();
    return pred_block < desc_next || (desc_next < num_blocks && desc_next < desc_limit);
  endfunction

  always @(negedge clk_core) begin
    core_cycle++;
    commit_transfers();

    if (core_sync2) begin
      // nothing is transferred while the core is in reset, and the neighbor drops its beats
      check_in_reset();
      core_was_reset = 1'b1;
      desc_valid = 1'b0;
      reftpl_valid = 1'b0;
      rectpl_valid = 1'b0;
      hyp_valid = 1'b0;
      pred_held = 1'b0;
      idle_cycles = 0;
    end else begin
      if (core_was_reset) begin
        core_was_reset = 1'b0;
        core_resets++;
        restart_streams();
        check_after_core_reset();
      end
      if (engine_on) begin
        drive_streams();
        desc_fire = desc_valid && desc_ready;
        ref_fire = reftpl_valid && reftpl_ready;
        rec_fire = rectpl_valid && rectpl_ready;
        hyp_fire = hyp_valid && hyp_ready;
        check_hyp_fill();
        check_prediction();
        check_halt();
        if (idle_cycles > STALL_LIMIT && work_open() && !desc_hold && !hyp_hold) begin
          fail($sformatf("no transfer for %0d cycles: descriptors %0d, reference block %0d, reconstructed block %0d, hypothesis block %0d beat %0d, prediction block %0d beat %0d",
                         idle_cycles, desc_next, ref_block, rec_block, hyp_block, hyp_beat, pred_block, pred_beat));
          finish_run();
        end
      end
    end
  end

  // register port

  task automatic ahb_transfer(input logic write, input logic [31:0] address, input logic [31:0] wdata,
                              input logic [2:0] size, input logic aligned, output logic [31:0] rdata,
                              output int result, output int cycles);
    int waited = 0;
    logic error_first = 1'b0;
    rdata = '0;
    result = ABORTED;
    cycles = 0;
    if (ahb_busy) begin
      fail("two register accesses at once in the testbench");
    end
    ahb_busy = 1'b1;
    if (!aligned) begin
      @(negedge clk_fabric);
    end

    // address phase
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    forever begin
      if (!rst_fabric_n) begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_busy = 1'b0;
        return;
      end
      if (ahb_hreadyout) begin
        break;
      end
      waited++;
      if (waited > 200) begin
        fail($sformatf("address phase to %h not accepted", address));
        finish_run();
      end
      @(negedge clk_fabric);
      cycles++;
    end

    // data phase; the write data stay on the bus after an abort, so that a capture
    // after the reset pin falls still sees the new word
    @(negedge clk_fabric);
    cycles++;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    if (write) begin
      ahb_hwdata = wdata;
    end
    forever begin
      if (!rst_fabric_n) begin
        ahb_busy = 1'b0;
        return;
      end
      if (ahb_hreadyout) begin
        rdata = ahb_hrdata;
        result = ahb_hresp ? ERROR : OKAY;
        if (ahb_hresp && !error_first) begin
          fail($sformatf("one-cycle ERROR response to %h", address));
        end
        break;
      end
      error_first = ahb_hresp;
      waited++;
      if (waited > 200) begin
        fail($sformatf("no response from %h", address));
        finish_run();
      end
      @(negedge clk_fabric);
      cycles++;
    end
    ahb_busy = 1'b0;
  endtask

  // From the third fabric edge of a reset until its release the slave shows an idle bus. Transfers
  // are offered only while the pin is still low, so that none is sampled at the release edge, and
  // they come from their own generator to leave the stream pacing of each run as it was.
  logic reset_traffic = 1'b0;
  logic [31:0] traffic_state = 32'h6A09E667;

  function automatic logic [31:0] traffic_random();
    traffic_state = traffic_state ^ (traffic_state << 13);
    traffic_state = traffic_state ^ (traffic_state >> 17);
    traffic_state = traffic_state ^ (traffic_state << 5);
    return traffic_state;
  endfunction

  logic [31:0] hrdata_before = '0;
  logic hreadyout_before = 1'b1;
  logic hrdata_seen = 1'b0;

  always @(negedge clk_fabric) begin
    if (fabric_sync2 && fabric_in_reset && (!ahb_hreadyout || ahb_hresp)) begin
      fail($sformatf("fabric in reset with ahb_hreadyout %b and ahb_hresp %b", ahb_hreadyout, ahb_hresp));
    end

    // Read data change only with the edge that ends a transfer's wait states. The port is defined
    // from the third fabric edge of the first reset, so from a random start the check waits for it.
    if (hrdata_seen && ahb_hrdata !== hrdata_before && !(ahb_hreadyout && !hreadyout_before)) begin
      fail($sformatf("ahb_hrdata changed from %h to %h with ahb_hreadyout %b after %b", hrdata_before, ahb_hrdata,
                     ahb_hreadyout, hreadyout_before));
    end
    hrdata_before = ahb_hrdata;
    hreadyout_before = ahb_hreadyout;
    if (fabric_in_reset) begin
      hrdata_seen = 1'b1;
    end

    if (fabric_in_reset && !rst_fabric_n && !ahb_busy) begin
      logic [31:0] pick = traffic_random();
      logic [31:0] address = traffic_random();
      reset_traffic = 1'b1;
      ahb_hsel = 1'b1;
      ahb_htrans = pick[3:0] == 0 ? 2'b11 : 2'b10;
      ahb_hwrite = pick[6:4] < 5;
      ahb_hsize = pick[11:8] == 0 ? pick[14:12] : 3'd2;
      ahb_haddr = {address[31:6], pick[6:4] == 3 ? REG_CTRL[5:0] : pick[6:4] == 5 ? REG_ID[5:0] : REG_SCRATCH[5:0]};
      ahb_hwdata = pick[6:4] == 3 ? 32'h3 : traffic_random();
    end else if (reset_traffic) begin
      reset_traffic = 1'b0;
      if (!ahb_busy) begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hsize = 3'd2;
      end
    end
  end

  task automatic reg_read(input logic [31:0] address, output logic [31:0] data);
    int result;
    int cycles;
    ahb_transfer(1'b0, address, '0, 3'd2, 1'b0, data, result, cycles);
    if (result != OKAY) begin
      fail($sformatf("read of %h: response %0d", address, result));
    end
  endtask

  task automatic reg_write(input logic [31:0] address, input logic [31:0] data);
    logic [31:0] unused;
    int result;
    int cycles;
    ahb_transfer(1'b1, address, data, 3'd2, 1'b0, unused, result, cycles);
    if (result != OKAY) begin
      fail($sformatf("write of %h to %h: response %0d", data, address, result));
    end
  endtask

  task automatic reg_expect(input logic [31:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s reads %h, expected %h", name, data, expected));
    end
  endtask

  task automatic check_blocks_register();
    logic [31:0] data;
    int low = blocks_since_clear;
    reg_read(REG_BLOCKS, data);
    if (int'(data) < low || int'(data) > blocks_since_clear) begin
      fail($sformatf("BLOCKS reads %0d, expected %0d to %0d", data, low, blocks_since_clear));
    end
  endtask

  task automatic check_latency_register();
    logic [31:0] data;
    int last;
    int largest;
    logic loaded = lic_since_clear;
    reg_read(REG_LATENCY, data);
    last = int'(data[7:0]);
    largest = int'(data[15:8]);
    if (data[31:16] != 0 || largest > LATENCY_LIMIT) begin
      fail($sformatf("LATENCY reads %h, the template latency limit is %0d", data, LATENCY_LIMIT));
    end
    if (loaded && (largest == 0 || last == 0 || last > largest)) begin
      fail($sformatf("LATENCY reads %h after a LIC block", data));
    end
    if (largest > latency_max_seen) begin
      latency_max_seen = largest;
    end
  endtask

  // sequencing

  task automatic core_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic fabric_cycles(int count);
    repeat (count) @(negedge clk_fabric);
  endtask

  task automatic wait_done();
    while (pred_block < num_blocks || desc_next < num_blocks) begin
      @(negedge clk_core);
    end
    core_cycles(30);
  endtask

  task automatic power_up(real core_ns, real fabric_ns);
    fork
      begin
        #(core_ns);
        rst_core_n = 1'b1;
      end
      begin
        #(fabric_ns);
        rst_fabric_n = 1'b1;
      end
    join
    wait (!core_sync2 && !fabric_sync2);
    core_cycles(2);
    engine_on = 1'b1;
  endtask

  task automatic core_reset(real length_ns);
    @(posedge clk_core);
    #(fraction() * 2.0 * core_half_ns);
    rst_core_n = 1'b0;
    #(length_ns);
    rst_core_n = 1'b1;
  endtask

  task automatic fabric_reset(real length_ns);
    rst_fabric_n = 1'b0;
    #(length_ns);
    rst_fabric_n = 1'b1;
  endtask

  task automatic end_checks();
    logic [31:0] data;
    wait_done();
    reg_expect(REG_STATUS, {30'b0, ctrl_halt && error_recorded, 1'b1}, "STATUS");
    reg_expect(REG_BLOCKS, blocks_since_clear, "BLOCKS");
    reg_expect(REG_LAST_TAG, tag_valid ? {23'b0, 1'b1, last_tag} : 32'h0, "LAST_TAG");
    reg_expect(REG_ERROR, error_recorded ? {8'b0, error_tag, 3'b0, error_code, 7'b0, 1'b1} : 32'h0, "ERROR");
    reg_expect(REG_CTRL, {29'b0, ctrl_halt, 1'b0, ctrl_enable}, "CTRL");
    check_latency_register();
    if (latency_max_seen > 0) begin
      $display("FIGURE template_latency_max %0d", latency_max_seen);
    end
    $display("%0d blocks completed, %0d hypothesis beats, %0d core resets, %0d core cycles", blocks_done, hyp_accepted,
             core_resets, core_cycle);
  endtask

  // accesses once the fabric side has seen the core reset are refused
  task automatic access_in_core_reset();
    logic [31:0] data;
    int result;
    int cycles;
    wait (core_sync2);
    fabric_cycles(4);
    ahb_transfer(1'b0, REG_ID, '0, 3'd2, 1'b0, data, result, cycles);
    if (result != ERROR) begin
      fail($sformatf("read of ID while the core is in reset: response %0d", result));
    end
    ahb_transfer(1'b1, REG_SCRATCH, 32'hFFFF_FFFF, 3'd2, 1'b0, data, result, cycles);
    if (result != ERROR) begin
      fail($sformatf("write of SCRATCH while the core is in reset: response %0d", result));
    end
  endtask

  task automatic wait_core_release(int resets_before);
    wait (core_resets > resets_before);
    if (fabric_sync2 || !rst_fabric_n) begin
      wait (!fabric_sync2 && rst_fabric_n);
    end
  endtask

  // an access in the first fabric cycle after the core reset ends, which may still be refused
  task automatic access_after_core_reset(int resets_before, logic [31:0] value);
    logic [31:0] data;
    int result;
    int cycles;
    wait_core_release(resets_before);
    ahb_transfer(1'b1, REG_SCRATCH, value, 3'd2, 1'b0, data, result, cycles);
    reg_read(REG_SCRATCH, data);
    if (!(result == OKAY && data == value) && !(result == ERROR && data == 0)) begin
      fail($sformatf("SCRATCH reads %h after a write of %h with response %0d in the first cycle after the core reset",
                     data, value, result));
    end
  endtask

  // halt on a malformed descriptor

  function automatic logic malformed(int block);
    return block_mem[block][119:112] != 0;
  endfunction

  function automatic logic [31:0] error_word(int block);
    return {8'b0, block_tag(block), 3'b0, block_mem[block][116:112], 7'b0, 1'b1};
  endfunction

  function automatic logic halted();
    return ctrl_halt && error_recorded;
  endfunction

  task automatic wait_drained();
    while (pred_block < desc_next) begin
      @(negedge clk_core);
    end
    core_cycles(10);
  endtask

  task automatic expect_halted_bit(logic expected, string name);
    logic [31:0] data;
    reg_read(REG_STATUS, data);
    if (data[31:1] !== {30'b0, expected}) begin
      fail($sformatf("%s: STATUS reads %h, HALTED expected %b", name, data, expected));
    end
  endtask

  // Nothing is accepted while the port is halted, so the model takes the released state when the
  // write starts. The rise is judged from the response, as for CTRL.ENABLE.
  task automatic release_halt(logic by_error);
    int accepted = desc_next;
    if (!halted()) begin
      fail("testbench: release of a halt that the model does not hold");
    end
    if (by_error) begin
      error_recorded = 1'b0;
      reg_write(REG_ERROR, 32'h1);
    end else begin
      ctrl_halt = 1'b0;
      reg_write(REG_CTRL, {31'b0, ctrl_enable});
    end
    core_cycles(4);
    if (!desc_ready && desc_next == accepted) begin
      fail($sformatf("desc_ready still low four core cycles after the write that clears %s",
                     by_error ? "ERROR.DESC" : "CTRL.HALT"));
    end
  endtask

  // back to HALT and ERROR clear with no descriptor offered
  task automatic settle_clear();
    logic by_error = 1'b1;
    desc_hold = 1'b1;
    forever begin
      if (halted()) begin
        wait_drained();
        release_halt(by_error);
        by_error = !by_error;
      end else if (desc_valid) begin
        @(negedge clk_core);
      end else begin
        break;
      end
    end
    wait_drained();
    if (ctrl_halt) begin
      ctrl_halt = 1'b0;
      reg_write(REG_CTRL, {31'b0, ctrl_enable});
    end
    if (error_recorded) begin
      reg_write(REG_ERROR, 32'h1);
      error_recorded = 1'b0;
    end
    desc_hold = 1'b0;
  endtask

  task automatic rewind_case();
    desc_limit = num_blocks;
    wait_done();
    @(posedge clk_core);
    desc_next = 0;
    desc_limit = 0;
    ref_block = 0;
    ref_beat = 0;
    rec_block = 0;
    rec_beat = 0;
    hyp_block = 0;
    hyp_beat = 0;
    pred_block = 0;
    pred_beat = 0;
    fill_block = -1;
    fill_released = -1;
    if (error_recorded) begin
      reg_write(REG_ERROR, 32'h1);
      error_recorded = 1'b0;
    end
  endtask

  // Offers well-formed blocks until the next one is malformed and has room blocks after it. The
  // rest of the case is sent with HALT clear.
  task automatic next_malformed(int room);
    forever begin
      if (desc_next + room >= num_blocks) begin
        if (ctrl_halt && desc_next < num_blocks) begin
          fail("testbench: the end of the case would be sent with CTRL.HALT set");
        end
        rewind_case();
      end
      if (malformed(desc_next)) begin
        break;
      end
      desc_limit = desc_next + 1;
      while (desc_next < desc_limit) begin
        @(negedge clk_core);
      end
    end
    desc_limit = desc_next;
    wait_drained();
  endtask

  // Each trial starts its write at the same phase of clk_fabric against clk_core, so the write
  // reaches the core at the same core edge after the aligned fabric edge in every trial.
  int sweep_phase = -1;
  int trial_data = 0;
  int trial_response = 0;
  int bus_data = -1;
  int bus_response = -1;
  int arrival = -1;
  int ctrl_earliest = -1;

  task automatic align_phase();
    int period_ps = $rtoi(2000.0 * core_half_ns + 0.5);
    int waited = 0;
    fabric_cycles(20);
    forever begin
      real now_ns = $realtime;
      int phase = $rtoi(now_ns * 1000.0 + 0.5) % period_ps;
      if (sweep_phase < 0 && phase > period_ps / 4 && phase < 3 * period_ps / 4) begin
        sweep_phase = phase;
      end
      if (phase == sweep_phase) begin
        break;
      end
      waited++;
      if (waited > 4000) begin
        fail($sformatf("clock phase %0d ps does not recur", sweep_phase));
        finish_run();
      end
      @(negedge clk_fabric);
    end
  endtask

  task automatic sweep_write(logic [31:0] address, logic [31:0] value, int offset, int limit);
    logic [31:0] unused;
    int result;
    int cycles;
    int data_cycle = 0;
    align_phase();
    trace_base = core_cycle;
    for (int j = 0; j < TRACE_LENGTH; j++) begin
      trace_ready[j] = 1'b0;
      trace_fire[j] = 1'b0;
      trace_done[j] = 1'b0;
    end
    trace_on = 1'b1;
    halt_settled = 1'b0;
    desc_from = trace_base + offset;
    done_from = trace_base + offset;
    desc_limit = limit;
    fork
      ahb_transfer(1'b1, address, value, 3'd2, 1'b1, unused, result, cycles);
      begin
        @(negedge clk_fabric);
        data_cycle = core_cycle;
      end
    join
    if (result != OKAY) begin
      fail($sformatf("write of %h to %h: response %0d", value, address, result));
    end
    trial_data = data_cycle - trace_base;
    trial_response = core_cycle - trace_base;
    if (bus_response >= 0 && (trial_data != bus_data || trial_response != bus_response)) begin
      fail($sformatf("a write at clock phase %0d ps has its data at core cycle %0d and response at %0d, first %0d and %0d",
                     sweep_phase, trial_data, trial_response, bus_data, bus_response));
    end
    while (core_cycle - trace_base < trial_response + 40) begin
      @(negedge clk_core);
    end
    trace_on = 1'b0;
    desc_from = 0;
    if (trial_response + 40 >= TRACE_LENGTH) begin
      fail($sformatf("register write of %0d core cycles is longer than the trace", trial_response));
    end
  endtask

  function automatic int trace_first_fire();
    for (int j = 0; j < TRACE_LENGTH; j++) begin
      if (trace_fire[j]) begin
        return j;
      end
    end
    return -1;
  endfunction

  function automatic int trace_last_fire();
    for (int j = TRACE_LENGTH - 1; j >= 0; j--) begin
      if (trace_fire[j]) begin
        return j;
      end
    end
    return -1;
  endfunction

  function automatic int trace_fires_after(int edge_index);
    int count = 0;
    for (int j = edge_index + 1; j < TRACE_LENGTH; j++) begin
      count += int'(trace_fire[j]);
    end
    return count;
  endfunction

  function automatic int trace_first_ready(int from, int last);
    for (int j = from; j <= last && j < TRACE_LENGTH; j++) begin
      if (trace_ready[j]) begin
        return j;
      end
    end
    return -1;
  endfunction

  // bus timing at the sweep phase
  task automatic measure_bus();
    sweep_write(REG_SCRATCH, 32'h0, 0, desc_next);
    bus_data = trial_data;
    bus_response = trial_response;
    halt_settled = 1'b1;
    $display("at clock phase %0d ps a register write has its data from core cycle %0d and its response at %0d",
             sweep_phase, bus_data, bus_response);
  endtask

  // A clear of ERROR that meets a malformed descriptor: the descriptor is offered alone at offset
  // core cycles after the aligned edge and ERROR shows whether the clear came first.
  task automatic clear_trial(int offset, output logic recorded, output int block);
    logic [31:0] data;
    next_malformed(0);
    block = desc_next;
    sweep_write(REG_ERROR, 32'h1, offset, block + 1);
    if (trace_first_fire() != offset || trace_fires_after(offset) != 0) begin
      fail($sformatf("descriptor of block %0d offered at core cycle %0d accepted at %0d", block, offset,
                     trace_first_fire()));
    end
    reg_read(REG_ERROR, data);
    recorded = data === error_word(block);
    if (!recorded && data !== 32'h0) begin
      fail($sformatf("ERROR reads %h after a clear around the descriptor of block %0d, expected %h or 0", data, block,
                     error_word(block)));
    end
    error_recorded = recorded;
    halt_from = core_cycle;
    halt_settled = 1'b1;
  endtask

  // With HALT clear the clear sweep finds the core edge at which a write to ERROR takes effect:
  // a descriptor accepted at that edge or later keeps its error, an earlier one loses it.
  task automatic clear_sweep();
    logic recorded;
    int block;
    int first = bus_data > 1 ? bus_data - 1 : 1;
    for (int offset = first; offset <= bus_response + 1; offset++) begin
      clear_trial(offset, recorded, block);
      wait_drained();
      reg_expect(REG_STATUS, 32'h1, $sformatf("STATUS after a clear around block %0d with HALT clear", block));
      if (recorded && arrival < 0) begin
        arrival = offset;
      end else if (!recorded && arrival >= 0) begin
        fail($sformatf("ERROR is cleared by a write %0d core cycles before the descriptor of block %0d, kept at %0d",
                       arrival - offset, block, arrival));
      end
      if (recorded) begin
        reg_write(REG_ERROR, 32'h1);
        error_recorded = 1'b0;
      end
    end
    if (arrival <= first || arrival > bus_response) begin
      fail($sformatf("a write to ERROR takes effect at core cycle %0d, outside its data at %0d and response at %0d",
                     arrival, bus_data, bus_response));
      finish_run();
    end
    $display("a write to ERROR takes effect at core edge %0d after the aligned fabric edge", arrival);
  endtask

  // the same clears with HALT set: the new error is recorded and the port halts on it
  task automatic halt_clear_sweep();
    logic recorded;
    int block;
    ctrl_halt = 1'b1;
    reg_write(REG_CTRL, 32'h5);
    for (int offset = arrival > 3 ? arrival - 3 : 1; offset <= arrival + 2; offset++) begin
      int rise;
      clear_trial(offset, recorded, block);
      if (recorded != (offset >= arrival)) begin
        fail($sformatf("with HALT set, a clear at core edge %0d and the descriptor of block %0d at %0d leave ERROR %s",
                       arrival, block, offset, recorded ? "set" : "clear"));
      end
      if (offset >= arrival) begin
        rise = trace_first_ready(offset + 2, TRACE_LENGTH - 1);
        if (rise >= 0) begin
          fail($sformatf("desc_ready high at core cycle %0d, halted on block %0d accepted at %0d", rise, block, offset));
        end
      end else begin
        rise = trace_first_ready(offset + 2, TRACE_LENGTH - 1);
        if (rise >= 0 && rise <= arrival) begin
          fail($sformatf("desc_ready high at core cycle %0d, before the clear at %0d reached the core", rise, arrival));
        end else if (rise < 0 || rise > bus_response + 4) begin
          fail($sformatf("desc_ready rises at core cycle %0d after a clear with its response at %0d", rise,
                         bus_response));
        end
      end
      $display("clear at core edge %0d with HALT set, block %0d at %0d: ERROR %s, desc_ready high again at %0d", arrival,
               block, offset, recorded ? "set" : "clear", rise);
      wait_drained();
      reg_expect(REG_STATUS, {30'b0, recorded, 1'b1}, $sformatf("STATUS after a clear around block %0d with HALT set",
                                                                  block));
      if (recorded) begin
        release_halt(1'b1);
        expect_halted_bit(1'b0, "after the halt is released");
      end
    end
    settle_clear();
  endtask

  task automatic next_block_without_templates();
    forever begin
      if (desc_next >= num_blocks) begin
        rewind_case();
      end
      if (template_beats(desc_next) == 0) begin
        break;
      end
      desc_limit = desc_next + 1;
      while (desc_next < desc_limit) begin
        @(negedge clk_core);
      end
    end
    desc_limit = desc_next;
    wait_drained();
    if (error_recorded) begin
      reg_write(REG_ERROR, 32'h1);
      error_recorded = 1'b0;
    end
  endtask

  // CLEAR counts a block that completes in the cycle of the clear or later. The last prediction beat
  // of a block without templates is held until the offset, and BLOCKS shows whether the clear came
  // first. The completion may reach the register after the port transfer, so the first counted
  // offset is the earliest edge at which the write can have arrived. The write also sets HALT, so
  // that the HALT sweep repeats the same write at the same phase.
  task automatic ctrl_clear_sweep();
    int first = bus_data > 1 ? bus_data - 1 : 1;
    for (int offset = first; offset <= bus_response + 1; offset++) begin
      logic [31:0] data;
      int block;
      int done;
      logic counted;
      next_block_without_templates();
      block = desc_next;
      reg_write(REG_CTRL, 32'h3);
      blocks_since_clear = 0;
      lic_since_clear = 1'b0;
      done_block = block;
      done_from = core_cycle + 1000000;
      desc_limit = block + 1;
      while (!(pred_block == block && pred_beat == out_beats(block) - 1 && pred_valid)) begin
        @(negedge clk_core);
      end
      core_cycles(4);
      sweep_write(REG_CTRL, 32'h7, offset, block + 1);
      ctrl_halt = 1'b1;
      halt_from = core_cycle;
      halt_settled = 1'b1;
      done = -1;
      for (int j = 0; j < TRACE_LENGTH; j++) begin
        if (trace_done[j] && done < 0) begin
          done = j;
        end
      end
      if (done != offset) begin
        fail($sformatf("last prediction beat of block %0d released at core cycle %0d transferred at %0d", block,
                       offset, done));
      end
      reg_read(REG_BLOCKS, data);
      counted = data == 32'h1;
      if (!counted && data != 32'h0) begin
        fail($sformatf("BLOCKS reads %0d after a clear around the completion of block %0d", data, block));
      end
      blocks_since_clear = int'(counted);
      if (counted && ctrl_earliest < 0) begin
        ctrl_earliest = offset;
      end else if (!counted && ctrl_earliest >= 0) begin
        fail($sformatf("BLOCKS is cleared by a write %0d core cycles before block %0d completes, kept at %0d",
                       ctrl_earliest - offset, block, ctrl_earliest));
      end
      done_block = -1;
      settle_clear();
    end
    if (ctrl_earliest <= first || ctrl_earliest > bus_response) begin
      fail($sformatf("a write to CTRL takes effect at core cycle %0d, outside its data at %0d and response at %0d",
                     ctrl_earliest, bus_data, bus_response));
      finish_run();
    end
    $display("a write to CTRL counts a block that completes at core edge %0d or later", ctrl_earliest);
  endtask

  // HALT set across the acceptance of a malformed descriptor that is followed by four more. The
  // arrival edge of the write is known only to lie between the CLEAR threshold and the response, so
  // the trials must fit the bounds for one edge in that range, and the sweep hits the same cycle for
  // every such edge.
  function automatic int halt_limit(int offset, int arrival_edge);
    if (offset >= arrival_edge) begin
      return offset + 1;
    end else if (offset == arrival_edge - 1) begin
      return offset + 2;
    end
    return arrival_edge + 3;
  endfunction

  task automatic halt_set_sweep();
    int release_count = 0;
    int first = ctrl_earliest > 3 ? ctrl_earliest - 3 : 1;
    int trials = 0;
    int offsets [0:63];
    int last_ready [0:63];
    int fitting = 0;
    int fit_low = -1;
    int fit_high = -1;
    for (int offset = first; offset <= bus_response + 1; offset++) begin
      int block;
      next_malformed(4);
      block = desc_next;
      sweep_write(REG_CTRL, 32'h7, offset, block + 5);
      ctrl_halt = 1'b1;
      if (trace_first_fire() != offset) begin
        fail($sformatf("descriptor of block %0d offered at core cycle %0d accepted at %0d", block, offset,
                       trace_first_fire()));
      end
      offsets[trials] = offset;
      last_ready[trials] = -1;
      for (int j = 0; j < TRACE_LENGTH; j++) begin
        if (trace_ready[j]) begin
          last_ready[trials] = j;
        end
      end
      $display("HALT written, malformed block %0d at core edge %0d: %0d more accepted, the last at %0d, desc_ready last high at %0d",
               block, offset, trace_fires_after(offset), trace_last_fire(), last_ready[trials]);
      trials++;
      halt_from = core_cycle;
      halt_settled = 1'b1;
      reg_expect(REG_ERROR, error_word(block), $sformatf("ERROR after HALT around block %0d", block));
      reg_expect(REG_CTRL, 32'h5, "CTRL with HALT set");
      wait_drained();
      reg_expect(REG_STATUS, 32'h3, $sformatf("STATUS halted on block %0d", block));
      reg_write(REG_CTRL, 32'h7);
      blocks_since_clear = 0;
      lic_since_clear = 1'b0;
      release_halt(release_count % 2 == 0);
      if (release_count % 2 != 0) begin
        expect_halted_bit(1'b0, "with ERROR.DESC set and HALT cleared");
        reg_expect(REG_ERROR, error_word(block), "ERROR after HALT is cleared");
      end
      release_count++;
      settle_clear();
    end

    for (int arrival_edge = ctrl_earliest; arrival_edge <= bus_response; arrival_edge++) begin
      logic fits = 1'b1;
      for (int i = 0; i < trials; i++) begin
        fits &= last_ready[i] <= halt_limit(offsets[i], arrival_edge);
      end
      if (fits) begin
        fitting++;
        fit_low = fit_low < 0 ? arrival_edge : fit_low;
        fit_high = arrival_edge;
      end
    end
    if (fitting == 0) begin
      for (int i = 0; i < trials; i++) begin
        fail($sformatf("HALT sweep fits no arrival edge from %0d to %0d: malformed descriptor at %0d, desc_ready high until %0d",
                       ctrl_earliest, bus_response, offsets[i], last_ready[i]));
      end
    end else begin
      $display("the HALT sweep fits an arrival of the write at core edges %0d to %0d", fit_low, fit_high);
    end
  endtask

  // Streams the case with HALT set. Each halt is released by a clear of ERROR or of HALT in turn,
  // and after a clear of HALT the error is cleared and HALT set again.
  task automatic halt_stream();
    int release_count = 0;
    rewind_case();
    ctrl_halt = 1'b1;
    reg_write(REG_CTRL, 32'h5);
    desc_limit = num_blocks;
    while (desc_next < num_blocks || halted()) begin
      if (halted()) begin
        int block;
        logic by_error;
        block = error_block;
        by_error = release_count % 2 == 0;
        wait_drained();
        if (desc_next > block + 2) begin
          fail($sformatf("%0d descriptors accepted after the malformed descriptor of block %0d with HALT set",
                         desc_next - block - 1, block));
        end
        reg_expect(REG_STATUS, 32'h3, $sformatf("STATUS halted on block %0d", block));
        reg_expect(REG_ERROR, error_word(block), $sformatf("ERROR halted on block %0d", block));
        release_halt(by_error);
        if (!by_error) begin
          expect_halted_bit(1'b0, "with ERROR.DESC set and HALT cleared");
          desc_hold = 1'b1;
          while (desc_valid) begin
            @(negedge clk_core);
          end
          reg_expect(REG_ERROR, error_word(block), "ERROR after HALT is cleared");
          reg_write(REG_ERROR, 32'h1);
          error_recorded = 1'b0;
          ctrl_halt = 1'b1;
          reg_write(REG_CTRL, 32'h5);
          desc_hold = 1'b0;
        end
        release_count++;
      end else begin
        @(negedge clk_core);
      end
    end
    $display("%0d halts released while streaming with HALT set", release_count);
    settle_clear();
  endtask

  // a write to CTRL after which desc_ready must stay low
  task automatic write_ctrl_low(logic [31:0] value, string name);
    int accepted = desc_next;
    logic done = 1'b0;
    ctrl_enable = value[0];
    ctrl_halt = value[2];
    halt_from = core_cycle;
    fork
      begin
        reg_write(REG_CTRL, value);
        core_cycles(100);
        done = 1'b1;
      end
      while (!done) begin
        @(negedge clk_core);
        if (desc_ready) begin
          fail($sformatf("desc_ready high after %s", name));
        end
      end
    join
    if (desc_next != accepted) begin
      fail($sformatf("descriptor accepted after %s", name));
    end
  endtask

  task automatic enable_with_halt();
    int accepted;
    int block;

    // halted, then ENABLE and HALT cleared by one write
    next_malformed(2);
    block = desc_next;
    ctrl_halt = 1'b1;
    reg_write(REG_CTRL, 32'h5);
    desc_limit = block + 3;
    while (!halted()) begin
      @(negedge clk_core);
    end
    wait_drained();
    write_ctrl_low(32'h0, "ENABLE and HALT cleared together");
    reg_expect(REG_CTRL, 32'h0, "CTRL after ENABLE and HALT are cleared together");
    reg_expect(REG_STATUS, 32'h1, "STATUS with ENABLE and HALT clear and ERROR.DESC set");
    reg_expect(REG_ERROR, error_word(block), "ERROR after ENABLE and HALT are cleared together");

    // both set again by one write, with the error still recorded
    write_ctrl_low(32'h5, "ENABLE and HALT set together with ERROR.DESC set");
    reg_expect(REG_CTRL, 32'h5, "CTRL after ENABLE and HALT are set together");
    reg_expect(REG_STATUS, 32'h3, "STATUS after ENABLE and HALT are set together");
    release_halt(1'b1);
    settle_clear();

    // both set by one write from clear with no error: the port opens and halts on the next one
    next_malformed(2);
    block = desc_next;
    ctrl_enable = 1'b0;
    reg_write(REG_CTRL, 32'h0);
    core_cycles(4);
    desc_limit = block + 3;
    core_cycles(20);
    if (desc_next != block || desc_ready) begin
      fail("descriptor port open with ENABLE clear");
    end
    accepted = desc_next;
    ctrl_enable = 1'b1;
    ctrl_halt = 1'b1;
    reg_write(REG_CTRL, 32'h5);
    core_cycles(4);
    if (desc_next == accepted) begin
      fail("no descriptor accepted four core cycles after ENABLE and HALT are set together");
    end
    while (desc_next < desc_limit && !halted()) begin
      @(negedge clk_core);
    end
    if (!halted() || error_block != block) begin
      fail($sformatf("no halt on block %0d after ENABLE and HALT are set together", block));
    end
    wait_drained();
    reg_expect(REG_STATUS, 32'h3, $sformatf("STATUS halted on block %0d", block));
    if (desc_next > block + 2) begin
      fail($sformatf("%0d descriptors accepted after the malformed descriptor of block %0d", desc_next - block - 1,
                     block));
    end
    settle_clear();
  endtask

  // The first cycle after the release is checked by the stream engine, which wants desc_ready high.
  task automatic reset_while_halted();
    int block;
    int resets_before = core_resets;
    next_malformed(2);
    block = desc_next;
    ctrl_halt = 1'b1;
    reg_write(REG_CTRL, 32'h5);
    desc_limit = block + 3;
    while (!halted()) begin
      @(negedge clk_core);
    end
    wait_drained();
    reg_expect(REG_STATUS, 32'h3, $sformatf("STATUS halted on block %0d", block));
    desc_hold = 1'b1;
    core_reset(core_min_reset_ns);
    wait_core_release(resets_before);
    fabric_cycles(4);
    reg_expect(REG_CTRL, 32'h1, "CTRL after a core reset while halted");
    reg_expect(REG_ERROR, 32'h0, "ERROR after a core reset while halted");
    reg_expect(REG_STATUS, 32'h1, "STATUS after a core reset while halted");
    if (!desc_ready) begin
      fail("desc_ready low after a core reset while halted");
    end
    desc_hold = 1'b0;
  endtask

  // tests

  task automatic test_workload();
    real rate;
    int cycles;
    load_case("workload");
    power_up(24 * 2.0 * core_half_ns, 30.0);
    wait_done();
    cycles = last_pred_cycle - first_hyp_cycle + 1;
    rate = 8.0 * real'(hyp_accepted) / real'(cycles);
    $display("FIGURE samples_per_cycle %0.3f", rate);
    $display("FIGURE cycles %0d", cycles);
    if (rate < 7.76) begin
      fail($sformatf("%0.3f samples a cycle, below 7.76", rate));
    end
    end_checks();
  endtask

  task automatic test_random();
    logic done = 1'b0;
    load_case($sformatf("random%0d", seed));
    desc_gap_rate = 200 + below(300);
    desc_gap_max = 8;
    ref_gap_rate = 100 + below(300);
    ref_gap_max = 4;
    rec_gap_rate = 100 + below(300);
    rec_gap_max = 4;
    hyp_gap_rate = 100 + below(200);
    hyp_gap_max = 6;
    pred_stall_rate = 100 + below(300);
    power_up(20 * 2.0 * core_half_ns, 25.0);
    fork
      wait_done();
      // register traffic beside the streams
      while (pred_block < num_blocks) begin
        logic [31:0] value = random32();
        logic [31:0] data;
        check_blocks_register();
        reg_write(REG_SCRATCH, value);
        reg_read(REG_SCRATCH, data);
        if (data !== value) begin
          fail($sformatf("SCRATCH reads %h, written %h", data, value));
        end
        check_latency_register();
        core_cycles(50 + below(300));
      end
    join
    end_checks();
  endtask

  task automatic test_extremes();
    load_case("extremes");
    ref_gap_rate = 100;
    rec_gap_rate = 100;
    hyp_gap_rate = 100;
    pred_stall_rate = 100;
    power_up(20 * 2.0 * core_half_ns, 25.0);
    end_checks();
  endtask

  task automatic test_short();
    load_case("short");
    power_up(20 * 2.0 * core_half_ns, 25.0);
    end_checks();
  endtask

  task automatic test_tpl_ahead();
    load_case("tpl_ahead");
    power_up(20 * 2.0 * core_half_ns, 25.0);
    end_checks();
  endtask

  // The first beat of each LIC block meets an empty output queue, so pred_valid rises a fixed number
  // of edges after the shadow load, and the first beat, checked bit for bit, shows that every lane
  // took both lists' new scale and offset.
  task automatic test_latency();
    int blocks = 0;
    int largest = 0;
    load_case("random2");
    desc_gap_rate = 200;
    rec_gap_rate = 150;
    hyp_gap_rate = 150;
    pred_stall_rate = 150;
    latency_paced = 1'b1;
    power_up(20 * 2.0 * core_half_ns, 25.0);
    fork
      wait_done();
      while (pred_block < num_blocks) begin
        @(negedge clk_core);
        if (latency_pending) begin
          logic [31:0] data;
          int latency = latency_edges - LANES_TO_OUTPUT - SHADOW_TO_ACTIVE;
          reg_read(REG_LATENCY, data);
          if (latency > LATENCY_LIMIT) begin
            fail($sformatf("block %0d: template latency %0d at the ports, limit %0d", latency_block, latency,
                           LATENCY_LIMIT));
          end
          if (int'(data[7:0]) != latency) begin
            fail($sformatf("block %0d: template latency %0d at the ports, LATENCY.LAST reads %0d", latency_block, latency,
                           data[7:0]));
          end
          blocks++;
          largest = latency > largest ? latency : largest;
          latency_block = -1;
          latency_pending = 1'b0;
        end
      end
    join
    $display("template latency at the ports: %0d LIC blocks, largest %0d cycles", blocks, largest);
    if (blocks < 10) begin
      fail($sformatf("only %0d LIC blocks were measured", blocks));
    end
    end_checks();
  endtask

  task automatic test_malformed();
    load_case("malformed");
    rec_gap_rate = 100;
    hyp_gap_rate = 100;
    pred_stall_rate = 100;
    power_up(20 * 2.0 * core_half_ns, 25.0);
    while (desc_next < num_blocks || desc_hold) begin
      if (desc_hold) begin
        core_cycles(6);
        reg_expect(REG_ERROR, {8'b0, error_tag, 3'b0, error_code, 7'b0, 1'b1},
                   $sformatf("ERROR after the descriptor of block %0d", check_block));
        reg_write(REG_ERROR, 32'hFFFF_FFFE);
        reg_expect(REG_ERROR, {8'b0, error_tag, 3'b0, error_code, 7'b0, 1'b1}, "ERROR after a write of 0 to DESC");
        reg_write(REG_ERROR, 32'h1);
        error_recorded = 1'b0;
        reg_expect(REG_ERROR, 32'h0, "ERROR after it was cleared");
        desc_hold = 1'b0;
      end
      @(negedge clk_core);
    end

    // the same case again with HALT
    error_checks = 1'b0;
    measure_bus();
    clear_sweep();
    halt_clear_sweep();
    ctrl_clear_sweep();
    halt_set_sweep();
    halt_stream();
    enable_with_halt();
    reset_while_halted();
    desc_limit = num_blocks;
    end_checks();
  endtask

  task automatic test_core_reset();
    load_case("core_reset");
    desc_gap_rate = 200;
    desc_gap_max = 4;
    ref_gap_rate = 150;
    ref_gap_max = 3;
    rec_gap_rate = 150;
    rec_gap_max = 3;
    hyp_gap_rate = 150;
    hyp_gap_max = 4;
    pred_stall_rate = 200;
    power_up(20 * 2.0 * core_half_ns, 25.0);
    for (int episode = 0; episode < 6 && num_blocks - desc_next > 8; episode++) begin
      logic long_reset = episode % 2 == 0;
      int length = long_reset ? 60 : 16 + below(24);
      int resets_before = core_resets;
      core_cycles(150 + below(500));
      fork
        core_reset(real'(length) * 2.0 * core_half_ns);
        begin
          if (long_reset) begin
            access_in_core_reset();
          end
          access_after_core_reset(resets_before, random32());
        end
      join
      check_blocks_register();
      check_latency_register();
    end
    end_checks();
  endtask

  // rst_fabric_n falls in a given fabric cycle of a register transfer; the register then
  // holds the old or the new value and the next access, in the first cycle after the reset, completes
  task automatic fabric_reset_in_transfer(logic write, real length_ns, int step);
    logic [31:0] data;
    int result;
    int cycles;
    logic [31:0] old_value = random32();
    logic [31:0] new_value = ~old_value;
    reg_write(REG_SCRATCH, old_value);
    @(negedge clk_fabric);
    fork
      ahb_transfer(write, REG_SCRATCH, new_value, 3'd2, 1'b0, data, result, cycles);
      begin
        repeat (step) @(negedge clk_fabric);
        #(fraction() * 2.0 * fabric_half_ns);
        fabric_reset(length_ns);
      end
    join
    if (result == OKAY && !write && data !== old_value) begin
      fail($sformatf("SCRATCH read %h before a fabric reset, expected %h", data, old_value));
    end
    wait (fabric_sync2);
    @(negedge clk_fabric iff !fabric_sync2);

    ahb_transfer(1'b0, REG_SCRATCH, '0, 3'd2, 1'b1, data, result, cycles);
    if (result != OKAY) begin
      fail($sformatf("first access after a fabric reset in cycle %0d: response %0d", step, result));
    end
    if (data !== old_value && !(write && data === new_value)) begin
      fail($sformatf("SCRATCH reads %h after a fabric reset in cycle %0d of a %s, old %h, new %h", data, step,
                     write ? "write" : "read", old_value, new_value));
    end
  endtask

  task automatic fabric_reset_sweep(logic write, real length_ns, int cycles_limit);
    for (int step = 0; step <= cycles_limit; step++) begin
      fabric_reset_in_transfer(write, length_ns, step);
    end
  endtask

  // rst_core_n at its minimum length falls in each core cycle of one register write or read
  task automatic core_reset_sweep(int cycles_limit, logic write, logic together);
    logic [31:0] data;
    int result;
    int cycles;
    for (int step = 0; step <= cycles_limit; step++) begin
      logic [31:0] value = random32() | 32'h1;
      logic [31:0] after;
      int first_result;
      int resets_before = core_resets;
      if (!write) begin
        reg_write(REG_SCRATCH, value);
      end
      @(negedge clk_fabric);
      fork
        ahb_transfer(write, REG_SCRATCH, value, 3'd2, 1'b0, data, result, cycles);
        begin
          repeat (step) @(negedge clk_core);
          #(fraction() * 2.0 * core_half_ns);
          fork
            begin
              rst_core_n = 1'b0;
              #(core_min_reset_ns);
              rst_core_n = 1'b1;
            end
            if (together) begin
              fabric_reset(fabric_min_reset_ns);
            end
          join
        end
      join
      if (!write && result == OKAY && data !== value) begin
        fail($sformatf("SCRATCH read %h in a core reset in cycle %0d of the read, written %h", data, step, value));
      end
      wait_core_release(resets_before);

      // the first access may still see the reset, later ones complete
      ahb_transfer(1'b0, REG_SCRATCH, '0, 3'd2, 1'b0, after, first_result, cycles);
      fabric_cycles(4);
      reg_read(REG_SCRATCH, data);
      if (first_result == OKAY && after !== data) begin
        fail($sformatf("SCRATCH reads %h and then %h", after, data));
      end
      if (data !== 32'h0 && !(write && result == OKAY && data === value)) begin
        fail($sformatf("SCRATCH reads %h after a core reset in cycle %0d of a %s of %h with response %0d", data,
                       step, write ? "write" : "read", value, result));
      end
      reg_write(REG_SCRATCH, 32'h0);
    end
  endtask

  task automatic measure_transfer(output int fabric_cycles_taken);
    logic [31:0] data;
    int result;
    ahb_transfer(1'b1, REG_SCRATCH, 32'h1234_5678, 3'd2, 1'b0, data, result, fabric_cycles_taken);
    if (result != OKAY) begin
      fail("register write refused");
    end
  endtask

  task automatic test_fabric_reset();
    int length;
    load_case("fabric_reset");
    desc_gap_rate = 100;
    ref_gap_rate = 100;
    rec_gap_rate = 100;
    hyp_gap_rate = 150;
    hyp_gap_max = 3;
    pred_stall_rate = 150;
    power_up(20 * 2.0 * core_half_ns, 25.0);
    measure_transfer(length);
    $display("a register write takes %0d fabric cycles", length);
    fabric_reset_sweep(1'b1, fabric_min_reset_ns + 2.0 * fabric_half_ns * real'(below(3)), length + 3);
    fabric_reset_sweep(1'b0, fabric_min_reset_ns + 2.0 * fabric_half_ns * real'(below(3)), length + 3);
    end_checks();
  endtask

  task automatic test_reset_min();
    int length;
    load_case("reset_min");
    desc_gap_rate = 100;
    hyp_gap_rate = 100;
    pred_stall_rate = 100;

    // both resets from power-up at their minimum length
    power_up(core_min_reset_ns, fabric_min_reset_ns);
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_SCRATCH, 32'h0, "SCRATCH");

    // mid-traffic: core alone, fabric alone, both
    for (int round = 0; round < 2 && num_blocks - desc_next > 12; round++) begin
      int resets_before = core_resets;
      core_cycles(100 + below(200));
      fork
        core_reset(core_min_reset_ns);
        access_after_core_reset(resets_before, random32());
      join

      core_cycles(50 + below(100));
      fabric_reset_in_transfer(1'b1, fabric_min_reset_ns, below(12));

      resets_before = core_resets;
      core_cycles(100 + below(200));
      @(posedge clk_core);
      #(fraction() * 2.0 * core_half_ns);
      fork
        begin
          rst_core_n = 1'b0;
          #(core_min_reset_ns);
          rst_core_n = 1'b1;
        end
        fabric_reset(fabric_min_reset_ns);
        access_after_core_reset(resets_before, random32());
      join
    end
    wait_done();
    check_latency_register();

    // in each cycle of a register transfer
    measure_transfer(length);
    $display("a register write takes %0d fabric cycles", length);
    fabric_reset_sweep(1'b1, fabric_min_reset_ns, length + 3);
    fabric_reset_sweep(1'b0, fabric_min_reset_ns, length + 3);
    core_reset_sweep(3 * length + 6, 1'b1, 1'b0);
    core_reset_sweep(3 * length + 6, 1'b0, 1'b0);
    core_reset_sweep(3 * length + 6, 1'b1, 1'b1);
    core_reset_sweep(3 * length + 6, 1'b0, 1'b1);
    end_checks();
  endtask

  task automatic test_regs();
    logic [31:0] data;
    logic [31:0] latency;
    int result;
    int cycles;
    load_case("regs");
    desc_limit = 0;
    power_up(20 * 2.0 * core_half_ns, 25.0);

    // reset values
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_CTRL, 32'h1, "CTRL");
    reg_expect(REG_STATUS, 32'h1, "STATUS");
    reg_expect(REG_BLOCKS, 32'h0, "BLOCKS");
    reg_expect(REG_LAST_TAG, 32'h0, "LAST_TAG");
    reg_expect(REG_ERROR, 32'h0, "ERROR");
    reg_expect(REG_LATENCY, 32'h0, "LATENCY");
    reg_expect(REG_SCRATCH, 32'h0, "SCRATCH");
    for (int offset = 32'h20; offset < 32'h40; offset += 4) begin
      reg_expect(offset, 32'h0, $sformatf("offset %h", offset));
    end

    // scratch patterns and address aliases
    for (int i = 0; i < 6; i++) begin
      logic [31:0] value = i == 0 ? 32'hFFFF_FFFF : i == 1 ? 32'h0 : i == 2 ? 32'hA5A5_A5A5 : i == 3 ? 32'h5A5A_5A5A
                           : random32();
      reg_write(REG_SCRATCH, value);
      reg_expect(REG_SCRATCH, value, "SCRATCH");
    end
    reg_write(32'hFFFF_FFDC, 32'h0BAD_F00D);
    reg_expect(REG_SCRATCH, 32'h0BAD_F00D, "SCRATCH written at FFFFFFDC");
    reg_expect(32'h1234_5640, ID_VALUE, "ID read at 12345640");

    // unmapped offsets and read-only registers ignore writes
    for (int offset = 32'h20; offset < 32'h40; offset += 4) begin
      reg_write(offset, 32'hFFFF_FFFF);
      reg_expect(offset, 32'h0, $sformatf("offset %h after a write", offset));
    end
    reg_write(REG_ID, 32'h0);
    reg_write(REG_STATUS, 32'h0);
    reg_write(REG_BLOCKS, 32'hFFFF_FFFF);
    reg_write(REG_LAST_TAG, 32'hFFFF_FFFF);
    reg_write(REG_LATENCY, 32'hFFFF_FFFF);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_expect(REG_STATUS, 32'h1, "STATUS after a write");
    reg_expect(REG_BLOCKS, 32'h0, "BLOCKS after a write");
    reg_expect(REG_LAST_TAG, 32'h0, "LAST_TAG after a write");
    reg_expect(REG_LATENCY, 32'h0, "LATENCY after a write");
    reg_expect(REG_SCRATCH, 32'h0BAD_F00D, "SCRATCH after writes elsewhere");
    reg_expect(REG_CTRL, 32'h1, "CTRL after writes elsewhere");

    // any size but a word is refused and has no effect
    for (int size = 0; size < 8; size++) begin
      if (size == 2) begin
        continue;
      end
      ahb_transfer(1'b1, REG_SCRATCH, 32'h1111_1111, 3'(size), 1'b0, data, result, cycles);
      if (result != ERROR) begin
        fail($sformatf("write of size %0d: response %0d", size, result));
      end
      ahb_transfer(1'b0, REG_SCRATCH, '0, 3'(size), 1'b0, data, result, cycles);
      if (result != ERROR) begin
        fail($sformatf("read of size %0d: response %0d", size, result));
      end
    end
    reg_expect(REG_SCRATCH, 32'h0BAD_F00D, "SCRATCH after refused writes");

    // idle and busy transfers and an unselected slave get no response and have no effect
    for (int kind = 0; kind < 3; kind++) begin
      @(negedge clk_fabric);
      ahb_hsel = kind != 2;
      ahb_htrans = kind == 0 ? 2'b00 : kind == 1 ? 2'b01 : 2'b10;
      ahb_haddr = REG_SCRATCH;
      ahb_hwrite = 1'b1;
      ahb_hsize = 3'd2;
      @(negedge clk_fabric);
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwdata = 32'h2222_2222;
      repeat (20) begin
        if (!ahb_hreadyout || ahb_hresp) begin
          fail($sformatf("response to an idle, busy or unselected transfer (%0d)", kind));
        end
        @(negedge clk_fabric);
      end
    end
    reg_expect(REG_SCRATCH, 32'h0BAD_F00D, "SCRATCH after idle transfers");

    // a descriptor open without beats clears IDLE
    hyp_hold = 1'b1;
    desc_limit = 1;
    wait (desc_next == 1 && rec_block == 1);
    core_cycles(40);
    reg_expect(REG_STATUS, 32'h0, "STATUS with a block open");
    hyp_hold = 1'b0;
    wait (pred_block == 1);
    core_cycles(10);
    reg_expect(REG_STATUS, 32'h1, "STATUS after the block");
    reg_expect(REG_BLOCKS, 32'h1, "BLOCKS after one block");
    reg_expect(REG_LAST_TAG, {23'b0, 1'b1, block_tag(0)}, "LAST_TAG after one block");
    check_latency_register();

    // descriptors already accepted are processed while ENABLE is clear
    hyp_hold = 1'b1;
    desc_limit = 3;
    wait (desc_next == 3);
    reg_write(REG_CTRL, 32'h0);
    ctrl_enable = 1'b0;
    core_cycles(4);
    desc_limit = 4;
    repeat (200) begin
      if (desc_ready) begin
        fail("desc_ready high while CTRL.ENABLE is clear");
      end
      @(negedge clk_core);
    end
    hyp_hold = 1'b0;
    wait (pred_block == 3);
    core_cycles(50);
    if (desc_next != 3) begin
      fail("a descriptor was accepted while CTRL.ENABLE is clear");
    end
    reg_expect(REG_CTRL, 32'h0, "CTRL with ENABLE clear");
    reg_expect(REG_BLOCKS, 32'h3, "BLOCKS after three blocks");
    // bit 2 is HALT, so the malformed descriptor of block 3 halts the port; ENABLE was clear,
    // so nothing is accepted before the write arrives and the model takes HALT at once
    ctrl_halt = 1'b1;
    reg_write(REG_CTRL, 32'hFFFF_FFFD);
    ctrl_enable = 1'b1;
    reg_expect(REG_CTRL, 32'h5, "CTRL after ENABLE and HALT are set");
    wait (pred_block == 4);
    core_cycles(10);
    reg_expect(REG_STATUS, 32'h3, "STATUS halted on block 3");

    // the malformed descriptor of block 3, and writes of 0 leave ERROR alone
    reg_expect(REG_ERROR, {8'b0, block_tag(3), 3'b0, block_mem[3][116:112], 7'b0, 1'b1}, "ERROR after block 3");
    reg_write(REG_ERROR, 32'h0);
    reg_write(REG_ERROR, 32'hFFFF_FFFE);
    reg_expect(REG_ERROR, {8'b0, block_tag(3), 3'b0, block_mem[3][116:112], 7'b0, 1'b1}, "ERROR after writes of 0");
    reg_expect(REG_STATUS, 32'h3, "STATUS after writes of 0 to ERROR");
    release_halt(1'b1);
    reg_expect(REG_ERROR, 32'h0, "ERROR after it was cleared");
    reg_expect(REG_STATUS, 32'h1, "STATUS after the halt is released");
    reg_expect(REG_CTRL, 32'h5, "CTRL after the halt is released");

    // CLEAR empties BLOCKS and LATENCY.MAX and keeps LATENCY.LAST
    reg_read(REG_LATENCY, latency);
    reg_write(REG_CTRL, 32'h3);
    ctrl_halt = 1'b0;
    blocks_since_clear = 0;
    lic_since_clear = 1'b0;
    reg_expect(REG_CTRL, 32'h1, "CTRL after CLEAR");
    reg_expect(REG_BLOCKS, 32'h0, "BLOCKS after CLEAR");
    reg_expect(REG_LATENCY, {24'b0, latency[7:0]}, "LATENCY after CLEAR");
    reg_expect(REG_LAST_TAG, {23'b0, 1'b1, block_tag(3)}, "LAST_TAG after CLEAR");

    desc_limit = MAX_BLOCKS;
    wait_done();

    // in test mode the reset pins act without the synchronizers; the mode is left
    // while the pins are still low, so that the release is the functional one
    test_mode = 1'b1;
    fabric_cycles(1);
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    fabric_cycles(6);
    test_mode = 1'b0;
    fabric_cycles(2);
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    wait (!core_sync2 && !fabric_sync2);
    core_cycles(2);
    reg_expect(REG_BLOCKS, 32'h0, "BLOCKS after a reset in test mode");
    reg_expect(REG_SCRATCH, 32'h0, "SCRATCH after a reset in test mode");
    end_checks();
  endtask

  // watchdog
  initial begin
    #(TIME_LIMIT_NS);
    $display("BENCH FAIL: watchdog at %0.0f ns in run %s", TIME_LIMIT_NS, test_name);
    $finish;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    core_half_ns = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    core_min_reset_ns = 32.0 * core_half_ns;
    random_state = random_state ^ (64'(seed) * 64'h2545F4914F6CDD1D);
    for (int i = 0; i < test_name.len(); i++) begin
      random_state = (random_state ^ 64'(test_name[i])) * 64'h100000001B3;
    end

    fork
      forever #(core_half_ns) clk_core = ~clk_core;
      begin
        #(0.37);
        forever #(fabric_half_ns) clk_fabric = ~clk_fabric;
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "extremes": test_extremes();
      "short": test_short();
      "tpl_ahead": test_tpl_ahead();
      "malformed": test_malformed();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "reset_min": test_reset_min();
      "regs": test_regs();
      "latency": test_latency();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
