// The change of release 1.2 as logic in front of the release 1.1 registers. Its inputs are
// register pins of the routed base, most of them inverting outputs, and its outputs replace the
// data inputs of the registers whose next state changes.
module halt_patch (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       access_n,
  input  logic       write_n,
  input  logic [3:0] addr_n,
  input  logic       wdata_halt_n,
  input  logic       error_desc_n,
  input  logic       desc_error_n,
  input  logic       port_error,
  input  logic       enable_n,
  input  logic [2:0] rdata_next,
  output logic       enable_n_d,
  output logic [2:0] rdata_d
);

  // register addresses, inverted
  localparam logic [3:0] ID_N = 4'b1111;
  localparam logic [3:0] CTRL_N = 4'b1110;
  localparam logic [3:0] STATUS_N = 4'b1101;

  // CTRL.HALT
  logic halt;
  logic write_ctrl;

  assign write_ctrl = ~access_n & ~write_n & (addr_n == CTRL_N);

  always_ff @(posedge clk) begin
    halt <= reset_n & (write_ctrl ? ~wdata_halt_n : halt);
  end

  // descriptor port
  // CTRL.ENABLE reaches ready_q only as an AND term, so the halt is folded into that term, which
  // comes straight from a register and arrives well ahead of the queue count.
  assign enable_n_d = enable_n | (halt & (~error_desc_n | ~desc_error_n | port_error));

  // read data: ID bits 1:0, CTRL.HALT, STATUS.HALTED
  logic read_id;
  logic read_ctrl;
  logic read_status;

  assign read_id = ~access_n & (addr_n == ID_N);
  assign read_ctrl = ~access_n & (addr_n == CTRL_N);
  assign read_status = ~access_n & (addr_n == STATUS_N);

  assign rdata_d[0] = rdata_next[0] & ~read_id;
  assign rdata_d[1] = rdata_next[1] | read_id | (read_status & halt & ~error_desc_n);
  assign rdata_d[2] = rdata_next[2] | (read_ctrl & halt);

endmodule
