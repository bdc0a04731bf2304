module mhp_sched #(
  parameter int QUEUE_DEPTH = 4,
  parameter int SLOT_BITS = $clog2(QUEUE_DEPTH),
  parameter int CREDITS = 16,
  parameter int CREDIT_BITS = $clog2(CREDITS + 1)
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_mode,
  input  logic                 sd_valid,
  output logic                 sd_pop,
  input  logic [31:0]          sd_data,
  input  logic                 hyp_valid,
  output logic                 hyp_ready,
  output logic                 hyp_take,
  output logic                 queue_write,
  output logic [SLOT_BITS-1:0] queue_write_slot,
  output logic                 par_slot_free,
  input  logic                 par_slot_take,
  input  logic                 par_loaded,
  output logic                 issue_valid,
  output logic [SLOT_BITS-1:0] issue_slot,
  output logic                 issue_swap_shadow,
  output logic                 issue_swap_identity,
  output logic [2:0]           issue_weight,
  output logic [1:0]           issue_mode,
  output logic                 issue_read,
  output logic                 issue_write,
  output logic                 issue_block_last,
  output logic                 issue_read_pair,
  output logic                 issue_write_pair,
  output logic [8:0]           issue_word,
  output logic [7:0]           issue_tag,
  input  logic                 credit_return,
  output logic                 sched_quiet
);

  // a beat reads the buffer 3 cycles after its issue decision and writes it
  // 10 cycles after, so a read can meet the write of the beat issued 7 cycles
  // earlier, and a word can be read from 8 cycles after the issue of its write
  localparam int WRITE_SLOT_SPAN = 7;
  localparam int READ_AFTER_WRITE = 8;

  localparam logic [2:0] WEIGHT_HYPOTHESIS = 3'd5;
  localparam logic [1:0] MODE_PASS = 2'd0;
  localparam logic [1:0] MODE_QUARTER = 2'd1;
  localparam logic [1:0] MODE_EIGHTH = 2'd2;

  logic [3:0]             size_code;
  logic                   next_valid;
  logic [8:0]             next_beats_minus1;
  logic [1:0]             next_extra;
  logic [1:0]             next_alphas;
  logic [2:0]             next_widx;
  logic                   next_lic;
  logic [7:0]             next_tag;
  logic                   block_valid;
  logic [8:0]             block_beats_minus1;
  logic [1:0]             block_extra;
  logic [1:0]             block_alphas;
  logic [2:0]             block_widx;
  logic                   block_lic;
  logic [7:0]             block_tag;
  logic [1:0]             pass_number;
  logic [8:0]             beat_word;
  logic [8:0]             beats_left;
  logic                   beat_first;
  logic                   beat_last;
  logic                   pair_written;
  logic [3:0]             since_pass_end;
  logic                   par_reserved;
  logic                   par_ready;
  logic [CREDIT_BITS-1:0] credits;
  logic                   port_valid;
  logic [SLOT_BITS:0]     queue_held;
  logic [SLOT_BITS:0]     queue_pending;
  logic [SLOT_BITS-1:0]   queue_write_pointer;
  logic [SLOT_BITS-1:0]   queue_read_pointer;
  logic [SLOT_BITS+1:0]   queue_occupancy;
  logic                   ready_when_taken;
  logic                   ready_when_idle;
  logic                   ready_when_valid;
  logic                   ready_register;
  logic                   slot_write [1:WRITE_SLOT_SPAN];
  logic                   slot_pair  [1:WRITE_SLOT_SPAN];
  logic                   slot_ram   [1:WRITE_SLOT_SPAN];
  logic                   pass_first;
  logic                   pass_last;
  logic                   pass_alpha;
  logic                   swap_shadow;
  logic                   read_conflict;
  logic [3:0]             read_distance;
  logic                   read_written;
  logic                   issue;
  logic                   pass_end;
  logic                   block_end;
  logic                   block_load;

  // descriptor prefetch
  assign sd_pop = sd_valid & ~next_valid;
  assign size_code = 4'(sd_data[2:0]) + 4'(sd_data[5:3]) + 4'd1;

  logic next_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid <= 1'b0;
    end else if (sd_pop) begin
      next_valid <= 1'b1;
    end else if (block_load) begin
      next_valid <= 1'b0;
    end
  end

  mhp_clock_gate u_next_gate (
    .clk      (clk),
    .enable   (sd_pop),
    .reset    (rst),
    .test_mode(test_mode),
    .gated_clk(next_clock)
  );

  always_ff @(posedge next_clock) begin
    if (rst) begin
      next_beats_minus1 <= 9'd0;
      next_extra <= 2'd0;
      next_alphas <= 2'd0;
      next_widx <= 3'd0;
      next_lic <= 1'b0;
      next_tag <= 8'd0;
    end else begin
      next_beats_minus1 <= ~(9'h1FF << size_code);
      next_extra <= sd_data[15:14];
      next_alphas <= sd_data[17:16];
      next_widx <= sd_data[13:11];
      next_lic <= sd_data[9] | sd_data[10];
      next_tag <= sd_data[31:24];
    end
  end

  // pass properties
  assign pass_first = pass_number == 2'd0;
  assign pass_last = pass_number == block_extra;
  assign pass_alpha = pass_number[1] ? block_alphas[1] : block_alphas[0];
  assign swap_shadow = beat_first & pass_first & block_lic;

  // buffer hazards of a reading pass, where word w of the previous pass was
  // issued at least B - 1 - w cycles before that pass ended
  assign read_conflict = slot_write[WRITE_SLOT_SPAN] && slot_pair[WRITE_SLOT_SPAN] == pair_written && slot_ram[WRITE_SLOT_SPAN] == beat_word[0];
  assign read_distance = since_pass_end + 4'(beats_left[2:0]);
  assign read_written = beats_left >= 9'(READ_AFTER_WRITE) || read_distance >= 4'(READ_AFTER_WRITE);

  // issue decision
  always_comb begin
    issue = block_valid && queue_pending != '0;
    if (pass_last && credits == '0) begin
      issue = 1'b0;
    end
    if (swap_shadow && !par_ready) begin
      issue = 1'b0;
    end
    if (!pass_first && (read_conflict || !read_written)) begin
      issue = 1'b0;
    end
  end

  assign pass_end = issue & beat_last;
  assign block_end = pass_end & pass_last;
  assign block_load = next_valid & (~block_valid | block_end);

  // block and pass sequencing
  logic block_clock;

  mhp_clock_gate u_block_gate (
    .clk      (clk),
    .enable   (block_load),
    .reset    (rst),
    .test_mode(test_mode),
    .gated_clk(block_clock)
  );

  always_ff @(posedge block_clock) begin
    if (rst) begin
      block_beats_minus1 <= 9'd0;
      block_extra <= 2'd0;
      block_alphas <= 2'd0;
      block_widx <= 3'd0;
      block_lic <= 1'b0;
      block_tag <= 8'd0;
    end else begin
      block_beats_minus1 <= next_beats_minus1;
      block_extra <= next_extra;
      block_alphas <= next_alphas;
      block_widx <= next_widx;
      block_lic <= next_lic;
      block_tag <= next_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      block_valid <= 1'b0;
      pass_number <= 2'd0;
      beat_word <= 9'd0;
      beats_left <= 9'd0;
      beat_first <= 1'b0;
      beat_last <= 1'b0;
    end else if (block_load) begin
      block_valid <= 1'b1;
      pass_number <= 2'd0;
      beat_word <= 9'd0;
      beats_left <= next_beats_minus1;
      beat_first <= 1'b1;
      beat_last <= 1'b0;
    end else if (block_end) begin
      block_valid <= 1'b0;
    end else if (pass_end) begin
      pass_number <= pass_number + 2'd1;
      beat_word <= 9'd0;
      beats_left <= block_beats_minus1;
      beat_first <= 1'b1;
      beat_last <= 1'b0;
    end else if (issue) begin
      beat_word <= beat_word + 9'd1;
      beats_left <= beats_left - 9'd1;
      beat_first <= 1'b0;
      beat_last <= beats_left == 9'd1;
    end
  end

  // buffer pair and write slots
  always_ff @(posedge clk) begin
    if (rst) begin
      pair_written <= 1'b1;
      since_pass_end <= 4'(READ_AFTER_WRITE);
      for (int slot = 1; slot <= WRITE_SLOT_SPAN; slot++) begin
        slot_write[slot] <= 1'b0;
        slot_pair[slot] <= 1'b0;
        slot_ram[slot] <= 1'b0;
      end
    end else begin
      if (pass_end && !pass_last) begin
        pair_written <= ~pair_written;
      end
      if (pass_end) begin
        since_pass_end <= 4'd1;
      end else if (since_pass_end < 4'(READ_AFTER_WRITE)) begin
        since_pass_end <= since_pass_end + 4'd1;
      end
      slot_write[1] <= issue & ~pass_last;
      slot_pair[1] <= ~pair_written;
      slot_ram[1] <= beat_word[0];
      for (int slot = 2; slot <= WRITE_SLOT_SPAN; slot++) begin
        slot_write[slot] <= slot_write[slot-1];
        slot_pair[slot] <= slot_pair[slot-1];
        slot_ram[slot] <= slot_ram[slot-1];
      end
    end
  end

  // parameter reservation
  always_ff @(posedge clk) begin
    if (rst) begin
      par_reserved <= 1'b0;
      par_ready <= 1'b0;
    end else begin
      if (par_slot_take) begin
        par_reserved <= 1'b1;
      end else if (issue && swap_shadow) begin
        par_reserved <= 1'b0;
      end
      if (par_loaded) begin
        par_ready <= 1'b1;
      end else if (issue && swap_shadow) begin
        par_ready <= 1'b0;
      end
    end
  end

  assign par_slot_free = ~par_reserved;

  // output credits
  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= CREDIT_BITS'(CREDITS);
    end else begin
      credits <= credits - CREDIT_BITS'(issue & pass_last) + CREDIT_BITS'(credit_return);
    end
  end

  // hypothesis queue, a slot freed one cycle after its issue when the lanes
  // have read it, and ready counting the registered issue rather than the
  // issue decision so that it stays a plain register
  assign hyp_ready = ready_register & ~rst;
  assign queue_write = port_valid;
  assign queue_write_slot = queue_write_pointer;
  assign queue_occupancy = (SLOT_BITS+2)'(port_valid) + (SLOT_BITS+2)'(queue_held) - (SLOT_BITS+2)'(issue_valid);
  assign ready_when_taken = queue_occupancy < (SLOT_BITS+2)'(QUEUE_DEPTH - 1);
  assign ready_when_idle = queue_occupancy < (SLOT_BITS+2)'(QUEUE_DEPTH);
  assign ready_when_valid = ready_register ? ready_when_taken : ready_when_idle;

  // The lane port registers load whenever ready is high, so that the late
  // hyp_valid reaches only the valid and ready registers below and no
  // clock-gate enable.
  assign hyp_take = ready_register;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      ready_register <= 1'b1;
    end else begin
      port_valid <= hyp_valid & ready_register;
      ready_register <= hyp_valid ? ready_when_valid : ready_when_idle;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_held <= '0;
      queue_pending <= '0;
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
    end else begin
      queue_held <= queue_held + (SLOT_BITS+1)'(port_valid) - (SLOT_BITS+1)'(issue_valid);
      queue_pending <= queue_pending + (SLOT_BITS+1)'(port_valid) - (SLOT_BITS+1)'(issue);
      queue_write_pointer <= queue_write_pointer + SLOT_BITS'(port_valid);
      queue_read_pointer <= queue_read_pointer + SLOT_BITS'(issue);
    end
  end

  // issue registers for the lanes, the blend unit and the buffer, every strobe
  // qualified by the issue, and an extra pass given the identity set and the
  // weights 8 and 0 so that the lane carries the hypothesis through unchanged
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      issue_slot <= '0;
      issue_swap_shadow <= 1'b0;
      issue_swap_identity <= 1'b0;
      issue_weight <= 3'd0;
      issue_mode <= MODE_PASS;
      issue_read <= 1'b0;
      issue_write <= 1'b0;
      issue_block_last <= 1'b0;
      issue_read_pair <= 1'b0;
      issue_write_pair <= 1'b0;
      issue_word <= 9'd0;
      issue_tag <= 8'd0;
    end else begin
      issue_valid <= issue;
      issue_slot <= queue_read_pointer;
      issue_swap_shadow <= issue & swap_shadow;
      issue_swap_identity <= issue & beat_first & ~swap_shadow;
      issue_weight <= pass_first ? block_widx : WEIGHT_HYPOTHESIS;
      issue_mode <= pass_first ? MODE_PASS : (pass_alpha ? MODE_EIGHTH : MODE_QUARTER);
      issue_read <= issue & ~pass_first;
      issue_write <= issue & ~pass_last;
      issue_block_last <= block_end;
      issue_read_pair <= pair_written;
      issue_write_pair <= ~pair_written;
      issue_word <= beat_word;
      issue_tag <= block_tag;
    end
  end

  assign sched_quiet = ~block_valid & ~next_valid & ~port_valid & queue_held == '0 & credits == CREDIT_BITS'(CREDITS);

endmodule
