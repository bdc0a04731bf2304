module mhp_reg_bridge (
  input  logic        clk_fabric,
  input  logic        rst_fabric,
  input  logic        fabric_raise,
  input  logic        fabric_drop,
  input  logic        fabric_write,
  input  logic [3:0]  fabric_addr,
  input  logic [31:0] fabric_wdata,
  output logic        fabric_ack,
  output logic        fabric_core_reset,
  output logic [31:0] fabric_rdata,

  input  logic        clk_core,
  input  logic        rst_core,
  output logic        reg_access,
  output logic        reg_write,
  output logic [3:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  // fabric side request
  logic        request;
  logic        held_write;
  logic [3:0]  held_addr;
  logic [31:0] held_wdata;
  logic        core_ack;
  logic        core_up;
  logic        ack_sync;
  logic        core_up_sync;
  logic [31:0] held_rdata;

  always_ff @(posedge clk_fabric) begin
    if (rst_fabric) begin
      request <= 1'b0;
    end else if (fabric_raise) begin
      request <= 1'b1;
    end else if (fabric_drop) begin
      request <= 1'b0;
    end
  end

  // the held words take no reset, so a fabric reset can never change them under the core
  always_ff @(posedge clk_fabric) begin
    if (fabric_raise && !rst_fabric) begin
      held_write <= fabric_write;
      held_addr <= fabric_addr;
      held_wdata <= fabric_wdata;
    end
  end

  mhp_sync #(.WIDTH(1)) u_ack_sync (
    .clk(clk_fabric),
    .d  (core_ack),
    .q  (ack_sync)
  );

  mhp_sync #(.WIDTH(1)) u_core_up_sync (
    .clk(clk_fabric),
    .d  (core_up),
    .q  (core_up_sync)
  );

  assign fabric_ack = ack_sync;
  assign fabric_core_reset = ~core_up_sync;

  always_ff @(posedge clk_fabric) begin
    if (request && ack_sync) begin
      fabric_rdata <= held_rdata;
    end
  end

  // core side
  logic request_sync;
  logic armed;
  logic start;

  mhp_sync #(.WIDTH(1)) u_request_sync (
    .clk(clk_core),
    .d  (request),
    .q  (request_sync)
  );

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      core_up <= 1'b0;
    end else begin
      core_up <= 1'b1;
    end
  end

  // a request still high from before a core reset is ignored until it has been seen low
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      armed <= 1'b0;
    end else if (!request_sync) begin
      armed <= 1'b1;
    end
  end

  assign start = armed & request_sync & ~core_ack & ~reg_access;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      reg_access <= 1'b0;
    end else begin
      reg_access <= start;
    end
  end

  always_ff @(posedge clk_core) begin
    if (start) begin
      reg_write <= held_write;
      reg_addr <= held_addr;
      reg_wdata <= held_wdata;
    end
  end

  always_ff @(posedge clk_core) begin
    if (reg_access) begin
      held_rdata <= reg_rdata;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      core_ack <= 1'b0;
    end else begin
      core_ack <= reg_access | (core_ack & request_sync);
    end
  end

endmodule
