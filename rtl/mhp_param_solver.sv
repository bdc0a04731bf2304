module mhp_param_solver (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_mode,

  input  logic                  block_valid,
  input  logic [2:0]            block_tcode,
  input  logic [1:0]            block_lic,
  input  logic [17:0]           block_sum_y,
  input  logic [1:0][17:0]      block_sum_x,
  input  logic [1:0][27:0]      block_sum_xy,
  input  logic [1:0][5:0]       block_msb,
  input  logic [1:0][15:0]      block_recip,
  input  logic [1:0]            block_flat,

  output logic                  par_valid,
  output logic [47:0]           par_set,
  output logic                  solver_idle
);

  logic                   block_clock;
  logic [2:0]             held_tcode;
  logic [1:0]             held_lic;
  logic [17:0]            held_sum_y;
  logic [1:0][17:0]       held_sum_x;
  logic [27:0]            held_sum_xy;
  logic [1:0][5:0]        held_msb;
  logic [1:0][15:0]       held_recip;
  logic [1:0]             held_flat;

  logic                   base_clock;
  logic signed [26:0]     offset_base;

  logic                   second_list;
  logic                   m1_input_valid;
  logic [17:0]            select_sum_x;
  logic [17:0]            select_sum_y;
  logic [27:0]            select_sum_xy;
  logic [2:0]             select_tcode;

  logic                   m1_clock;
  logic                   m1_valid;
  logic                   m1_list;
  logic [26:0]            m1_product_high;
  logic [26:0]            m1_product_low;
  logic [35:0]            m1_shifted_xy;

  logic                   m2_clock;
  logic                   m2_valid;
  logic                   m2_list;
  logic signed [36:0]     m2_numerator;

  logic                   s1_clock;
  logic                   s1_valid;
  logic                   s1_list;
  logic signed [44:0]     s1_product_high;
  logic signed [44:0]     s1_product_low;

  logic                   s2_clock;
  logic                   s2_valid;
  logic                   s2_list;
  logic signed [53:0]     s2_product;

  logic                   s3_clock;
  logic                   s3_valid;
  logic                   s3_list;
  logic signed [43:0]     s3_quotient;

  logic                   s4_clock;
  logic                   s4_valid;
  logic                   s4_list;
  logic signed [7:0]      s4_scale;
  logic signed [7:0]      s4_scale_next;

  logic                   o1_clock;
  logic                   o1_valid;
  logic                   o1_list;
  logic signed [7:0]      o1_scale;
  logic signed [26:0]     o1_total;

  logic signed [26:0]     o2_shifted;
  logic signed [15:0]     o2_offset;

  // block held for list 1 and the later stages
  mhp_clock_gate u_block_gate (
    .clk      (clk),
    .enable   (block_valid),
    .reset    (rst),
    .test_mode(test_mode),
    .gated_clk(block_clock)
  );

  always_ff @(posedge block_clock) begin
    held_tcode <= block_tcode;
    held_lic <= block_lic;
    held_sum_y <= block_sum_y;
    held_sum_x <= block_sum_x;
    held_sum_xy <= block_sum_xy[1];
    held_msb <= block_msb;
    held_recip <= block_recip;
    held_flat <= block_flat;
  end

  // offset numerator base (Sy << 5) + 2^n, shared by both lists
  mhp_clock_gate u_base_gate (
    .clk      (clk),
    .enable   (second_list),
    .reset    (rst),
    .test_mode(test_mode),
    .gated_clk(base_clock)
  );

  always_ff @(posedge base_clock) begin
    offset_base <= 27'({held_sum_y, 5'd0}) + (27'd4 << held_tcode);
  end

  // list 0 enters from the block inputs, list 1 from the held copy a cycle later
  always_ff @(posedge clk) begin
    if (rst) begin
      second_list <= 1'b0;
    end else begin
      second_list <= block_valid;
    end
  end

  assign m1_input_valid = block_valid | second_list;
  assign select_sum_x = second_list ? held_sum_x[1] : block_sum_x[0];
  assign select_sum_y = second_list ? held_sum_y : block_sum_y;
  assign select_sum_xy = second_list ? held_sum_xy : block_sum_xy[0];
  assign select_tcode = second_list ? held_tcode : block_tcode;

  // Sx * Sy as two 18x9 halves
  mhp_clock_gate u_m1_gate (
    .clk      (clk),
    .enable   (m1_input_valid),
    .reset    (rst),
    .test_mode(test_mode),
    .gated_clk(m1_clock)
  );

  always_ff @(posedge m1_clock) begin
    m1_product_high <= 27'(select_sum_x) * 27'(select_sum_y[17:9]);
    m1_product_low <= 27'(select_sum_x) * 27'(select_sum_y[8:0]);
    m1_shifted_xy <= 36'(select_sum_xy) << (4'(select_tcode) + 4'd2);
  end

  // numerator
  mhp_clock_gate u_m2_gate (
    .clk      (clk),
    .enable   (m1_valid),
    .reset    (rst),
    .test_mode(test_mode),
    .gated_clk(m2_clock)
  );

  always_ff @(posedge m2_clock) begin
    m2_numerator <= 37'(m1_shifted_xy) - (37'(m1_product_high) << 9) - 37'(m1_product_low);
  end

  // numerator times reciprocal as two 37x8 halves
  mhp_clock_gate u_s1_gate (
    .clk      (clk),
    .enable   (m2_valid),
    .reset    (rst),
    .test_mode(test_mode),
    .gated_clk(s1_clock)
  );

  always_ff @(posedge s1_clock) begin
    s1_product_high <= m2_numerator * $signed({1'b0, held_recip[m2_list][15:8]});
    s1_product_low <= m2_numerator * $signed({1'b0, held_recip[m2_list][7:0]});
  end

  mhp_clock_gate u_s2_gate (
    .clk      (clk),
    .enable   (s1_valid),
    .reset    (rst),
    .test_mode(test_mode),
    .gated_clk(s2_clock)
  );

  always_ff @(posedge s2_clock) begin
    s2_product <= (54'(s1_product_high) <<< 8) + 54'(s1_product_low) + $signed(54'd512 << held_msb[s1_list]);
  end

  // shift by k + 10
  mhp_clock_gate u_s3_gate (
    .clk      (clk),
    .enable   (s2_valid),
    .reset    (rst),
    .test_mode(test_mode),
    .gated_clk(s3_clock)
  );

  always_ff @(posedge s3_clock) begin
    s3_quotient <= 44'((s2_product >>> 10) >>> held_msb[s2_list]);
  end

  // scale clip, flat template and LIC off
  always_comb begin
    if (s3_quotient > 44'sd127) begin
      s4_scale_next = 8'sd127;
    end else if (s3_quotient < -44'sd128) begin
      s4_scale_next = -8'sd128;
    end else begin
      s4_scale_next = 8'(s3_quotient);
    end
    if (held_flat[s3_list] | ~held_lic[s3_list]) begin
      s4_scale_next = 8'sd32;
    end
  end

  mhp_clock_gate u_s4_gate (
    .clk      (clk),
    .enable   (s3_valid),
    .reset    (rst),
    .test_mode(test_mode),
    .gated_clk(s4_clock)
  );

  always_ff @(posedge s4_clock) begin
    s4_scale <= s4_scale_next;
  end

  // offset total (Sy << 5) + 2^n - a * Sx
  mhp_clock_gate u_o1_gate (
    .clk      (clk),
    .enable   (s4_valid),
    .reset    (rst),
    .test_mode(test_mode),
    .gated_clk(o1_clock)
  );

  always_ff @(posedge o1_clock) begin
    o1_scale <= s4_scale;
    o1_total <= offset_base - s4_scale * $signed({1'b0, held_sum_x[s4_list]});
  end

  // offset shift by n + 1 and saturation
  always_comb begin
    o2_shifted = o1_total >>> (4'(held_tcode) + 4'd3);
    if (o2_shifted > 27'sd32767) begin
      o2_offset = 16'sh7fff;
    end else if (o2_shifted < -27'sd32768) begin
      o2_offset = 16'sh8000;
    end else begin
      o2_offset = 16'(o2_shifted);
    end
    if (~held_lic[o1_list]) begin
      o2_offset = '0;
    end
  end

  // parameter set, a0 and b0 then a1 and b1
  for (genvar list = 0; list < 2; list++) begin : g_out
    logic        out_clock;
    logic [23:0] list_set;

    mhp_clock_gate u_out_gate (
      .clk      (clk),
      .enable   (o1_valid && o1_list == list),
      .reset    (rst),
      .test_mode(test_mode),
      .gated_clk(out_clock)
    );

    always_ff @(posedge out_clock) begin
      list_set <= {o2_offset, o1_scale};
    end

    assign par_set[24*list +: 24] = list_set;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      m1_valid <= 1'b0;
      m1_list <= 1'b0;
      m2_valid <= 1'b0;
      m2_list <= 1'b0;
      s1_valid <= 1'b0;
      s1_list <= 1'b0;
      s2_valid <= 1'b0;
      s2_list <= 1'b0;
      s3_valid <= 1'b0;
      s3_list <= 1'b0;
      s4_valid <= 1'b0;
      s4_list <= 1'b0;
      o1_valid <= 1'b0;
      o1_list <= 1'b0;
      par_valid <= 1'b0;
    end else begin
      m1_valid <= m1_input_valid;
      m1_list <= second_list;
      m2_valid <= m1_valid;
      m2_list <= m1_list;
      s1_valid <= m2_valid;
      s1_list <= m2_list;
      s2_valid <= s1_valid;
      s2_list <= s1_list;
      s3_valid <= s2_valid;
      s3_list <= s2_list;
      s4_valid <= s3_valid;
      s4_list <= s3_list;
      o1_valid <= s4_valid;
      o1_list <= s4_list;
      par_valid <= o1_valid & o1_list;
    end
  end

  assign solver_idle = ~(second_list | m1_valid | m2_valid | s1_valid | s2_valid | s3_valid | s4_valid | o1_valid | par_valid);

endmodule
