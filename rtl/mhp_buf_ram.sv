module mhp_buf_ram (
  input  logic         clk,
  input  logic         rst,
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
      address <= write_request ? write_address : read_address;
    end
  end

  // write_data must come from a reset register loaded together with the request
  fakeram_256x128 u_ram (
    .clk    (clk),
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

endmodule
