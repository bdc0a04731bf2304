`timescale 1ns/1ps

package reset_rules;

  localparam int MAX_REPORTS = 10;

  int gates_watched = 0;
  int register_gates_watched = 0;
  int faults = 0;

  function automatic void fault(string place, string what);
    faults++;
    if (faults <= MAX_REPORTS) begin
      $display("%0.3f ns %s: %s", $realtime, place, what);
    end
  endfunction

endpackage

module reset_rules_domain (
  input logic clk_core,
  input logic rst_core_n,
  input logic clk_fabric,
  input logic rst_fabric_n,
  input logic test_mode,
  input logic hyp_valid,
  input logic hyp_ready,
  input logic reftpl_valid,
  input logic reftpl_ready,
  input logic rectpl_valid,
  input logic rectpl_ready,
  input logic desc_valid,
  input logic desc_ready,
  input logic reg_access,
  input logic reg_write
);

  // synchronized resets as the pins give them, independent of the design's synchronizers
  logic core_sync = 1'b0;
  logic core_in_reset = 1'b0;
  logic core_reset_before = 1'b0;
  logic fabric_sync = 1'b0;
  logic fabric_in_reset = 1'b0;
  logic fabric_reset_before = 1'b0;

  // quiet runs from each reset edge of the core until a stream transfer enters it, and a reset that
  // starts outside it is one in traffic. the register file's gates have a quiet run of their own, which a
  // register write that the core receives ends too, since those gates open with a write
  logic core_armed = 1'b0;
  logic fabric_armed = 1'b0;
  logic core_quiet = 1'b0;
  logic regs_quiet = 1'b0;
  int core_resets = 0;
  int core_resets_in_traffic = 0;
  int fabric_resets = 0;
  int fabric_resets_in_traffic = 0;
  int transfers = 0;
  int quiet_cycles = 0;
  int regs_quiet_cycles = 0;

  logic transfer;
  logic write_received;

  assign transfer = (hyp_valid & hyp_ready) | (reftpl_valid & reftpl_ready) | (rectpl_valid & rectpl_ready)
                    | (desc_valid & desc_ready);
  assign write_received = reg_access === 1'b1 && reg_write === 1'b1;

  always @(posedge clk_core) begin
    if (core_in_reset && !core_reset_before) begin
      core_resets++;
      core_resets_in_traffic += core_armed && !core_quiet;
    end
    if (!core_in_reset && core_armed && transfer === 1'b1) begin
      transfers++;
    end
    if (!core_in_reset && core_quiet) begin
      quiet_cycles++;
    end
    if (!core_in_reset && regs_quiet && !write_received) begin
      regs_quiet_cycles++;
    end
    core_sync <= !rst_core_n;
    core_in_reset <= core_sync;
    core_reset_before <= core_in_reset;
    if (core_in_reset) begin
      core_armed <= 1'b1;
      core_quiet <= 1'b1;
      regs_quiet <= 1'b1;
    end else begin
      if (transfer === 1'b1) begin
        core_quiet <= 1'b0;
      end
      if (transfer === 1'b1 || write_received) begin
        regs_quiet <= 1'b0;
      end
    end
  end

  always @(posedge clk_fabric) begin
    if (fabric_in_reset && !fabric_reset_before) begin
      fabric_resets++;
      fabric_resets_in_traffic += core_armed && !core_quiet;
    end
    fabric_sync <= !rst_fabric_n;
    fabric_in_reset <= fabric_sync;
    fabric_reset_before <= fabric_in_reset;
    if (fabric_in_reset) begin
      fabric_armed <= 1'b1;
    end
  end

  // the design's assertions judge nothing before the first reset, since the start state is arbitrary
  initial begin
    $assertoff(0, osmanthus_mhp);
    wait (core_armed && fabric_armed);
    $asserton(0, osmanthus_mhp);
  end

  final begin
    $display("reset rules: %0d clock gates (%0d in the register file), %0d core resets (%0d in traffic), %0d fabric resets (%0d in traffic), %0d stream transfers, %0d quiet core cycles (%0d in the register file), %0d faults",
             reset_rules::gates_watched, reset_rules::register_gates_watched, core_resets, core_resets_in_traffic,
             fabric_resets, fabric_resets_in_traffic, transfers, quiet_cycles, regs_quiet_cycles, reset_rules::faults);
  end

endmodule

// the gate latches reset and enable while clk is low, so each rising edge is judged by the values just
// before it. they are sampled at the edge and not at the falling edge before it, because the testbench
// drives the port inputs there and some enables (port_load of the output queue) follow them at once.
module reset_rules_gate (
  input logic clk,
  input logic enable,
  input logic gated_clk
);

  string place = $sformatf("%m");
  logic input_port = 1'b0;
  logic register_file = 1'b0;
  logic edge_armed = 1'b0;
  logic edge_reset = 1'b0;
  logic edge_quiet = 1'b0;
  logic edge_test = 1'b0;
  logic edge_enable = 1'b0;
  logic pulsed = 1'b0;
  logic pulsed_unknown = 1'b0;

  function automatic logic holds(string name);
    for (int i = 0; i + name.len() <= place.len(); i++) begin
      if (place.substr(i, i + name.len() - 1) == name) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // input port registers load whenever their ready output is high, and the register file's registers
  // load with a register write
  initial begin
    input_port = holds("u_lane.u_port_gate") || holds("u_ref_port_gate") || holds("u_rec_port_gate");
    register_file = holds(".u_regs.");
    reset_rules::gates_watched++;
    reset_rules::register_gates_watched += register_file;
  end

  always @(posedge clk) begin
    edge_reset = osmanthus_mhp.u_reset_rules.core_in_reset;
    edge_armed = osmanthus_mhp.u_reset_rules.core_armed || edge_reset;
    edge_quiet = register_file ? osmanthus_mhp.u_reset_rules.regs_quiet && !osmanthus_mhp.u_reset_rules.write_received
                               : osmanthus_mhp.u_reset_rules.core_quiet;
    edge_test = osmanthus_mhp.u_reset_rules.test_mode;
    edge_enable = enable;
  end

  always @(posedge gated_clk) begin
    if (gated_clk === 1'b1) begin
      pulsed = 1'b1;
    end else begin
      pulsed_unknown = 1'b1;
    end
  end

  // every gate is open at each reset edge. from a reset until a stream transfer enters the core, every
  // enable but the input ports' is low and its gate closed; a register write that the core receives also
  // ends this for the register file's gates, from the edge that takes it. outside a reset a gate opens
  // only with its enable high. test mode forces every gate open, so its edges are not judged.
  always @(negedge clk) begin
    if (edge_armed && edge_test === 1'b0) begin
      if (edge_reset && !pulsed) begin
        reset_rules::fault(place, "closed while its domain is in reset");
      end
      if (edge_quiet && !input_port && edge_enable !== 1'b0) begin
        reset_rules::fault(place, $sformatf("enable %b after the reset with no transfer", edge_enable));
      end
      if (!edge_reset && (pulsed || pulsed_unknown) && ((edge_quiet && !input_port) || edge_enable !== 1'b1)) begin
        reset_rules::fault(place, "open with nothing to load");
      end
    end
    pulsed = 1'b0;
    pulsed_unknown = 1'b0;
  end

endmodule

bind osmanthus_mhp reset_rules_domain u_reset_rules (.*);

bind mhp_clock_gate reset_rules_gate u_reset_check (
  .clk      (clk),
  .enable   (enable),
  .gated_clk(gated_clk)
);
