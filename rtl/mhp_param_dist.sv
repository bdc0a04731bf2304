module mhp_param_dist #(
  parameter int LANES = 8,
  parameter int GROUP_LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_mode,

  input  logic                  par_valid,
  input  logic [47:0]           par_set,
  input  logic                  par_slot_take,

  output logic [LANES-1:0]      lane_par_load,
  output logic [48*LANES-1:0]   lane_params,
  output logic                  par_loaded,
  output logic                  lat_valid,
  output logic [7:0]            lat_cycles,
  output logic                  dist_idle
);

  localparam int GROUPS = (LANES + GROUP_LANES - 1) / GROUP_LANES;

  logic              trunk_clock;
  logic              trunk_valid;
  logic [47:0]       trunk_set;
  logic [GROUPS-1:0] group_load;
  logic              latency_running;
  logic [7:0]        latency_count;
  logic              latency_clock;

  // trunk register between the solver and the lane field
  mhp_clock_gate u_trunk_gate (
    .clk      (clk),
    .enable   (par_valid),
    .reset    (rst),
    .test_mode(test_mode),
    .gated_clk(trunk_clock)
  );

  always_ff @(posedge trunk_clock) begin
    trunk_set <= par_set;
  end

  // one register per lane group, placed beside its lanes
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic        group_clock;
    logic [47:0] group_set;

    mhp_clock_gate u_group_gate (
      .clk      (clk),
      .enable   (trunk_valid),
      .reset    (rst),
      .test_mode(test_mode),
      .gated_clk(group_clock)
    );

    always_ff @(posedge group_clock) begin
      group_set <= trunk_set;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        group_load[group] <= 1'b0;
      end else begin
        group_load[group] <= trunk_valid;
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign lane_params[48*lane +: 48] = g_group[lane / GROUP_LANES].group_set;
    assign lane_par_load[lane] = group_load[lane / GROUP_LANES];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      trunk_valid <= 1'b0;
      par_loaded <= 1'b0;
    end else begin
      trunk_valid <= par_valid;
      par_loaded <= trunk_valid;
    end
  end

  // template latency
  // the take comes a cycle after the edge of the last beat, so the count starts at 2
  // and holds the number of the shadow load's edge in the load cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      latency_running <= 1'b0;
      lat_valid <= 1'b0;
    end else begin
      lat_valid <= par_loaded;
      if (par_slot_take) begin
        latency_running <= 1'b1;
      end else if (par_loaded) begin
        latency_running <= 1'b0;
      end
    end
  end

  // the count and the reported figure load only while a template is timed
  mhp_clock_gate u_latency_gate (
    .clk      (clk),
    .enable   (par_slot_take | latency_running | par_loaded),
    .reset    (rst),
    .test_mode(test_mode),
    .gated_clk(latency_clock)
  );

  always_ff @(posedge latency_clock) begin
    if (rst) begin
      latency_count <= '0;
      lat_cycles <= '0;
    end else begin
      if (par_slot_take) begin
        latency_count <= 8'd2;
      end else if (!par_loaded && latency_running && latency_count != 8'd255) begin
        latency_count <= latency_count + 8'd1;
      end
      if (par_loaded) begin
        lat_cycles <= latency_count;
      end
    end
  end

  assign dist_idle = ~(trunk_valid | par_loaded);

endmodule
