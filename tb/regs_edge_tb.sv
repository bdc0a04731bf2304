`timescale 1ns/1ps

// The register file alone, at the edge at which the core receives a write. The interface description
// (section "Register accesses against core activity") has every field of a write take effect at that
// one edge, and orders it against completions, latency reports and malformed descriptors of the same
// cycle. The top-level bench finds that edge only through the fields' own effects; here the edge is
// known, so each field is held to it, one cycle before, at and one cycle after an event.
module regs_edge_tb;

  localparam logic [3:0] ADDR_CTRL = 4'h1;
  localparam logic [3:0] ADDR_BLOCKS = 4'h3;
  localparam logic [3:0] ADDR_ERROR = 4'h5;
  localparam logic [3:0] ADDR_LATENCY = 4'h6;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        reg_access = 1'b0;
  logic        reg_write = 1'b0;
  logic [3:0]  reg_addr = 4'h0;
  logic [31:0] reg_wdata = 32'h0;
  logic [31:0] reg_rdata;
  logic        ctrl_enable;
  logic        ctrl_halt;
  logic        error_desc;
  logic        blk_done = 1'b0;
  logic [7:0]  blk_done_tag = 8'h0;
  logic        lat_valid = 1'b0;
  logic [7:0]  lat_cycles = 8'h0;
  logic        desc_error = 1'b0;
  logic [4:0]  desc_error_code = 5'h0;
  logic [7:0]  desc_error_tag = 8'h0;

  int errors = 0;
  int cases = 0;

  mhp_regs dut (
    .clk            (clk),
    .rst            (rst),
    .test_mode      (1'b0),
    .reg_access     (reg_access),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .ctrl_enable    (ctrl_enable),
    .ctrl_halt      (ctrl_halt),
    .error_desc     (error_desc),
    .blk_done       (blk_done),
    .blk_done_tag   (blk_done_tag),
    .lat_valid      (lat_valid),
    .lat_cycles     (lat_cycles),
    .desc_error     (desc_error),
    .desc_error_code(desc_error_code),
    .desc_error_tag (desc_error_tag),
    .tpl_idle       (1'b1),
    .pred_idle      (1'b1),
    .desc_empty     (1'b1)
  );

  always #0.5 clk = ~clk;

  task automatic fail(string message);
    errors++;
    $display("REGS FAIL %s", message);
  endtask

  // Inputs change at the falling edge and are taken at the next rising edge.
  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // One cycle of the register port and the core's events: the write, if any, and the events are all
  // taken at the rising edge that ends the cycle.
  task automatic step(logic write, logic [3:0] address, logic [31:0] data, logic done, logic latency,
                      logic [7:0] latency_cycles, logic malformed, logic [4:0] code, logic [7:0] tag);
    reg_access = write;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    blk_done = done;
    blk_done_tag = 8'h5A;
    lat_valid = latency;
    lat_cycles = latency_cycles;
    desc_error = malformed;
    desc_error_code = code;
    desc_error_tag = tag;
    @(negedge clk);
    reg_access = 1'b0;
    reg_write = 1'b0;
    blk_done = 1'b0;
    lat_valid = 1'b0;
    desc_error = 1'b0;
  endtask

  task automatic idle();
    step(1'b0, 4'h0, 32'h0, 1'b0, 1'b0, 8'h0, 1'b0, 5'h0, 8'h0);
  endtask

  task automatic expect_word(logic [3:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    reg_addr = address;
    #0.1;
    value = reg_rdata;
    cases++;
    if (value !== expected) begin
      fail($sformatf("%s: register %h holds %h, expected %h", what, address, value, expected));
    end
  endtask

  task automatic fresh();
    rst = 1'b1;
    cycles(3);
    rst = 1'b0;
    cycles(2);
  endtask

  // CTRL.CLEAR against a completion one cycle before (offset -1), in (0) and one after (+1) the
  // cycle of the write; BLOCKS then reads the completions of the write's cycle and later.
  task automatic clear_against_completion(int offset);
    fresh();
    step(1'b0, 4'h0, 32'h0, 1'b1, 1'b0, 8'h0, 1'b0, 5'h0, 8'h0);
    step(1'b0, 4'h0, 32'h0, 1'b1, 1'b0, 8'h0, 1'b0, 5'h0, 8'h0);
    if (offset == -1) begin
      step(1'b0, 4'h0, 32'h0, 1'b1, 1'b0, 8'h0, 1'b0, 5'h0, 8'h0);
    end
    step(1'b1, ADDR_CTRL, 32'h3, offset == 0, 1'b0, 8'h0, 1'b0, 5'h0, 8'h0);
    expect_word(ADDR_BLOCKS, offset == 0 ? 32'd1 : 32'd0,
                $sformatf("BLOCKS at the edge of a clear, completion at %0d", offset));
    if (offset == 1) begin
      step(1'b0, 4'h0, 32'h0, 1'b1, 1'b0, 8'h0, 1'b0, 5'h0, 8'h0);
    end else begin
      idle();
    end
    idle();
    expect_word(ADDR_BLOCKS, offset >= 0 ? 32'd1 : 32'd0,
                $sformatf("BLOCKS after a clear, completion at %0d", offset));
  endtask

  // CTRL.CLEAR against a latency report: LATENCY.MAX holds the reports of the write's cycle and later.
  task automatic clear_against_latency(int offset);
    fresh();
    step(1'b0, 4'h0, 32'h0, 1'b0, 1'b1, 8'd40, 1'b0, 5'h0, 8'h0);
    if (offset == -1) begin
      step(1'b0, 4'h0, 32'h0, 1'b0, 1'b1, 8'd20, 1'b0, 5'h0, 8'h0);
    end
    step(1'b1, ADDR_CTRL, 32'h3, 1'b0, offset == 0, 8'd20, 1'b0, 5'h0, 8'h0);
    if (offset == 1) begin
      step(1'b0, 4'h0, 32'h0, 1'b0, 1'b1, 8'd20, 1'b0, 5'h0, 8'h0);
    end else begin
      idle();
    end
    idle();
    expect_word(ADDR_LATENCY, {16'd0, offset >= 0 ? 8'd20 : 8'd0, 8'd20},
                $sformatf("LATENCY after a clear, report at %0d", offset));
  endtask

  // A write of CTRL sets ENABLE and HALT and clears the counts at one edge: the control outputs
  // change at the same edge as BLOCKS.
  task automatic ctrl_fields_together();
    fresh();
    step(1'b1, ADDR_CTRL, 32'h0, 1'b0, 1'b0, 8'h0, 1'b0, 5'h0, 8'h0);
    step(1'b0, 4'h0, 32'h0, 1'b1, 1'b0, 8'h0, 1'b0, 5'h0, 8'h0);
    step(1'b0, 4'h0, 32'h0, 1'b1, 1'b0, 8'h0, 1'b0, 5'h0, 8'h0);
    expect_word(ADDR_CTRL, 32'h0, "CTRL before the write");
    expect_word(ADDR_BLOCKS, 32'd2, "BLOCKS before the write");
    step(1'b1, ADDR_CTRL, 32'h7, 1'b0, 1'b0, 8'h0, 1'b0, 5'h0, 8'h0);
    expect_word(ADDR_CTRL, 32'h5, "CTRL at the edge of the write");
    expect_word(ADDR_BLOCKS, 32'd0, "BLOCKS at the edge of the same write");
  endtask

  // ERROR cleared against a malformed descriptor: one in the write's cycle is recorded, one a cycle
  // before is cleared, one a cycle after is recorded.
  task automatic error_clear_against_malformed(int offset);
    fresh();
    step(1'b0, 4'h0, 32'h0, 1'b0, 1'b0, 8'h0, 1'b1, 5'h3, 8'h11);
    if (offset == -1) begin
      step(1'b0, 4'h0, 32'h0, 1'b0, 1'b0, 8'h0, 1'b1, 5'h3, 8'h11);
    end
    step(1'b1, ADDR_ERROR, 32'h1, 1'b0, 1'b0, 8'h0, offset == 0, 5'h6, 8'h22);
    expect_word(ADDR_ERROR, offset == 0 ? {8'd0, 8'h22, 3'd0, 5'h6, 7'd0, 1'b1} : 32'h0,
                $sformatf("ERROR at the edge of a clear, malformed descriptor at %0d", offset));
    if (offset == 1) begin
      step(1'b0, 4'h0, 32'h0, 1'b0, 1'b0, 8'h0, 1'b1, 5'h6, 8'h22);
    end else begin
      idle();
    end
    idle();
    expect_word(ADDR_ERROR, offset >= 0 ? {8'd0, 8'h22, 3'd0, 5'h6, 7'd0, 1'b1} : 32'h0,
                $sformatf("ERROR after a clear, malformed descriptor at %0d", offset));
  endtask

  initial begin
    cycles(2);
    for (int offset = -1; offset <= 1; offset++) begin
      clear_against_completion(offset);
      clear_against_latency(offset);
      error_clear_against_malformed(offset);
    end
    ctrl_fields_together();
    $display("regs edge: %0d cases, %0d errors", cases, errors);
    if (errors == 0 && cases > 0) begin
      $display("REGS PASS");
    end else begin
      $display("REGS FAIL");
    end
    $finish;
  end

endmodule
