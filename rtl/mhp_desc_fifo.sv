module mhp_desc_fifo (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,

  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [63:0] desc_data,

  input  logic        ctrl_enable,
  input  logic        ctrl_halt,
  input  logic        error_held,

  output logic        sd_valid,
  input  logic        sd_pop,
  output logic [31:0] sd_data,

  output logic        td_valid,
  input  logic        td_pop,
  output logic [2:0]  td_tcode,
  output logic [1:0]  td_lic,

  output logic        desc_error,
  output logic [4:0]  desc_error_code,
  output logic [7:0]  desc_error_tag,

  output logic        desc_empty
);

  localparam int DEPTH = 4;

  // port registers
  logic [63:0] port_data;
  logic        port_taken;
  logic        ready_q;

  // no reset and no enable, so that the pins drive the flops directly
  always_ff @(posedge clk) begin
    port_data <= desc_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_taken <= 1'b0;
    end else begin
      port_taken <= desc_valid & ready_q;
    end
  end

  assign desc_ready = ready_q & ~rst;

  // field checks
  logic [2:0] wcode;
  logic [2:0] hcode;
  logic [2:0] tcode;
  logic [1:0] lic;
  logic [2:0] widx;
  logic [1:0] extra;
  logic [1:0] alpha;
  logic [7:0] tag;
  logic       reserved_set;
  logic [4:0] error_code;

  assign wcode = port_data[2:0];
  assign hcode = port_data[5:3];
  assign tcode = port_data[8:6];
  assign lic = port_data[10:9];
  assign widx = port_data[13:11];
  assign extra = port_data[15:14];
  assign alpha = port_data[17:16];
  assign tag = port_data[31:24];
  assign reserved_set = (|port_data[23:18]) | (|port_data[63:32]);

  assign error_code[0] = (wcode > 3'd4) | (hcode > 3'd4);
  assign error_code[1] = (tcode > 3'd6);
  assign error_code[2] = (widx > 3'd4);
  assign error_code[3] = (extra == 2'd3);
  assign error_code[4] = reserved_set;

  // field replacement
  logic [25:0] fixed_entry;

  assign fixed_entry[2:0] = (wcode > 3'd4) ? 3'd4 : wcode;
  assign fixed_entry[5:3] = (hcode > 3'd4) ? 3'd4 : hcode;
  assign fixed_entry[8:6] = (tcode > 3'd6) ? 3'd6 : tcode;
  assign fixed_entry[10:9] = lic;
  assign fixed_entry[13:11] = (widx > 3'd4) ? 3'd4 : widx;
  assign fixed_entry[15:14] = (extra == 2'd3) ? 2'd2 : extra;
  assign fixed_entry[17:16] = alpha;
  assign fixed_entry[25:18] = tag;

  // error report
  logic error_report_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_error <= 1'b0;
    end else begin
      desc_error <= port_error;
    end
  end

  mhp_clock_gate u_error_report_gate (
    .clk      (clk),
    .enable   (port_taken),
    .reset    (rst),
    .test_mode(test_mode),
    .gated_clk(error_report_clock)
  );

  always_ff @(posedge error_report_clock) begin
    if (rst) begin
      desc_error_code <= 5'd0;
      desc_error_tag <= 8'd0;
    end else begin
      desc_error_code <= error_code;
      desc_error_tag <= tag;
    end
  end

  // queue with one write and two read pointers, the extra bit telling full from empty
  logic [25:0] entry [DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  sd_pointer;
  logic [2:0]  td_pointer;

  logic [25:0] sd_entry;
  logic [25:0] td_entry;
  logic        td_present;
  logic        td_lic_set;
  logic        sd_advance;
  logic        td_advance;

  assign sd_entry = entry[sd_pointer[1:0]];
  assign td_entry = entry[td_pointer[1:0]];

  assign sd_valid = (sd_pointer != write_pointer);
  assign sd_data = {sd_entry[25:18], 6'd0, sd_entry[17:0]};
  assign sd_advance = sd_pop & sd_valid;

  // descriptors without LIC pass the template side at one a cycle
  assign td_present = (td_pointer != write_pointer);
  assign td_lic_set = |td_entry[10:9];
  assign td_valid = td_present & td_lic_set;
  assign td_tcode = td_entry[8:6];
  assign td_lic = td_entry[10:9];
  assign td_advance = (td_pop & td_valid) | (td_present & ~td_lic_set);

  // each entry is a register of its own behind its own gate, because an array written on several
  // clocks reads as a memory with a write port on each
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic        entry_clock;
    logic [25:0] entry_q;

    mhp_clock_gate u_entry_gate (
      .clk      (clk),
      .enable   (port_taken && write_pointer[1:0] == 2'(index)),
      .reset    (rst),
      .test_mode(test_mode),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (rst) begin
        entry_q <= 26'd0;
      end else begin
        entry_q <= fixed_entry;
      end
    end

    assign entry[index] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 3'd0;
      sd_pointer <= 3'd0;
      td_pointer <= 3'd0;
    end else begin
      write_pointer <= write_pointer + {2'd0, port_taken};
      sd_pointer <= sd_pointer + {2'd0, sd_advance};
      td_pointer <= td_pointer + {2'd0, td_advance};
    end
  end

  // occupancy counts an entry until both ports are past it
  logic [2:0] write_pointer_next;
  logic [2:0] sd_pointer_next;
  logic [2:0] td_pointer_next;
  logic [2:0] sd_count_next;
  logic [2:0] td_count_next;
  logic [2:0] count_next;
  logic [2:0] sd_count;
  logic [2:0] td_count;
  logic [2:0] count;

  assign write_pointer_next = write_pointer + {2'd0, port_taken};
  assign sd_pointer_next = sd_pointer + {2'd0, sd_advance};
  assign td_pointer_next = td_pointer + {2'd0, td_advance};
  assign sd_count_next = write_pointer_next - sd_pointer_next;
  assign td_count_next = write_pointer_next - td_pointer_next;
  assign count_next = (sd_count_next > td_count_next) ? sd_count_next : td_count_next;

  assign sd_count = write_pointer - sd_pointer;
  assign td_count = write_pointer - td_pointer;
  assign count = (sd_count > td_count) ? sd_count : td_count;

  // halt from the cycle after a malformed descriptor is accepted until the error or the halt is cleared
  logic port_error;
  logic halt_block;

  assign port_error = port_taken & (|error_code);
  assign halt_block = ctrl_halt & (error_held | desc_error | port_error);

  // the descriptor taken at this edge is written one cycle later, so it holds a place already
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b1;
    end else if (desc_valid & ready_q) begin
      ready_q <= ctrl_enable & ~halt_block & (count_next < 3'd3);
    end else begin
      ready_q <= ctrl_enable & ~halt_block & (count_next < 3'd4);
    end
  end

  assign desc_empty = (count == 3'd0) & ~port_taken;

  // checks start after the first reset, since the start state is arbitrary
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  // queue checks
  full_write: assert property (@(posedge clk) disable iff (rst || !checks_armed) !(port_taken && count == 3'd4));
  sd_pop_empty: assert property (@(posedge clk) disable iff (rst || !checks_armed) !(sd_pop && !sd_valid));
  td_pop_empty: assert property (@(posedge clk) disable iff (rst || !checks_armed) !(td_pop && !td_valid));

endmodule
