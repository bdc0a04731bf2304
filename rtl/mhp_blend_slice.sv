module mhp_blend_slice (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic [15:0] lane_result,
  input  logic [15:0] read_word,
  input  logic        read_load,
  input  logic [1:0]  sum_mode,
  input  logic        sum_load,
  input  logic        value_load,
  input  logic        result_load,
  input  logic        result_write,
  output logic [15:0] slice_result
);

  localparam logic [1:0] MODE_QUARTER = 2'd1;
  localparam logic [1:0] MODE_EIGHTH = 2'd2;

  logic signed [19:0] read_wide;
  logic signed [19:0] read_term_next;
  logic               read_clock;
  logic signed [19:0] read_term;
  logic signed [15:0] lane_sample;
  logic signed [19:0] lane_wide;
  logic               sum_pass;
  logic               sum_quarter;
  logic               sum_eighth;
  logic signed [19:0] lane_term;
  logic signed [19:0] blend_sum_next;
  logic               sum_clock;
  logic signed [16:0] blend_sum;
  logic signed [15:0] blend_value_next;
  logic               value_clock;
  logic signed [15:0] blend_value;
  logic signed [16:0] output_sum;
  logic [9:0]         output_sample;
  logic               result_clock;

  // (8 - c) * v + c * h + 4 with c = 2 or -1, or 8 * h + 4 to pass the lane
  // result through, with -h as an inverted copy and a carry in

  // second read stage, beside the lane
  // The read term (8 - c) * v is formed here, where the beat's mode is already known, so that the
  // sum stage adds two operands and not three. Every beat loads it, a pass beat with zero.
  assign read_wide = 20'(signed'(read_word));

  always_comb begin
    case (sum_mode)
      MODE_QUARTER: read_term_next = (read_wide <<< 2) + (read_wide <<< 1);
      MODE_EIGHTH: read_term_next = (read_wide <<< 3) + read_wide;
      default: read_term_next = 20'sd0;
    endcase
  end

  mhp_clock_gate u_read_gate (
    .clk      (clk),
    .enable   (read_load),
    .reset    (rst),
    .test_mode(test_mode),
    .gated_clk(read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_term <= read_term_next;
  end

  // blend selects, decoded a cycle ahead of the sum
  always_ff @(posedge clk) begin
    if (rst) begin
      sum_pass <= 1'b1;
      sum_quarter <= 1'b0;
      sum_eighth <= 1'b0;
    end else begin
      sum_pass <= sum_mode != MODE_QUARTER && sum_mode != MODE_EIGHTH;
      sum_quarter <= sum_mode == MODE_QUARTER;
      sum_eighth <= sum_mode == MODE_EIGHTH;
    end
  end

  assign lane_sample = lane_result;
  assign lane_wide = 20'(lane_sample);

  assign lane_term = ({20{sum_quarter}} & (lane_wide <<< 1))
                   | ({20{sum_eighth}} & ~lane_wide)
                   | ({20{sum_pass}} & (lane_wide <<< 3));
  assign blend_sum_next = read_term + lane_term + 20'sd4 + 20'(sum_eighth);

  mhp_clock_gate u_sum_gate (
    .clk      (clk),
    .enable   (sum_load),
    .reset    (rst),
    .test_mode(test_mode),
    .gated_clk(sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    blend_sum <= blend_sum_next[19:3];
  end

  // saturation of the sum shifted by 3
  always_comb begin
    if (blend_sum[16] == blend_sum[15]) begin
      blend_value_next = blend_sum[15:0];
    end else begin
      blend_value_next = {blend_sum[16], {15{~blend_sum[16]}}};
    end
  end

  mhp_clock_gate u_value_gate (
    .clk      (clk),
    .enable   (value_load),
    .reset    (rst),
    .test_mode(test_mode),
    .gated_clk(value_clock)
  );

  always_ff @(posedge value_clock) begin
    blend_value <= blend_value_next;
  end

  // output rounding by 4 and clip to 10 bits
  assign output_sum = 17'(blend_value) + 17'sd8;

  always_comb begin
    if (output_sum[16]) begin
      output_sample = 10'd0;
    end else if (output_sum[15:14] != 2'd0) begin
      output_sample = 10'd1023;
    end else begin
      output_sample = output_sum[13:4];
    end
  end

  mhp_clock_gate u_result_gate (
    .clk      (clk),
    .enable   (result_load),
    .reset    (rst),
    .test_mode(test_mode),
    .gated_clk(result_clock)
  );

  always_ff @(posedge result_clock) begin
    if (result_write) begin
      slice_result <= blend_value;
    end else begin
      slice_result <= {6'd0, output_sample};
    end
  end

endmodule
