module mhp_lane #(
  parameter int QUEUE_DEPTH = 4,
  parameter int SLOT_BITS = $clog2(QUEUE_DEPTH)
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_mode,
  input  logic [31:0]          hyp_lane_data,
  input  logic                 hyp_take,
  input  logic                 queue_write,
  input  logic [SLOT_BITS-1:0] queue_write_slot,
  input  logic                 issue_valid,
  input  logic [SLOT_BITS-1:0] issue_slot,
  input  logic                 issue_swap_shadow,
  input  logic                 issue_swap_identity,
  input  logic [2:0]           issue_weight,
  input  logic                 par_load,
  input  logic [47:0]          par_values,
  output logic [15:0]          lane_result
);

  localparam logic signed [7:0] SCALE_ONE = 8'sd32;

  // weight operand selects
  localparam int TIMES8 = 0;
  localparam int TIMES4 = 1;
  localparam int TIMES2 = 2;
  localparam int MINUS2 = 3;
  localparam int PLUS2 = 4;
  localparam int PLUS1 = 5;
  localparam logic [5:0] SELECT_NONE = 6'd0;
  localparam logic [5:0] SELECT_TIMES8 = 6'(1 << TIMES8);
  localparam logic [5:0] SELECT_TIMES4 = 6'(1 << TIMES4);
  localparam logic [5:0] SELECT_TIMES2 = 6'(1 << TIMES2);
  localparam logic [5:0] SELECT_MINUS2 = 6'(1 << MINUS2);
  localparam logic [5:0] SELECT_PLUS2 = 6'(1 << PLUS2);
  localparam logic [5:0] SELECT_PLUS1 = 6'(1 << PLUS1);

  logic                port_clock;
  logic [31:0]         port_sample;
  logic [31:0]         queue_words [QUEUE_DEPTH];
  logic                shadow_clock;
  logic signed [7:0]   shadow_a0;
  logic signed [15:0]  shadow_b0;
  logic signed [7:0]   shadow_a1;
  logic signed [15:0]  shadow_b1;
  logic                active_load;
  logic                active_clock;
  logic signed [7:0]   active_a0;
  logic signed [15:0]  active_b0;
  logic signed [7:0]   active_a1;
  logic signed [15:0]  active_b1;
  logic                sample_clock;
  logic signed [15:0]  sample_l0;
  logic signed [15:0]  sample_l1;
  logic                sample_valid;
  logic [2:0]          sample_weight;
  logic signed [4:0]   scale_low_a0;
  logic signed [3:0]   scale_high_a0;
  logic signed [4:0]   scale_low_a1;
  logic signed [3:0]   scale_high_a1;
  logic signed [16:0]  offset_term_l0;
  logic signed [16:0]  offset_term_l1;
  logic signed [19:0]  product_low_next_l0;
  logic signed [19:0]  product_high_next_l0;
  logic signed [19:0]  product_low_next_l1;
  logic signed [19:0]  product_high_next_l1;
  logic                product_clock;
  logic signed [15:0]  product_low_l0;
  logic signed [19:0]  product_high_l0;
  logic signed [15:0]  product_low_l1;
  logic signed [19:0]  product_high_l1;
  logic                product_valid;
  logic [2:0]          product_weight;
  logic signed [19:0]  scale_sum_l0;
  logic signed [19:0]  scale_sum_l1;
  logic signed [15:0]  scaled_next_l0;
  logic signed [15:0]  scaled_next_l1;
  logic                scaled_clock;
  logic signed [15:0]  scaled_l0;
  logic signed [15:0]  scaled_l1;
  logic                scaled_valid;
  logic [5:0]          select_next_l0;
  logic [5:0]          select_next_l1;
  logic [5:0]          weight_select_l0;
  logic [5:0]          weight_select_l1;
  logic signed [19:0]  major_l0;
  logic signed [19:0]  minor_l0;
  logic signed [19:0]  major_l1;
  logic signed [19:0]  minor_l1;
  logic signed [19:0]  scaled_wide_l0;
  logic signed [19:0]  scaled_wide_l1;
  logic signed [19:0]  weighted_next_l0;
  logic signed [19:0]  weighted_next_l1;
  logic                weighted_clock;
  logic signed [19:0]  weighted_l0;
  logic signed [19:0]  weighted_l1;
  logic                weighted_valid;
  logic signed [20:0]  bipred_sum;
  logic signed [15:0]  result_next;
  logic                result_clock;

  // hypothesis port register, loaded whenever ready is high
  mhp_clock_gate u_port_gate (
    .clk      (clk),
    .enable   (hyp_take),
    .reset    (rst),
    .test_mode(test_mode),
    .gated_clk(port_clock)
  );

  always_ff @(posedge port_clock) begin
    port_sample <= hyp_lane_data;
  end

  // hypothesis queue slice
  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_queue
    logic        queue_clock;
    logic [31:0] queue_sample;

    mhp_clock_gate u_queue_gate (
      .clk      (clk),
      .enable   (queue_write && queue_write_slot == SLOT_BITS'(slot)),
      .reset    (rst),
      .test_mode(test_mode),
      .gated_clk(queue_clock)
    );

    always_ff @(posedge queue_clock) begin
      queue_sample <= port_sample;
    end

    assign queue_words[slot] = queue_sample;
  end

  // shadow parameter set
  mhp_clock_gate u_shadow_gate (
    .clk      (clk),
    .enable   (par_load),
    .reset    (rst),
    .test_mode(test_mode),
    .gated_clk(shadow_clock)
  );

  always_ff @(posedge shadow_clock) begin
    if (rst) begin
      shadow_a0 <= SCALE_ONE;
      shadow_b0 <= 16'sd0;
      shadow_a1 <= SCALE_ONE;
      shadow_b1 <= 16'sd0;
    end else begin
      shadow_a0 <= par_values[7:0];
      shadow_b0 <= par_values[23:8];
      shadow_a1 <= par_values[31:24];
      shadow_b1 <= par_values[47:32];
    end
  end

  // active parameter set, replaced as the first beat of a pass enters the lane
  assign active_load = issue_swap_shadow | issue_swap_identity;

  mhp_clock_gate u_active_gate (
    .clk      (clk),
    .enable   (active_load),
    .reset    (rst),
    .test_mode(test_mode),
    .gated_clk(active_clock)
  );

  always_ff @(posedge active_clock) begin
    if (rst) begin
      active_a0 <= SCALE_ONE;
      active_b0 <= 16'sd0;
      active_a1 <= SCALE_ONE;
      active_b1 <= 16'sd0;
    end else if (issue_swap_shadow) begin
      active_a0 <= shadow_a0;
      active_b0 <= shadow_b0;
      active_a1 <= shadow_a1;
      active_b1 <= shadow_b1;
    end else begin
      active_a0 <= SCALE_ONE;
      active_b0 <= 16'sd0;
      active_a1 <= SCALE_ONE;
      active_b1 <= 16'sd0;
    end
  end

  // stage 1: samples of the issued beat
  mhp_clock_gate u_sample_gate (
    .clk      (clk),
    .enable   (issue_valid),
    .reset    (rst),
    .test_mode(test_mode),
    .gated_clk(sample_clock)
  );

  always_ff @(posedge sample_clock) begin
    sample_l0 <= queue_words[issue_slot][15:0];
    sample_l1 <= queue_words[issue_slot][31:16];
  end

  // stage 2: the scale split into nibbles, offset and rounding folded into the
  // high part, and the four LSBs of the low part dropped because they cannot
  // carry into the bits kept after the shift by 5
  assign scale_low_a0 = {1'b0, active_a0[3:0]};
  assign scale_high_a0 = active_a0[7:4];
  assign scale_low_a1 = {1'b0, active_a1[3:0]};
  assign scale_high_a1 = active_a1[7:4];
  assign offset_term_l0 = {active_b0, 1'b1};
  assign offset_term_l1 = {active_b1, 1'b1};

  assign product_low_next_l0 = scale_low_a0 * sample_l0;
  assign product_high_next_l0 = scale_high_a0 * sample_l0 + 20'(offset_term_l0);
  assign product_low_next_l1 = scale_low_a1 * sample_l1;
  assign product_high_next_l1 = scale_high_a1 * sample_l1 + 20'(offset_term_l1);

  mhp_clock_gate u_product_gate (
    .clk      (clk),
    .enable   (sample_valid),
    .reset    (rst),
    .test_mode(test_mode),
    .gated_clk(product_clock)
  );

  always_ff @(posedge product_clock) begin
    product_low_l0 <= product_low_next_l0[19:4];
    product_high_l0 <= product_high_next_l0;
    product_low_l1 <= product_low_next_l1[19:4];
    product_high_l1 <= product_high_next_l1;
  end

  // stage 3: (a * p + 32 * b + 16) >> 5, saturated
  assign scale_sum_l0 = product_high_l0 + 20'(product_low_l0);
  assign scale_sum_l1 = product_high_l1 + 20'(product_low_l1);

  always_comb begin
    if (scale_sum_l0[19:16] == {4{scale_sum_l0[19]}}) begin
      scaled_next_l0 = scale_sum_l0[16:1];
    end else begin
      scaled_next_l0 = {scale_sum_l0[19], {15{~scale_sum_l0[19]}}};
    end
  end

  always_comb begin
    if (scale_sum_l1[19:16] == {4{scale_sum_l1[19]}}) begin
      scaled_next_l1 = scale_sum_l1[16:1];
    end else begin
      scaled_next_l1 = {scale_sum_l1[19], {15{~scale_sum_l1[19]}}};
    end
  end

  mhp_clock_gate u_scaled_gate (
    .clk      (clk),
    .enable   (product_valid),
    .reset    (rst),
    .test_mode(test_mode),
    .gated_clk(scaled_clock)
  );

  always_ff @(posedge scaled_clock) begin
    scaled_l0 <= scaled_next_l0;
    scaled_l1 <= scaled_next_l1;
  end

  // stage 4: each weight is one or two shifted copies, with -2 as an
  // inverted copy and a carry in
  always_comb begin
    case (product_weight)
      3'd0: begin
        select_next_l0 = SELECT_TIMES8 | SELECT_PLUS2;
        select_next_l1 = SELECT_MINUS2;
      end
      3'd1: begin
        select_next_l0 = SELECT_TIMES4 | SELECT_PLUS1;
        select_next_l1 = SELECT_TIMES2 | SELECT_PLUS1;
      end
      3'd2: begin
        select_next_l0 = SELECT_TIMES4;
        select_next_l1 = SELECT_TIMES4;
      end
      3'd3: begin
        select_next_l0 = SELECT_TIMES2 | SELECT_PLUS1;
        select_next_l1 = SELECT_TIMES4 | SELECT_PLUS1;
      end
      3'd4: begin
        select_next_l0 = SELECT_MINUS2;
        select_next_l1 = SELECT_TIMES8 | SELECT_PLUS2;
      end
      default: begin
        select_next_l0 = SELECT_TIMES8;
        select_next_l1 = SELECT_NONE;
      end
    endcase
  end

  assign scaled_wide_l0 = 20'(scaled_l0);
  assign scaled_wide_l1 = 20'(scaled_l1);

  assign major_l0 = ({20{weight_select_l0[TIMES8]}} & (scaled_wide_l0 <<< 3))
                  | ({20{weight_select_l0[TIMES4]}} & (scaled_wide_l0 <<< 2))
                  | ({20{weight_select_l0[TIMES2]}} & (scaled_wide_l0 <<< 1))
                  | ({20{weight_select_l0[MINUS2]}} & ~(scaled_wide_l0 <<< 1));
  assign minor_l0 = ({20{weight_select_l0[PLUS2]}} & (scaled_wide_l0 <<< 1))
                  | ({20{weight_select_l0[PLUS1]}} & scaled_wide_l0);
  assign weighted_next_l0 = major_l0 + minor_l0 + 20'(weight_select_l0[MINUS2]);

  assign major_l1 = ({20{weight_select_l1[TIMES8]}} & (scaled_wide_l1 <<< 3))
                  | ({20{weight_select_l1[TIMES4]}} & (scaled_wide_l1 <<< 2))
                  | ({20{weight_select_l1[TIMES2]}} & (scaled_wide_l1 <<< 1))
                  | ({20{weight_select_l1[MINUS2]}} & ~(scaled_wide_l1 <<< 1));
  assign minor_l1 = ({20{weight_select_l1[PLUS2]}} & (scaled_wide_l1 <<< 1))
                  | ({20{weight_select_l1[PLUS1]}} & scaled_wide_l1);
  assign weighted_next_l1 = major_l1 + minor_l1 + 20'(weight_select_l1[MINUS2]);

  mhp_clock_gate u_weighted_gate (
    .clk      (clk),
    .enable   (scaled_valid),
    .reset    (rst),
    .test_mode(test_mode),
    .gated_clk(weighted_clock)
  );

  always_ff @(posedge weighted_clock) begin
    weighted_l0 <= weighted_next_l0;
    weighted_l1 <= weighted_next_l1;
  end

  // stage 5: bi-prediction rounded by 3 and saturated
  assign bipred_sum = 21'(weighted_l0) + 21'(weighted_l1) + 21'sd4;

  always_comb begin
    if (bipred_sum[20:18] == {3{bipred_sum[20]}}) begin
      result_next = bipred_sum[18:3];
    end else begin
      result_next = {bipred_sum[20], {15{~bipred_sum[20]}}};
    end
  end

  mhp_clock_gate u_result_gate (
    .clk      (clk),
    .enable   (weighted_valid),
    .reset    (rst),
    .test_mode(test_mode),
    .gated_clk(result_clock)
  );

  always_ff @(posedge result_clock) begin
    lane_result <= result_next;
  end

  // stage valids and weight selects
  always_ff @(posedge clk) begin
    if (rst) begin
      sample_valid <= 1'b0;
      product_valid <= 1'b0;
      scaled_valid <= 1'b0;
      weighted_valid <= 1'b0;
      sample_weight <= 3'd0;
      product_weight <= 3'd0;
      weight_select_l0 <= SELECT_NONE;
      weight_select_l1 <= SELECT_NONE;
    end else begin
      sample_valid <= issue_valid;
      product_valid <= sample_valid;
      scaled_valid <= product_valid;
      weighted_valid <= scaled_valid;
      sample_weight <= issue_weight;
      product_weight <= sample_weight;
      weight_select_l0 <= select_next_l0;
      weight_select_l1 <= select_next_l1;
    end
  end

endmodule
