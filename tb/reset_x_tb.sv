`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_HALF_NS = 0.421;
  localparam real FABRIC_HALF_NS = 1.25;
  localparam real FABRIC_PHASE_NS = 0.3;
  localparam real CORE_RESET_NS = 13.472;
  localparam real FABRIC_RESET_NS = 10.0;
  localparam int MAX_REPORTS = 10;

  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_fabric_n = 1'b1;

  // data buses stay unknown, only handshakes and modes are driven
  logic hyp_valid = 1'b0;
  logic reftpl_valid = 1'b0;
  logic rectpl_valid = 1'b0;
  logic desc_valid = 1'b0;
  logic pred_ready = 1'b0;
  logic [255:0] hyp_data = 'x;
  logic [79:0] reftpl_data = 'x;
  logic [39:0] rectpl_data = 'x;
  logic [63:0] desc_data = 'x;
  logic ahb_hsel = 1'b0;
  logic [31:0] ahb_haddr = 'x;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'bx;
  logic [2:0] ahb_hsize = 'x;
  logic [2:0] ahb_hburst = 'x;
  logic [3:0] ahb_hprot = 'x;
  logic [31:0] ahb_hwdata = 'x;
  logic ahb_hready;
  logic [16:0] scan_in = 'x;

  logic hyp_ready;
  logic reftpl_ready;
  logic rectpl_ready;
  logic desc_ready;
  logic pred_valid;
  logic [79:0] pred_data;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [16:0] scan_out;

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
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  initial begin
    forever #(CORE_HALF_NS) clk_core = ~clk_core;
  end

  initial begin
    #(FABRIC_PHASE_NS);
    forever #(FABRIC_HALF_NS) clk_fabric = ~clk_fabric;
  end

  // ready outputs and pred_valid are gated by the synchronized reset, so they are checked from the
  // second rising edge after the pin first falls. the other registered outputs take their reset value
  // one edge later, when the registers first see the synchronized reset.
  int core_edges = -1;
  int fabric_edges = -1;
  int unknown_samples = 0;
  int failures = 0;
  int core_samples = 0;
  int fabric_samples = 0;

  initial begin
    @(negedge clk_core);
    if (!$isunknown({hyp_ready, desc_ready, pred_valid})) begin
      failures++;
      $display("the start state is not unknown");
    end
  end

  initial begin
    @(negedge rst_core_n);
    core_edges = 0;
    forever @(posedge clk_core) core_edges++;
  end

  initial begin
    @(negedge rst_fabric_n);
    fabric_edges = 0;
    forever @(posedge clk_fabric) fabric_edges++;
  end

  function automatic void report(string domain, string values);
    unknown_samples++;
    if (unknown_samples <= MAX_REPORTS) begin
      $display("%0.3f ns %s: unknown control output: %s", $realtime, domain, values);
    end
  endfunction

  always @(negedge clk_core) begin
    if (core_edges >= 2) begin
      core_samples++;
      if ($isunknown({hyp_ready, reftpl_ready, rectpl_ready, desc_ready, pred_valid})) begin
        report("clk_core", $sformatf("hyp_ready %b reftpl_ready %b rectpl_ready %b desc_ready %b pred_valid %b",
                                     hyp_ready, reftpl_ready, rectpl_ready, desc_ready, pred_valid));
      end
    end
    if (core_edges >= 3 && $isunknown(scan_out[15:0])) begin
      report("clk_core", $sformatf("scan_out[15:0] %b", scan_out[15:0]));
    end
  end

  always @(negedge clk_fabric) begin
    if (fabric_edges >= 3) begin
      fabric_samples++;
      if ($isunknown({ahb_hreadyout, ahb_hresp, scan_out[16]})) begin
        report("clk_fabric", $sformatf("ahb_hreadyout %b ahb_hresp %b scan_out[16] %b",
                                       ahb_hreadyout, ahb_hresp, scan_out[16]));
      end
    end
  end

  // one register access, the address and data buses unknown outside their phases
  task automatic ahb_access(input logic write, input logic [31:0] address, input logic [31:0] data,
                           output logic [31:0] rdata);
    int waited;
    @(negedge clk_fabric);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'b0011;
    waited = 0;
    while (ahb_hreadyout !== 1'b1 && waited < 200) begin
      @(negedge clk_fabric);
      waited++;
    end
    @(negedge clk_fabric);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 'x;
    ahb_hwrite = 1'bx;
    ahb_hsize = 'x;
    ahb_hwdata = write ? data : 'x;
    while (ahb_hreadyout !== 1'b1 && waited < 200) begin
      @(negedge clk_fabric);
      waited++;
    end
    rdata = ahb_hrdata;
    ahb_hwdata = 'x;
    if (waited >= 200) begin
      failures++;
      $display("%0.3f ns: register access to %h did not complete", $realtime, address);
    end
  endtask

  task automatic expect_read(input logic [31:0] address, input logic [31:0] expected);
    logic [31:0] data;
    ahb_access(1'b0, address, 32'h0, data);
    if (data !== expected) begin
      failures++;
      $display("%0.3f ns: register %h reads %h, expected %h", $realtime, address, data, expected);
    end
  endtask

  // both resets at their minimum lengths, released apart
  initial begin
    logic [31:0] data;
    int gates_watched;
    int gate_faults;

    repeat (3) @(posedge clk_core);
    #0.2;
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    fork
      #(FABRIC_RESET_NS) rst_fabric_n = 1'b1;
      #(CORE_RESET_NS) rst_core_n = 1'b1;
    join

    repeat (8) @(posedge clk_fabric);
    expect_read(32'h00, 32'h4D48_5032);
    ahb_access(1'b1, 32'h1C, 32'h5A5A_0F0F, data);

    // each reset alone
    @(negedge clk_fabric);
    #0.2;
    rst_fabric_n = 1'b0;
    #(FABRIC_RESET_NS) rst_fabric_n = 1'b1;
    repeat (4) @(posedge clk_fabric);
    expect_read(32'h1C, 32'h5A5A_0F0F);

    @(negedge clk_core);
    #0.2;
    rst_core_n = 1'b0;
    #(CORE_RESET_NS) rst_core_n = 1'b1;
    repeat (8) @(posedge clk_fabric);
    expect_read(32'h1C, 32'h0);
    repeat (40) @(posedge clk_core);

    gates_watched = reset_rules::gates_watched;
    gate_faults = reset_rules::faults;
    if (core_samples < 100 || fabric_samples < 40 || gates_watched < 100) begin
      failures++;
      $display("too few samples: %0d on clk_core, %0d on clk_fabric, %0d clock gates", core_samples, fabric_samples,
               gates_watched);
    end
    $display("%0d samples on clk_core, %0d on clk_fabric, %0d with an unknown control output",
             core_samples, fabric_samples, unknown_samples);
    $display("%0d clock gates watched, %0d faults", gates_watched, gate_faults);
    if (failures || unknown_samples || gate_faults) begin
      $error("%0d unknown control outputs, %0d clock gate faults, %0d other failures", unknown_samples, gate_faults,
             failures);
      $display("RESET FAIL");
    end else begin
      $display("RESET PASS");
    end
    $finish;
  end

endmodule
