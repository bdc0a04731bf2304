module mhp_tpl_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        push,
  input  logic [39:0] push_data,
  input  logic        fetch,
  output logic [39:0] fetch_data,
  output logic [7:0]  count
);

  logic        write_enable_q;
  logic [6:0]  write_address_q;
  logic [39:0] write_data_q;
  logic        read_enable_q;
  logic [6:0]  read_address_q;
  logic [63:0] read_word;
  logic        write_data_clock;

  // the address registers are the queue pointers and step after each access
  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable_q <= 1'b0;
      write_address_q <= '0;
      read_enable_q <= 1'b0;
      read_address_q <= '0;
      count <= '0;
    end else begin
      write_enable_q <= push;
      if (write_enable_q) begin
        write_address_q <= write_address_q + 7'd1;
      end
      read_enable_q <= fetch;
      if (read_enable_q) begin
        read_address_q <= read_address_q + 7'd1;
      end
      count <= count + 8'(push) - 8'(fetch);
    end
  end

  // write data, loaded with a push
  mhp_clock_gate u_write_data_gate (
    .clk      (clk),
    .enable   (push),
    .reset    (rst),
    .test_mode(test_mode),
    .gated_clk(write_data_clock)
  );

  always_ff @(posedge write_data_clock) begin
    if (rst) begin
      write_data_q <= '0;
    end else begin
      write_data_q <= push_data;
    end
  end

  mhp_tpl_ram u_ram (
    .clk          (clk),
    .rst          (rst),
    .test_mode    (test_mode),
    .read_enable  (read_enable_q),
    .read_address (read_address_q),
    .read_data    (read_word),
    .write_enable (write_enable_q),
    .write_address(write_address_q),
    .write_data   ({24'd0, write_data_q}),
    .write_mask   ({64{1'b1}})
  );

  assign fetch_data = read_word[39:0];

  // checks start after the first reset, since the start state is arbitrary
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  no_overflow : assert property (@(posedge clk) disable iff (rst || !checks_armed) push |-> count < 8'd128);
  no_underflow : assert property (@(posedge clk) disable iff (rst || !checks_armed) fetch |-> count != 8'd0);

endmodule
