module mhp_buf_ram (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         read_request,
  input  logic [7:0]   read_address,
  input  logic         write_request,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic       chip_enable;
  logic       write_enable;
  logic [7:0] address;
  logic       ram_clock;

  // macro inputs come straight from reset registers, because an unknown
  // address with the chip enable set would corrupt the whole array
  always_ff @(posedge clk) begin
    if (rst) begin
      chip_enable <= 1'b0;
      write_enable <= 1'b0;
      address <= 8'd0;
    end else begin
      chip_enable <= read_request | write_request;
      write_enable <= write_request;
      if (read_request | write_request) begin
        address <= write_request ? write_address : read_address;
      end
    end
  end

  // The macro acts on the edge after the one that sets chip_enable, and the gate passes the
  // edge after a cycle with its enable high, so the gate takes chip_enable itself. The request
  // term that loads chip_enable would pass the edge before the access and block the access.
  mhp_clock_gate u_clock_gate (
    .clk      (clk),
    .enable   (chip_enable),
    .reset    (rst),
    .test_mode(test_mode),
    .gated_clk(ram_clock)
  );

  // write_data must come from a reset register loaded together with the request
  fakeram_256x128 u_ram (
    .clk    (ram_clock),
    .ce_in  (chip_enable),
    .we_in  (write_enable),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

  // checks start after the first reset, since the start state is arbitrary
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  read_write_exclusive: assert property (@(posedge clk) disable iff (rst || !checks_armed) !(read_request && write_request));

  // macro edges against chip_enable, counted between falling edges of clk
  int unsigned ram_edges = 0;
  int unsigned ram_edges_seen = 0;
  logic enable_at_edge = 1'b0;
  logic reset_at_edge = 1'b1;

  always @(posedge ram_clock) begin
    ram_edges <= ram_edges + 1;
  end

  always @(posedge clk) begin
    enable_at_edge <= chip_enable;
    reset_at_edge <= rst;
  end

  always @(negedge clk) begin
    ram_edges_seen <= ram_edges;
  end

  edge_only_when_enabled: assert property (@(negedge clk) disable iff (reset_at_edge || test_mode || !checks_armed)
    ram_edges != ram_edges_seen |-> enable_at_edge);
  edge_whenever_enabled: assert property (@(negedge clk) disable iff (reset_at_edge || test_mode || !checks_armed)
    enable_at_edge |-> ram_edges == ram_edges_seen + 1);

endmodule
