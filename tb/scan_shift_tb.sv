`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 17;
  localparam int CORE_CHAINS = 16;
  localparam real SHIFT_HALF_NS = 5.0;
  localparam real FABRIC_PHASE_NS = 2.5;
  localparam int MAX_LIMIT = 8192;

  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;
  logic hyp_ready;
  logic reftpl_ready;
  logic rectpl_ready;
  logic desc_ready;
  logic pred_valid;
  logic [79:0] pred_data;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;

  // functional inputs held quiet, resets released, shift selected
  osmanthus_mhp dut (
    .clk_core     (clk_core),
    .rst_core_n   (1'b1),
    .clk_fabric   (clk_fabric),
    .rst_fabric_n (1'b1),
    .hyp_valid    (1'b0),
    .hyp_ready    (hyp_ready),
    .hyp_data     (256'b0),
    .reftpl_valid (1'b0),
    .reftpl_ready (reftpl_ready),
    .reftpl_data  (80'b0),
    .rectpl_valid (1'b0),
    .rectpl_ready (rectpl_ready),
    .rectpl_data  (40'b0),
    .desc_valid   (1'b0),
    .desc_ready   (desc_ready),
    .desc_data    (64'b0),
    .pred_valid   (pred_valid),
    .pred_ready   (1'b0),
    .pred_data    (pred_data),
    .ahb_hsel     (1'b0),
    .ahb_haddr    (32'b0),
    .ahb_htrans   (2'b00),
    .ahb_hwrite   (1'b0),
    .ahb_hsize    (3'd2),
    .ahb_hburst   (3'd0),
    .ahb_hprot    (4'b0011),
    .ahb_hwdata   (32'b0),
    .ahb_hready   (1'b1),
    .ahb_hrdata   (ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // both clocks at the shift rate, the fabric clock a quarter period later
  initial begin
    forever #(SHIFT_HALF_NS) clk_core = ~clk_core;
  end

  initial begin
    #(FABRIC_PHASE_NS);
    forever #(SHIFT_HALF_NS) clk_fabric = ~clk_fabric;
  end

  // a chain takes max_length zeros to flush, max_length pattern bits, then max_length zeros to drain
  int max_length = 1024;
  int cycles;
  logic observed [CHAINS][3*MAX_LIMIT];
  bit chain_done [CHAINS];

  // pattern: 16-bit words {1, chain, word index} sent MSB first, so that the first bit is a one
  function automatic logic pattern_bit(int chain, int position);
    logic [15:0] word;
    word = {1'b1, chain[4:0], position[13:4]};
    return word[15 - position % 16];
  endfunction

  function automatic logic stimulus(int chain, int cycle);
    if (cycle >= max_length && cycle < 2 * max_length) begin
      return pattern_bit(chain, cycle - max_length);
    end
    return 1'b0;
  endfunction

  // each chain is sampled and driven on the falling edge of its own clock
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    initial begin
      wait (cycles > 0);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (chain < CORE_CHAINS) begin
          @(negedge clk_core);
        end else begin
          @(negedge clk_fabric);
        end
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = stimulus(chain, cycle);
      end
      chain_done[chain] = 1'b1;
    end
  end

  // flush value, length from the first pattern bit out, then every bit in order
  function automatic int check_chain(int chain);
    int length;
    int expected_length;
    int expected_inverted;
    logic inverted;
    logic expected;
    int mismatches;

    for (int cycle = max_length; cycle < cycles; cycle++) begin
      if ($isunknown(observed[chain][cycle])) begin
        $display("chain %0d: scan_out is %b at shift cycle %0d", chain, observed[chain][cycle], cycle);
        return 1;
      end
    end

    inverted = observed[chain][max_length];
    length = -1;
    for (int cycle = max_length; cycle < cycles; cycle++) begin
      if (observed[chain][cycle] !== inverted) begin
        length = cycle - max_length;
        break;
      end
    end
    if (length < 0) begin
      $display("chain %0d: no pattern bit came out in %0d cycles", chain, cycles - max_length);
      return 1;
    end

    mismatches = 0;
    for (int cycle = max_length; cycle < cycles; cycle++) begin
      expected = inverted ^ (cycle >= length ? stimulus(chain, cycle - length) : 1'b0);
      if (observed[chain][cycle] !== expected) begin
        if (mismatches < 4) begin
          $display("chain %0d: shift cycle %0d gave %b, expected %b", chain, cycle, observed[chain][cycle],
                   expected);
        end
        mismatches++;
      end
    end

    if (mismatches) begin
      $display("chain %0d: %0d flops, %s, %0d of %0d bits out of order", chain, length,
               inverted ? "inverting" : "not inverting", mismatches, cycles - max_length);
      return 1;
    end
    $display("chain %0d: %0d flops, %s, %0d pattern bits out in order", chain, length,
             inverted ? "inverting" : "not inverting", max_length);

    if (!$value$plusargs($sformatf("length_%0d=%%d", chain), expected_length) ||
        !$value$plusargs($sformatf("inverted_%0d=%%d", chain), expected_inverted)) begin
      $display("chain %0d: no length or inversion from the netlist", chain);
      return 1;
    end
    if (length != expected_length || inverted != expected_inverted[0]) begin
      $display("chain %0d: the netlist has %0d flops, %s", chain, expected_length,
               expected_inverted ? "inverting" : "not inverting");
      return 1;
    end
    return 0;
  endfunction

  initial begin
    int failures;

    void'($value$plusargs("max_length=%d", max_length));
    if (max_length < 16 || max_length > MAX_LIMIT) begin
      $error("max_length %0d is out of range", max_length);
      $finish;
    end
    cycles = 3 * max_length;

    wait (chain_done.and());

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      failures += check_chain(chain);
    end

    if (failures) begin
      $error("%0d of %0d chains failed", failures, CHAINS);
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
