// Neighbor fetcher. We take tasks from an eight-entry queue and load at most one row request a
// cycle into the request register, reading adjacency entries ahead from the ring and splitting
// each vertex into relation runs, a TARGET row followed by the run's NEIGHBOR rows. While a
// request sits in the register, the bank arbiter drives every feature bank either for that
// read or for a buffered fill segment. The unit also appends entries to the ring, writes
// weight rows, and spaces requests so that the MAC drain and projection are never overrun.
module hga_fetch
  import hga_pkg::*;
#(
  parameter int LANES = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         tk_valid,
  output logic         tk_ready,
  input  logic         tk_project,
  input  logic         tk_half,
  input  logic [7:0]   tk_row,
  input  logic [8:0]   tk_count,

  input  logic         fr_valid,
  output logic         fr_ready,
  input  logic [1:0]   fr_kind,
  input  logic [8:0]   fr_row,
  input  logic [4:0]   fr_entries,
  input  logic         fr_last,
  input  logic [255:0] fr_data,

  output logic         load_done,
  output logic         read_done,
  output logic         read_done_half,
  output logic [1:0]   ring_free,
  input  logic         res_credit,

  output logic [7:0]   feat_ce,
  output logic [7:0]   feat_we,
  output logic [63:0]  feat_addr,
  output logic         seg_load,
  output logic [15:0]  wr_seg,

  output logic         rq_valid,
  output logic [8:0]   rq_row,
  output logic [1:0]   rq_kind,
  output logic [1:0]   rq_rel,
  output logic         rq_rel_last,
  output logic         rq_last,
  output logic [3:0]   rq_stamp,
  output logic [3:0]   now,

  output logic         wt_ce,
  output logic         wt_we,
  output logic [5:0]   wt_addr,
  output logic         wt_rd_valid,
  output logic         wt_rd_first,
  output logic         wt_rd_last,
  output logic         snoop_valid,
  output logic [2:0]   snoop_idx,

  output logic         adj_ce,
  output logic         adj_we,
  output logic [7:0]   adj_addr,
  output logic [31:0]  adj_wd,
  // Bits 31:30 of a ring word are always written as zero
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  adj_rd,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         st_neighbor,
  output logic         st_conflict
);

  // Fill row kinds
  localparam logic [1:0] FILL_FEAT   = 2'd0;
  localparam logic [1:0] FILL_WEIGHT = 2'd1;
  localparam logic [1:0] FILL_ADJ    = 2'd2;

  // With 16 lanes the MAC takes a weight row every other cycle
  localparam int WEIGHT_STEP = (LANES == 16) ? 2 : 1;

  // Request spacing, in cycles between fires. Run ends are a drain apart, which is 256/LANES
  // cycles in the fusion unit. The last stage of the MAC delay line also carries the weight
  // rows, so a PROJ_ROW waits until the previous neighbor row has left it, and nothing follows
  // a PROJ_ROW until its 32 weight rows have passed.
  localparam int END_GAP = 256 / LANES;
  localparam int END_WAIT_BITS = $clog2(END_GAP);
  localparam int PROJ_ROW_GAP = 32 * WEIGHT_STEP;
  localparam int PROJ_AFTER_GAP = PROJ_ROW_GAP + END_GAP;
  localparam int PROJ_GAP_MIN = ATTN_LATENCY + 4;
  localparam int PROJ_BEFORE_GAP = (PROJ_GAP_MIN > END_GAP) ? PROJ_GAP_MIN : END_GAP;

  // Weight row 0 is read three cycles after its PROJ_ROW fires, so that it leaves the
  // buffer in the cycle the source row sits in the lane operand register.
  localparam int WEIGHT_LEAD = 3;

  // Banks holding the four segments of a row that starts in bank first
  function automatic logic [7:0] row_banks(input logic [2:0] first);
    return 8'(({8'h0f, 8'h0f} << first) >> 8);
  endfunction

  logic hold;
  logic rq_fire;
  logic rq_load;

  // Free-running stamp counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now <= '0;
    end else begin
      now <= now + 4'd1;
    end
  end

  // Fill segment buffer state
  //
  // The crossbar holds two fill rows. New rows always enter the younger slot, and the younger
  // row moves down as soon as the older slot empties, so the older slot always holds the row
  // taken first and wins a bank both want. Each slot keeps its row's age, which moves with it.

  logic [7:0] older_pending;
  logic [7:0] younger_pending;
  logic [5:0] older_word;
  logic [5:0] younger_word;
  logic [1:0] older_first;
  logic [1:0] younger_first;
  logic [4:0] older_age;
  logic [4:0] younger_age;
  logic [4:0] older_age_next;
  logic [4:0] younger_age_next;
  logic       older_aged;
  logic       younger_aged;
  logic [7:0] older_write;
  logic [7:0] younger_write;
  logic [7:0] older_left;
  logic [7:0] younger_left;
  logic       fill_shift;
  logic       fill_room;
  logic       fill_last_taken;

  // An age counter stops at 16, its top bit marks a segment that has waited that long
  assign older_aged = older_age[4];
  assign younger_aged = younger_age[4];
  assign older_age_next = older_age + ((older_left != '0 && !older_aged) ? 5'd1 : 5'd0);
  assign younger_age_next = younger_age + ((younger_left != '0 && !younger_aged) ? 5'd1 : 5'd0);

  assign older_left = older_pending & ~older_write;
  assign younger_left = younger_pending & ~younger_write;

  // A slot whose last segments are written this cycle can take a row at the same edge
  assign fill_shift = older_left == '0 && younger_left != '0;
  assign fill_room = older_left == '0 || younger_left == '0;
  assign seg_load = fr_valid && fr_kind == FILL_FEAT && fill_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older_pending <= '0;
      younger_pending <= '0;
      fill_last_taken <= 1'b0;
    end else begin
      older_pending <= fill_shift ? younger_left : older_left;
      if (seg_load) begin
        younger_pending <= row_banks(fr_row[2:0]);
      end else begin
        younger_pending <= fill_shift ? 8'h00 : younger_left;
      end
      if (seg_load && fr_last) begin
        fill_last_taken <= 1'b1;
      end else if (older_left == '0 && younger_left == '0) begin
        fill_last_taken <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_shift) begin
      older_word <= younger_word;
      older_first <= younger_first;
      older_age <= younger_age_next;
    end else begin
      older_age <= older_age_next;
    end
    if (seg_load) begin
      younger_word <= fr_row[8:3];
      younger_first <= fr_row[1:0];
      younger_age <= '0;
    end else begin
      younger_age <= younger_age_next;
    end
  end

  // Bank arbitration

  logic       rq_full;
  logic [7:0] rq_mask;
  logic       rq_is_end;
  logic [7:0] bank_read;
  logic [7:0] aged_mask;

  // A segment that has waited 16 cycles holds a request that wants its bank
  assign aged_mask = (older_aged ? older_pending : 8'h00) | (younger_aged ? younger_pending : 8'h00);
  assign hold = (aged_mask & rq_mask) != '0;
  assign rq_fire = rq_full && !hold;
  assign bank_read = hold ? 8'h00 : rq_mask;
  assign older_write = older_pending & ~bank_read;
  assign younger_write = younger_pending & ~older_pending & ~bank_read;

  assign feat_ce = bank_read | older_pending | younger_pending;
  assign feat_we = older_write | younger_write;
  assign wr_seg = {5'b00000, fill_shift, fr_row[1:0], ~older_pending};

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      if (bank_read[b]) begin
        feat_addr[8*b +: 8] = {rq_row[8:3], 2'(b) - rq_row[1:0]};
      end else if (older_pending[b]) begin
        feat_addr[8*b +: 8] = {older_word, 2'(b) - older_first};
      end else begin
        feat_addr[8*b +: 8] = {younger_word, 2'(b) - younger_first};
      end
    end
  end

  // Weight buffer reads for projection, and weight row writes

  logic       weight_arm;
  logic [4:0] weight_delay;
  logic       weight_run;
  logic       weight_pause;
  logic [4:0] weight_index;
  logic       weight_read;
  logic [4:0] weight_read_row;
  logic       weight_write;

  assign weight_read = (weight_arm && weight_delay == '0) || (weight_run && !weight_pause);
  assign weight_read_row = weight_run ? weight_index : 5'd0;
  assign weight_write = fr_valid && fr_kind == FILL_WEIGHT && !weight_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_arm <= 1'b0;
      weight_run <= 1'b0;
      weight_pause <= 1'b0;
    end else begin
      if (rq_fire && rq_kind == KIND_PROJ) begin
        weight_arm <= 1'b1;
      end else if (weight_delay == '0) begin
        weight_arm <= 1'b0;
      end
      if (weight_arm && weight_delay == '0) begin
        weight_run <= 1'b1;
      end else if (weight_read && weight_read_row == 5'd31) begin
        weight_run <= 1'b0;
      end
      weight_pause <= weight_read && WEIGHT_STEP == 2;
    end
  end

  always_ff @(posedge clk) begin
    if (rq_fire && rq_kind == KIND_PROJ) begin
      weight_delay <= 5'(WEIGHT_LEAD - 1);
    end else if (weight_delay != '0) begin
      weight_delay <= weight_delay - 5'd1;
    end
    if (weight_read) begin
      weight_index <= weight_read_row + 5'd1;
    end
  end

  assign wt_ce = weight_read || weight_write;
  assign wt_we = !weight_read;
  assign wt_addr = weight_read ? {1'b0, weight_read_row} : fr_row[5:0];

  assign snoop_valid = weight_write && fr_row[5:3] == 3'b100;
  assign snoop_idx = fr_row[2:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wt_rd_valid <= 1'b0;
    end else begin
      wt_rd_valid <= weight_read;
    end
  end

  always_ff @(posedge clk) begin
    wt_rd_first <= weight_read_row == 5'd0;
    wt_rd_last <= weight_read_row == 5'd31;
  end

  // Adjacency ring pointers

  logic [7:0] read_word;
  logic [1:0] read_slot;
  logic [7:0] write_word;
  logic [1:0] write_slot;
  logic [9:0] ring_avail;
  logic       ring_read;
  logic [1:0] ring_read_count;
  logic       ring_write;
  logic [1:0] ring_write_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_word <= '0;
      read_slot <= '0;
      write_word <= '0;
      write_slot <= '0;
      ring_avail <= '0;
    end else begin
      if (ring_read) begin
        if (read_slot + ring_read_count == 2'd3) begin
          read_word <= read_word + 8'd1;
          read_slot <= 2'd0;
        end else begin
          read_slot <= read_slot + ring_read_count;
        end
      end
      if (ring_write) begin
        if (write_slot + ring_write_count == 2'd3) begin
          write_word <= write_word + 8'd1;
          write_slot <= 2'd0;
        end else begin
          write_slot <= write_slot + ring_write_count;
        end
      end
      ring_avail <= ring_avail + (ring_write ? 10'(ring_write_count) : 10'd0) - (ring_read ? 10'(ring_read_count) : 10'd0);
    end
  end

  // Entry reader

  logic [9:0] entry_buffer [6];
  logic [2:0] entry_count;
  logic       entry_pop;
  logic       inflight;
  logic [1:0] inflight_slot;
  logic [1:0] inflight_count;
  logic [2:0] entry_room_used;
  logic [9:0] incoming [3];
  logic [2:0] entry_kept;

  // Keep at most one word in flight beyond three buffered entries, so six slots suffice
  assign entry_room_used = entry_count + (inflight ? 3'(inflight_count) : 3'd0);
  assign ring_read = ring_avail != '0 && entry_room_used <= 3'd3;
  assign ring_read_count = (ring_avail < 10'(3 - read_slot)) ? ring_avail[1:0] : 2'(3 - read_slot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inflight <= 1'b0;
      ring_free <= '0;
    end else begin
      inflight <= ring_read;
      ring_free <= ring_read ? ring_read_count : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    inflight_slot <= read_slot;
    inflight_count <= ring_read_count;
  end

  // Word slots in ring order from the first slot read
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      case (2'(inflight_slot + 2'(k)))
        2'd0:    incoming[k] = adj_rd[9:0];
        2'd1:    incoming[k] = adj_rd[19:10];
        default: incoming[k] = adj_rd[29:20];
      endcase
    end
  end

  assign entry_kept = entry_count - (entry_pop ? 3'd1 : 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_count <= '0;
    end else begin
      entry_count <= entry_kept + (inflight ? 3'(inflight_count) : 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 6; p++) begin
      if (3'(p) < entry_kept) begin
        if (entry_pop && p < 5) begin
          entry_buffer[p] <= entry_buffer[p+1];
        end
      end else if (3'(p) - entry_kept < 3'd3) begin
        entry_buffer[p] <= incoming[2'(3'(p) - entry_kept)];
      end
    end
  end

  // Ring writer

  logic        ring_word_clk;
  logic [29:0] ring_word;
  logic [3:0]  row_step;
  logic [4:0]  row_left_q;
  logic [1:0]  row_slot0;
  logic [19:0] row_carry;
  logic [1:0]  slot0;
  logic [4:0]  row_left;
  logic [29:0] group;
  logic [9:0]  fresh [3];
  logic        ring_wait;
  logic        row_end;

  // Slots of the writer's word past its pointer may still hold unread entries when the ring
  // is almost full, so the write waits until the reader has taken that word.
  assign ring_wait = read_word == write_word && read_slot > write_slot;
  assign ring_write = fr_valid && fr_kind == FILL_ADJ && !ring_read && !ring_wait;

  assign row_left = (row_step == '0) ? fr_entries : row_left_q;
  assign ring_write_count = (row_left < 5'(3 - write_slot)) ? row_left[1:0] : 2'(3 - write_slot);
  assign row_end = ring_write && row_left == 5'(ring_write_count);
  assign slot0 = (row_step == '0) ? write_slot : row_slot0;
  assign group = fr_data[30*row_step[2:0] +: 30];

  // Entry i of the row lands in slot (i + slot0) mod 3
  always_comb begin
    case (slot0)
      2'd0: begin
        fresh[0] = group[9:0];
        fresh[1] = group[19:10];
        fresh[2] = group[29:20];
      end
      2'd1: begin
        fresh[0] = row_carry[19:10];
        fresh[1] = group[9:0];
        fresh[2] = group[19:10];
      end
      default: begin
        fresh[0] = row_carry[9:0];
        fresh[1] = row_carry[19:10];
        fresh[2] = group[9:0];
      end
    endcase
  end

  always_comb begin
    adj_wd[31:30] = 2'b00;
    for (int s = 0; s < 3; s++) begin
      if (2'(s) < write_slot) begin
        adj_wd[10*s +: 10] = ring_word[10*s +: 10];
      end else begin
        adj_wd[10*s +: 10] = fresh[s];
      end
    end
  end

  assign adj_ce = ring_read || ring_write;
  assign adj_we = !ring_read;
  assign adj_addr = ring_read ? read_word : write_word;

  hga_clock_gate u_ring_word_gate (
    .clk         (clk),
    .enable      (ring_write),
    .test_enable (scan_en),
    .gclk        (ring_word_clk)
  );

  always_ff @(posedge ring_word_clk) begin
    ring_word <= adj_wd[29:0];
    row_carry <= group[29:10];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_step <= '0;
    end else if (row_end) begin
      row_step <= '0;
    end else if (ring_write) begin
      row_step <= row_step + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (ring_write) begin
      row_left_q <= row_left - 5'(ring_write_count);
    end
  end

  always_ff @(posedge clk) begin
    if (ring_write && row_step == '0) begin
      row_slot0 <= write_slot;
    end
  end

  // Fill handshake and load completion
  //
  // A younger row can finish before the older one, so a FEAT load is done only when its last
  // row has been taken and both slots are empty.

  always_comb begin
    case (fr_kind)
      FILL_FEAT:   fr_ready = fill_room;
      FILL_WEIGHT: fr_ready = !weight_read;
      FILL_ADJ:    fr_ready = row_end;
      default:     fr_ready = 1'b1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_done <= 1'b0;
    end else begin
      load_done <= (fill_last_taken && older_left == '0 && younger_left == '0) || (weight_write && fr_last) || (row_end && fr_last);
    end
  end

  // Task queue, head entry updated in place

  localparam int TASK_DEPTH = 8;

  logic       task_project [TASK_DEPTH];
  logic       task_half [TASK_DEPTH];
  logic [7:0] task_row [TASK_DEPTH];
  logic [8:0] task_left [TASK_DEPTH];
  logic [3:0] task_count;
  logic [3:0] task_kept;
  logic       task_push;
  logic       task_pop;
  logic       head_started;
  logic       run_open;
  logic       head_step;

  assign tk_ready = task_count != 4'(TASK_DEPTH);
  assign task_push = tk_valid && tk_ready;
  assign task_kept = task_count - (task_pop ? 4'd1 : 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      task_count <= '0;
    end else begin
      task_count <= task_kept + (task_push ? 4'd1 : 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < TASK_DEPTH; q++) begin
      if (task_push && task_kept == 4'(q)) begin
        task_project[q] <= tk_project;
        task_half[q] <= tk_half;
        task_row[q] <= tk_row;
        task_left[q] <= tk_count;
      end else if (task_pop && q < TASK_DEPTH - 1) begin
        task_project[q] <= task_project[q+1];
        task_half[q] <= task_half[q+1];
        task_row[q] <= task_row[q+1];
        task_left[q] <= task_left[q+1];
      end else if (head_step && q == 0) begin
        task_row[q] <= task_row[q] + (task_project[q] ? 8'd1 : 8'd0);
        task_left[q] <= task_left[q] - 9'd1;
      end
    end
  end

  // Next request and its conditions

  logic       next_ok;
  logic [8:0] next_row;
  logic [1:0] next_kind;
  logic [1:0] next_rel;
  logic       next_rel_last;
  logic       next_last;
  logic       next_credit;
  logic       next_end;
  logic       head_vertex_last;
  logic       head_run_last;
  logic [END_WAIT_BITS-1:0] end_wait;
  logic [6:0] proj_wait;
  logic [3:0] any_wait;
  logic [1:0] credits;
  logic       end_ok;
  logic       proj_row_ok;
  logic       after_proj_ok;
  logic       spacing_ok;
  logic       rq_is_proj;

  assign head_vertex_last = task_left[0] == 9'd1;
  assign head_run_last = head_vertex_last || entry_buffer[1][9:8] != entry_buffer[0][9:8];

  // Gaps are counted from the fire, and the request still in the register counts as just fired
  assign end_ok = end_wait == '0 && !(rq_full && rq_is_end);
  assign proj_row_ok = proj_wait <= 7'(PROJ_AFTER_GAP - PROJ_ROW_GAP) && any_wait == '0 && !rq_full;
  assign after_proj_ok = proj_wait == '0 && !(rq_full && rq_is_proj);
  assign spacing_ok = (LANES == 16) ? !rq_full : 1'b1;

  always_comb begin
    next_ok = 1'b0;
    next_row = {task_half[0], task_row[0]};
    next_kind = KIND_NEIGHBOR;
    next_rel = entry_buffer[0][9:8];
    next_rel_last = 1'b0;
    next_last = 1'b0;
    next_credit = 1'b0;
    next_end = 1'b0;
    if (task_count == '0) begin
      next_ok = 1'b0;
    end else if (task_project[0]) begin
      next_kind = KIND_PROJ;
      next_rel = 2'd0;
      next_last = head_vertex_last;
      next_credit = 1'b1;
      next_end = 1'b1;
      next_ok = proj_row_ok && end_ok;
    end else if (task_left[0] == '0) begin
      next_kind = KIND_EMPTY;
      next_rel = 2'd0;
      next_last = 1'b1;
      next_credit = 1'b1;
      next_end = 1'b1;
      next_ok = end_ok && after_proj_ok && spacing_ok;
    end else if (!run_open) begin
      next_kind = KIND_TARGET;
      next_credit = !head_started;
      next_ok = entry_count != '0 && after_proj_ok && spacing_ok;
    end else begin
      next_row = {task_half[0], entry_buffer[0][7:0]};
      next_rel_last = head_run_last;
      next_last = head_vertex_last;
      next_end = head_run_last;
      next_ok = entry_count != '0 && (head_vertex_last || entry_count >= 3'd2) && (!head_run_last || end_ok) && after_proj_ok && spacing_ok;
    end
  end

  assign rq_load = next_ok && (!next_credit || credits != '0) && !hold;
  assign head_step = rq_load && (next_kind == KIND_PROJ || next_kind == KIND_NEIGHBOR);
  assign task_pop = rq_load && next_last;
  assign entry_pop = rq_load && next_kind == KIND_NEIGHBOR;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_started <= 1'b0;
      run_open <= 1'b0;
    end else if (task_pop) begin
      head_started <= 1'b0;
      run_open <= 1'b0;
    end else if (rq_load) begin
      head_started <= 1'b1;
      if (next_kind == KIND_TARGET) begin
        run_open <= 1'b1;
      end else if (next_rel_last) begin
        run_open <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 2'd2;
    end else begin
      credits <= credits + (res_credit ? 2'd1 : 2'd0) - ((rq_load && next_credit) ? 2'd1 : 2'd0);
    end
  end

  // Spacing counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_wait <= '0;
      proj_wait <= '0;
      any_wait <= '0;
    end else begin
      if (rq_fire && rq_is_end) begin
        end_wait <= END_WAIT_BITS'(END_GAP - 2);
      end else if (end_wait != '0) begin
        end_wait <= end_wait - 1'b1;
      end
      if (rq_fire && rq_is_proj) begin
        proj_wait <= 7'(PROJ_AFTER_GAP - 2);
      end else if (proj_wait != '0) begin
        proj_wait <= proj_wait - 7'd1;
      end
      if (rq_fire) begin
        any_wait <= 4'(PROJ_BEFORE_GAP - 2);
      end else if (any_wait != '0) begin
        any_wait <= any_wait - 4'd1;
      end
    end
  end

  // Request register

  logic [8:0] rq_row_q;
  logic [1:0] rq_kind_q;
  logic [1:0] rq_rel_q;
  logic       rq_rel_last_q;
  logic       rq_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rq_full <= 1'b0;
      rq_mask <= '0;
      rq_is_end <= 1'b0;
      rq_is_proj <= 1'b0;
    end else if (rq_load) begin
      rq_full <= 1'b1;
      rq_mask <= (next_kind == KIND_EMPTY) ? 8'h00 : row_banks(next_row[2:0]);
      rq_is_end <= next_end;
      rq_is_proj <= next_kind == KIND_PROJ;
    end else if (rq_fire) begin
      rq_full <= 1'b0;
      rq_mask <= '0;
      rq_is_end <= 1'b0;
      rq_is_proj <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rq_load) begin
      rq_row_q <= next_row;
      rq_kind_q <= next_kind;
      rq_rel_q <= next_rel;
      rq_rel_last_q <= next_rel_last;
      rq_last_q <= next_last;
    end
  end

  // A held request is stamped when it finally fires, so its wait is not counted as latency
  assign rq_valid = rq_fire;
  assign rq_row = rq_row_q;
  assign rq_kind = rq_kind_q;
  assign rq_rel = rq_rel_q;
  assign rq_rel_last = rq_rel_last_q;
  assign rq_last = rq_last_q;
  assign rq_stamp = now;

  // Completion and statistics pulses

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
      st_neighbor <= 1'b0;
      st_conflict <= 1'b0;
    end else begin
      read_done <= rq_fire && rq_last_q;
      st_neighbor <= rq_fire && rq_kind_q == KIND_NEIGHBOR;
      st_conflict <= hold;
    end
  end

  always_ff @(posedge clk) begin
    read_done_half <= rq_row_q[8];
  end

endmodule
