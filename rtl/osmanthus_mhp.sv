module osmanthus_mhp #(
  parameter int LANES = 8
) (
  input  logic                clk_core,
  input  logic                rst_core_n,
  input  logic                clk_fabric,
  input  logic                rst_fabric_n,

  input  logic                hyp_valid,
  output logic                hyp_ready,
  input  logic [32*LANES-1:0] hyp_data,

  input  logic                reftpl_valid,
  output logic                reftpl_ready,
  input  logic [79:0]         reftpl_data,

  input  logic                rectpl_valid,
  output logic                rectpl_ready,
  input  logic [39:0]         rectpl_data,

  input  logic                desc_valid,
  output logic                desc_ready,
  input  logic [63:0]         desc_data,

  output logic                pred_valid,
  input  logic                pred_ready,
  output logic [10*LANES-1:0] pred_data,

  input  logic                ahb_hsel,
  input  logic [31:0]         ahb_haddr,
  input  logic [1:0]          ahb_htrans,
  input  logic                ahb_hwrite,
  input  logic [2:0]          ahb_hsize,
  input  logic [2:0]          ahb_hburst,
  input  logic [3:0]          ahb_hprot,
  input  logic [31:0]         ahb_hwdata,
  input  logic                ahb_hready,
  output logic [31:0]         ahb_hrdata,
  output logic                ahb_hreadyout,
  output logic                ahb_hresp,

  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [16:0]         scan_in,
  output logic [16:0]         scan_out
);

  localparam int QUEUE_DEPTH = 4;
  localparam int SLOT_BITS = 2;
  localparam int CREDITS = 16;

  // resets
  logic rst_core;
  logic rst_fabric;

  mhp_reset_sync u_core_reset (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .test_mode(test_mode),
    .reset    (rst_core)
  );

  mhp_reset_sync u_fabric_reset (
    .clk      (clk_fabric),
    .rst_n    (rst_fabric_n),
    .test_mode(test_mode),
    .reset    (rst_fabric)
  );

  // register port
  logic        bridge_raise;
  logic        bridge_drop;
  logic        bridge_write;
  logic [3:0]  bridge_addr;
  logic [31:0] bridge_wdata;
  logic        bridge_ack;
  logic        bridge_core_reset;
  logic [31:0] bridge_rdata;
  logic        reg_access;
  logic        reg_write;
  logic [3:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;

  mhp_ahb_slave u_ahb (
    .clk              (clk_fabric),
    .rst              (rst_fabric),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hburst       (ahb_hburst),
    .ahb_hprot        (ahb_hprot),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .bridge_raise     (bridge_raise),
    .bridge_drop      (bridge_drop),
    .bridge_write     (bridge_write),
    .bridge_addr      (bridge_addr),
    .bridge_wdata     (bridge_wdata),
    .bridge_ack       (bridge_ack),
    .bridge_core_reset(bridge_core_reset),
    .bridge_rdata     (bridge_rdata)
  );

  mhp_reg_bridge u_bridge (
    .clk_fabric       (clk_fabric),
    .rst_fabric       (rst_fabric),
    .fabric_raise     (bridge_raise),
    .fabric_drop      (bridge_drop),
    .fabric_write     (bridge_write),
    .fabric_addr      (bridge_addr),
    .fabric_wdata     (bridge_wdata),
    .fabric_ack       (bridge_ack),
    .fabric_core_reset(bridge_core_reset),
    .fabric_rdata     (bridge_rdata),
    .clk_core         (clk_core),
    .rst_core         (rst_core),
    .reg_access       (reg_access),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata)
  );

  // registers
  logic       ctrl_enable;
  logic       ctrl_halt;
  logic       error_desc;
  logic       blk_done;
  logic [7:0] blk_done_tag;
  logic       lat_valid;
  logic [7:0] lat_cycles;
  logic       desc_error;
  logic [4:0] desc_error_code;
  logic [7:0] desc_error_tag;
  logic       tpl_idle;
  logic       pred_idle;
  logic       desc_empty;

  mhp_regs u_regs (
    .clk            (clk_core),
    .rst            (rst_core),
    .test_mode      (test_mode),
    .reg_access     (reg_access),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .ctrl_enable    (ctrl_enable),
    .ctrl_halt      (ctrl_halt),
    .error_desc     (error_desc),
    .blk_done       (blk_done),
    .blk_done_tag   (blk_done_tag),
    .lat_valid      (lat_valid),
    .lat_cycles     (lat_cycles),
    .desc_error     (desc_error),
    .desc_error_code(desc_error_code),
    .desc_error_tag (desc_error_tag),
    .tpl_idle       (tpl_idle),
    .pred_idle      (pred_idle),
    .desc_empty     (desc_empty)
  );

  // descriptors
  logic        sd_valid;
  logic        sd_pop;
  logic [31:0] sd_data;
  logic        td_valid;
  logic        td_pop;
  logic [2:0]  td_tcode;
  logic [1:0]  td_lic;

  mhp_desc_fifo u_desc_fifo (
    .clk            (clk_core),
    .rst            (rst_core),
    .test_mode      (test_mode),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .ctrl_enable    (ctrl_enable),
    .ctrl_halt      (ctrl_halt),
    .error_held     (error_desc),
    .sd_valid       (sd_valid),
    .sd_pop         (sd_pop),
    .sd_data        (sd_data),
    .td_valid       (td_valid),
    .td_pop         (td_pop),
    .td_tcode       (td_tcode),
    .td_lic         (td_lic),
    .desc_error     (desc_error),
    .desc_error_code(desc_error_code),
    .desc_error_tag (desc_error_tag),
    .desc_empty     (desc_empty)
  );

  // template statistics and parameter fit
  logic                par_slot_free;
  logic                par_slot_take;
  logic                block_valid;
  logic [2:0]          block_tcode;
  logic [1:0]          block_lic;
  logic [17:0]         block_sum_y;
  logic [1:0][17:0]    block_sum_x;
  logic [1:0][27:0]    block_sum_xy;
  logic [1:0][5:0]     block_msb;
  logic [1:0][15:0]    block_recip;
  logic [1:0]          block_flat;
  logic                par_valid;
  logic [47:0]         par_set;
  logic                solver_idle;
  logic                dist_idle;
  logic [LANES-1:0]    lane_par_load;
  logic [48*LANES-1:0] lane_params;
  logic                par_loaded;

  mhp_tpl_stats u_stats (
    .clk          (clk_core),
    .rst          (rst_core),
    .test_mode    (test_mode),
    .reftpl_valid (reftpl_valid),
    .reftpl_ready (reftpl_ready),
    .reftpl_data  (reftpl_data),
    .rectpl_valid (rectpl_valid),
    .rectpl_ready (rectpl_ready),
    .rectpl_data  (rectpl_data),
    .td_valid     (td_valid),
    .td_pop       (td_pop),
    .td_tcode     (td_tcode),
    .td_lic       (td_lic),
    .par_slot_free(par_slot_free),
    .par_slot_take(par_slot_take),
    .block_valid  (block_valid),
    .block_tcode  (block_tcode),
    .block_lic    (block_lic),
    .block_sum_y  (block_sum_y),
    .block_sum_x  (block_sum_x),
    .block_sum_xy (block_sum_xy),
    .block_msb    (block_msb),
    .block_recip  (block_recip),
    .block_flat   (block_flat),
    .solver_idle  (solver_idle),
    .dist_idle    (dist_idle),
    .tpl_idle     (tpl_idle)
  );

  mhp_param_solver u_solver (
    .clk         (clk_core),
    .rst         (rst_core),
    .test_mode   (test_mode),
    .block_valid (block_valid),
    .block_tcode (block_tcode),
    .block_lic   (block_lic),
    .block_sum_y (block_sum_y),
    .block_sum_x (block_sum_x),
    .block_sum_xy(block_sum_xy),
    .block_msb   (block_msb),
    .block_recip (block_recip),
    .block_flat  (block_flat),
    .par_valid   (par_valid),
    .par_set     (par_set),
    .solver_idle (solver_idle)
  );

  mhp_param_dist #(
    .LANES(LANES)
  ) u_dist (
    .clk          (clk_core),
    .rst          (rst_core),
    .test_mode    (test_mode),
    .par_valid    (par_valid),
    .par_set      (par_set),
    .par_slot_take(par_slot_take),
    .lane_par_load(lane_par_load),
    .lane_params  (lane_params),
    .par_loaded   (par_loaded),
    .lat_valid    (lat_valid),
    .lat_cycles   (lat_cycles),
    .dist_idle    (dist_idle)
  );

  // scheduler
  logic                 hyp_take;
  logic                 queue_write;
  logic [SLOT_BITS-1:0] queue_write_slot;
  logic                 issue_valid;
  logic [SLOT_BITS-1:0] issue_slot;
  logic                 issue_swap_shadow;
  logic                 issue_swap_identity;
  logic [2:0]           issue_weight;
  logic [1:0]           issue_mode;
  logic                 issue_read;
  logic                 issue_write;
  logic                 issue_block_last;
  logic                 issue_read_pair;
  logic                 issue_write_pair;
  logic [8:0]           issue_word;
  logic [7:0]           issue_tag;
  logic                 credit_return;
  logic                 sched_quiet;

  mhp_sched #(
    .QUEUE_DEPTH(QUEUE_DEPTH),
    .CREDITS    (CREDITS)
  ) u_sched (
    .clk                (clk_core),
    .rst                (rst_core),
    .test_mode          (test_mode),
    .sd_valid           (sd_valid),
    .sd_pop             (sd_pop),
    .sd_data            (sd_data),
    .hyp_valid          (hyp_valid),
    .hyp_ready          (hyp_ready),
    .hyp_take           (hyp_take),
    .queue_write        (queue_write),
    .queue_write_slot   (queue_write_slot),
    .par_slot_free      (par_slot_free),
    .par_slot_take      (par_slot_take),
    .par_loaded         (par_loaded),
    .issue_valid        (issue_valid),
    .issue_slot         (issue_slot),
    .issue_swap_shadow  (issue_swap_shadow),
    .issue_swap_identity(issue_swap_identity),
    .issue_weight       (issue_weight),
    .issue_mode         (issue_mode),
    .issue_read         (issue_read),
    .issue_write        (issue_write),
    .issue_block_last   (issue_block_last),
    .issue_read_pair    (issue_read_pair),
    .issue_write_pair   (issue_write_pair),
    .issue_word         (issue_word),
    .issue_tag          (issue_tag),
    .credit_return      (credit_return),
    .sched_quiet        (sched_quiet)
  );

  // lanes
  logic [16*LANES-1:0] lane_results;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    mhp_lane #(
      .QUEUE_DEPTH(QUEUE_DEPTH)
    ) u_lane (
      .clk                (clk_core),
      .rst                (rst_core),
      .test_mode          (test_mode),
      .hyp_lane_data      (hyp_data[32*lane +: 32]),
      .hyp_take           (hyp_take),
      .queue_write        (queue_write),
      .queue_write_slot   (queue_write_slot),
      .issue_valid        (issue_valid),
      .issue_slot         (issue_slot),
      .issue_swap_shadow  (issue_swap_shadow),
      .issue_swap_identity(issue_swap_identity),
      .issue_weight       (issue_weight),
      .par_load           (lane_par_load[lane]),
      .par_values         (lane_params[48*lane +: 48]),
      .lane_result        (lane_results[16*lane +: 16])
    );
  end

  // blend and intermediate buffer
  logic [16*LANES-1:0] read_data;
  logic                write_valid;
  logic                write_pair;
  logic [8:0]          write_word;
  logic [16*LANES-1:0] write_data;
  logic                out_valid;
  logic                out_last;
  logic [10*LANES-1:0] out_data;

  mhp_blend #(
    .LANES(LANES)
  ) u_blend (
    .clk             (clk_core),
    .rst             (rst_core),
    .test_mode       (test_mode),
    .issue_valid     (issue_valid),
    .issue_mode      (issue_mode),
    .issue_write     (issue_write),
    .issue_block_last(issue_block_last),
    .issue_write_pair(issue_write_pair),
    .issue_word      (issue_word),
    .lane_results    (lane_results),
    .read_data       (read_data),
    .write_valid     (write_valid),
    .write_pair      (write_pair),
    .write_word      (write_word),
    .write_data      (write_data),
    .out_valid       (out_valid),
    .out_last        (out_last),
    .out_data        (out_data)
  );

  mhp_ibuf #(
    .LANES(LANES)
  ) u_ibuf (
    .clk        (clk_core),
    .rst        (rst_core),
    .test_mode  (test_mode),
    .read_valid (issue_read),
    .read_pair  (issue_read_pair),
    .read_word  (issue_word),
    .write_valid(write_valid),
    .write_pair (write_pair),
    .write_word (write_word),
    .write_data (write_data),
    .read_data  (read_data)
  );

  // output queue
  mhp_out_fifo #(
    .LANES  (LANES),
    .CREDITS(CREDITS)
  ) u_out_fifo (
    .clk          (clk_core),
    .rst          (rst_core),
    .test_mode    (test_mode),
    .out_valid    (out_valid),
    .out_last     (out_last),
    .out_data     (out_data),
    .tag_push     (issue_block_last),
    .tag_value    (issue_tag),
    .sched_quiet  (sched_quiet),
    .pred_valid   (pred_valid),
    .pred_ready   (pred_ready),
    .pred_data    (pred_data),
    .credit_return(credit_return),
    .blk_done     (blk_done),
    .blk_done_tag (blk_done_tag),
    .pred_idle    (pred_idle)
  );

  // scan chains are stitched after placement; scan_en and scan_in are read from then on
  assign scan_out = '0;

endmodule
