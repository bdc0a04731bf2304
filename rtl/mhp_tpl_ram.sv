module mhp_tpl_ram (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  logic read_clock;
  logic write_clock;

  // each port's gate takes the registered enable of that port, which the macro samples on
  // the edge that the gate passes
  mhp_clock_gate u_read_gate (
    .clk      (clk),
    .enable   (read_enable),
    .reset    (rst),
    .test_mode(test_mode),
    .gated_clk(read_clock)
  );

  mhp_clock_gate u_write_gate (
    .clk      (clk),
    .enable   (write_enable),
    .reset    (rst),
    .test_mode(test_mode),
    .gated_clk(write_clock)
  );

  fakeregfile_128x64 u_macro (
    .rclk     (read_clock),
    .ren_in   (read_enable),
    .raddr_in (read_address),
    .rdata_out(read_data),
    .wclk     (write_clock),
    .wen_in   (write_enable),
    .waddr_in (write_address),
    .wdata_in (write_data),
    .wmask_in (write_mask)
  );

  // checks start after the first reset, since the start state is arbitrary
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  // an unknown address with an enable corrupts the macro
  read_address_known : assert property (@(posedge clk) disable iff (rst || !checks_armed) read_enable |-> !$isunknown(read_address));
  write_address_known : assert property (@(posedge clk) disable iff (rst || !checks_armed) write_enable |-> !$isunknown(write_address));

  // macro edges against each port's enable, counted between falling edges of clk
  int unsigned read_edges = 0;
  int unsigned read_edges_seen = 0;
  int unsigned write_edges = 0;
  int unsigned write_edges_seen = 0;
  logic read_at_edge = 1'b0;
  logic write_at_edge = 1'b0;
  logic reset_at_edge = 1'b1;

  always @(posedge read_clock) begin
    read_edges <= read_edges + 1;
  end

  always @(posedge write_clock) begin
    write_edges <= write_edges + 1;
  end

  always @(posedge clk) begin
    read_at_edge <= read_enable;
    write_at_edge <= write_enable;
    reset_at_edge <= rst;
  end

  always @(negedge clk) begin
    read_edges_seen <= read_edges;
    write_edges_seen <= write_edges;
  end

  read_edge_only_when_enabled: assert property (@(negedge clk) disable iff (reset_at_edge || test_mode || !checks_armed)
    read_edges != read_edges_seen |-> read_at_edge);
  read_edge_whenever_enabled: assert property (@(negedge clk) disable iff (reset_at_edge || test_mode || !checks_armed)
    read_at_edge |-> read_edges == read_edges_seen + 1);
  write_edge_only_when_enabled: assert property (@(negedge clk) disable iff (reset_at_edge || test_mode || !checks_armed)
    write_edges != write_edges_seen |-> write_at_edge);
  write_edge_whenever_enabled: assert property (@(negedge clk) disable iff (reset_at_edge || test_mode || !checks_armed)
    write_at_edge |-> write_edges == write_edges_seen + 1);

endmodule
