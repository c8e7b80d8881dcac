// Control and registers of the tile. On cfg_clk we run the AXI4-Lite slave and the register
// file. On core_clk descriptors and fill rows come in through skid buffers, each descriptor is
// decoded into a holding register and issued in order once the half, weight and ring rules allow
// it, and fill rows are steered to the one open load. The clocks share rising edges, so values
// cross as plain synchronous paths and one-cycle cfg events cross as toggles.
module hga_ctrl #(
  parameter int LANES = 32
) (
  input  logic         cfg_clk,
  input  logic         cfg_arm_n,
  input  logic         cfg_rst_n,
  input  logic         core_clk,
  input  logic         core_arm_n,
  input  logic         core_rst_n,
  input  logic         scan_en,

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

  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic         fill_first,
  input  logic         fill_restart,
  input  logic [255:0] fill_data,
  input  logic         task_valid,
  output logic         task_ready,
  // Reserved descriptor bits are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  task_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         fr_valid,
  input  logic         fr_ready,
  output logic [1:0]   fr_kind,
  output logic [8:0]   fr_row,
  output logic [4:0]   fr_entries,
  output logic         fr_last,
  output logic [255:0] fr_data,

  output logic         tk_valid,
  input  logic         tk_ready,
  output logic         tk_project,
  output logic         tk_half,
  output logic [7:0]   tk_row,
  output logic [8:0]   tk_count,

  input  logic         load_done,
  input  logic         read_done,
  input  logic         read_done_half,
  input  logic [1:0]   ring_free,
  input  logic         task_done,

  output logic [7:0]   cp_slope,
  output logic [4:0]   cp_score_shift,
  output logic [4:0]   cp_vshift,
  output logic [4:0]   cp_pshift,
  output logic [127:0] cp_beta,

  input  logic         st_neighbor,
  input  logic         st_conflict,
  input  logic         st_res_valid,
  input  logic         st_res_ready,
  input  logic         st_lat_valid,
  input  logic [3:0]   st_lat
);

  // Descriptor opcodes
  localparam logic [3:0] OP_LOAD_FEAT   = 4'd1;
  localparam logic [3:0] OP_LOAD_WEIGHT = 4'd2;
  localparam logic [3:0] OP_LOAD_ADJ    = 4'd3;
  localparam logic [3:0] OP_VERTEX      = 4'd4;
  localparam logic [3:0] OP_PROJECT     = 4'd5;
  localparam logic [3:0] OP_RESTART     = 4'd6;

  // Fill row kinds
  localparam logic [1:0] FILL_FEAT   = 2'd0;
  localparam logic [1:0] FILL_WEIGHT = 2'd1;
  localparam logic [1:0] FILL_ADJ    = 2'd2;

  localparam int RING_ENTRIES  = 768;
  localparam int ROW_ENTRIES   = 24;
  localparam int MAX_VERTEX_E  = 128;

  // Register word addresses
  localparam logic [9:0] REG_ID          = 10'h000;
  localparam logic [9:0] REG_CONTROL     = 10'h001;
  localparam logic [9:0] REG_STATUS      = 10'h002;
  localparam logic [9:0] REG_ERROR       = 10'h003;
  localparam logic [9:0] REG_SLOPE       = 10'h004;
  localparam logic [9:0] REG_SCORE       = 10'h005;
  localparam logic [9:0] REG_REQUANT     = 10'h006;
  localparam logic [9:0] REG_BETA0       = 10'h008;
  localparam logic [9:0] REG_BETA1       = 10'h009;
  localparam logic [9:0] REG_BETA2       = 10'h00A;
  localparam logic [9:0] REG_BETA3       = 10'h00B;
  localparam logic [9:0] REG_NEIGHBORS   = 10'h010;
  localparam logic [9:0] REG_CYCLES      = 10'h011;
  localparam logic [9:0] REG_CONFLICTS   = 10'h012;
  localparam logic [9:0] REG_MAX_LATENCY = 10'h013;
  localparam logic [9:0] REG_FILL_WAITS  = 10'h015;
  localparam logic [9:0] REG_RESULT_WAITS = 10'h016;

  // Register map version in ID[15:8]: 2 adds FILL_WAITS and RESULT_WAITS, 3 adds
  // STATUS.RESULT_VALID
  logic [7:0] map_version;

  hga_version_ties #(
    .VERSION (8'h03)
  ) u_version (
    .version (map_version)
  );

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [31:0] BETA_RESET  = 32'h3F80_0000;
  localparam logic [7:0]  SLOPE_RESET = 8'h33;
  localparam logic [4:0]  SCORE_RESET = 5'd8;

  // cfg_clk domain

  logic cfg_live;
  assign cfg_live = cfg_arm_n & cfg_rst_n;

  // Core-domain values read over the bus
  logic        core_busy;
  logic        load_open;
  logic        restart_wait;
  logic        error_bad_desc;
  logic        error_ring_overfill;
  logic        error_fill_first;
  logic [31:0] count_neighbors;
  logic [31:0] count_cycles;
  logic [31:0] count_conflicts;
  logic [3:0]  max_latency;
  logic [31:0] count_fill_waits;
  logic [31:0] count_result_waits;

  // Write entry registers
  logic        aw_full;
  logic [11:0] aw_addr;
  logic        w_full;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        aw_accept;
  logic        w_accept;
  logic        write_fire;
  logic        aw_full_next;
  logic        w_full_next;

  assign aw_accept    = axil_awvalid & axil_awready;
  assign w_accept     = axil_wvalid & axil_wready;
  assign write_fire   = aw_full & w_full & ~axil_bvalid;
  assign aw_full_next = write_fire ? 1'b0 : (aw_full | aw_accept);
  assign w_full_next  = write_fire ? 1'b0 : (w_full | w_accept);

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      aw_full      <= 1'b0;
      w_full       <= 1'b0;
      aw_addr      <= '0;
      w_data       <= '0;
      w_strb       <= '0;
    end else begin
      aw_full <= aw_full_next;
      w_full  <= w_full_next;
      if (aw_accept) begin
        aw_addr <= axil_awaddr;
      end
      if (w_accept) begin
        w_data <= axil_wdata;
        w_strb <= axil_wstrb;
      end
    end
  end

  // Ready registers drop from the first synchronizer stage
  always_ff @(posedge cfg_clk) begin
    if (!cfg_live) begin
      axil_awready <= 1'b0;
      axil_wready  <= 1'b0;
    end else begin
      axil_awready <= ~aw_full_next;
      axil_wready  <= ~w_full_next;
    end
  end

  // Write decode
  logic       write_aligned;
  logic [9:0] write_index;
  logic       write_mapped;
  logic       write_error;

  assign write_aligned = aw_addr[1:0] == 2'b00;
  assign write_index   = aw_addr[11:2];

  always_comb begin
    case (write_index)
      REG_ID, REG_CONTROL, REG_STATUS, REG_ERROR, REG_SLOPE, REG_SCORE, REG_REQUANT,
      REG_BETA0, REG_BETA1, REG_BETA2, REG_BETA3,
      REG_NEIGHBORS, REG_CYCLES, REG_CONFLICTS, REG_MAX_LATENCY,
      REG_FILL_WAITS, REG_RESULT_WAITS: write_mapped = 1'b1;
      default: write_mapped = 1'b0;
    endcase
  end

  assign write_error = write_fire & ~(write_aligned & write_mapped);

  logic write_ok;
  logic write_slope;
  logic write_score;
  logic write_requant;
  logic [3:0] write_beta;
  logic write_control;
  logic write_error_reg;
  logic regfile_write;

  assign write_ok        = write_fire & write_aligned & write_mapped;
  assign write_slope     = write_ok & (write_index == REG_SLOPE);
  assign write_score     = write_ok & (write_index == REG_SCORE);
  assign write_requant   = write_ok & (write_index == REG_REQUANT);
  assign write_beta[0]   = write_ok & (write_index == REG_BETA0);
  assign write_beta[1]   = write_ok & (write_index == REG_BETA1);
  assign write_beta[2]   = write_ok & (write_index == REG_BETA2);
  assign write_beta[3]   = write_ok & (write_index == REG_BETA3);
  assign write_control   = write_ok & (write_index == REG_CONTROL);
  assign write_error_reg = write_ok & (write_index == REG_ERROR);
  assign regfile_write   = write_slope | write_score | write_requant | (|write_beta);

  // Write response
  always_ff @(posedge cfg_clk) begin
    if (!cfg_live) begin
      axil_bvalid <= 1'b0;
      axil_bresp  <= RESP_OKAY;
    end else if (write_fire) begin
      axil_bvalid <= 1'b1;
      axil_bresp  <= write_error ? RESP_SLVERR : RESP_OKAY;
    end else if (axil_bready) begin
      axil_bvalid <= 1'b0;
    end
  end

  // Register file
  // The file only loads on a bus write, so its clock is gated. The gate is held open during
  // reset because the registers reset synchronously.
  logic        regfile_clk;
  logic [7:0]  reg_slope;
  logic [4:0]  reg_score_shift;
  logic [4:0]  reg_vshift;
  logic [4:0]  reg_pshift;
  logic [31:0] reg_beta [4];

  hga_clock_gate u_regfile_gate (
    .clk         (cfg_clk),
    .enable      (regfile_write | ~cfg_rst_n),
    .test_enable (scan_en),
    .gclk        (regfile_clk)
  );

  always_ff @(posedge regfile_clk) begin
    if (!cfg_rst_n) begin
      reg_slope       <= SLOPE_RESET;
      reg_score_shift <= SCORE_RESET;
      reg_vshift      <= '0;
      reg_pshift      <= '0;
      for (int r = 0; r < 4; r++) begin
        reg_beta[r] <= BETA_RESET;
      end
    end else begin
      if (write_slope && w_strb[0]) begin
        reg_slope <= w_data[7:0];
      end
      if (write_score && w_strb[0]) begin
        reg_score_shift <= w_data[4:0];
      end
      if (write_requant && w_strb[0]) begin
        reg_vshift <= w_data[4:0];
      end
      if (write_requant && w_strb[1]) begin
        reg_pshift <= w_data[12:8];
      end
      for (int r = 0; r < 4; r++) begin
        for (int b = 0; b < 4; b++) begin
          if (write_beta[r] && w_strb[b]) begin
            reg_beta[r][8*b +: 8] <= w_data[8*b +: 8];
          end
        end
      end
    end
  end

  // Toggles for core events
  logic       counter_clear_toggle;
  logic [2:0] error_clear_toggle;
  logic       error_axi;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      counter_clear_toggle <= 1'b0;
      error_clear_toggle   <= '0;
    end else begin
      if (write_control && w_strb[0] && w_data[0]) begin
        counter_clear_toggle <= ~counter_clear_toggle;
      end
      if (write_error_reg && w_strb[0]) begin
        error_clear_toggle <= error_clear_toggle ^ w_data[2:0];
      end
    end
  end

  // Read entry register
  logic        ar_full;
  logic [11:0] ar_addr;
  logic        ar_accept;
  logic        read_fire;
  logic        ar_full_next;

  assign ar_accept    = axil_arvalid & axil_arready;
  assign read_fire    = ar_full & ~axil_rvalid;
  assign ar_full_next = read_fire ? 1'b0 : (ar_full | ar_accept);

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      ar_full <= 1'b0;
      ar_addr <= '0;
    end else begin
      ar_full <= ar_full_next;
      if (ar_accept) begin
        ar_addr <= axil_araddr;
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_live) begin
      axil_arready <= 1'b0;
    end else begin
      axil_arready <= ~ar_full_next;
    end
  end

  // Read mux
  // Core values read as their reset values while the core domain is held in reset.
  // res_valid falls at the edge at which core_up falls and rises only after core_up has
  // risen, so STATUS.RESULT_VALID takes it without the mask.
  logic        core_up;
  logic [9:0]  read_index;
  logic [31:0] read_value;
  logic        read_mapped;
  logic        read_error;

  assign core_up    = core_rst_n;
  assign read_index = ar_addr[11:2];

  always_comb begin
    read_value  = '0;
    read_mapped = 1'b1;
    case (read_index)
      REG_ID:          read_value = {16'h4847, map_version, 8'(LANES)};
      REG_CONTROL:     read_value = '0;
      REG_STATUS:      read_value = {27'd0, st_res_valid, core_up & restart_wait, ~core_up,
                                     core_up & load_open, core_up & core_busy};
      REG_ERROR:       read_value = {28'd0, error_axi,
                                     {error_fill_first, error_ring_overfill, error_bad_desc} & {3{core_up}}};
      REG_SLOPE:       read_value = {24'd0, reg_slope};
      REG_SCORE:       read_value = {27'd0, reg_score_shift};
      REG_REQUANT:     read_value = {19'd0, reg_pshift, 3'd0, reg_vshift};
      REG_BETA0:       read_value = reg_beta[0];
      REG_BETA1:       read_value = reg_beta[1];
      REG_BETA2:       read_value = reg_beta[2];
      REG_BETA3:       read_value = reg_beta[3];
      REG_NEIGHBORS:   read_value = count_neighbors & {32{core_up}};
      REG_CYCLES:      read_value = count_cycles & {32{core_up}};
      REG_CONFLICTS:   read_value = count_conflicts & {32{core_up}};
      REG_MAX_LATENCY: read_value = {28'd0, max_latency & {4{core_up}}};
      REG_FILL_WAITS:  read_value = count_fill_waits & {32{core_up}};
      REG_RESULT_WAITS: read_value = count_result_waits & {32{core_up}};
      default:         read_mapped = 1'b0;
    endcase
  end

  assign read_error = ~(read_mapped & (ar_addr[1:0] == 2'b00));

  always_ff @(posedge cfg_clk) begin
    if (!cfg_live) begin
      axil_rvalid <= 1'b0;
      axil_rresp  <= RESP_OKAY;
      axil_rdata  <= '0;
    end else if (read_fire) begin
      axil_rvalid <= 1'b1;
      axil_rresp  <= read_error ? RESP_SLVERR : RESP_OKAY;
      axil_rdata  <= read_error ? 32'd0 : read_value;
    end else if (axil_rready) begin
      axil_rvalid <= 1'b0;
    end
  end

  // Bus error bit
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      error_axi <= 1'b0;
    end else if (write_error || (read_fire && read_error)) begin
      error_axi <= 1'b1;
    end else if (write_error_reg && w_strb[0] && w_data[3]) begin
      error_axi <= 1'b0;
    end
  end

  // core_clk domain

  logic core_live;
  assign core_live = core_arm_n & core_rst_n;

  // Pulses from cfg toggles
  // The seen copies follow the cfg reset instead of the core reset, and the pulse is masked
  // while cfg is in reset. A cfg reset that returns a toggle to 0 must not clear the counters.
  logic       counter_clear_seen;
  logic [2:0] error_clear_seen;
  logic       counter_clear;
  logic [2:0] error_clear;

  always_ff @(posedge core_clk) begin
    if (!cfg_rst_n) begin
      counter_clear_seen <= 1'b0;
      error_clear_seen   <= '0;
    end else begin
      counter_clear_seen <= counter_clear_toggle;
      error_clear_seen   <= error_clear_toggle;
    end
  end

  assign counter_clear = (counter_clear_toggle ^ counter_clear_seen) & cfg_rst_n;
  assign error_clear   = (error_clear_toggle ^ error_clear_seen) & {3{cfg_rst_n}};

  // Task skid buffer, opcode and field bits only
  localparam int TASK_BITS = 23;

  logic [TASK_BITS-1:0] task_fields;
  logic                 task_head_valid;
  logic [TASK_BITS-1:0] task_head;
  logic                 task_skid_valid;
  logic [TASK_BITS-1:0] task_skid;
  logic        task_accept;
  logic        task_pop;
  logic        task_head_held;
  logic        task_skid_next;

  assign task_fields    = {task_data[63:60], task_data[25:16], task_data[8:0]};
  assign task_accept    = task_valid & task_ready;
  assign task_head_held = task_head_valid & ~task_pop;
  assign task_skid_next = task_head_held & (task_skid_valid | task_accept);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      task_head_valid <= 1'b0;
      task_skid_valid <= 1'b0;
    end else begin
      task_skid_valid <= task_skid_next;
      if (!task_head_held) begin
        task_head_valid <= task_skid_valid | task_accept;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!task_head_held) begin
      task_head <= task_skid_valid ? task_skid : task_fields;
    end
    if (task_head_held && !task_skid_valid) begin
      task_skid <= task_fields;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_live) begin
      task_ready <= 1'b0;
    end else begin
      task_ready <= ~task_skid_next;
    end
  end

  // Descriptor decode
  logic [3:0] head_op;
  logic       head_half;
  logic [7:0] head_row;
  logic [9:0] head_count;
  logic [9:0] head_feat_end;
  logic [7:0] head_weight_end;
  logic       head_bad;

  assign head_op         = task_head[22:19];
  assign head_count      = task_head[18:9];
  assign head_half       = task_head[8];
  assign head_row        = task_head[7:0];
  assign head_feat_end   = {2'd0, head_row} + {1'b0, head_count[8:0]};
  assign head_weight_end = {2'd0, head_row[5:0]} + {1'b0, head_count[6:0]};

  always_comb begin
    case (head_op)
      OP_LOAD_FEAT, OP_PROJECT: head_bad = (head_count[8:0] == 9'd0) || (head_feat_end > 10'd256);
      OP_LOAD_WEIGHT:           head_bad = (head_count[6:0] == 7'd0) || (head_weight_end > 8'd64);
      OP_LOAD_ADJ:              head_bad = 1'b0;
      OP_VERTEX:                head_bad = head_count[7:0] > 8'(MAX_VERTEX_E);
      OP_RESTART:               head_bad = 1'b0;
      default:                  head_bad = 1'b1;
    endcase
  end

  // Descriptor register
  logic       desc_valid;
  logic       desc_bad;
  logic       desc_feat;
  logic       desc_weight;
  logic       desc_adj;
  logic       desc_vertex;
  logic       desc_project;
  logic       desc_restart;
  logic       desc_half;
  logic [7:0] desc_row;
  logic [9:0] desc_count;
  logic       issue;

  assign task_pop = task_head_valid & (~desc_valid | issue);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      desc_valid   <= 1'b0;
      desc_bad     <= 1'b0;
      desc_feat    <= 1'b0;
      desc_weight  <= 1'b0;
      desc_adj     <= 1'b0;
      desc_vertex  <= 1'b0;
      desc_project <= 1'b0;
      desc_restart <= 1'b0;
      desc_half    <= 1'b0;
      desc_row     <= '0;
      desc_count   <= '0;
    end else if (task_pop) begin
      desc_valid   <= 1'b1;
      desc_bad     <= head_bad;
      desc_feat    <= ~head_bad & (head_op == OP_LOAD_FEAT);
      desc_weight  <= ~head_bad & (head_op == OP_LOAD_WEIGHT);
      desc_adj     <= ~head_bad & (head_op == OP_LOAD_ADJ);
      desc_vertex  <= ~head_bad & (head_op == OP_VERTEX);
      desc_project <= ~head_bad & (head_op == OP_PROJECT);
      desc_restart <= head_op == OP_RESTART;
      desc_half    <= head_half;
      desc_row     <= head_row;
      case (head_op)
        OP_LOAD_WEIGHT: desc_count <= {3'd0, head_count[6:0]};
        OP_LOAD_ADJ:    desc_count <= head_count;
        OP_VERTEX:      desc_count <= {2'd0, head_count[7:0]};
        default:        desc_count <= {1'b0, head_count[8:0]};
      endcase
    end else if (issue) begin
      desc_valid <= 1'b0;
    end
  end

  // Issue conditions
  logic       load_feeding;
  logic       load_drop;
  logic [1:0] load_kind;
  logic       load_half;
  logic [9:0] load_left;
  logic [8:0] load_row;
  logic       load_first;
  logic [3:0] reads_pending [2];
  logic [4:0] tasks_in_flight;
  logic [9:0] ring_used;
  logic [9:0] ring_unclaimed;

  logic [10:0] adj_used_end;
  logic [10:0] adj_unclaimed_end;
  logic        adj_fits;
  logic        adj_never_fits;
  logic        adj_empty;
  logic        vertex_short;
  logic        half_loading;
  logic        task_room;
  logic        task_blocked;
  logic        config_moved;
  logic        drop_desc;
  logic        issue_task;
  logic        issue_load;

  assign adj_used_end      = {1'b0, ring_used} + {1'b0, desc_count};
  assign adj_unclaimed_end = {1'b0, ring_unclaimed} + {1'b0, desc_count};
  assign adj_fits          = adj_used_end <= 11'(RING_ENTRIES);
  assign adj_never_fits    = adj_unclaimed_end > 11'(RING_ENTRIES);
  assign adj_empty         = desc_count == 10'd0;
  assign vertex_short      = desc_count > ring_unclaimed;

  assign half_loading = load_open & (load_kind == FILL_FEAT) & (load_half == desc_half);
  assign task_room    = ~tk_valid | tk_ready;
  // A task whose configuration differs from the copies waits until the tasks in flight are
  // done, so that every task runs with the values that were set when it issued.
  assign config_moved = (cp_slope != reg_slope) | (cp_score_shift != reg_score_shift)
                      | (cp_vshift != reg_vshift) | (cp_pshift != reg_pshift)
                      | (cp_beta != {reg_beta[3], reg_beta[2], reg_beta[1], reg_beta[0]});

  assign task_blocked = half_loading | (load_open & (load_kind == FILL_WEIGHT)) | ~task_room
                      | (config_moved & (tasks_in_flight != 5'd0));

  // Until its RESTART after a core reset, the task stream is dropped whole
  logic task_restart_wait;
  logic desc_live;

  assign desc_live  = desc_valid & ~task_restart_wait;
  assign drop_desc  = desc_valid & (task_restart_wait | desc_restart | desc_bad | (desc_vertex & vertex_short)
                                    | (desc_adj & adj_empty));
  assign issue_task = desc_live & ((desc_vertex & ~vertex_short) | desc_project) & ~task_blocked;
  assign issue_load = desc_live & ~load_open & (
                        (desc_feat & (reads_pending[desc_half] == 4'd0)) |
                        (desc_weight & (tasks_in_flight == 5'd0)) |
                        (desc_adj & ~adj_empty & (adj_fits | adj_never_fits)));
  assign issue      = drop_desc | issue_task | issue_load;

  // Fetcher task register
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      tk_valid   <= 1'b0;
      tk_project <= 1'b0;
      tk_half    <= 1'b0;
      tk_row     <= '0;
      tk_count   <= '0;
    end else if (issue_task) begin
      tk_valid   <= 1'b1;
      tk_project <= desc_project;
      tk_half    <= desc_half;
      tk_row     <= desc_row;
      tk_count   <= desc_count[8:0];
    end else if (tk_ready) begin
      tk_valid <= 1'b0;
    end
  end

  // Configuration copies, on a gated clock
  logic copy_clk;

  hga_clock_gate u_copy_gate (
    .clk         (core_clk),
    .enable      (issue_task | ~core_rst_n),
    .test_enable (scan_en),
    .gclk        (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!core_rst_n) begin
      cp_slope       <= SLOPE_RESET;
      cp_score_shift <= SCORE_RESET;
      cp_vshift      <= '0;
      cp_pshift      <= '0;
      cp_beta        <= {4{BETA_RESET}};
    end else if (issue_task) begin
      cp_slope       <= reg_slope;
      cp_score_shift <= reg_score_shift;
      cp_vshift      <= reg_vshift;
      cp_pshift      <= reg_pshift;
      cp_beta        <= {reg_beta[3], reg_beta[2], reg_beta[1], reg_beta[0]};
    end
  end

  // Task accounting
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      tasks_in_flight  <= '0;
      reads_pending[0] <= '0;
      reads_pending[1] <= '0;
    end else begin
      tasks_in_flight <= tasks_in_flight + 5'(issue_task) - 5'(task_done);
      for (int h = 0; h < 2; h++) begin
        reads_pending[h] <= reads_pending[h]
                          + 4'(issue_task && (desc_half == h[0]))
                          - 4'(read_done && (read_done_half == h[0]));
      end
    end
  end

  // Ring accounting
  // used counts entries written or reserved and not yet read, unclaimed those no issued
  // VERTEX will read. A LOAD_ADJ reserves its entries when it issues.
  logic issue_adj_append;

  assign issue_adj_append = issue_load & desc_adj & ~adj_never_fits;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ring_used      <= '0;
      ring_unclaimed <= '0;
    end else begin
      ring_used <= ring_used + (issue_adj_append ? desc_count : 10'd0) - 10'(ring_free);
      if (issue_adj_append) begin
        ring_unclaimed <= ring_unclaimed + desc_count;
      end else if (issue_task && desc_vertex) begin
        ring_unclaimed <= ring_unclaimed - desc_count;
      end
    end
  end

  // Fill skid buffer
  logic         fill_head_valid;
  logic         fill_head_first;
  logic         fill_head_restart;
  logic [255:0] fill_head;
  logic         fill_skid_valid;
  logic         fill_skid_first;
  logic         fill_skid_restart;
  logic [255:0] fill_skid;
  logic         fill_accept;
  logic         fill_pop;
  logic         fill_head_held;
  logic         fill_skid_next;
  logic         fill_head_load;
  logic         fill_skid_load;
  logic         fill_head_clk;
  logic         fill_skid_clk;

  assign fill_accept    = fill_valid & fill_ready;
  assign fill_head_held = fill_head_valid & ~fill_pop;
  assign fill_skid_next = fill_head_held & (fill_skid_valid | fill_accept);
  assign fill_head_load = ~fill_head_held & (fill_skid_valid | fill_accept);
  assign fill_skid_load = fill_head_held & ~fill_skid_valid & fill_accept;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      fill_head_valid <= 1'b0;
      fill_skid_valid <= 1'b0;
    end else begin
      fill_skid_valid <= fill_skid_next;
      if (!fill_head_held) begin
        fill_head_valid <= fill_skid_valid | fill_accept;
      end
    end
  end

  // Each row register loads at most once per row and sits behind its own gate
  hga_clock_gate u_fill_head_gate (
    .clk         (core_clk),
    .enable      (fill_head_load),
    .test_enable (scan_en),
    .gclk        (fill_head_clk)
  );

  hga_clock_gate u_fill_skid_gate (
    .clk         (core_clk),
    .enable      (fill_skid_load),
    .test_enable (scan_en),
    .gclk        (fill_skid_clk)
  );

  always_ff @(posedge fill_head_clk) begin
    fill_head_first   <= fill_skid_valid ? fill_skid_first : fill_first;
    fill_head_restart <= fill_skid_valid ? fill_skid_restart : fill_restart;
    fill_head       <= fill_skid_valid ? fill_skid : fill_data;
  end

  always_ff @(posedge fill_skid_clk) begin
    fill_skid_first   <= fill_first;
    fill_skid_restart <= fill_restart;
    fill_skid       <= fill_data;
  end

  // Rows are taken only while a load is open or while the post-reset drop phase runs
  logic drop_phase;
  logic stray_marker;

  always_ff @(posedge core_clk) begin
    if (!core_live) begin
      fill_ready <= 1'b0;
    end else begin
      fill_ready <= ~fill_skid_next & (load_open | drop_phase);
    end
  end

  // Fill routing
  logic route_row;
  logic drop_row;
  logic row_taken;

  // A marker beat is never a row, and one outside the drop phase is a framing error
  assign route_row    = ~drop_phase & fill_head_valid & ~fill_head_restart & load_feeding;
  assign drop_row     = fill_head_valid & (drop_phase | fill_head_restart);
  assign stray_marker = ~drop_phase & fill_head_valid & fill_head_restart;
  assign row_taken = route_row & (load_drop | fr_ready);
  assign fill_pop  = drop_row | row_taken;

  assign fr_valid   = route_row & ~load_drop;
  assign fr_kind    = load_kind;
  assign fr_row     = load_row;
  assign fr_entries = (load_left > 10'(ROW_ENTRIES)) ? 5'(ROW_ENTRIES) : load_left[4:0];
  assign fr_last    = (load_kind == FILL_ADJ) ? (load_left <= 10'(ROW_ENTRIES)) : (load_left == 10'd1);
  assign fr_data    = fill_head;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      drop_phase <= 1'b1;
    end else if (drop_phase && fill_head_valid && fill_head_restart) begin
      drop_phase <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      task_restart_wait <= 1'b1;
    end else if (desc_valid && desc_restart) begin
      task_restart_wait <= 1'b0;
    end
  end

  // Open load
  // A load stays open until the fetcher reports its last row written. A load in drop mode
  // writes nothing and closes as its last row is taken.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      load_open    <= 1'b0;
      load_feeding <= 1'b0;
      load_drop    <= 1'b0;
      load_kind    <= FILL_FEAT;
      load_half    <= 1'b0;
      load_left    <= '0;
      load_row     <= '0;
      load_first   <= 1'b0;
    end else if (issue_load) begin
      load_open    <= 1'b1;
      load_feeding <= 1'b1;
      load_drop    <= desc_adj & adj_never_fits;
      load_kind    <= desc_feat ? FILL_FEAT : (desc_weight ? FILL_WEIGHT : FILL_ADJ);
      load_half    <= desc_half;
      load_left    <= desc_count;
      load_row     <= desc_feat ? {desc_half, desc_row} : {3'd0, desc_row[5:0]};
      load_first   <= 1'b1;
    end else begin
      if (row_taken) begin
        load_left  <= load_left - ((load_kind == FILL_ADJ) ? 10'(ROW_ENTRIES) : 10'd1);
        load_row   <= load_row + 9'd1;
        load_first <= 1'b0;
        if (fr_last) begin
          load_feeding <= 1'b0;
        end
      end
      if ((row_taken && fr_last && load_drop) || load_done) begin
        load_open <= 1'b0;
      end
    end
  end

  // Core error bits, a new error wins over a clear in the same cycle
  logic set_bad_desc;
  logic set_ring_overfill;
  logic set_fill_first;

  assign set_bad_desc      = drop_desc & ~task_restart_wait & ~desc_restart & ~(desc_adj & adj_empty);
  assign set_ring_overfill = issue_load & desc_adj & adj_never_fits;
  assign set_fill_first    = (row_taken & fill_head_first & ~load_first) | stray_marker;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      error_bad_desc      <= 1'b0;
      error_ring_overfill <= 1'b0;
      error_fill_first    <= 1'b0;
    end else begin
      error_bad_desc      <= set_bad_desc | (error_bad_desc & ~error_clear[0]);
      error_ring_overfill <= set_ring_overfill | (error_ring_overfill & ~error_clear[1]);
      error_fill_first    <= set_fill_first | (error_fill_first & ~error_clear[2]);
    end
  end

  // Status
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_busy    <= 1'b0;
      restart_wait <= 1'b1;
    end else begin
      core_busy    <= task_head_valid | desc_valid | load_open | (tasks_in_flight != 5'd0);
      restart_wait <= task_restart_wait | drop_phase;
    end
  end

  // Wait events, each defined by what the ports show in the cycle
  // A fill wait is a cycle in which fill_ready is high and fill_valid low once the restart
  // phase has taken its marker beat. The phase ends one edge after that beat reaches the head
  // register, so the cycle in which the head holds the marker already counts.
  logic fill_phase_over;
  logic fill_wait;
  logic result_wait;

  assign fill_phase_over = ~drop_phase | (fill_head_valid & fill_head_restart);
  assign fill_wait       = fill_ready & ~fill_valid & fill_phase_over;
  assign result_wait     = st_res_valid & ~st_res_ready;

  // Performance counters
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || counter_clear) begin
      count_neighbors    <= '0;
      count_cycles       <= '0;
      count_conflicts    <= '0;
      max_latency        <= '0;
      count_fill_waits   <= '0;
      count_result_waits <= '0;
    end else begin
      if (fill_wait) begin
        count_fill_waits <= count_fill_waits + 32'd1;
      end
      if (result_wait) begin
        count_result_waits <= count_result_waits + 32'd1;
      end
      if (st_neighbor) begin
        count_neighbors <= count_neighbors + 32'd1;
      end
      if (core_busy) begin
        count_cycles <= count_cycles + 32'd1;
      end
      if (st_conflict) begin
        count_conflicts <= count_conflicts + 32'd1;
      end
      if (st_lat_valid && (st_lat > max_latency)) begin
        max_latency <= st_lat;
      end
    end
  end

endmodule
