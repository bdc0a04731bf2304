module mhp_tpl_stats (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_mode,

  input  logic                  reftpl_valid,
  output logic                  reftpl_ready,
  input  logic [79:0]           reftpl_data,
  input  logic                  rectpl_valid,
  output logic                  rectpl_ready,
  input  logic [39:0]           rectpl_data,

  input  logic                  td_valid,
  output logic                  td_pop,
  input  logic [2:0]            td_tcode,
  input  logic [1:0]            td_lic,

  input  logic                  par_slot_free,
  output logic                  par_slot_take,

  output logic                  block_valid,
  output logic [2:0]            block_tcode,
  output logic [1:0]            block_lic,
  output logic [17:0]           block_sum_y,
  output logic [1:0][17:0]      block_sum_x,
  output logic [1:0][27:0]      block_sum_xy,
  output logic [1:0][5:0]       block_msb,
  output logic [1:0][15:0]      block_recip,
  output logic [1:0]            block_flat,

  input  logic                  solver_idle,
  input  logic                  dist_idle,
  output logic                  tpl_idle
);

  typedef logic [15:0] recip_table_t [64];

  function automatic recip_table_t recip_table_build();
    recip_table_t table_entries;
    for (int index = 0; index < 64; index++) begin
      table_entries[index] = 16'(((1 << 22) + 64 + index) / (2 * (64 + index)));
    end
    return table_entries;
  endfunction

  localparam recip_table_t RECIP = recip_table_build();

  logic        reftpl_ready_q;
  logic        rectpl_ready_q;

  logic        ref_port_clock;
  logic [79:0] ref_data_q;
  logic        ref_valid_q;

  logic        ref_open;
  logic [2:0]  ref_tcode;
  logic [1:0]  ref_lic;
  logic [1:0]  ref_entry;
  logic [5:0]  ref_beat;
  logic [5:0]  ref_last_index;
  logic        ref_last_beat;
  logic        ref_block_end;
  logic        ref_open_kept;
  logic        ref_open_next;
  logic [5:0]  ref_beat_next;
  logic        ref_room;
  logic [1:0]  alloc_pointer;
  logic [2:0]  reserved;

  logic [7:0]  queue_count [2];
  logic [39:0] queue_fetch_data [2];
  logic        queue_space;
  logic        fetch;

  logic        ref_square_clock;
  logic [19:0] ref_square [2][4];
  logic [11:0] ref_sample_sum [2];
  logic        r1_valid;
  logic        r1_first;
  logic        r1_last;
  logic [6:0]  r1_tag;

  logic        ref_square_sum_clock;
  logic [21:0] ref_square_sum [2];
  logic [11:0] ref_sample_sum_delayed [2];
  logic        r2_valid;
  logic        r2_first;
  logic        r2_last;
  logic [6:0]  r2_tag;

  logic        ref_accumulator_clock;
  logic [17:0] sum_x [2];
  logic [27:0] sum_xx [2];
  logic        r3_done;
  logic [6:0]  r3_tag;
  logic [1:0]  r3_entry;
  logic [2:0]  r3_tcode;
  logic [1:0]  r3_lic;

  logic        d1_input_valid;
  logic        d1_input_list;
  logic        d1_clock;
  logic        d1_valid;
  logic        d1_list;
  logic [1:0]  d1_entry;
  logic [17:0] d1_sum_x;
  logic [35:0] d1_shifted_xx;

  logic        d2_clock;
  logic        d2_valid;
  logic        d2_list;
  logic [1:0]  d2_entry;
  logic [26:0] d2_square_high;
  logic [26:0] d2_square_low;
  logic [35:0] d2_shifted_xx;

  logic        d3_clock;
  logic        d3_valid;
  logic        d3_list;
  logic [1:0]  d3_entry;
  logic [35:0] d3_square;
  logic [35:0] d3_shifted_xx;

  logic        d4_clock;
  logic        d4_valid;
  logic        d4_list;
  logic [1:0]  d4_entry;
  logic [36:0] d4_denominator;

  logic [36:0] d4_leading;
  logic [5:0]  d4_msb;
  logic [5:0]  d4_index;

  logic        d5_clock;
  logic        d5_valid;
  logic        d5_list;
  logic [1:0]  d5_entry;
  logic [5:0]  d5_msb;
  logic [5:0]  d5_index;
  logic        d5_flat;

  logic [17:0] rq_sum_x [4][2];
  logic [2:0]  rq_tcode [4];
  logic [1:0]  rq_lic [4];
  logic [5:0]  rq_msb [4][2];
  logic [15:0] rq_recip [4][2];
  logic        rq_flat [4][2];
  logic [2:0]  rq_commit_pointer;
  logic [2:0]  rq_read_pointer;
  logic        rq_commit;

  logic        rec_port_clock;
  logic [39:0] rec_data_q;
  logic        rec_valid_q;

  logic [5:0]  cross_beat;
  logic        cross_last_q;
  logic        cross_block_end;
  logic [2:0]  rq_read_pointer_next;
  logic [2:0]  rq_commit_pointer_next;
  logic [2:0]  committed_next;
  logic [1:0]  head_entry_next;
  logic [1:0]  following_entry_next;
  logic [5:0]  head_last_index;
  logic [5:0]  cross_beat_next;
  logic        cross_last_next;
  logic        cross_second_last_next;
  logic        following_single;
  logic        slot_open;
  logic        ready_if_idle;
  logic        ready_if_beat;
  logic [1:0]  solver_entry;

  logic        fetch_issued_q;
  logic        fetch_arrived_q;
  logic [79:0] arrived_word;
  logic [79:0] buffer_word [3];
  logic [2:0]  buffer_full;
  logic [1:0]  buffer_count;
  logic [1:0]  buffer_count_next;
  logic [1:0]  arrival_slot;
  logic [2:0]  words_ahead;
  logic [79:0] head_word;

  logic        cross_product_clock;
  logic [19:0] cross_product [2][4];
  logic [11:0] cross_sample_sum;
  logic        c1_valid;
  logic        c1_first;
  logic        c1_last;

  logic        cross_pair_sum_clock;
  logic [20:0] cross_pair_sum [2][2];
  logic [11:0] cross_sample_sum_staged;
  logic        pair_valid;
  logic        pair_first;
  logic        pair_last;

  logic        cross_product_sum_clock;
  logic [21:0] cross_product_sum [2];
  logic [11:0] cross_sample_sum_delayed;
  logic        c2_valid;
  logic        c2_first;
  logic        c2_last;

  logic        cross_accumulator_clock;
  logic [27:0] sum_xy [2];
  logic [27:0] sum_xy_next [2];
  logic [17:0] sum_y;
  logic [17:0] sum_y_next;
  logic        c2_done;
  logic        c3_done;

  // reference template port
  // the valid bit sees one gate and the data none, and the beat is counted a cycle
  // later from ref_valid_q, so that the late valid input stays off the counters
  assign reftpl_ready = reftpl_ready_q & ~rst;

  mhp_clock_gate u_ref_port_gate (
    .clk      (clk),
    .enable   (reftpl_ready_q),
    .reset    (rst),
    .test_mode(test_mode),
    .gated_clk(ref_port_clock)
  );

  always_ff @(posedge ref_port_clock) begin
    ref_data_q <= reftpl_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ref_valid_q <= 1'b0;
    end else begin
      ref_valid_q <= reftpl_valid & reftpl_ready_q;
    end
  end

  // reference block sequencing
  assign ref_last_index = 6'((7'd1 << ref_tcode) - 7'd1);
  assign ref_last_beat = ref_beat == ref_last_index;
  assign ref_block_end = ref_valid_q & ref_last_beat;
  assign ref_open_kept = ref_open & ~ref_block_end;
  assign td_pop = ~ref_open_kept & td_valid & (reserved != 3'd4);
  assign ref_open_next = td_pop | ref_open_kept;
  assign ref_beat_next = td_pop ? 6'd0 : ref_beat + 6'(ref_valid_q);

  // a beat may be transferring while ready is decided, so the block's last beat
  // takes ready down for the cycle after it
  assign ref_room = ~reftpl_ready_q | (ref_beat_next != ref_last_index);

  // count the beat in the port register and one that may transfer now, and leave
  // out this cycle's fetch
  always_comb begin
    queue_space = 1'b1;
    for (int list = 0; list < 2; list++) begin
      if (9'(queue_count[list]) + 9'(ref_valid_q) + 9'(reftpl_ready_q) > 9'd127) begin
        queue_space = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ref_open <= 1'b0;
      ref_tcode <= '0;
      ref_lic <= '0;
      ref_entry <= '0;
      ref_beat <= '0;
      alloc_pointer <= '0;
      reserved <= '0;
      reftpl_ready_q <= 1'b0;
    end else begin
      ref_open <= ref_open_next;
      ref_beat <= ref_beat_next;
      reftpl_ready_q <= ref_open_next & queue_space & ref_room;
      if (td_pop) begin
        ref_tcode <= td_tcode;
        ref_lic <= td_lic;
        ref_entry <= alloc_pointer;
        alloc_pointer <= alloc_pointer + 2'd1;
      end
      reserved <= reserved + 3'(td_pop) - 3'(c3_done);
    end
  end

  // template queues
  for (genvar list = 0; list < 2; list++) begin : g_queue
    mhp_tpl_queue u_queue (
      .clk       (clk),
      .rst       (rst),
      .test_mode (test_mode),
      .push      (ref_valid_q),
      .push_data (ref_data_q[40*list +: 40]),
      .fetch     (fetch),
      .fetch_data(queue_fetch_data[list]),
      .count     (queue_count[list])
    );
  end

  // reference squares and sample sums
  mhp_clock_gate u_ref_square_gate (
    .clk      (clk),
    .enable   (ref_valid_q),
    .reset    (rst),
    .test_mode(test_mode),
    .gated_clk(ref_square_clock)
  );

  always_ff @(posedge ref_square_clock) begin
    for (int list = 0; list < 2; list++) begin
      for (int sample = 0; sample < 4; sample++) begin
        ref_square[list][sample] <= 20'(ref_data_q[40*list + 10*sample +: 10]) * 20'(ref_data_q[40*list + 10*sample +: 10]);
      end
      ref_sample_sum[list] <= 12'(ref_data_q[40*list +: 10]) + 12'(ref_data_q[40*list + 10 +: 10]) + 12'(ref_data_q[40*list + 20 +: 10]) + 12'(ref_data_q[40*list + 30 +: 10]);
    end
  end

  mhp_clock_gate u_ref_square_sum_gate (
    .clk      (clk),
    .enable   (r1_valid),
    .reset    (rst),
    .test_mode(test_mode),
    .gated_clk(ref_square_sum_clock)
  );

  always_ff @(posedge ref_square_sum_clock) begin
    for (int list = 0; list < 2; list++) begin
      ref_square_sum[list] <= 22'(ref_square[list][0]) + 22'(ref_square[list][1]) + 22'(ref_square[list][2]) + 22'(ref_square[list][3]);
      ref_sample_sum_delayed[list] <= ref_sample_sum[list];
    end
  end

  // reference accumulators
  // the first beat selects after the add, which keeps its wide fan-out off the loop
  mhp_clock_gate u_ref_accumulator_gate (
    .clk      (clk),
    .enable   (r2_valid),
    .reset    (rst),
    .test_mode(test_mode),
    .gated_clk(ref_accumulator_clock)
  );

  always_ff @(posedge ref_accumulator_clock) begin
    for (int list = 0; list < 2; list++) begin
      sum_x[list] <= r2_first ? 18'(ref_sample_sum_delayed[list]) : sum_x[list] + 18'(ref_sample_sum_delayed[list]);
      sum_xx[list] <= r2_first ? 28'(ref_square_sum[list]) : sum_xx[list] + 28'(ref_square_sum[list]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      r1_valid <= 1'b0;
      r1_first <= 1'b0;
      r1_last <= 1'b0;
      r1_tag <= '0;
      r2_valid <= 1'b0;
      r2_first <= 1'b0;
      r2_last <= 1'b0;
      r2_tag <= '0;
      r3_done <= 1'b0;
      r3_tag <= '0;
    end else begin
      r1_valid <= ref_valid_q;
      r1_first <= ref_beat == 6'd0;
      r1_last <= ref_last_beat;
      r1_tag <= {ref_lic, ref_tcode, ref_entry};
      r2_valid <= r1_valid;
      r2_first <= r1_first;
      r2_last <= r1_last;
      r2_tag <= r1_tag;
      r3_done <= r2_valid & r2_last;
      if (r2_valid & r2_last) begin
        r3_tag <= r2_tag;
      end
    end
  end

  assign r3_entry = r3_tag[1:0];
  assign r3_tcode = r3_tag[4:2];
  assign r3_lic = r3_tag[6:5];

  // denominator, list 1 a cycle behind list 0
  // list 1 reads the sums a cycle late, which is safe because the next block's
  // first beat reaches them two cycles after this block's last
  always_ff @(posedge clk) begin
    if (rst) begin
      d1_input_list <= 1'b0;
    end else begin
      d1_input_list <= r3_done;
    end
  end

  assign d1_input_valid = r3_done | d1_input_list;

  mhp_clock_gate u_d1_gate (
    .clk      (clk),
    .enable   (d1_input_valid),
    .reset    (rst),
    .test_mode(test_mode),
    .gated_clk(d1_clock)
  );

  always_ff @(posedge d1_clock) begin
    d1_sum_x <= sum_x[d1_input_list];
    d1_shifted_xx <= 36'(sum_xx[d1_input_list]) << (4'(r3_tcode) + 4'd2);
  end

  // Sx * Sx as two 18x9 halves
  mhp_clock_gate u_d2_gate (
    .clk      (clk),
    .enable   (d1_valid),
    .reset    (rst),
    .test_mode(test_mode),
    .gated_clk(d2_clock)
  );

  always_ff @(posedge d2_clock) begin
    d2_square_high <= 27'(d1_sum_x) * 27'(d1_sum_x[17:9]);
    d2_square_low <= 27'(d1_sum_x) * 27'(d1_sum_x[8:0]);
    d2_shifted_xx <= d1_shifted_xx;
  end

  mhp_clock_gate u_d3_gate (
    .clk      (clk),
    .enable   (d2_valid),
    .reset    (rst),
    .test_mode(test_mode),
    .gated_clk(d3_clock)
  );

  always_ff @(posedge d3_clock) begin
    d3_square <= (36'(d2_square_high) << 9) + 36'(d2_square_low);
    d3_shifted_xx <= d2_shifted_xx;
  end

  mhp_clock_gate u_d4_gate (
    .clk      (clk),
    .enable   (d3_valid),
    .reset    (rst),
    .test_mode(test_mode),
    .gated_clk(d4_clock)
  );

  always_ff @(posedge d4_clock) begin
    d4_denominator <= 37'(d3_shifted_xx) - 37'(d3_square);
  end

  // leading one, its position and the six bits below it
  always_comb begin
    d4_leading = '0;
    d4_msb = '0;
    d4_index = '0;
    for (int position = 0; position < 37; position++) begin
      d4_leading[position] = d4_denominator[position] & ~|(d4_denominator >> (position + 1));
    end
    for (int position = 0; position < 37; position++) begin
      d4_msb = d4_msb | ({6{d4_leading[position]}} & 6'(position));
      for (int bit_index = 0; bit_index < 6; bit_index++) begin
        if (position - 6 + bit_index >= 0) begin
          d4_index[bit_index] = d4_index[bit_index] | (d4_leading[position] & d4_denominator[position - 6 + bit_index]);
        end
      end
    end
  end

  mhp_clock_gate u_d5_gate (
    .clk      (clk),
    .enable   (d4_valid),
    .reset    (rst),
    .test_mode(test_mode),
    .gated_clk(d5_clock)
  );

  always_ff @(posedge d5_clock) begin
    d5_msb <= d4_msb;
    d5_index <= d4_index;
    d5_flat <= d4_denominator == 37'd0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      d1_valid <= 1'b0;
      d1_list <= 1'b0;
      d1_entry <= '0;
      d2_valid <= 1'b0;
      d2_list <= 1'b0;
      d2_entry <= '0;
      d3_valid <= 1'b0;
      d3_list <= 1'b0;
      d3_entry <= '0;
      d4_valid <= 1'b0;
      d4_list <= 1'b0;
      d4_entry <= '0;
      d5_valid <= 1'b0;
      d5_list <= 1'b0;
      d5_entry <= '0;
    end else begin
      d1_valid <= d1_input_valid;
      d1_list <= d1_input_list;
      d1_entry <= r3_entry;
      d2_valid <= d1_valid;
      d2_list <= d1_list;
      d2_entry <= d1_entry;
      d3_valid <= d2_valid;
      d3_list <= d2_list;
      d3_entry <= d2_entry;
      d4_valid <= d3_valid;
      d4_list <= d3_list;
      d4_entry <= d3_entry;
      d5_valid <= d4_valid;
      d5_list <= d4_list;
      d5_entry <= d4_entry;
    end
  end

  // reference result queue, each entry written in three parts
  for (genvar entry = 0; entry < 4; entry++) begin : g_result
    logic        header_clock;
    logic [17:0] header_sum_x [2];
    logic [2:0]  header_tcode;
    logic [1:0]  header_lic;

    mhp_clock_gate u_header_gate (
      .clk      (clk),
      .enable   (r3_done && r3_entry == entry),
      .reset    (rst),
      .test_mode(test_mode),
      .gated_clk(header_clock)
    );

    always_ff @(posedge header_clock) begin
      header_sum_x[0] <= sum_x[0];
      header_sum_x[1] <= sum_x[1];
      header_tcode <= r3_tcode;
      header_lic <= r3_lic;
    end

    assign rq_sum_x[entry][0] = header_sum_x[0];
    assign rq_sum_x[entry][1] = header_sum_x[1];
    assign rq_tcode[entry] = header_tcode;
    assign rq_lic[entry] = header_lic;

    for (genvar list = 0; list < 2; list++) begin : g_list
      logic        fit_clock;
      logic [5:0]  fit_msb;
      logic [15:0] fit_recip;
      logic        fit_flat;

      mhp_clock_gate u_fit_gate (
        .clk      (clk),
        .enable   (d5_valid && d5_entry == entry && d5_list == list),
        .reset    (rst),
        .test_mode(test_mode),
        .gated_clk(fit_clock)
      );

      always_ff @(posedge fit_clock) begin
        fit_msb <= d5_msb;
        fit_recip <= RECIP[d5_index];
        fit_flat <= d5_flat;
      end

      assign rq_msb[entry][list] = fit_msb;
      assign rq_recip[entry][list] = fit_recip;
      assign rq_flat[entry][list] = fit_flat;
    end
  end

  assign rq_commit = d5_valid & d5_list;

  // reconstructed template port
  assign rectpl_ready = rectpl_ready_q & ~rst;

  mhp_clock_gate u_rec_port_gate (
    .clk      (clk),
    .enable   (rectpl_ready_q),
    .reset    (rst),
    .test_mode(test_mode),
    .gated_clk(rec_port_clock)
  );

  always_ff @(posedge rec_port_clock) begin
    rec_data_q <= rectpl_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rec_valid_q <= 1'b0;
    end else begin
      rec_valid_q <= rectpl_valid & rectpl_ready_q;
    end
  end

  // reconstructed block tracking, from the beat in the port register
  assign cross_block_end = rec_valid_q & cross_last_q;
  assign par_slot_take = cross_block_end;
  assign rq_read_pointer_next = rq_read_pointer + 3'(cross_block_end);
  assign rq_commit_pointer_next = rq_commit_pointer + 3'(rq_commit);
  assign committed_next = rq_commit_pointer_next - rq_read_pointer_next;
  assign head_entry_next = rq_read_pointer_next[1:0];
  assign following_entry_next = head_entry_next + 2'd1;
  assign head_last_index = 6'((7'd1 << rq_tcode[head_entry_next]) - 7'd1);
  assign cross_beat_next = cross_block_end ? 6'd0 : cross_beat + 6'(rec_valid_q);
  assign cross_last_next = cross_beat_next == head_last_index;
  assign cross_second_last_next = cross_beat_next + 6'd1 == head_last_index;
  assign following_single = rq_tcode[following_entry_next] == 3'd0;

  // a last beat waits while a parameter set is reserved, also in the cycle of the
  // take, before par_slot_free falls
  assign slot_open = par_slot_free & ~par_slot_take;

  // ready must hold whether or not a beat transfers in this cycle, and that beat
  // can be a block's last, so the next beat is checked in both cases
  assign ready_if_idle = (committed_next != 3'd0) & (words_ahead >= 3'(rec_valid_q) + 3'd1) & (~cross_last_next | slot_open);
  assign ready_if_beat = (words_ahead >= 3'(rec_valid_q) + 3'd2) & (cross_last_next ? (committed_next >= 3'd2) & ~following_single : ~cross_second_last_next | slot_open);

  always_ff @(posedge clk) begin
    if (rst) begin
      rq_commit_pointer <= '0;
      rq_read_pointer <= '0;
      cross_beat <= '0;
      cross_last_q <= 1'b0;
      rectpl_ready_q <= 1'b0;
      solver_entry <= '0;
    end else begin
      rq_commit_pointer <= rq_commit_pointer_next;
      rq_read_pointer <= rq_read_pointer_next;
      cross_beat <= cross_beat_next;
      cross_last_q <= cross_last_next;
      rectpl_ready_q <= ready_if_idle & (~rectpl_ready_q | ready_if_beat);
      if (cross_block_end) begin
        solver_entry <= rq_read_pointer[1:0];
      end
    end
  end

  // queue words read ahead into a three-word buffer
  // a beat that may be transferring counts as due, so a read can run a word ahead
  // of the beats that come, and the third word takes it
  assign buffer_count = 2'(buffer_full[0]) + 2'(buffer_full[1]) + 2'(buffer_full[2]);
  assign words_ahead = 3'(buffer_count) + 3'(fetch_arrived_q) + 3'(fetch_issued_q);
  assign fetch = (queue_count[0] != 8'd0) & (queue_count[1] != 8'd0) & (words_ahead <= 3'(rec_valid_q) + 3'd2);
  assign arrival_slot = buffer_count - 2'(rec_valid_q);
  assign buffer_count_next = buffer_count + 2'(fetch_arrived_q) - 2'(rec_valid_q);
  assign arrived_word = {queue_fetch_data[1], queue_fetch_data[0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_issued_q <= 1'b0;
      fetch_arrived_q <= 1'b0;
      buffer_full <= '0;
    end else begin
      fetch_issued_q <= fetch;
      fetch_arrived_q <= fetch_issued_q;
      for (int slot = 0; slot < 3; slot++) begin
        buffer_full[slot] <= buffer_count_next > 2'(slot);
      end
    end
  end

  for (genvar slot = 0; slot < 3; slot++) begin : g_buffer
    logic        slot_clock;
    logic        shift_in;
    logic [79:0] word_in;
    logic [79:0] slot_word;

    if (slot == 2) begin : g_top
      assign shift_in = 1'b0;
      assign word_in = arrived_word;
    end else begin : g_below
      assign shift_in = rec_valid_q & buffer_full[slot+1];
      assign word_in = shift_in ? buffer_word[slot+1] : arrived_word;
    end

    mhp_clock_gate u_slot_gate (
      .clk      (clk),
      .enable   (shift_in | (fetch_arrived_q && arrival_slot == slot)),
      .reset    (rst),
      .test_mode(test_mode),
      .gated_clk(slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      slot_word <= word_in;
    end

    assign buffer_word[slot] = slot_word;
  end

  assign head_word = buffer_word[0];

  // cross products and sample sums
  mhp_clock_gate u_cross_product_gate (
    .clk      (clk),
    .enable   (rec_valid_q),
    .reset    (rst),
    .test_mode(test_mode),
    .gated_clk(cross_product_clock)
  );

  always_ff @(posedge cross_product_clock) begin
    for (int list = 0; list < 2; list++) begin
      for (int sample = 0; sample < 4; sample++) begin
        cross_product[list][sample] <= 20'(head_word[40*list + 10*sample +: 10]) * 20'(rec_data_q[10*sample +: 10]);
      end
    end
    cross_sample_sum <= 12'(rec_data_q[9:0]) + 12'(rec_data_q[19:10]) + 12'(rec_data_q[29:20]) + 12'(rec_data_q[39:30]);
  end

  // cross product pair sums
  mhp_clock_gate u_cross_pair_sum_gate (
    .clk      (clk),
    .enable   (c1_valid),
    .reset    (rst),
    .test_mode(test_mode),
    .gated_clk(cross_pair_sum_clock)
  );

  always_ff @(posedge cross_pair_sum_clock) begin
    for (int list = 0; list < 2; list++) begin
      cross_pair_sum[list][0] <= 21'(cross_product[list][0]) + 21'(cross_product[list][1]);
      cross_pair_sum[list][1] <= 21'(cross_product[list][2]) + 21'(cross_product[list][3]);
    end
    cross_sample_sum_staged <= cross_sample_sum;
  end

  mhp_clock_gate u_cross_product_sum_gate (
    .clk      (clk),
    .enable   (pair_valid),
    .reset    (rst),
    .test_mode(test_mode),
    .gated_clk(cross_product_sum_clock)
  );

  always_ff @(posedge cross_product_sum_clock) begin
    for (int list = 0; list < 2; list++) begin
      cross_product_sum[list] <= 22'(cross_pair_sum[list][0]) + 22'(cross_pair_sum[list][1]);
    end
    cross_sample_sum_delayed <= cross_sample_sum_staged;
  end

  // cross accumulators
  mhp_clock_gate u_cross_accumulator_gate (
    .clk      (clk),
    .enable   (c2_valid),
    .reset    (rst),
    .test_mode(test_mode),
    .gated_clk(cross_accumulator_clock)
  );

  always_comb begin
    for (int list = 0; list < 2; list++) begin
      sum_xy_next[list] = c2_first ? 28'(cross_product_sum[list]) : sum_xy[list] + 28'(cross_product_sum[list]);
    end
    sum_y_next = c2_first ? 18'(cross_sample_sum_delayed) : sum_y + 18'(cross_sample_sum_delayed);
  end

  always_ff @(posedge cross_accumulator_clock) begin
    sum_xy <= sum_xy_next;
    sum_y <= sum_y_next;
  end

  assign c2_done = c2_valid & c2_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      c1_valid <= 1'b0;
      c1_first <= 1'b0;
      c1_last <= 1'b0;
      pair_valid <= 1'b0;
      pair_first <= 1'b0;
      pair_last <= 1'b0;
      c2_valid <= 1'b0;
      c2_first <= 1'b0;
      c2_last <= 1'b0;
      c3_done <= 1'b0;
    end else begin
      c1_valid <= rec_valid_q;
      c1_first <= cross_beat == 6'd0;
      c1_last <= cross_last_q;
      pair_valid <= c1_valid;
      pair_first <= c1_first;
      pair_last <= c1_last;
      c2_valid <= pair_valid;
      c2_first <= pair_first;
      c2_last <= pair_last;
      c3_done <= c2_done;
    end
  end

  // block handed to the solver in the cycle of its last accumulation, with the
  // accumulators' inputs, so that the solver registers its operands beside them
  assign block_valid = c2_done;
  assign block_tcode = rq_tcode[solver_entry];
  assign block_lic = rq_lic[solver_entry];
  assign block_sum_y = sum_y_next;

  for (genvar list = 0; list < 2; list++) begin : g_block
    assign block_sum_x[list] = rq_sum_x[solver_entry][list];
    assign block_sum_xy[list] = sum_xy_next[list];
    assign block_msb[list] = rq_msb[solver_entry][list];
    assign block_recip[list] = rq_recip[solver_entry][list];
    assign block_flat[list] = rq_flat[solver_entry][list];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tpl_idle <= 1'b1;
    end else begin
      tpl_idle <= (reserved == 3'd0) & ~td_pop & solver_idle & dist_idle;
    end
  end

  // checks start after the first reset, since the start state is arbitrary
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  // accumulator loops
  sum_x_step : assert property (@(posedge clk) disable iff (rst || !checks_armed) (r2_valid && !r2_first) |=> sum_x[0] == 18'($past(sum_x[0]) + $past(18'(ref_sample_sum_delayed[0]))) && sum_x[1] == 18'($past(sum_x[1]) + $past(18'(ref_sample_sum_delayed[1]))));
  sum_xx_step : assert property (@(posedge clk) disable iff (rst || !checks_armed) (r2_valid && !r2_first) |=> sum_xx[0] == 28'($past(sum_xx[0]) + $past(28'(ref_square_sum[0]))) && sum_xx[1] == 28'($past(sum_xx[1]) + $past(28'(ref_square_sum[1]))));
  sum_xy_step : assert property (@(posedge clk) disable iff (rst || !checks_armed) (c2_valid && !c2_first) |=> sum_xy[0] == 28'($past(sum_xy[0]) + $past(28'(cross_product_sum[0]))) && sum_xy[1] == 28'($past(sum_xy[1]) + $past(28'(cross_product_sum[1]))));
  sum_y_step : assert property (@(posedge clk) disable iff (rst || !checks_armed) (c2_valid && !c2_first) |=> sum_y == 18'($past(sum_y) + $past(18'(cross_sample_sum_delayed))));

  // port and block checks
  block_start_quiet : assert property (@(posedge clk) disable iff (rst || !checks_armed) td_pop |-> !reftpl_ready_q);
  ref_beat_in_block : assert property (@(posedge clk) disable iff (rst || !checks_armed) ref_valid_q |-> ref_open);
  rec_beat_committed : assert property (@(posedge clk) disable iff (rst || !checks_armed) rec_valid_q |-> rq_commit_pointer != rq_read_pointer);
  slot_free_at_end : assert property (@(posedge clk) disable iff (rst || !checks_armed) cross_block_end |-> par_slot_free);

  // buffer and reservation checks
  word_for_beat : assert property (@(posedge clk) disable iff (rst || !checks_armed) rec_valid_q |-> buffer_full[0]);
  buffer_room : assert property (@(posedge clk) disable iff (rst || !checks_armed) (fetch_arrived_q && buffer_full[2]) |-> rec_valid_q);
  reserved_range : assert property (@(posedge clk) disable iff (rst || !checks_armed) reserved <= 3'd4);

endmodule
