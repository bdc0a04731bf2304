module mhp_ibuf #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_mode,
  input  logic                  read_valid,
  input  logic                  read_pair,
  input  logic [8:0]            read_word,
  input  logic                  write_valid,
  input  logic                  write_pair,
  input  logic [8:0]            write_word,
  input  logic [16*LANES-1:0]   write_data,
  output logic [16*LANES-1:0]   read_data
);

  localparam int WIDTH = 16 * LANES;

  logic         read_stage_valid;
  logic         read_stage_pair;
  logic [8:0]   read_stage_word;
  logic         read_issued_valid;
  logic [1:0]   read_issued_ram;
  logic         read_return_valid;
  logic [1:0]   read_return_ram;
  logic [127:0] write_hold;
  logic [127:0] ram_read_data [4];
  logic [127:0] read_selected;
  logic         write_hold_clock;
  logic         capture_clock;
  logic [WIDTH-1:0] read_capture;

  // read request register on the way to the macros
  always_ff @(posedge clk) begin
    if (rst) begin
      read_stage_valid <= 1'b0;
      read_stage_pair <= 1'b0;
      read_stage_word <= 9'd0;
    end else begin
      read_stage_valid <= read_valid;
      read_stage_pair <= read_pair;
      read_stage_word <= read_word;
    end
  end

  // which macro answers in the next cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      read_issued_valid <= 1'b0;
      read_issued_ram <= 2'd0;
      read_return_valid <= 1'b0;
      read_return_ram <= 2'd0;
    end else begin
      read_issued_valid <= read_stage_valid;
      read_issued_ram <= {read_stage_pair, read_stage_word[0]};
      read_return_valid <= read_issued_valid;
      read_return_ram <= read_issued_ram;
    end
  end

  // write data beside the macros
  mhp_clock_gate u_write_hold_gate (
    .clk      (clk),
    .enable   (write_valid),
    .reset    (rst),
    .test_mode(test_mode),
    .gated_clk(write_hold_clock)
  );

  always_ff @(posedge write_hold_clock) begin
    if (rst) begin
      write_hold <= 128'd0;
    end else begin
      write_hold <= 128'(write_data);
    end
  end

  // pair p holds words w in macro 2p + (w mod 2) at address w / 2
  for (genvar ram = 0; ram < 4; ram++) begin : g_ram
    localparam logic PAIR = 1'(ram / 2);
    localparam logic PARITY = 1'(ram % 2);

    logic read_request;
    logic write_request;

    assign read_request = read_stage_valid && read_stage_pair == PAIR && read_stage_word[0] == PARITY;
    assign write_request = write_valid && write_pair == PAIR && write_word[0] == PARITY;

    mhp_buf_ram u_buf_ram (
      .clk          (clk),
      .rst          (rst),
      .test_mode    (test_mode),
      .read_request (read_request),
      .read_address (read_stage_word[8:1]),
      .write_request(write_request),
      .write_address(write_word[8:1]),
      .write_data   (write_hold),
      .read_data    (ram_read_data[ram])
    );
  end

  // read capture beside the macros, loaded only in the cycle after a read
  always_comb begin
    case (read_return_ram)
      2'd0: read_selected = ram_read_data[0];
      2'd1: read_selected = ram_read_data[1];
      2'd2: read_selected = ram_read_data[2];
      default: read_selected = ram_read_data[3];
    endcase
  end

  mhp_clock_gate u_capture_gate (
    .clk      (clk),
    .enable   (read_return_valid),
    .reset    (rst),
    .test_mode(test_mode),
    .gated_clk(capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    read_capture <= read_selected[WIDTH-1:0];
  end

  assign read_data = read_capture;

endmodule
