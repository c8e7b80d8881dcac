// Heterogeneous graph aggregation tile

// Lane count of the MAC array. The 16-lane products build with the default; the 32-lane
// derivative's design file defines HGA_LANES as 32, so that its simulation, sign-off and
// synthesis all take the same count without a parameter override at the top.
`ifndef HGA_LANES
`define HGA_LANES 16
`endif

module hga_tile #(
  parameter int LANES = `HGA_LANES
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic         fill_first,
  input  logic         fill_restart,
  input  logic [255:0] fill_data,

  input  logic         task_valid,
  output logic         task_ready,
  input  logic [63:0]  task_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [255:0] res_data,

  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [11:0]  axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [11:0]  axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]   scan_out
);

  // The scan chains are stitched by location after placement, so here they are only ports
  assign scan_out = '0;

  // Reset synchronizers
  logic core_arm_n;
  logic core_sync_rst_n;
  logic cfg_arm_n;
  logic cfg_sync_rst_n;

  hga_reset_sync u_core_rst (
    .clk      (core_clk),
    .rst_in_n (core_rst_n),
    .arm_n    (core_arm_n),
    .rst_n    (core_sync_rst_n)
  );

  hga_reset_sync u_cfg_rst (
    .clk      (cfg_clk),
    .rst_in_n (cfg_rst_n),
    .arm_n    (cfg_arm_n),
    .rst_n    (cfg_sync_rst_n)
  );

  // Fill rows and tasks
  logic         fr_valid;
  logic         fr_ready;
  logic [1:0]   fr_kind;
  logic [8:0]   fr_row;
  logic [4:0]   fr_entries;
  logic         fr_last;
  logic [255:0] fr_data;

  logic         tk_valid;
  logic         tk_ready;
  logic         tk_project;
  logic         tk_half;
  logic [7:0]   tk_row;
  logic [8:0]   tk_count;

  logic         load_done;
  logic         read_done;
  logic         read_done_half;
  logic [1:0]   ring_free;
  logic         task_done;
  logic         res_credit;

  // Configuration copies
  logic [7:0]   cp_slope;
  logic [4:0]   cp_score_shift;
  logic [4:0]   cp_vshift;
  logic [4:0]   cp_pshift;
  logic [127:0] cp_beta;

  // Statistics
  logic         st_neighbor;
  logic         st_conflict;
  logic         st_lat_valid;
  logic [3:0]   st_lat;

  // Memories
  logic [7:0]   feat_ce;
  logic [7:0]   feat_we;
  logic [63:0]  feat_addr;
  logic [511:0] feat_wd;
  logic [511:0] feat_rd;

  logic         wt_ce;
  logic         wt_we;
  logic [5:0]   wt_addr;
  logic [255:0] wt_rd_data;
  logic         wt_rd_valid;
  logic         wt_rd_first;
  logic         wt_rd_last;

  logic         adj_ce;
  logic         adj_we;
  logic [7:0]   adj_addr;
  logic [31:0]  adj_wd;
  logic [31:0]  adj_rd;

  logic         snoop_valid;
  logic [2:0]   snoop_idx;

  // Gather pipeline
  logic         seg_load;
  logic [15:0]  wr_seg;
  logic [3:0]   now;

  logic         rq_valid;
  logic [8:0]   rq_row;
  logic [1:0]   rq_kind;
  logic [1:0]   rq_rel;
  logic         rq_rel_last;
  logic         rq_last;
  logic [3:0]   rq_stamp;

  logic         op_valid;
  logic [1:0]   op_kind;
  logic [1:0]   op_rel;
  logic         op_rel_last;
  logic         op_last;
  logic [3:0]   op_stamp;
  logic [255:0] op_data;

  logic         ar_valid;
  logic [1:0]   ar_kind;
  logic [1:0]   ar_rel;
  logic         ar_rel_last;
  logic         ar_last;
  logic [255:0] ar_data;

  logic         w_valid;
  logic [1:0]   w_kind;
  logic [1:0]   w_rel;
  logic         w_rel_last;
  logic         w_last;
  logic [7:0]   w_sig;
  logic [4:0]   w_sh;

  logic         ws_valid;
  logic [1:0]   ws_rel;
  logic [38:0]  ws_sum;

  logic         end_valid;
  logic [1:0]   end_kind;
  logic [1:0]   end_rel;
  logic         end_last;
  logic [1023:0] shadow;

  // Control and registers
  hga_ctrl #(
    .LANES (LANES)
  ) u_ctrl (
    .cfg_clk        (cfg_clk),
    .cfg_arm_n      (cfg_arm_n),
    .cfg_rst_n      (cfg_sync_rst_n),
    .core_clk       (core_clk),
    .core_arm_n     (core_arm_n),
    .core_rst_n     (core_sync_rst_n),
    .scan_en        (scan_en),
    .axil_awvalid   (axil_awvalid),
    .axil_awready   (axil_awready),
    .axil_awaddr    (axil_awaddr),
    .axil_wvalid    (axil_wvalid),
    .axil_wready    (axil_wready),
    .axil_wdata     (axil_wdata),
    .axil_wstrb     (axil_wstrb),
    .axil_bvalid    (axil_bvalid),
    .axil_bready    (axil_bready),
    .axil_bresp     (axil_bresp),
    .axil_arvalid   (axil_arvalid),
    .axil_arready   (axil_arready),
    .axil_araddr    (axil_araddr),
    .axil_rvalid    (axil_rvalid),
    .axil_rready    (axil_rready),
    .axil_rdata     (axil_rdata),
    .axil_rresp     (axil_rresp),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_first     (fill_first),
    .fill_restart   (fill_restart),
    .fill_data      (fill_data),
    .task_valid     (task_valid),
    .task_ready     (task_ready),
    .task_data      (task_data),
    .fr_valid       (fr_valid),
    .fr_ready       (fr_ready),
    .fr_kind        (fr_kind),
    .fr_row         (fr_row),
    .fr_entries     (fr_entries),
    .fr_last        (fr_last),
    .fr_data        (fr_data),
    .tk_valid       (tk_valid),
    .tk_ready       (tk_ready),
    .tk_project     (tk_project),
    .tk_half        (tk_half),
    .tk_row         (tk_row),
    .tk_count       (tk_count),
    .load_done      (load_done),
    .read_done      (read_done),
    .read_done_half (read_done_half),
    .ring_free      (ring_free),
    .task_done      (task_done),
    .cp_slope       (cp_slope),
    .cp_score_shift (cp_score_shift),
    .cp_vshift      (cp_vshift),
    .cp_pshift      (cp_pshift),
    .cp_beta        (cp_beta),
    .st_neighbor    (st_neighbor),
    .st_res_valid   (res_valid),
    .st_res_ready   (res_ready),
    .st_conflict    (st_conflict),
    .st_lat_valid   (st_lat_valid),
    .st_lat         (st_lat)
  );

  // Neighbor fetcher
  hga_fetch #(
    .LANES (LANES)
  ) u_fetch (
    .clk            (core_clk),
    .rst_n          (core_sync_rst_n),
    .scan_en        (scan_en),
    .tk_valid       (tk_valid),
    .tk_ready       (tk_ready),
    .tk_project     (tk_project),
    .tk_half        (tk_half),
    .tk_row         (tk_row),
    .tk_count       (tk_count),
    .fr_valid       (fr_valid),
    .fr_ready       (fr_ready),
    .fr_kind        (fr_kind),
    .fr_row         (fr_row),
    .fr_entries     (fr_entries),
    .fr_last        (fr_last),
    .fr_data        (fr_data),
    .load_done      (load_done),
    .read_done      (read_done),
    .read_done_half (read_done_half),
    .ring_free      (ring_free),
    .res_credit     (res_credit),
    .feat_ce        (feat_ce),
    .feat_we        (feat_we),
    .feat_addr      (feat_addr),
    .seg_load       (seg_load),
    .wr_seg         (wr_seg),
    .rq_valid       (rq_valid),
    .rq_row         (rq_row),
    .rq_kind        (rq_kind),
    .rq_rel         (rq_rel),
    .rq_rel_last    (rq_rel_last),
    .rq_last        (rq_last),
    .rq_stamp       (rq_stamp),
    .now            (now),
    .wt_ce          (wt_ce),
    .wt_we          (wt_we),
    .wt_addr        (wt_addr),
    .wt_rd_valid    (wt_rd_valid),
    .wt_rd_first    (wt_rd_first),
    .wt_rd_last     (wt_rd_last),
    .snoop_valid    (snoop_valid),
    .snoop_idx      (snoop_idx),
    .adj_ce         (adj_ce),
    .adj_we         (adj_we),
    .adj_addr       (adj_addr),
    .adj_wd         (adj_wd),
    .adj_rd         (adj_rd),
    .st_neighbor    (st_neighbor),
    .st_conflict    (st_conflict)
  );

  // Gather crossbar
  hga_xbar u_xbar (
    .clk         (core_clk),
    .rst_n       (core_sync_rst_n),
    .scan_en     (scan_en),
    .rq_valid    (rq_valid),
    .rq_row      (rq_row),
    .rq_kind     (rq_kind),
    .rq_rel      (rq_rel),
    .rq_rel_last (rq_rel_last),
    .rq_last     (rq_last),
    .rq_stamp    (rq_stamp),
    .feat_rd     (feat_rd),
    .seg_load    (seg_load),
    .wr_seg      (wr_seg),
    .fr_data     (fr_data),
    .feat_wd     (feat_wd),
    .op_valid    (op_valid),
    .op_kind     (op_kind),
    .op_rel      (op_rel),
    .op_rel_last (op_rel_last),
    .op_last     (op_last),
    .op_stamp    (op_stamp),
    .op_data     (op_data)
  );

  // MAC array
  hga_mac #(
    .LANES (LANES)
  ) u_mac (
    .clk          (core_clk),
    .rst_n        (core_sync_rst_n),
    .scan_en      (scan_en),
    .op_valid     (op_valid),
    .op_kind      (op_kind),
    .op_rel       (op_rel),
    .op_rel_last  (op_rel_last),
    .op_last      (op_last),
    .op_stamp     (op_stamp),
    .op_data      (op_data),
    .now          (now),
    .st_lat_valid (st_lat_valid),
    .st_lat       (st_lat),
    .ar_valid     (ar_valid),
    .ar_kind      (ar_kind),
    .ar_rel       (ar_rel),
    .ar_rel_last  (ar_rel_last),
    .ar_last      (ar_last),
    .ar_data      (ar_data),
    .w_valid      (w_valid),
    .w_kind       (w_kind),
    .w_rel        (w_rel),
    .w_rel_last   (w_rel_last),
    .w_last       (w_last),
    .w_sig        (w_sig),
    .w_sh         (w_sh),
    .wt_rd_valid  (wt_rd_valid),
    .wt_rd_first  (wt_rd_first),
    .wt_rd_last   (wt_rd_last),
    .wt_rd_data   (wt_rd_data),
    .end_valid    (end_valid),
    .end_kind     (end_kind),
    .end_rel      (end_rel),
    .end_last     (end_last),
    .shadow       (shadow)
  );

  // Attention unit
  hga_attn #(
    .LANES (LANES)
  ) u_attn (
    .clk            (core_clk),
    .rst_n          (core_sync_rst_n),
    .scan_en        (scan_en),
    .ar_valid       (ar_valid),
    .ar_kind        (ar_kind),
    .ar_rel         (ar_rel),
    .ar_rel_last    (ar_rel_last),
    .ar_last        (ar_last),
    .ar_data        (ar_data),
    .snoop_valid    (snoop_valid),
    .snoop_idx      (snoop_idx),
    .fr_data        (fr_data),
    .cp_slope       (cp_slope),
    .cp_score_shift (cp_score_shift),
    .w_valid        (w_valid),
    .w_kind         (w_kind),
    .w_rel          (w_rel),
    .w_rel_last     (w_rel_last),
    .w_last         (w_last),
    .w_sig          (w_sig),
    .w_sh           (w_sh),
    .ws_valid       (ws_valid),
    .ws_rel         (ws_rel),
    .ws_sum         (ws_sum)
  );

  // Fusion accumulator
  hga_fuse #(
    .LANES (LANES)
  ) u_fuse (
    .clk        (core_clk),
    .rst_n      (core_sync_rst_n),
    .arm_n      (core_arm_n),
    .scan_en    (scan_en),
    .end_valid  (end_valid),
    .end_kind   (end_kind),
    .end_rel    (end_rel),
    .end_last   (end_last),
    .shadow     (shadow),
    .ws_valid   (ws_valid),
    .ws_rel     (ws_rel),
    .ws_sum     (ws_sum),
    .cp_beta    (cp_beta),
    .cp_vshift  (cp_vshift),
    .cp_pshift  (cp_pshift),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .res_credit (res_credit),
    .task_done  (task_done)
  );

  // Memories
  hga_sram_feat u_feat (
    .clk  (core_clk),
    .ce   (feat_ce),
    .we   (feat_we),
    .addr (feat_addr),
    .wd   (feat_wd),
    .rd   (feat_rd)
  );

  hga_sram_weight u_weight (
    .clk  (core_clk),
    .ce   (wt_ce),
    .we   (wt_we),
    .addr (wt_addr),
    .wd   (fr_data),
    .rd   (wt_rd_data)
  );

  hga_sram_adj u_adj (
    .clk  (core_clk),
    .ce   (adj_ce),
    .we   (adj_we),
    .addr (adj_addr),
    .wd   (adj_wd),
    .rd   (adj_rd)
  );

endmodule
