module mhp_out_fifo #(
  parameter int LANES = 8,
  parameter int CREDITS = 16
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                test_mode,
  input  logic                out_valid,
  input  logic                out_last,
  input  logic [10*LANES-1:0] out_data,
  input  logic                tag_push,
  input  logic [7:0]          tag_value,
  input  logic                sched_quiet,
  output logic                pred_valid,
  input  logic                pred_ready,
  output logic [10*LANES-1:0] pred_data,
  output logic                credit_return,
  output logic                blk_done,
  output logic [7:0]          blk_done_tag,
  output logic                pred_idle
);

  // the port register holds one credited beat and the queue the rest, and
  // every block in flight but the oldest holds two credits or more, so half
  // the credits bound the tags
  localparam int ENTRIES = CREDITS - 1;
  localparam int INDEX_BITS = $clog2(ENTRIES);
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);
  localparam int TAG_DEPTH = CREDITS / 2;
  localparam int TAG_BITS = $clog2(TAG_DEPTH);

  logic [10*LANES-1:0]   entry_words [1 << INDEX_BITS];
  logic                  entry_lasts [1 << INDEX_BITS];
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [COUNT_BITS-1:0] entry_count;
  logic                  port_valid;
  logic                  port_last;
  logic                  port_load;
  logic                  load_when_ready;
  logic                  load_when_held;
  logic [INDEX_BITS-1:0] read_next;
  logic [COUNT_BITS-1:0] count_when_ready;
  logic [COUNT_BITS-1:0] count_when_held;
  logic                  port_clock;
  logic                  transfer;
  logic                  block_transfer;
  logic [7:0]            tag_entry [TAG_DEPTH];
  logic [TAG_BITS-1:0]   tag_write_index;
  logic [TAG_BITS-1:0]   tag_read_index;

  assign pred_valid = port_valid & ~rst;
  assign transfer = pred_valid & pred_ready;
  assign block_transfer = transfer & port_last;

  // both outcomes are formed ahead, so that the late pred_ready only selects
  assign load_when_ready = entry_count != '0;
  assign load_when_held = entry_count != '0 && !port_valid;
  assign port_load = pred_ready ? load_when_ready : load_when_held;
  assign count_when_ready = entry_count + COUNT_BITS'(out_valid) - COUNT_BITS'(load_when_ready);
  assign count_when_held = entry_count + COUNT_BITS'(out_valid) - COUNT_BITS'(load_when_held);
  assign read_next = read_index == INDEX_BITS'(ENTRIES - 1) ? '0 : read_index + 1'b1;

  // queue entries
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic                entry_clock;
    logic [10*LANES-1:0] entry_data;
    logic                entry_last;

    mhp_clock_gate u_entry_gate (
      .clk      (clk),
      .enable   (out_valid && write_index == INDEX_BITS'(entry)),
      .reset    (rst),
      .test_mode(test_mode),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data <= out_data;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_last <= 1'b0;
      end else if (out_valid && write_index == INDEX_BITS'(entry)) begin
        entry_last <= out_last;
      end
    end

    assign entry_words[entry] = entry_data;
    assign entry_lasts[entry] = entry_last;
  end

  // the read index never reaches the entries above the queue
  for (genvar entry = ENTRIES; entry < (1 << INDEX_BITS); entry++) begin : g_unused
    assign entry_words[entry] = '0;
    assign entry_lasts[entry] = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      read_index <= '0;
      entry_count <= '0;
    end else begin
      if (out_valid) begin
        write_index <= write_index == INDEX_BITS'(ENTRIES - 1) ? '0 : write_index + 1'b1;
      end
      if (port_load) begin
        read_index <= read_next;
      end
      entry_count <= pred_ready ? count_when_ready : count_when_held;
    end
  end

  // pred port register
  mhp_clock_gate u_port_gate (
    .clk      (clk),
    .enable   (port_load),
    .reset    (rst),
    .test_mode(test_mode),
    .gated_clk(port_clock)
  );

  always_ff @(posedge port_clock) begin
    pred_data <= entry_words[read_index];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      port_last <= 1'b0;
    end else if (port_load) begin
      port_valid <= 1'b1;
      port_last <= entry_lasts[read_index];
    end else if (transfer) begin
      port_valid <= 1'b0;
    end
  end

  // block tags, pushed at the issue of a block's last beat
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_write_index <= '0;
      tag_read_index <= '0;
    end else begin
      if (tag_push) begin
        tag_write_index <= tag_write_index + 1'b1;
      end
      if (block_transfer) begin
        tag_read_index <= tag_read_index + 1'b1;
      end
    end
  end

  for (genvar slot = 0; slot < TAG_DEPTH; slot++) begin : g_tag
    logic       tag_clock;
    logic [7:0] tag_q;

    mhp_clock_gate u_tag_gate (
      .clk      (clk),
      .enable   (tag_push && tag_write_index == TAG_BITS'(slot)),
      .reset    (rst),
      .test_mode(test_mode),
      .gated_clk(tag_clock)
    );

    always_ff @(posedge tag_clock) begin
      if (rst) begin
        tag_q <= 8'd0;
      end else begin
        tag_q <= tag_value;
      end
    end

    assign tag_entry[slot] = tag_q;
  end

  // completion, credits and idle
  always_ff @(posedge clk) begin
    if (rst) begin
      blk_done <= 1'b0;
      blk_done_tag <= 8'd0;
      credit_return <= 1'b0;
      pred_idle <= 1'b1;
    end else begin
      blk_done <= block_transfer;
      if (block_transfer) begin
        blk_done_tag <= tag_entry[tag_read_index];
      end
      credit_return <= transfer;
      pred_idle <= sched_quiet & ~port_valid & entry_count == '0;
    end
  end

endmodule
