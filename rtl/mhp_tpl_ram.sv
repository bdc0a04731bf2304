module mhp_tpl_ram (
  input  logic        clk,
  input  logic        rst,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  fakeregfile_128x64 u_macro (
    .rclk     (clk),
    .ren_in   (read_enable),
    .raddr_in (read_address),
    .rdata_out(read_data),
    .wclk     (clk),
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

endmodule
