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

  // list, LIC enable, scale forced to 1.0 and the divisor's leading one, carried
  // down the pipeline with each list
  typedef struct packed {
    logic       list;
    logic       lic;
    logic       keep_scale;
    logic [5:0] msb;
  } list_tag_t;

  logic                   block_clock;
  logic [2:0]             held_tcode;
  logic [17:0]            held_sum_y;
  logic [1:0][17:0]       held_sum_x;
  logic [27:0]            held_sum_xy;
  logic [15:0]            held_recip;
  list_tag_t              held_tag;

  logic                   base_clock;
  logic signed [26:0]     offset_base;

  logic                   second_list;
  logic                   op_load;
  logic                   op_clock;
  logic                   op_valid;
  logic [17:0]            op_sum_x;
  logic [27:0]            op_sum_xy;
  logic [15:0]            op_recip;
  list_tag_t              op_tag;

  logic                   m1_clock;
  logic                   m1_valid;
  logic [26:0]            m1_product_high;
  logic [26:0]            m1_product_low;
  logic [35:0]            m1_shifted_xy;
  logic [15:0]            m1_recip;
  list_tag_t              m1_tag;

  logic                   m2_clock;
  logic                   m2_valid;
  logic [35:0]            m2_product;
  logic [35:0]            m2_shifted_xy;
  logic [15:0]            m2_recip;
  list_tag_t              m2_tag;

  logic                   m3_clock;
  logic                   m3_valid;
  logic signed [36:0]     m3_numerator;
  logic [15:0]            m3_recip;
  list_tag_t              m3_tag;

  logic                   s1_clock;
  logic                   s1_valid;
  logic signed [40:0]     s1_quarter [4];
  list_tag_t              s1_tag;

  logic                   s2_clock;
  logic                   s2_valid;
  logic signed [53:0]     s2_product;
  list_tag_t              s2_tag;

  logic                   s3_clock;
  logic                   s3_valid;
  logic signed [43:0]     s3_quotient;
  logic                   s3_half;
  list_tag_t              s3_tag;

  logic                   s4_clock;
  logic                   s4_valid;
  logic signed [7:0]      s4_scale;
  logic signed [7:0]      s4_scale_next;
  logic [17:0]            s4_sum_x;
  list_tag_t              s4_tag;

  logic                   o1_clock;
  logic                   o1_valid;
  logic signed [7:0]      o1_scale;
  logic signed [23:0]     o1_total;
  list_tag_t              o1_tag;

  logic signed [23:0]     o2_shifted;
  logic signed [15:0]     o2_offset;

  // block held for list 1 and for the offset
  mhp_clock_gate u_block_gate (
    .clk      (clk),
    .enable   (block_valid),
    .reset    (rst),
    .test_mode(test_mode),
    .gated_clk(block_clock)
  );

  always_ff @(posedge block_clock) begin
    held_tcode <= block_tcode;
    held_sum_y <= block_sum_y;
    held_sum_x <= block_sum_x;
    held_sum_xy <= block_sum_xy[1];
    held_recip <= block_recip[1];
    held_tag <= '{list: 1'b1, lic: block_lic[1], keep_scale: block_flat[1] | ~block_lic[1], msb: block_msb[1]};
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

  // operands of one list, list 0 from the block inputs and list 1 from the held
  // copy a cycle later, so that the multipliers see registers only
  always_ff @(posedge clk) begin
    if (rst) begin
      second_list <= 1'b0;
    end else begin
      second_list <= block_valid;
    end
  end

  assign op_load = block_valid | second_list;

  mhp_clock_gate u_op_gate (
    .clk      (clk),
    .enable   (op_load),
    .reset    (rst),
    .test_mode(test_mode),
    .gated_clk(op_clock)
  );

  always_ff @(posedge op_clock) begin
    if (second_list) begin
      op_sum_x <= held_sum_x[1];
      op_sum_xy <= held_sum_xy;
      op_recip <= held_recip;
      op_tag <= held_tag;
    end else begin
      op_sum_x <= block_sum_x[0];
      op_sum_xy <= block_sum_xy[0];
      op_recip <= block_recip[0];
      op_tag <= '{list: 1'b0, lic: block_lic[0], keep_scale: block_flat[0] | ~block_lic[0], msb: block_msb[0]};
    end
  end

  // Sx * Sy as two 18x9 halves
  mhp_clock_gate u_m1_gate (
    .clk      (clk),
    .enable   (op_valid),
    .reset    (rst),
    .test_mode(test_mode),
    .gated_clk(m1_clock)
  );

  always_ff @(posedge m1_clock) begin
    m1_product_high <= 27'(op_sum_x) * 27'(held_sum_y[17:9]);
    m1_product_low <= 27'(op_sum_x) * 27'(held_sum_y[8:0]);
    m1_shifted_xy <= 36'(op_sum_xy) << (4'(held_tcode) + 4'd2);
    m1_recip <= op_recip;
    m1_tag <= op_tag;
  end

  // Sx * Sy, then the numerator
  mhp_clock_gate u_m2_gate (
    .clk      (clk),
    .enable   (m1_valid),
    .reset    (rst),
    .test_mode(test_mode),
    .gated_clk(m2_clock)
  );

  always_ff @(posedge m2_clock) begin
    m2_product <= (36'(m1_product_high) << 9) + 36'(m1_product_low);
    m2_shifted_xy <= m1_shifted_xy;
    m2_recip <= m1_recip;
    m2_tag <= m1_tag;
  end

  mhp_clock_gate u_m3_gate (
    .clk      (clk),
    .enable   (m2_valid),
    .reset    (rst),
    .test_mode(test_mode),
    .gated_clk(m3_clock)
  );

  always_ff @(posedge m3_clock) begin
    m3_numerator <= 37'(m2_shifted_xy) - 37'(m2_product);
    m3_recip <= m2_recip;
    m3_tag <= m2_tag;
  end

  // numerator times reciprocal as four 37x4 quarters, then their sum
  mhp_clock_gate u_s1_gate (
    .clk      (clk),
    .enable   (m3_valid),
    .reset    (rst),
    .test_mode(test_mode),
    .gated_clk(s1_clock)
  );

  always_ff @(posedge s1_clock) begin
    for (int quarter = 0; quarter < 4; quarter++) begin
      s1_quarter[quarter] <= m3_numerator * $signed({1'b0, m3_recip[4*quarter +: 4]});
    end
    s1_tag <= m3_tag;
  end

  mhp_clock_gate u_s2_gate (
    .clk      (clk),
    .enable   (s1_valid),
    .reset    (rst),
    .test_mode(test_mode),
    .gated_clk(s2_clock)
  );

  always_ff @(posedge s2_clock) begin
    s2_product <= (54'(s1_quarter[3]) <<< 12) + (54'(s1_quarter[2]) <<< 8) + (54'(s1_quarter[1]) <<< 4) + 54'(s1_quarter[0]);
    s2_tag <= s1_tag;
  end

  // shift by k + 10, keeping bit k + 9 for the rounding
  // (P + 2^(k+9)) >> (k+10) equals (P >> (k+10)) plus bit k + 9 of P, so the
  // rounding add moves after the shift, onto eight bits
  mhp_clock_gate u_s3_gate (
    .clk      (clk),
    .enable   (s2_valid),
    .reset    (rst),
    .test_mode(test_mode),
    .gated_clk(s3_clock)
  );

  always_ff @(posedge s3_clock) begin
    s3_quotient <= 44'(s2_product >>> (7'(s2_tag.msb) + 7'd10));
    s3_half <= 1'(s2_product >>> (7'(s2_tag.msb) + 7'd9));
    s3_tag <= s2_tag;
  end

  // rounding and scale clip, flat template and LIC off
  always_comb begin
    if (s3_quotient > 44'sd126) begin
      s4_scale_next = 8'sd127;
    end else if (s3_quotient < -44'sd128) begin
      s4_scale_next = -8'sd128;
    end else begin
      s4_scale_next = 8'(s3_quotient) + 8'(s3_half);
    end
    if (s3_tag.keep_scale) begin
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
    s4_sum_x <= held_sum_x[s3_tag.list];
    s4_tag <= s3_tag;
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
    o1_total <= 24'((offset_base - s4_scale * $signed({1'b0, s4_sum_x})) >>> 3);
    o1_tag <= s4_tag;
  end

  // offset shift by n + 1 and saturation
  always_comb begin
    o2_shifted = o1_total >>> held_tcode;
    if (o2_shifted > 24'sd32767) begin
      o2_offset = 16'sh7fff;
    end else if (o2_shifted < -24'sd32768) begin
      o2_offset = 16'sh8000;
    end else begin
      o2_offset = 16'(o2_shifted);
    end
    if (~o1_tag.lic) begin
      o2_offset = '0;
    end
  end

  // parameter set, a0 and b0 then a1 and b1
  for (genvar list = 0; list < 2; list++) begin : g_out
    logic        out_clock;
    logic [23:0] list_set;

    mhp_clock_gate u_out_gate (
      .clk      (clk),
      .enable   (o1_valid && o1_tag.list == list),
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
      op_valid <= 1'b0;
      m1_valid <= 1'b0;
      m2_valid <= 1'b0;
      m3_valid <= 1'b0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      o1_valid <= 1'b0;
      par_valid <= 1'b0;
    end else begin
      op_valid <= op_load;
      m1_valid <= op_valid;
      m2_valid <= m1_valid;
      m3_valid <= m2_valid;
      s1_valid <= m3_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      o1_valid <= s4_valid;
      par_valid <= o1_valid & o1_tag.list;
    end
  end

  assign solver_idle = ~(second_list | op_valid | m1_valid | m2_valid | m3_valid | s1_valid | s2_valid | s3_valid | s4_valid | o1_valid | par_valid);

  // checks start after the first reset, since the start state is arbitrary
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  // the held block must last until list 1 has its offset
  one_block : assert property (@(posedge clk) disable iff (rst || !checks_armed) block_valid |-> solver_idle);

endmodule
