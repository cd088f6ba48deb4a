// Tigress-STE stitching engine
module tigress_ste #(
  parameter int LANES = 4
) (
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,

  input  logic [127:0] tile_tdata,
  input  logic         tile_tvalid,
  input  logic         tile_tlast,
  input  logic         tile_tdest,
  output logic         tile_tready,

  input  logic [255:0] refill_tdata,
  input  logic         refill_tvalid,
  // The beat count alone delimits refill blocks, so tlast is not used
  // verilator lint_off UNUSEDSIGNAL
  input  logic         refill_tlast,
  // verilator lint_on UNUSEDSIGNAL
  output logic         refill_tready,

  output logic [255:0] drain_tdata,
  output logic         drain_tvalid,
  output logic         drain_tlast,
  input  logic         drain_tready,

  output logic [63:0]  pos_data,
  output logic         pos_valid,
  input  logic         pos_ready,

  input  logic [11:0]  axil_awaddr,
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  output logic [1:0]   axil_bresp,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  input  logic [11:0]  axil_araddr,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic         irq,

  input  logic         scan_en,
  // The scan chains are stitched after the floorplan
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]  scan_out
);

  // Reset trees
  logic core_reset_in_n;
  logic core_rst_dist_n;
  logic core_port_rst_n;
  logic core_cg_force;
  logic cfg_rst_dist_n;
  logic cfg_port_rst_n;
  // The port register outputs are used only inside the trees, and the
  // register block has no clock gate to force
  // verilator lint_off UNUSEDSIGNAL
  logic core_first_n;
  logic cfg_first_n;
  logic cfg_cg_force;
  // verilator lint_on UNUSEDSIGNAL

  // Streams inside the engine
  logic         win_valid;
  logic [127:0] win_data;
  logic         win_last;
  logic         win_ready;
  logic         pb_soon;
  logic         pb_valid;
  logic [127:0] pb_data;
  logic         pb_last;
  logic         pb_ready;

  // Tile parameters
  logic         tile_active;
  logic [5:0]   tp_nbx;
  logic [5:0]   tp_nby;
  logic [5:0]   tp_ax;
  logic [5:0]   tp_ay;
  logic [5:0]   tp_fx;
  logic [5:0]   tp_fy;
  logic [15:0]  tp_gain;

  // Lane beats and results
  logic                  lane_advance;
  logic                  lb_valid;
  logic [LANES*16-1:0]   lb_a;
  logic [LANES*16-1:0]   lb_b;
  logic [LANES*16-1:0]   lb_u;
  logic [LANES*16-1:0]   lb_d;
  logic signed [12:0]    lb_sc;
  logic signed [12:0]    lb_sr;
  logic [14:0]           lb_tag;
  logic [LANES*24-1:0]   lr_p;
  logic [LANES*8-1:0]    lr_w;
  // The lanes run in step, so lane 0 carries the valid and the tag for all
  // verilator lint_off UNUSEDSIGNAL
  logic [LANES-1:0]      lr_valid;
  logic [LANES*15-1:0]   lr_tag;
  logic [LANES*15-1:0]   lr_next_tag;
  // verilator lint_on UNUSEDSIGNAL

  // Refill pointer, its last step and drain requests
  logic [2:0]   refill_seq;
  logic [9:0]   refill_beats;
  logic         refill_took;
  logic         refill_take;
  logic         refill_moved;
  logic         refill_restarted;
  logic         dr_valid;
  logic [2:0]   dr_quad;
  logic [7:0]   dr_addr;
  logic         block_written;
  logic         drain_collected;
  logic         drain_block_sent;

  // Bank channels
  logic [3:0]    bank_group_clk;
  logic [3:0]    bank_group_enable;
  logic [31:0]   bk_lane_valid;
  logic [31:0]   bk_lane_soon;
  logic [255:0]  bk_lane_addr;
  logic [2047:0] bk_lane_word;
  logic [31:0]   bk_refill_valid;
  logic [255:0]  bk_refill_addr;
  logic [2047:0] bk_refill_word;
  logic [31:0]   bk_drain_valid;
  logic [255:0]  bk_drain_addr;
  logic [31:0]   bk_drain_take;
  logic [31:0]   bk_drain_full;
  logic [2047:0] bk_drain_data;
  logic [31:0]   bk_busy;
  logic [31:0]   sum_sat_evt;
  logic [31:0]   weight_sat_evt;

  // Offsets and placement
  logic         cr_soon;
  logic         cr_valid;
  logic [12:0]  cr_dx;
  logic [12:0]  cr_dy;
  logic [7:0]   cr_conf;
  logic         cr_ready;
  logic         place_soon;
  logic         place_valid;
  logic [23:0]  place_x;
  logic [23:0]  place_y;
  logic         place_ready;

  // Settings, events and status
  logic [15:0]  feather_gain;
  logic [7:0]   grid_cols;
  logic [11:0]  step_x;
  logic [11:0]  step_y;
  logic [23:0]  origin_x;
  logic [23:0]  origin_y;
  logic [7:0]   conf_threshold;
  logic [15:0]  tile_count;
  logic [15:0]  place_count;
  logic         sum_sat;
  logic         weight_sat;
  logic         sum_sat_event;
  logic         weight_sat_event;
  logic         blend_busy;
  logic         patch_free;
  logic [1:0]   sat_clear_toggle;

  // Build the cfg_clk tree with two stages
  reset_pipe #(
    .DISTRIBUTE (1'b0)
  ) u_cfg_reset (
    .clk        (cfg_clk),
    .reset_in_n (cfg_rst_n),
    .first_n    (cfg_first_n),
    .dist_rst_n (cfg_rst_dist_n),
    .port_rst_n (cfg_port_rst_n),
    .cg_force   (cfg_cg_force)
  );

  // Hold the engine in reset with the register block
  // The cfg tree's port hold is a cfg_clk flop that stays low for at least
  // eight cfg_clk cycles, so the core port register samples it as a timed
  // synchronous level.
  assign core_reset_in_n = core_rst_n & cfg_port_rst_n;

  // Build the core_clk tree with three stages
  reset_pipe #(
    .DISTRIBUTE (1'b1)
  ) u_core_reset (
    .clk        (core_clk),
    .reset_in_n (core_reset_in_n),
    .first_n    (core_first_n),
    .dist_rst_n (core_rst_dist_n),
    .port_rst_n (core_port_rst_n),
    .cg_force   (core_cg_force)
  );

  // Tie the scan outputs until the chains are stitched
  assign scan_out = 32'd0;

  tile_ingress u_tile_ingress (
    .clk         (core_clk),
    .rst_n       (core_rst_dist_n),
    .port_rst_n  (core_port_rst_n),
    .cg_force    (core_cg_force),
    .scan_en     (scan_en),
    .tile_tdata  (tile_tdata),
    .tile_tvalid (tile_tvalid),
    .tile_tlast  (tile_tlast),
    .tile_tdest  (tile_tdest),
    .tile_tready (tile_tready),
    .win_valid   (win_valid),
    .win_data    (win_data),
    .win_last    (win_last),
    .win_ready   (win_ready),
    .pb_soon     (pb_soon),
    .pb_valid    (pb_valid),
    .pb_data     (pb_data),
    .pb_last     (pb_last),
    .pb_ready    (pb_ready)
  );

  tile_row_buffer #(
    .LANES (LANES)
  ) u_tile_row_buffer (
    .clk          (core_clk),
    .rst_n        (core_rst_dist_n),
    .cg_force     (core_cg_force),
    .scan_en      (scan_en),
    .win_valid    (win_valid),
    .win_data     (win_data),
    .win_last     (win_last),
    .win_ready    (win_ready),
    .tile_active  (tile_active),
    .tp_nbx       (tp_nbx),
    .tp_nby       (tp_nby),
    .tp_ax        (tp_ax),
    .tp_ay        (tp_ay),
    .lane_advance (lane_advance),
    .lb_valid     (lb_valid),
    .lb_a         (lb_a),
    .lb_b         (lb_b),
    .lb_u         (lb_u),
    .lb_d         (lb_d),
    .lb_sc        (lb_sc),
    .lb_sr        (lb_sr),
    .lb_tag       (lb_tag)
  );

  // Place the blend lanes
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    blend_lane #(
      .INDEX (i)
    ) u_blend_lane (
      .clk          (core_clk),
      .rst_n        (core_rst_dist_n),
      .cg_force     (core_cg_force),
      .scan_en      (scan_en),
      .tile_active  (tile_active),
      .lane_advance (lane_advance),
      .lb_valid     (lb_valid),
      .lb_a         (lb_a[16*i +: 16]),
      .lb_b         (lb_b[16*i +: 16]),
      .lb_u         (lb_u[16*i +: 16]),
      .lb_d         (lb_d[16*i +: 16]),
      .lb_sc        (lb_sc),
      .lb_sr        (lb_sr),
      .lb_tag       (lb_tag),
      .tp_fx        (tp_fx),
      .tp_fy        (tp_fy),
      .tp_gain      (tp_gain),
      .lr_valid     (lr_valid[i]),
      .lr_p         (lr_p[24*i +: 24]),
      .lr_w         (lr_w[8*i +: 8]),
      .lr_tag       (lr_tag[15*i +: 15]),
      .lr_next_tag  (lr_next_tag[15*i +: 15])
    );
  end

  update_crossbar #(
    .LANES (LANES)
  ) u_update_crossbar (
    .clk              (core_clk),
    .rst_n            (core_rst_dist_n),
    .port_rst_n       (core_port_rst_n),
    .cg_force         (core_cg_force),
    .scan_en          (scan_en),
    .lr_valid         (lr_valid[0]),
    .lr_p             (lr_p),
    .lr_w             (lr_w),
    .lr_tag           (lr_tag[14:0]),
    .lr_next_tag      (lr_next_tag[14:0]),
    .lane_advance     (lane_advance),
    .refill_seq       (refill_seq),
    .refill_beats     (refill_beats),
    .refill_took      (refill_took),
    .refill_moved     (refill_moved),
    .refill_restarted (refill_restarted),
    .refill_tdata     (refill_tdata),
    .refill_tvalid    (refill_tvalid),
    .refill_tready    (refill_tready),
    .refill_take      (refill_take),
    .dr_valid         (dr_valid),
    .dr_quad          (dr_quad),
    .dr_addr          (dr_addr),
    .block_written    (block_written),
    .drain_collected  (drain_collected),
    .drain_block_sent (drain_block_sent),
    .drain_tdata      (drain_tdata),
    .drain_tvalid     (drain_tvalid),
    .drain_tlast      (drain_tlast),
    .drain_tready     (drain_tready),
    .bank_group_clk   (bank_group_clk),
    .bank_group_enable (bank_group_enable),
    .bk_lane_valid    (bk_lane_valid),
    .bk_lane_soon     (bk_lane_soon),
    .bk_lane_addr     (bk_lane_addr),
    .bk_lane_word     (bk_lane_word),
    .bk_refill_valid  (bk_refill_valid),
    .bk_refill_addr   (bk_refill_addr),
    .bk_refill_word   (bk_refill_word),
    .bk_drain_valid   (bk_drain_valid),
    .bk_drain_addr    (bk_drain_addr),
    .bk_drain_take    (bk_drain_take),
    .bk_drain_full    (bk_drain_full),
    .bk_drain_data    (bk_drain_data),
    .bk_busy          (bk_busy)
  );

  // Place the banks, eight to a group clock
  for (genvar b = 0; b < 32; b++) begin : g_bank
    bank_unit u_bank_unit (
      .clk            (bank_group_clk[b / 8]),
      .core_clk       (core_clk),
      .group_enable   (bank_group_enable[b / 8]),
      .rst_n          (core_rst_dist_n),
      .cg_force       (core_cg_force),
      .scan_en        (scan_en),
      .lane_valid     (bk_lane_valid[b]),
      .lane_soon      (bk_lane_soon[b]),
      .lane_addr      (bk_lane_addr[8*b +: 8]),
      .lane_word      (bk_lane_word[64*b +: 64]),
      .refill_valid   (bk_refill_valid[b]),
      .refill_addr    (bk_refill_addr[8*b +: 8]),
      .refill_word    (bk_refill_word[64*b +: 64]),
      .drain_valid    (bk_drain_valid[b]),
      .drain_addr     (bk_drain_addr[8*b +: 8]),
      .drain_take     (bk_drain_take[b]),
      .drain_full     (bk_drain_full[b]),
      .drain_data     (bk_drain_data[64*b +: 64]),
      .busy           (bk_busy[b]),
      .sum_sat_evt    (sum_sat_evt[b]),
      .weight_sat_evt (weight_sat_evt[b])
    );
  end

  block_sequencer u_block_sequencer (
    .clk              (core_clk),
    .rst_n            (core_rst_dist_n),
    .port_rst_n       (core_port_rst_n),
    .cg_force         (core_cg_force),
    .scan_en          (scan_en),
    .place_valid      (place_valid),
    .place_soon       (place_soon),
    .place_x          (place_x),
    .place_y          (place_y),
    .place_ready      (place_ready),
    .cfg_gain         (feather_gain),
    .tile_active      (tile_active),
    .tp_nbx           (tp_nbx),
    .tp_nby           (tp_nby),
    .tp_ax            (tp_ax),
    .tp_ay            (tp_ay),
    .tp_fx            (tp_fx),
    .tp_fy            (tp_fy),
    .tp_gain          (tp_gain),
    .refill_seq       (refill_seq),
    .refill_beats     (refill_beats),
    .refill_took      (refill_took),
    .refill_moved     (refill_moved),
    .refill_restarted (refill_restarted),
    .refill_take      (refill_take),
    .refill_tready    (refill_tready),
    .dr_valid         (dr_valid),
    .dr_quad          (dr_quad),
    .dr_addr          (dr_addr),
    .block_written    (block_written),
    .drain_collected  (drain_collected),
    .drain_block_sent (drain_block_sent),
    .sum_sat_evt      (sum_sat_evt),
    .weight_sat_evt   (weight_sat_evt),
    .sat_clear_toggle (sat_clear_toggle),
    .sum_sat          (sum_sat),
    .weight_sat       (weight_sat),
    .sum_sat_event    (sum_sat_event),
    .weight_sat_event (weight_sat_event),
    .tile_count       (tile_count),
    .blend_busy       (blend_busy)
  );

  phase_correlator u_phase_correlator (
    .clk        (core_clk),
    .rst_n      (core_rst_dist_n),
    .cg_force   (core_cg_force),
    .scan_en    (scan_en),
    .pb_soon    (pb_soon),
    .pb_valid   (pb_valid),
    .pb_data    (pb_data),
    .pb_last    (pb_last),
    .pb_ready   (pb_ready),
    .cr_soon    (cr_soon),
    .cr_valid   (cr_valid),
    .cr_dx      (cr_dx),
    .cr_dy      (cr_dy),
    .cr_conf    (cr_conf),
    .cr_ready   (cr_ready),
    .patch_free (patch_free)
  );

  position_solver u_position_solver (
    .clk            (core_clk),
    .rst_n          (core_rst_dist_n),
    .port_rst_n     (core_port_rst_n),
    .cg_force       (core_cg_force),
    .scan_en        (scan_en),
    .cr_soon        (cr_soon),
    .cr_valid       (cr_valid),
    .cr_dx          (cr_dx),
    .cr_dy          (cr_dy),
    .cr_conf        (cr_conf),
    .cr_ready       (cr_ready),
    .grid_cols      (grid_cols),
    .step_x         (step_x),
    .step_y         (step_y),
    .origin_x       (origin_x),
    .origin_y       (origin_y),
    .conf_threshold (conf_threshold),
    .pos_data       (pos_data),
    .pos_valid      (pos_valid),
    .pos_ready      (pos_ready),
    .place_soon     (place_soon),
    .place_valid    (place_valid),
    .place_x        (place_x),
    .place_y        (place_y),
    .place_ready    (place_ready),
    .place_count    (place_count)
  );

  // Connect the register block
  // Settings cross to core_clk and events to cfg_clk as levels on timed
  // paths, because cfg_clk is core_clk divided by two with aligned edges.
  cfg_regs #(
    .LANES (LANES)
  ) u_cfg_regs (
    .clk              (cfg_clk),
    .rst_n            (cfg_rst_dist_n),
    .port_rst_n       (cfg_port_rst_n),
    .axil_awaddr      (axil_awaddr),
    .axil_awvalid     (axil_awvalid),
    .axil_awready     (axil_awready),
    .axil_wdata       (axil_wdata),
    .axil_wstrb       (axil_wstrb),
    .axil_wvalid      (axil_wvalid),
    .axil_wready      (axil_wready),
    .axil_bresp       (axil_bresp),
    .axil_bvalid      (axil_bvalid),
    .axil_bready      (axil_bready),
    .axil_araddr      (axil_araddr),
    .axil_arvalid     (axil_arvalid),
    .axil_arready     (axil_arready),
    .axil_rdata       (axil_rdata),
    .axil_rresp       (axil_rresp),
    .axil_rvalid      (axil_rvalid),
    .axil_rready      (axil_rready),
    .irq              (irq),
    .feather_gain     (feather_gain),
    .grid_cols        (grid_cols),
    .step_x           (step_x),
    .step_y           (step_y),
    .origin_x         (origin_x),
    .origin_y         (origin_y),
    .conf_threshold   (conf_threshold),
    .tile_count       (tile_count),
    .place_count      (place_count),
    .sum_sat          (sum_sat),
    .weight_sat       (weight_sat),
    .sum_sat_event    (sum_sat_event),
    .weight_sat_event (weight_sat_event),
    .blend_busy       (blend_busy),
    .patch_free       (patch_free),
    .sat_clear_toggle (sat_clear_toggle)
  );

endmodule
