module mhp_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,

  input  logic        reg_access,
  input  logic        reg_write,
  input  logic [3:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  output logic        ctrl_enable,
  output logic        ctrl_halt,
  output logic        error_desc,

  input  logic        blk_done,
  input  logic [7:0]  blk_done_tag,
  input  logic        lat_valid,
  input  logic [7:0]  lat_cycles,
  input  logic        desc_error,
  input  logic [4:0]  desc_error_code,
  input  logic [7:0]  desc_error_tag,
  input  logic        tpl_idle,
  input  logic        pred_idle,
  input  logic        desc_empty
);

  localparam logic [31:0] BLOCK_ID = 32'h4D48_5032;

  localparam logic [3:0] ADDR_ID = 4'h0;
  localparam logic [3:0] ADDR_CTRL = 4'h1;
  localparam logic [3:0] ADDR_STATUS = 4'h2;
  localparam logic [3:0] ADDR_BLOCKS = 4'h3;
  localparam logic [3:0] ADDR_LAST_TAG = 4'h4;
  localparam logic [3:0] ADDR_ERROR = 4'h5;
  localparam logic [3:0] ADDR_LATENCY = 4'h6;
  localparam logic [3:0] ADDR_SCRATCH = 4'h7;

  logic write_ctrl;
  logic write_error;
  logic write_scratch;
  logic clear_counts;
  logic clear_error;

  assign write_ctrl = reg_access & reg_write & (reg_addr == ADDR_CTRL);
  assign write_error = reg_access & reg_write & (reg_addr == ADDR_ERROR);
  assign write_scratch = reg_access & reg_write & (reg_addr == ADDR_SCRATCH);
  assign clear_counts = write_ctrl & reg_wdata[1];
  assign clear_error = write_error & reg_wdata[0];

  // control
  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl_enable <= 1'b1;
    end else if (write_ctrl) begin
      ctrl_enable <= reg_wdata[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl_halt <= 1'b0;
    end else if (write_ctrl) begin
      ctrl_halt <= reg_wdata[2];
    end
  end

  // status
  logic status_idle;

  always_ff @(posedge clk) begin
    if (rst) begin
      status_idle <= 1'b1;
    end else begin
      status_idle <= tpl_idle & pred_idle & desc_empty;
    end
  end

  // block count and last tag, a completion in the cycle of a clear counts after the clear
  logic [31:0] blocks;
  logic [7:0]  last_tag;
  logic        last_tag_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      blocks <= 32'd0;
    end else if (clear_counts) begin
      blocks <= {31'd0, blk_done};
    end else if (blk_done) begin
      blocks <= blocks + 32'd1;
    end
  end

  logic last_tag_clock;

  mhp_clock_gate u_last_tag_gate (
    .clk      (clk),
    .enable   (blk_done),
    .reset    (rst),
    .test_mode(test_mode),
    .gated_clk(last_tag_clock)
  );

  always_ff @(posedge last_tag_clock) begin
    if (rst) begin
      last_tag <= 8'd0;
      last_tag_valid <= 1'b0;
    end else begin
      last_tag <= blk_done_tag;
      last_tag_valid <= 1'b1;
    end
  end

  // template latency
  logic [7:0] latency_last;
  logic [7:0] latency_max;
  logic       latency_clock;

  mhp_clock_gate u_latency_gate (
    .clk      (clk),
    .enable   (lat_valid | clear_counts),
    .reset    (rst),
    .test_mode(test_mode),
    .gated_clk(latency_clock)
  );

  always_ff @(posedge latency_clock) begin
    if (rst) begin
      latency_last <= 8'd0;
    end else if (lat_valid) begin
      latency_last <= lat_cycles;
    end
  end

  always_ff @(posedge latency_clock) begin
    if (rst) begin
      latency_max <= 8'd0;
    end else if (clear_counts) begin
      latency_max <= lat_valid ? lat_cycles : 8'd0;
    end else if (lat_valid && lat_cycles > latency_max) begin
      latency_max <= lat_cycles;
    end
  end

  // descriptor error capture, a new error wins over a clear in the same cycle
  logic [4:0] error_code;
  logic [7:0] error_tag;
  logic       error_clock;

  mhp_clock_gate u_error_gate (
    .clk      (clk),
    .enable   (desc_error | clear_error),
    .reset    (rst),
    .test_mode(test_mode),
    .gated_clk(error_clock)
  );

  always_ff @(posedge error_clock) begin
    if (rst) begin
      error_desc <= 1'b0;
      error_code <= 5'd0;
      error_tag <= 8'd0;
    end else if (desc_error && (clear_error || !error_desc)) begin
      error_desc <= 1'b1;
      error_code <= desc_error_code;
      error_tag <= desc_error_tag;
    end else if (clear_error) begin
      error_desc <= 1'b0;
      error_code <= 5'd0;
      error_tag <= 8'd0;
    end
  end

  // scratch
  logic [31:0] scratch;
  logic        scratch_clock;

  mhp_clock_gate u_scratch_gate (
    .clk      (clk),
    .enable   (write_scratch),
    .reset    (rst),
    .test_mode(test_mode),
    .gated_clk(scratch_clock)
  );

  always_ff @(posedge scratch_clock) begin
    if (rst) begin
      scratch <= 32'd0;
    end else begin
      scratch <= reg_wdata;
    end
  end

  // read
  logic status_halted;

  assign status_halted = ctrl_halt & error_desc;

  always_comb begin
    case (reg_addr)
      ADDR_ID: reg_rdata = BLOCK_ID;
      ADDR_CTRL: reg_rdata = {29'd0, ctrl_halt, 1'b0, ctrl_enable};
      ADDR_STATUS: reg_rdata = {30'd0, status_halted, status_idle};
      ADDR_BLOCKS: reg_rdata = blocks;
      ADDR_LAST_TAG: reg_rdata = {23'd0, last_tag_valid, last_tag};
      ADDR_ERROR: reg_rdata = {8'd0, error_tag, 3'd0, error_code, 7'd0, error_desc};
      ADDR_LATENCY: reg_rdata = {16'd0, latency_max, latency_last};
      ADDR_SCRATCH: reg_rdata = scratch;
      default: reg_rdata = 32'd0;
    endcase
  end

endmodule
