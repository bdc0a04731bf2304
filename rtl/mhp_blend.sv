module mhp_blend #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                test_mode,
  input  logic                issue_valid,
  input  logic [1:0]          issue_mode,
  input  logic                issue_write,
  input  logic                issue_block_last,
  input  logic                issue_write_pair,
  input  logic [8:0]          issue_word,
  input  logic [16*LANES-1:0] lane_results,
  input  logic [16*LANES-1:0] read_data,
  output logic                write_valid,
  output logic                write_pair,
  output logic [8:0]          write_word,
  output logic [16*LANES-1:0] write_data,
  output logic                out_valid,
  output logic                out_last,
  output logic [10*LANES-1:0] out_data
);

  // stages are numbered by cycles after the issue decision, with the read word
  // in stage 5, the lane result in stage 6 and the slice result in stage 9
  localparam int FIRST = 2;
  localparam int READ = 5;
  localparam int SUM = 6;
  localparam int LAST = 9;

  logic       pipe_valid [FIRST:LAST];
  logic [1:0] pipe_mode  [FIRST:SUM-1];
  logic       pipe_write [FIRST:LAST];
  logic       pipe_last  [FIRST:LAST];
  logic       pipe_pair  [FIRST:LAST];
  logic [8:0] pipe_word  [FIRST:LAST];

  logic [16*LANES-1:0] slice_results;

  // control pipeline shared by the slices
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = FIRST; stage < SUM; stage++) begin
        pipe_mode[stage] <= 2'd0;
      end
      for (int stage = FIRST; stage <= LAST; stage++) begin
        pipe_valid[stage] <= 1'b0;
        pipe_write[stage] <= 1'b0;
        pipe_last[stage] <= 1'b0;
        pipe_pair[stage] <= 1'b0;
        pipe_word[stage] <= 9'd0;
      end
    end else begin
      pipe_valid[FIRST] <= issue_valid;
      pipe_mode[FIRST] <= issue_mode;
      pipe_write[FIRST] <= issue_write;
      pipe_last[FIRST] <= issue_block_last;
      pipe_pair[FIRST] <= issue_write_pair;
      pipe_word[FIRST] <= issue_word;
      for (int stage = FIRST + 1; stage < SUM; stage++) begin
        pipe_mode[stage] <= pipe_mode[stage-1];
      end
      for (int stage = FIRST + 1; stage <= LAST; stage++) begin
        pipe_valid[stage] <= pipe_valid[stage-1];
        pipe_write[stage] <= pipe_write[stage-1];
        pipe_last[stage] <= pipe_last[stage-1];
        pipe_pair[stage] <= pipe_pair[stage-1];
        pipe_word[stage] <= pipe_word[stage-1];
      end
    end
  end

  // slices
  for (genvar lane = 0; lane < LANES; lane++) begin : g_slice
    mhp_blend_slice u_slice (
      .clk         (clk),
      .rst         (rst),
      .test_mode   (test_mode),
      .lane_result (lane_results[16*lane +: 16]),
      .read_word   (read_data[16*lane +: 16]),
      .read_load   (pipe_valid[READ]),
      .sum_mode    (pipe_mode[SUM-1]),
      .sum_load    (pipe_valid[SUM]),
      .value_load  (pipe_valid[SUM+1]),
      .result_load (pipe_valid[LAST-1]),
      .result_write(pipe_write[LAST-1]),
      .slice_result(slice_results[16*lane +: 16])
    );

    assign out_data[10*lane +: 10] = slice_results[16*lane +: 10];
  end

  // buffer write and output
  assign write_valid = pipe_valid[LAST] & pipe_write[LAST];
  assign write_pair = pipe_pair[LAST];
  assign write_word = pipe_word[LAST];
  assign write_data = slice_results;
  assign out_valid = pipe_valid[LAST] & ~pipe_write[LAST];
  assign out_last = pipe_last[LAST];

endmodule
