// ==========================================================================
// tcc_extractor.sv: chain tops, parallel walks, joins and records
// ==========================================================================
module tcc_extractor #(
  parameter int LANES   = 3,
  parameter int LW      = 2,
  parameter int LINKW   = 40,
  parameter int WALKERS = 16,
  parameter int PAIRS   = 2
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_mode,

  // Control
  input  logic                         ex_start,
  input  logic                         ex_parity,
  output logic                         ex_done,
  output logic                         ex_mode,
  input  logic [127:0]                 weights,

  // Counter banks
  output logic [2:0]                   ex_value,
  input  logic [LANES-1:0][127:0]      ex_tops,
  output logic [LANES-1:0][6:0]        ex_rd_slot,
  input  logic [LANES-1:0][2:0]        ex_rd_count,
  input  logic [LANES-1:0][1:0]        ex_rd_pred,
  input  logic [LANES-1:0]             ex_rd_used,
  input  logic [LANES-1:0]             ex_rd_resolved,
  output logic [LANES-1:0][6:0]        ex_probe_slot,
  input  logic [LANES-1:0][2:0]        ex_probe_count,
  output logic [LANES-1:0]             ex_use_valid,
  output logic [LANES-1:0][6:0]        ex_use_slot,
  output logic                         ex_link_clear,
  output logic [LANES-1:0]             ex_flag_valid,
  output logic [LANES-1:0][6:0]        ex_flag_slot,
  output logic [LANES-1:0]             ex_flag_linked,
  output logic [LANES-1:0]             ex_flag_last,

  // Lane SRAM reads and link writes
  output logic [LANES-1:0]             xr_valid,
  output logic [LANES-1:0][6:0]        xr_slot,
  input  logic [LANES-1:0]             xr_rvalid,
  input  logic [LANES-1:0][47:0]       xr_cell,
  input  logic [LANES-1:0][LINKW-1:0]  xr_link,
  output logic [LANES-1:0]             xw_valid,
  output logic [LANES-1:0][6:0]        xw_slot,
  output logic [LANES-1:0][LINKW-1:0]  xw_link,

  // Chain records to the candidate SRAMs, and reads of earlier records
  output logic                         rec_valid,
  input  logic                         rec_ready,
  output logic                         rec_parity,
  output logic [6:0]                   rec_index,
  output logic [127:0]                 rec_data,
  output logic                         merge_valid,
  output logic [6:0]                   merge_index,
  input  logic [127:0]                 merge_data,

  // Keys to the sorter
  output logic                         key_valid,
  output logic [3:0]                   key_length,
  output logic [14:0]                  key_chi2,
  output logic [6:0]                   key_record,
  output logic                         key_close,
  output logic                         key_parity,

  // Status
  output logic                         inc_chains,
  output logic [1:0]                   inc_joined,
  output logic                         inc_overflow
);

  localparam int WW     = $clog2(WALKERS);
  localparam int NBW    = 8 + LW;
  localparam int DEPTH  = 4;
  localparam int DW     = $clog2(DEPTH + 1);
  localparam int QW     = $clog2(DEPTH);

  // ==========================================================================
  // Declarations
  // ==========================================================================

  // Window control
  logic                                running;
  logic                                parity;
  logic [2:0]                          value;
  logic                                settle;
  logic                                settle_late;
  logic                                values_done;
  logic                                stop;
  logic [7:0]                          records;
  logic                                closing;
  logic                                value_end;
  logic                                close_now;
  logic                                start_now;

  // Top search
  logic [127:0]                        slot_top;
  logic [127:0]                        slot_any;
  logic [127:0]                        tops_lane;
  logic [127:0]                        visited;
  logic [127:0]                        pending;
  logic [15:0]                         group_left;
  logic [15:0]                         group_more;
  logic [15:0]                         group_hot;
  logic [15:0][7:0]                    local_hot;
  logic [15:0][2:0]                    local_slot;
  logic [127:0]                        first_slot_hot;
  logic [6:0]                          first_slot;
  logic                                find_valid;
  logic [6:0]                          find_slot;
  logic                                find_load;
  logic                                row_valid;
  logic [6:0]                          row_slot;
  logic [LANES-1:0]                    row;
  logic [LANES-1:0]                    row_fetch;
  logic [LANES-1:0]                    row_pick;
  logic [LANES-1:0]                    row_rest;
  logic [LW-1:0]                       row_lane;
  logic                                row_load;

  // Walker order
  logic [WALKERS-1:0][WALKERS-1:0]     older;
  logic [WALKERS-1:0]                  alloc_hot;
  logic [WALKERS-1:0]                  number_hot;
  logic [WALKERS-1:0]                  head_hot;
  logic [WALKERS-1:0]                  free_hot;
  logic                                alloc_now;
  logic                                retire_now;
  logic                                free_now;
  logic                                number_now;
  logic [WW-1:0]                       turn;
  logic [WALKERS-1:0]                  turn_above;

  // Walker state
  logic [WALKERS-1:0]                  w_alloc;
  logic [WALKERS-1:0]                  w_active;
  logic [WALKERS-1:0]                  w_want;
  logic [WALKERS-1:0]                  w_top;
  logic [WALKERS-1:0]                  w_join;
  logic [WALKERS-1:0]                  w_join_read;
  logic [WALKERS-1:0]                  w_join_done;
  logic [WALKERS-1:0]                  w_join_last;
  logic [WALKERS-1:0]                  w_join_known;
  logic [WALKERS-1:0][6:0]             w_join_record;
  logic [WALKERS-1:0][2:0]             w_join_depth;
  logic [WALKERS-1:0][17:0]            w_join_sum;
  logic [WALKERS-1:0][3:0]             w_shift;
  logic [WALKERS-1:0]                  w_offer;
  logic [WALKERS-1:0]                  w_numbered;
  logic [WALKERS-1:0]                  w_recorded;
  logic [WALKERS-1:0][6:0]             w_record;
  logic [WALKERS-1:0]                  w_pend;
  logic [WALKERS-1:0]                  w_pend_next;
  logic [WALKERS-1:0][LW-1:0]          w_lane;
  logic [WALKERS-1:0][6:0]             w_slot;
  logic [WALKERS-1:0][LW-1:0]          w_prev_lane;
  logic [WALKERS-1:0][6:0]             w_prev_slot;
  logic [WALKERS-1:0][3:0]             w_expect;
  logic [WALKERS-1:0][3:0]             w_length;
  logic [WALKERS-1:0][11:0]            w_outer;
  logic [WALKERS-1:0][95:0]            w_inner;
  logic [WALKERS-1:0][10:0]            w_delta_a;
  logic [WALKERS-1:0][10:0]            w_delta_b;
  logic [WALKERS-1:0][3:0]             w_delta_layer;
  logic [WALKERS-1:0][1:0]             w_flight;
  logic [WALKERS-1:0][2:0]             w_scored;
  logic [WALKERS-1:0][17:0]            w_sum;

  // Pending link write of each walker
  logic [WALKERS-1:0]                  wb_valid;
  logic [WALKERS-1:0]                  wb_sum_ok;
  logic [WALKERS-1:0]                  wb_flagged;
  logic [WALKERS-1:0]                  wb_link;
  logic [WALKERS-1:0]                  wb_last;
  logic [WALKERS-1:0][LW-1:0]          wb_lane;
  logic [WALKERS-1:0][6:0]             wb_slot;
  logic [WALKERS-1:0][2:0]             wb_depth;
  logic [WALKERS-1:0][17:0]            wb_sum;
  logic [WALKERS-1:0]                  wb_grant;
  logic [WALKERS-1:0]                  wb_done;
  logic [WALKERS-1:0]                  wb_end;

  // Walker events
  logic [WALKERS-1:0]                  order_wait;
  logic [WALKERS-1:0]                  discard;
  logic [WALKERS-1:0]                  walk_done;
  logic [WALKERS-1:0]                  lone_end;
  logic [WALKERS-1:0]                  recorded_now;
  logic [WALKERS-1:0]                  step_request;
  logic [WALKERS-1:0]                  reread_request;
  logic [WALKERS-1:0]                  step_grant;
  logic [WALKERS-1:0]                  grant;
  logic [WALKERS-1:0]                  claimed;
  logic [WALKERS-1:0]                  ended;
  logic [WALKERS-1:0]                  junction;
  logic [WALKERS-1:0]                  junction_read;
  logic [WALKERS-1:0]                  retry;
  logic [WALKERS-1:0]                  junction_drop;
  logic [WALKERS-1:0]                  junction_flags;
  logic [WALKERS-1:0]                  junction_last;
  logic [WALKERS-1:0]                  single;
  logic [WALKERS-1:0]                  arrive;
  logic [WALKERS-1:0]                  arrive_join;
  logic [WALKERS-1:0]                  probe_pass;
  logic [WALKERS-1:0]                  issue;
  logic [WALKERS-1:0]                  scored;
  logic [WALKERS-1:0][14:0]            scored_term;

  // Bank read and decision, one pipeline per lane
  logic [LANES-1:0][WALKERS-1:0]       lane_step;
  logic [LANES-1:0][WALKERS-1:0]       lane_reread;
  logic [LANES-1:0][WALKERS-1:0]       lane_grant;
  logic [LANES-1:0][WALKERS-1:0]       lane_write;
  logic [LANES-1:0][WALKERS-1:0]       lane_writer;
  logic [LANES-1:0][WALKERS-1:0]       lane_linker;
  logic [LANES-1:0]                    lane_busy;
  logic [LANES-1:0]                    read_valid;
  logic [LANES-1:0][WW-1:0]            read_walker;
  logic [LANES-1:0][6:0]               read_slot;
  logic [LANES-1:0][2:0]               read_expect;
  logic [LANES-1:0]                    read_top;
  logic [LANES-1:0]                    check_valid;
  logic [LANES-1:0][WW-1:0]            check_walker;
  logic [LANES-1:0][6:0]               check_slot;
  logic [LANES-1:0][2:0]               check_expect;
  logic [LANES-1:0]                    check_top;
  logic [LANES-1:0][2:0]               check_count;
  logic [LANES-1:0][1:0]               check_pred;
  logic [LANES-1:0]                    check_used;
  logic [LANES-1:0]                    check_resolved;
  logic [LANES-1:0]                    check_linked;
  logic [LANES-1:0]                    check_last;
  logic [LANES-1:0]                    check_drop;
  logic [LANES-1:0]                    join_read;
  logic [LANES-1:0]                    check_match;
  logic [LANES-1:0]                    check_claim;
  logic [LANES-1:0]                    check_junction;
  logic [LANES-1:0]                    check_read;
  logic [LANES-1:0]                    check_end;

  // Count probes, one pipeline per lane SRAM
  logic [LANES-1:0]                    probe_valid;
  logic [LANES-1:0][WW-1:0]            probe_walker;
  logic [LANES-1:0][LW-1:0]            probe_bank;
  logic [LANES-1:0][6:0]               probe_slot;
  logic [LANES-1:0]                    probe_won;
  logic [LANES-1:0]                    probe_read_valid;
  logic [LANES-1:0][WW-1:0]            probe_read_walker;
  logic [LANES-1:0][LW-1:0]            probe_read_bank;
  logic [LANES-1:0]                    probe_read_won;
  logic [LANES-1:0]                    probe_check_valid;
  logic [LANES-1:0][WW-1:0]            probe_check_walker;
  logic [LANES-1:0][LW-1:0]            probe_check_bank;
  logic [LANES-1:0]                    probe_check_won;
  logic [LANES-1:0]                    probe_end;

  // Outstanding SRAM reads, one queue per lane
  logic [LANES-1:0][WW-1:0]            queue_head;
  logic [LANES-1:0]                    queue_join;
  logic [LANES-1:0][NBW-1:0]           link_pick;
  logic [LANES-1:0]                    next_valid;
  logic [LANES-1:0][LW-1:0]            next_lane;
  logic [LANES-1:0][6:0]               next_slot;

  // Chi-square ports
  logic [PAIRS-1:0][WALKERS-1:0]       score_pick;
  logic [PAIRS-1:0]                    pair_valid;
  logic [PAIRS-1:0][WW-1:0]            pair_tag;
  logic [PAIRS-1:0][3:0]               pair_layer;
  logic [PAIRS-1:0][10:0]              pair_delta_a;
  logic [PAIRS-1:0][10:0]              pair_delta_b;
  logic [PAIRS-1:0]                    term_valid;
  logic [PAIRS-1:0][WALKERS-1:0]       term_hot;
  logic [PAIRS-1:0][14:0]              term;

  // Retirement
  logic                                head_ready;
  logic                                head_discard;
  logic                                head_recorded;
  logic                                head_join;
  logic                                head_join_last;
  logic [6:0]                          head_join_record;
  logic [3:0]                          head_shift;
  logic [17:0]                         head_own_sum;
  logic [6:0]                          head_record;
  logic [3:0]                          head_length;
  logic [11:0]                         head_outer;
  logic [95:0]                         head_inner;
  logic [17:0]                         head_sum;
  logic [107:0]                        own_hits;
  logic                                merge_need;
  logic                                merge_hit;
  logic                                cache_valid;
  logic [6:0]                          cache_record;
  logic [2:0]                          merge_pipe;
  logic [2:0][6:0]                     merge_tag;
  logic                                rec_free;
  logic                                stage_valid;
  logic                                stage_merge;
  logic                                stage_forward;
  logic [127:0]                        stage_claimer;
  logic [6:0]                          stage_record;
  logic [3:0]                          stage_length;
  logic [3:0]                          stage_shift;
  logic [17:0]                         stage_sum;
  logic [11:0]                         stage_outer;
  logic [95:0]                         stage_inner;
  logic                                stage_free;

  // Lowest set bit, by prefix OR in place of a borrow chain
  function automatic logic [7:0] lowest8(input logic [7:0] request);
    logic [7:0] below;
    below = request << 1;
    below = below | (below << 1);
    below = below | (below << 2);
    below = below | (below << 4);
    return request & ~below;
  endfunction

  function automatic logic [15:0] lowest16(input logic [15:0] request);
    logic [15:0] below;
    below = request << 1;
    below = below | (below << 1);
    below = below | (below << 2);
    below = below | (below << 4);
    below = below | (below << 8);
    return request & ~below;
  endfunction

  function automatic logic [WALKERS-1:0] lowest_walker(input logic [WALKERS-1:0] request);
    logic [WALKERS-1:0] below;
    below = request << 1;
    for (int step = 1; step < WALKERS; step = step * 2) begin
      below = below | (below << step);
    end
    return request & ~below;
  endfunction

  // Lowest request at or above a starting walker, else the lowest of all.
  // The start comes as the mask of the walkers at or above it. Each walker
  // is held back by the requests that come before it in that order, whose
  // mask follows from the start mask in one gate, so the pick is a flat
  // AND-OR and not a prefix chain.
  function automatic logic [WALKERS-1:0] rotate_pick(input logic [WALKERS-1:0] request,
                                                     input logic [WALKERS-1:0] above);
    logic [WALKERS-1:0] pick;
    logic [WALKERS-1:0] ahead;
    for (int walker = 0; walker < WALKERS; walker++) begin
      for (int other = 0; other < WALKERS; other++) begin
        if (other < walker) begin
          ahead[other] = !above[walker] || above[other];
        end else begin
          ahead[other] = !above[walker] && above[other] && other != walker;
        end
      end
      pick[walker] = request[walker] && (request & ahead) == '0;
    end
    return pick;
  endfunction

  // Oldest request, by the walker order
  function automatic logic [WALKERS-1:0] oldest_walker(input logic [WALKERS-1:0]              request,
                                                       input logic [WALKERS-1:0][WALKERS-1:0] order);
    logic [WALKERS-1:0] pick;
    for (int walker = 0; walker < WALKERS; walker++) begin
      pick[walker] = request[walker] && (request & order[walker]) == '0;
    end
    return pick;
  endfunction

  // ==========================================================================
  // Window control
  // ==========================================================================

  assign start_now     = ex_start && !running;
  assign ex_link_clear = start_now;

  // A value ends when its tops are issued and every walk still checking has
  // checked its cell of the next count. No walk can then claim a top of the
  // next value, whose mask the banks take from the used flags one cycle after
  // the claim. The register gives that cycle, and a walker taken in the same
  // cycle is seen only in the next.
  logic [WALKERS-1:0] level_open;
  logic               levels_passed;

  always_comb begin
    for (int walker = 0; walker < WALKERS; walker++) begin
      level_open[walker] = w_active[walker] && $signed(w_expect[walker]) >= $signed({1'b0, value} - 4'd1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      levels_passed <= 1'b0;
    end else begin
      levels_passed <= level_open == '0 && !alloc_now;
    end
  end

  assign value_end = running && !settle && !settle_late && !values_done && !stop
                  && group_left == '0 && !find_valid && !row_valid && levels_passed;

  assign close_now = running && !closing && (values_done || stop)
                  && w_alloc == '0 && lane_busy == '0 && !stage_valid && !rec_valid && !key_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running     <= 1'b0;
      parity      <= 1'b0;
      value       <= 3'd7;
      settle      <= 1'b0;
      settle_late <= 1'b0;
      values_done <= 1'b0;
      closing     <= 1'b0;
      ex_done     <= 1'b0;
      key_close   <= 1'b0;
    end else begin
      ex_done     <= 1'b0;
      key_close   <= 1'b0;
      settle      <= 1'b0;
      settle_late <= settle;
      if (start_now) begin
        running     <= 1'b1;
        parity      <= ex_parity;
        value       <= 3'd7;
        settle      <= 1'b1;
        values_done <= 1'b0;
      end
      if (value_end) begin
        if (value == 3'd2) begin
          values_done <= 1'b1;
        end else begin
          value  <= value - 3'd1;
          settle <= 1'b1;
        end
      end
      if (close_now) begin
        closing   <= 1'b1;
        key_close <= 1'b1;
      end
      if (closing) begin
        closing <= 1'b0;
        running <= 1'b0;
        ex_done <= 1'b1;
      end
    end
  end

  assign ex_mode    = running;
  assign ex_value   = value;
  assign key_parity = parity;
  assign rec_parity = parity;

  // ==========================================================================
  // Top search
  // ==========================================================================

  // Slots holding a top. The banks register their masks, so the tops of a
  // new value reach slot_any at the end of the second settle cycle.
  always_comb begin
    slot_top = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      slot_top = slot_top | ex_tops[lane];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_any <= '0;
    end else begin
      slot_any <= slot_top;
    end
  end

  // Lowest slot not yet visited in this value, found in groups of eight.
  // group_left is a register that tracks which groups still hold a pending
  // top, so that the search starts at flops. During a value its tops only
  // lose visited slots, so the group found loses its lowest slot and every
  // other group keeps its state. The summary is loaded in the second settle
  // cycle, when slot_top holds the new value's tops and visited is clear.
  always_comb begin
    pending   = slot_any & ~visited;
    group_hot = lowest16(group_left);
    for (int group = 0; group < 16; group++) begin
      local_hot[group]  = lowest8(pending[8 * group +: 8]);
      group_more[group] = (pending[8 * group +: 8] & ~local_hot[group]) != '0;
      local_slot[group] = '0;
      for (int slot = 0; slot < 8; slot++) begin
        if (local_hot[group][slot]) begin
          local_slot[group] = local_slot[group] | 3'(slot);
        end
      end
    end
    first_slot_hot = '0;
    first_slot     = '0;
    for (int group = 0; group < 16; group++) begin
      if (group_hot[group]) begin
        first_slot_hot[8 * group +: 8] = local_hot[group];
        first_slot                     = first_slot | {4'(group), local_slot[group]};
      end
    end
  end

  // The settle cycles are kept out of the pending mask and applied here, so
  // that their fanout does not sit in front of the search
  assign find_load = running && !stop && !settle && !settle_late && group_left != '0 && (!find_valid || row_load);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      visited    <= '0;
      group_left <= '0;
      find_valid <= 1'b0;
      find_slot  <= '0;
    end else begin
      if (find_load) begin
        visited    <= visited | first_slot_hot;
        group_left <= (group_left & ~group_hot) | (group_hot & group_more);
        find_valid <= 1'b1;
        find_slot  <= first_slot;
      end else if (row_load) begin
        find_valid <= 1'b0;
      end
      if (settle_late) begin
        for (int group = 0; group < 16; group++) begin
          group_left[group] <= slot_top[8 * group +: 8] != '0;
        end
      end
      if (value_end || !running) begin
        visited <= '0;
      end
    end
  end

  // Lanes of the found slot, then one top per cycle in lane order
  always_comb begin
    tops_lane = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      tops_lane       = ex_tops[lane];
      row_fetch[lane] = tops_lane[find_slot];
    end
    row_pick = row & ~(row - LANES'(1));
    row_rest = row & ~row_pick;
    row_lane = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (row_pick[lane]) begin
        row_lane = row_lane | LW'(lane);
      end
    end
  end

  assign alloc_hot = lowest_walker(~w_alloc);
  assign alloc_now = running && !stop && row_valid && w_alloc != '1;
  assign row_load  = find_valid && (!row_valid || (alloc_now && row_rest == '0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      row_slot  <= '0;
      row       <= '0;
    end else begin
      if (row_load) begin
        row_valid <= row_fetch != '0;
        row_slot  <= find_slot;
        row       <= row_fetch;
      end else if (alloc_now) begin
        row_valid <= row_rest != '0;
        row       <= row_rest;
      end
      if (!running || stop) begin
        row_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Walker order and numbering
  // ==========================================================================

  // A free walker is taken for each top, in top order. older[w][v] is set
  // when walker v was taken before walker w and is still held, so the
  // walkers held form one age order whatever walker each walk takes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      older      <= '0;
      turn       <= '0;
      turn_above <= '1;
    end else begin
      if (alloc_now) begin
        for (int walker = 0; walker < WALKERS; walker++) begin
          if (alloc_hot[walker]) begin
            older[walker] <= w_alloc;
          end else begin
            older[walker] <= older[walker] & ~alloc_hot;
          end
        end
      end
      turn       <= turn == WW'(WALKERS - 1) ? '0 : turn + WW'(1);
      turn_above <= turn == WW'(WALKERS - 1) ? '1 : turn_above << 1;
    end
  end

  // A walk is recorded once it has three cells, or has joined after two own
  // cells, or after its top alone at a junction that is not last
  always_comb begin
    for (int walker = 0; walker < WALKERS; walker++) begin
      walk_done[walker]    = !w_active[walker] && (!w_join[walker] || w_join_done[walker]);
      lone_end[walker]     = ended[walker] && !w_join[walker] && w_length[walker] == 4'd1;
      single[walker]       = w_length[walker] == 4'd1;
      recorded_now[walker] = w_length[walker] >= 4'd3
                          || (w_join[walker] && w_length[walker] == 4'd2
                              && !(w_join_done[walker] && w_join_last[walker]))
                          || (w_join[walker] && w_length[walker] == 4'd1
                              && w_join_known[walker] && !w_join_last[walker]);
    end
  end

  logic number_recorded;

  // Walks are numbered in walker order. The walker next in line is kept in
  // a one-hot register, found a cycle ahead from the walkers not yet
  // numbered. Walks only join the order as the youngest, so the register
  // can be empty for a cycle after a walker is taken, never wrong.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      number_hot <= '0;
    end else begin
      number_hot <= oldest_walker(w_alloc & ~w_numbered & ~(number_now ? number_hot : '0), older);
    end
  end

  assign number_now      = running && !stop && (number_hot & (recorded_now | walk_done)) != '0;
  assign number_recorded = (number_hot & recorded_now) != '0;

  // A walk not yet numbered when the record limit stops the issue is
  // discarded. The flag is kept per walker in a register computed from the
  // next stop and numbered states, because stop alone would fan out to
  // every walker's write and retirement logic.
  logic                stop_next;
  logic [WALKERS-1:0]  numbered_next;

  assign stop_next = !start_now && (stop || (number_now && number_recorded && records == 8'd127));

  always_comb begin
    for (int walker = 0; walker < WALKERS; walker++) begin
      numbered_next[walker] = !(alloc_now && alloc_hot[walker])
                           && (w_numbered[walker] || (number_now && number_hot[walker]) || lone_end[walker]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard <= '0;
    end else begin
      discard <= {WALKERS{stop_next}} & ~numbered_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      records      <= '0;
      stop         <= 1'b0;
      inc_overflow <= 1'b0;
    end else begin
      inc_overflow <= 1'b0;
      if (number_now && number_recorded) begin
        records <= records + 8'd1;
        if (records == 8'd127) begin
          stop         <= 1'b1;
          inc_overflow <= 1'b1;
        end
      end
      if (start_now) begin
        records <= '0;
        stop    <= 1'b0;
      end
    end
  end

  // Ordering: a walker checks a level only after every older walker still
  // checking has been granted that level, so the lower top claims a shared
  // cell first. An older walker still checking never trails a younger one,
  // so only an equal level holds a walker back, and each pair shares one
  // compare.
  always_comb begin
    for (int walker = 0; walker < WALKERS; walker++) begin
      order_wait[walker] = 1'b0;
      for (int other = 0; other < WALKERS; other++) begin
        if (other != walker && older[walker][other] && w_active[other]
            && w_expect[other] == w_expect[walker]) begin
          order_wait[walker] = 1'b1;
        end
      end
    end
  end

  // A pending kink must leave before the next cell can overwrite it, and a
  // walker leaves no cell while its last cell's link write waits. In the
  // cycle of a probe offer the walker asks for no step, because the probe
  // ends most such walks and the step would take the bank from new tops.
  assign step_request   = w_want & w_active & w_alloc & ~w_offer & ~order_wait & (~w_pend | issue) & ~wb_valid & ~discard;
  assign reread_request = w_want & w_join & ~w_active & w_alloc & ~discard;

  // ==========================================================================
  // Bank read: arbitration, read register, decision
  // ==========================================================================

  // Steps go first, the head's first and then the lowest walker, as the
  // order rule is already met. The head's walk holds back every younger
  // recorded walk, so it never waits behind them. Rereads take what is
  // left, starting at a walker that moves every cycle, so that no rereading
  // walker waits for good behind another.

  // Read fields of each walker: top flag, count to check, slot and number.
  // A reread checks the junction again, one count above the walker's next.
  localparam int GW = 1 + 3 + 7 + WW;

  logic [WALKERS-1:0][GW-1:0] grant_fields;
  logic [GW-1:0]              head_fields;

  function automatic logic [GW-1:0] select_fields(input logic [WALKERS-1:0]         pick,
                                                  input logic [WALKERS-1:0][GW-1:0] fields);
    logic [GW-1:0] picked;
    picked = '0;
    for (int walker = 0; walker < WALKERS; walker++) begin
      if (pick[walker]) begin
        picked = picked | fields[walker];
      end
    end
    return picked;
  endfunction

  always_comb begin
    for (int walker = 0; walker < WALKERS; walker++) begin
      grant_fields[walker] = {w_top[walker],
                              w_join[walker] ? 3'(w_expect[walker] + 4'd1) : 3'(w_expect[walker]),
                              w_slot[walker], WW'(walker)};
    end
  end

  // The head's fields come from its register alone, so a lane whose head
  // steps selects them after the requests without a select of its own
  assign head_fields = select_fields(head_hot, grant_fields);

  logic [LANES-1:0][GW-1:0] lane_fields;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_request
    logic [WALKERS-1:0] reread_pick;
    logic [WALKERS-1:0] lowest_step;

    for (genvar walker = 0; walker < WALKERS; walker++) begin : g_walker
      assign lane_step[lane][walker]   = step_request[walker] && w_lane[walker] == LW'(lane);
      assign lane_reread[lane][walker] = reread_request[walker] && w_lane[walker] == LW'(lane);
      assign lane_write[lane][walker]  = wb_valid[walker] && !discard[walker] && wb_lane[walker] == LW'(lane)
                                      && (!wb_flagged[walker] || wb_link[walker]);
    end

    assign reread_pick = rotate_pick(lane_reread[lane], turn_above);
    assign lowest_step = lowest_walker(lane_step[lane]);

    logic [WALKERS-1:0] head_step;
    logic [WALKERS-1:0] step_pick;

    assign head_step = lane_step[lane] & head_hot;
    assign step_pick = head_step != '0 ? head_step : lowest_step;

    for (genvar walker = 0; walker < WALKERS; walker++) begin : g_grant
      assign lane_grant[lane][walker] = lane_step[lane] != '0 ? step_pick[walker] : reread_pick[walker];
    end

    assign lane_fields[lane] = lane_step[lane] == '0 ? select_fields(reread_pick, grant_fields)
                             : head_step != '0      ? head_fields
                             :                        select_fields(lowest_step, grant_fields);
  end

  always_comb begin
    grant      = '0;
    step_grant = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      grant      = grant | lane_grant[lane];
      step_grant = step_grant | (lane_grant[lane] & lane_step[lane]);
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    logic [WALKERS-1:0] granted;
    logic [WW-1:0]      grant_walker;
    logic [6:0]         grant_slot;
    logic [2:0]         grant_expect;
    logic               grant_top;
    logic               bypass;

    assign granted = lane_grant[lane];
    assign {grant_top, grant_expect, grant_slot, grant_walker} = lane_fields[lane];

    // Read stage drives the bank read port from a register
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_valid[lane]  <= 1'b0;
        read_walker[lane] <= '0;
        read_slot[lane]   <= '0;
        read_expect[lane] <= '0;
        read_top[lane]    <= 1'b0;
      end else begin
        read_valid[lane]  <= granted != '0;
        read_walker[lane] <= grant_walker;
        read_slot[lane]   <= grant_slot;
        read_expect[lane] <= grant_expect;
        read_top[lane]    <= grant_top;
      end
    end

    assign ex_rd_slot[lane] = read_slot[lane];

    // A claim being written in this cycle is not yet in the bank
    assign bypass = check_claim[lane] && check_slot[lane] == read_slot[lane];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        check_valid[lane]  <= 1'b0;
        check_walker[lane] <= '0;
        check_slot[lane]   <= '0;
        check_expect[lane] <= '0;
        check_top[lane]    <= 1'b0;
        check_pred[lane]   <= '0;
        check_used[lane]   <= 1'b0;
      end else begin
        check_valid[lane]  <= read_valid[lane];
        check_walker[lane] <= read_walker[lane];
        check_slot[lane]   <= read_slot[lane];
        check_expect[lane] <= read_expect[lane];
        check_top[lane]    <= read_top[lane];
        check_pred[lane]   <= ex_rd_pred[lane];
        check_used[lane]   <= ex_rd_used[lane] || bypass;
      end
    end

    // Count and resolved flag arrive in the core's own read registers. The
    // predecessor slot of a resolved cell holds its linked and last flags.
    assign check_count[lane]    = ex_rd_count[lane];
    assign check_resolved[lane] = ex_rd_resolved[lane];
    assign check_linked[lane]   = ex_rd_resolved[lane] && check_pred[lane][1];
    assign check_last[lane]     = check_pred[lane][0];

    // Decision: claim, end at a count gap, or join at a used cell. A junction
    // whose link word is not yet written is read again later. A walk of its
    // top alone is dropped at a junction where its claimer ends.
    assign check_match[lane]    = check_top[lane] || check_count[lane] == check_expect[lane];
    assign check_claim[lane]    = check_valid[lane] && check_match[lane]
                               && (check_top[lane] || !check_used[lane]);
    assign check_junction[lane] = check_valid[lane] && check_match[lane]
                               && !check_top[lane] && check_used[lane];
    assign check_drop[lane]     = check_junction[lane] && check_resolved[lane] && check_last[lane]
                               && single[check_walker[lane]];
    assign join_read[lane]      = check_junction[lane] && check_linked[lane] && !check_drop[lane]
                               && !xw_valid[lane];
    assign check_read[lane]     = check_claim[lane] || join_read[lane];
    assign check_end[lane]      = check_valid[lane] && !check_match[lane];

    assign ex_use_valid[lane] = check_claim[lane];
    assign ex_use_slot[lane]  = check_slot[lane];
    assign xr_valid[lane]     = check_read[lane];
    assign xr_slot[lane]      = check_slot[lane];

    // One flag write a cycle at each bank, taken in turn from the walker
    // that the reread pick starts at. The age order would put a 16-way
    // compare in front of every pending write's enables. The write is
    // chosen a cycle ahead into registers, so that the bank and SRAM enables
    // start at flops. A link word that is ready leaves its walker when it is
    // chosen and also takes the lane SRAM port, marking the cell linked. It
    // waits in the register while a claim reads there. A join read that
    // meets it is retried, because joins wait on link writes and not the
    // other way round.
    logic [WALKERS-1:0] choice;
    logic               hold;
    logic [WALKERS-1:0] writer;
    logic               writer_link;
    logic               write_flag;
    logic               write_link;
    logic               write_last;
    logic [6:0]         write_slot;
    logic [28:0]        write_word;

    // The registers below load only when no write is held, so they take the
    // pick itself and the hold gates only what leaves the walkers
    logic [WALKERS-1:0] pick;

    assign hold   = writer != '0 && writer_link && check_claim[lane];
    assign pick   = rotate_pick(lane_write[lane] & ~writer, turn_above);
    assign choice = hold ? '0 : pick;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        writer      <= '0;
        writer_link <= 1'b0;
        write_last  <= 1'b0;
        write_slot  <= '0;
        write_word  <= '0;
      end else if (!hold) begin
        writer      <= running ? pick : '0;
        writer_link <= 1'b0;
        write_last  <= 1'b0;
        write_slot  <= '0;
        write_word  <= '0;
        for (int walker = 0; walker < WALKERS; walker++) begin
          if (pick[walker]) begin
            writer_link <= wb_link[walker];
            write_last  <= wb_last[walker];
            write_slot  <= wb_slot[walker];
            write_word  <= {wb_last[walker], wb_sum[walker], wb_depth[walker],
                            w_recorded[walker] ? w_record[walker] : 7'd0};
          end
        end
      end
    end

    assign write_link           = writer_link && !check_claim[lane];
    assign write_flag           = writer != '0 && !hold;
    assign lane_writer[lane]    = writer & {WALKERS{write_flag && !writer_link}};
    // The pick is one-hot, so a link word leaves with its own walker's flag
    assign lane_linker[lane]    = choice & wb_link;
    assign lane_busy[lane]      = writer != '0;
    assign xw_valid[lane]       = write_link;
    assign xw_slot[lane]        = write_slot;
    assign xw_link[lane]        = LINKW'(write_word);
    assign ex_flag_valid[lane]  = write_flag;
    assign ex_flag_slot[lane]   = write_slot;
    assign ex_flag_linked[lane] = write_link;
    assign ex_flag_last[lane]   = write_last;

    // Outstanding reads in issue order
    logic [DW-1:0]             queue_fill;
    logic [DW-1:0]             queue_base;
    logic [QW-1:0]             queue_tail;
    logic [DEPTH-1:0][WW-1:0]  queue_walker;
    logic [DEPTH-1:0][1:0]     queue_pred;
    logic [DEPTH-1:0]          queue_last;
    logic [DEPTH-1:0]          queue_joins;
    logic [DEPTH-1:0]          queue_probe;

    assign queue_base = queue_fill - DW'(xr_rvalid[lane]);
    assign queue_tail = queue_base[QW-1:0];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_fill   <= '0;
        queue_walker <= '0;
        queue_pred   <= '0;
        queue_last   <= '0;
        queue_joins  <= '0;
        queue_probe  <= '0;
      end else begin
        if (xr_rvalid[lane]) begin
          for (int entry = 0; entry < DEPTH - 1; entry++) begin
            queue_walker[entry] <= queue_walker[entry + 1];
            queue_pred[entry]   <= queue_pred[entry + 1];
            queue_last[entry]   <= queue_last[entry + 1];
            queue_joins[entry]  <= queue_joins[entry + 1];
            queue_probe[entry]  <= queue_probe[entry + 1];
          end
        end
        if (check_read[lane]) begin
          queue_walker[queue_tail] <= check_walker[lane];
          queue_pred[queue_tail]   <= check_pred[lane];
          queue_last[queue_tail]   <= check_count[lane] == 3'd0;
          queue_joins[queue_tail]  <= !check_claim[lane];
          queue_probe[queue_tail]  <= check_top[lane] && check_expect[lane] == 3'd7;
        end
        queue_fill <= queue_base + DW'(check_read[lane]);
      end
    end

    // Predecessor link of the arriving cell
    assign queue_head[lane] = queue_walker[0];
    assign queue_join[lane] = queue_joins[0];
    assign link_pick[lane]  = xr_link[lane][NBW * queue_pred[0] +: NBW];
    assign next_valid[lane] = !queue_last[0] && link_pick[lane][NBW-1]
                           && 32'(link_pick[lane][NBW-2:7]) < LANES;
    assign next_lane[lane]  = link_pick[lane][NBW-2:7];
    assign next_slot[lane]  = link_pick[lane][6:0];

    // Probe offer of a top of value 7 whose words have arrived
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        probe_valid[lane]  <= 1'b0;
        probe_walker[lane] <= '0;
        probe_bank[lane]   <= '0;
        probe_slot[lane]   <= '0;
      end else begin
        probe_valid[lane]  <= xr_rvalid[lane] && queue_probe[0] && next_valid[lane];
        probe_walker[lane] <= queue_head[lane];
        probe_bank[lane]   <= next_lane[lane];
        probe_slot[lane]   <= next_slot[lane];
      end
    end

  end

  // The first check after a top of value 7 is also offered to the probe
  // port of its bank, which reads the count alone. That cell has count 6 or
  // 7, and count 7 ends the walk, so most of these checks stay off the main
  // port. The walker may still ask for its step in the cycle of the offer,
  // and otherwise waits for the probe. A probe claims nothing, so it skips
  // the order rule. Each bank takes the lowest lane's offer, and an offer
  // that loses its bank or finds count 6 sends the walker to the main port.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      probe_won[lane] = probe_valid[lane];
      for (int other = 0; other < lane; other++) begin
        if (probe_valid[other] && probe_bank[other] == probe_bank[lane]) begin
          probe_won[lane] = 1'b0;
        end
      end
    end
  end

  // The own slot register beside the bank is the read register, and the
  // count returns in a register, as for a step
  always_comb begin
    for (int bank = 0; bank < LANES; bank++) begin
      ex_probe_slot[bank] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (probe_won[lane] && probe_bank[lane] == LW'(bank)) begin
          ex_probe_slot[bank] = ex_probe_slot[bank] | probe_slot[lane];
        end
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_probe

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        probe_read_valid[lane]   <= 1'b0;
        probe_read_walker[lane]  <= '0;
        probe_read_bank[lane]    <= '0;
        probe_read_won[lane]     <= 1'b0;
        probe_check_valid[lane]  <= 1'b0;
        probe_check_walker[lane] <= '0;
        probe_check_bank[lane]   <= '0;
        probe_check_won[lane]    <= 1'b0;
      end else begin
        probe_read_valid[lane]   <= probe_valid[lane];
        probe_read_walker[lane]  <= probe_walker[lane];
        probe_read_bank[lane]    <= probe_bank[lane];
        probe_read_won[lane]     <= probe_won[lane];
        probe_check_valid[lane]  <= probe_read_valid[lane];
        probe_check_walker[lane] <= probe_read_walker[lane];
        probe_check_bank[lane]   <= probe_read_bank[lane];
        probe_check_won[lane]    <= probe_read_won[lane];
      end
    end

    // Any count but 6 is a count gap, as at the main port
    assign probe_end[lane] = probe_check_valid[lane] && probe_check_won[lane]
                          && ex_probe_count[probe_check_bank[lane]] != 3'd6;

  end

  // Decisions, arrivals and link write grants per walker
  always_comb begin
    claimed       = '0;
    ended         = '0;
    junction      = '0;
    junction_read = '0;
    retry          = '0;
    junction_drop  = '0;
    junction_flags = '0;
    junction_last  = '0;
    arrive         = '0;
    arrive_join   = '0;
    probe_pass    = '0;
    wb_grant      = '0;
    wb_done       = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      wb_grant = wb_grant | lane_writer[lane];
      wb_done  = wb_done | lane_linker[lane];
      for (int walker = 0; walker < WALKERS; walker++) begin
        if (probe_check_walker[lane] == WW'(walker)) begin
          ended[walker]      = ended[walker] | probe_end[lane];
          probe_pass[walker] = probe_pass[walker] | (probe_check_valid[lane] && !probe_end[lane]);
        end
        if (check_walker[lane] == WW'(walker)) begin
          claimed[walker]       = claimed[walker] | check_claim[lane];
          ended[walker]         = ended[walker] | check_end[lane];
          junction[walker]      = junction[walker] | check_junction[lane];
          junction_read[walker]  = junction_read[walker] | join_read[lane];
          retry[walker]          = retry[walker]
                                | (check_junction[lane] && !check_drop[lane] && !join_read[lane]);
          junction_drop[walker]  = junction_drop[walker] | check_drop[lane];
          junction_flags[walker] = junction_flags[walker] | (check_junction[lane] && check_resolved[lane]);
          junction_last[walker]  = junction_last[walker] | (check_junction[lane] && check_last[lane]);
        end
        if (queue_head[lane] == WW'(walker)) begin
          arrive[walker]      = arrive[walker] | xr_rvalid[lane];
          arrive_join[walker] = arrive_join[walker] | (xr_rvalid[lane] && queue_join[lane]);
        end
      end
    end
  end

  // ==========================================================================
  // Walkers
  // ==========================================================================

  for (genvar walker = 0; walker < WALKERS; walker++) begin : g_walker

    logic [47:0]     cell_word;
    logic [LINKW-1:0] link_word;
    logic            link_valid;
    logic [17:0]     sum_next;
    logic            start;
    logic            leave_step;
    logic            leave_end;
    logic            load_end;
    logic            data_clk;
    logic            top_clk;
    logic [11:0]     outer;
    logic [95:0]     inner;
    logic [9:0]      prev_a;
    logic [9:0]      prev_b;
    logic [3:0]      prev_layer;
    logic [10:0]     delta_a;
    logic [10:0]     delta_b;
    logic [3:0]      delta_layer;

    // Cell and link words of the walker's own read, from the lane it was
    // issued to
    assign cell_word  = xr_cell[w_lane[walker]];
    assign link_word  = xr_link[w_lane[walker]];
    assign link_valid = next_valid[w_lane[walker]];
    assign sum_next   = w_sum[walker] + 18'(scored_term[walker]);
    assign start      = alloc_now && alloc_hot[walker];

    // The walk leaves its last claimed cell when the next check decides, or
    // when that cell's data shows no predecessor. The top needs no link write.
    assign leave_step = w_active[walker] && (claimed[walker] || ended[walker] || junction[walker])
                     && w_length[walker] >= 4'd2;
    assign leave_end  = arrive[walker] && !arrive_join[walker] && !link_valid && w_length[walker] >= 4'd2;
    assign load_end   = wb_end[walker] && (!wb_valid[walker] || wb_done[walker]);
    assign wb_link[walker] = wb_sum_ok[walker] && w_numbered[walker];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        w_alloc[walker]     <= 1'b0;
        w_active[walker]    <= 1'b0;
        w_want[walker]      <= 1'b0;
        w_top[walker]       <= 1'b0;
        w_join[walker]      <= 1'b0;
        w_join_read[walker] <= 1'b0;
        w_join_done[walker] <= 1'b0;
        w_offer[walker]     <= 1'b0;
        w_numbered[walker]  <= 1'b0;
        w_recorded[walker]  <= 1'b0;
        w_record[walker]    <= '0;
        w_lane[walker]      <= '0;
        w_slot[walker]      <= '0;
        w_prev_lane[walker] <= '0;
        w_prev_slot[walker] <= '0;
        w_expect[walker]    <= '0;
        w_length[walker]    <= '0;
      end else if (start) begin
        w_alloc[walker]     <= 1'b1;
        w_active[walker]    <= 1'b1;
        w_want[walker]      <= 1'b1;
        w_top[walker]       <= 1'b1;
        w_join[walker]      <= 1'b0;
        w_join_read[walker] <= 1'b0;
        w_join_done[walker] <= 1'b0;
        w_offer[walker]     <= 1'b0;
        w_numbered[walker]  <= 1'b0;
        w_recorded[walker]  <= 1'b0;
        w_lane[walker]      <= row_lane;
        w_slot[walker]      <= row_slot;
        w_expect[walker]    <= {1'b0, value};
        w_length[walker]    <= '0;
      end else begin

        if (number_now && number_hot[walker]) begin
          w_numbered[walker] <= 1'b1;
          w_recorded[walker] <= number_recorded;
          w_record[walker]   <= records[6:0];
        end
        w_offer[walker] <= 1'b0;
        if (grant[walker] || w_offer[walker]) begin
          w_want[walker] <= 1'b0;
        end

        // A step granted with the offer has left level 6
        if (probe_pass[walker] && w_expect[walker] == 4'd6) begin
          w_want[walker] <= 1'b1;
        end
        if (step_grant[walker]) begin
          w_expect[walker] <= w_expect[walker] - 4'd1;
        end
        if (claimed[walker]) begin
          w_length[walker]    <= w_length[walker] + 4'd1;
          w_prev_lane[walker] <= w_lane[walker];
          w_prev_slot[walker] <= w_slot[walker];
        end
        if (ended[walker]) begin
          w_active[walker] <= 1'b0;
        end

        // A top that ends at once changes nothing that numbering orders, so
        // it leaves the numbering at once and frees its walker
        if (lone_end[walker]) begin
          w_numbered[walker] <= 1'b1;
          w_recorded[walker] <= 1'b0;
        end
        if (junction[walker]) begin
          w_active[walker] <= 1'b0;
          w_join[walker]   <= 1'b1;
        end
        if (junction_read[walker]) begin
          w_join_read[walker] <= 1'b1;
        end
        if (retry[walker]) begin
          w_want[walker] <= 1'b1;
        end
        if (junction_drop[walker]) begin
          w_join_done[walker] <= 1'b1;
        end
        if (arrive[walker]) begin
          w_top[walker] <= 1'b0;
          if (arrive_join[walker]) begin
            w_length[walker]    <= w_length[walker] + 4'd1;
            w_join_read[walker] <= 1'b0;
            w_join_done[walker] <= 1'b1;
          end else if (link_valid) begin
            w_want[walker]  <= 1'b1;
            w_offer[walker] <= w_top[walker] && w_expect[walker] == 4'd6;
            w_lane[walker]  <= next_lane[w_lane[walker]];
            w_slot[walker]  <= next_slot[w_lane[walker]];
          end else begin
            w_active[walker] <= 1'b0;
          end
        end

        // A walk discarded at the record limit is freed while still active
        if ((retire_now && head_hot[walker]) || (free_now && free_hot[walker])) begin
          w_alloc[walker]  <= 1'b0;
          w_active[walker] <= 1'b0;
          w_want[walker]   <= 1'b0;
        end
      end
    end

    // Join data from the junction's flags and link word
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        w_join_known[walker]  <= 1'b0;
        w_join_last[walker]   <= 1'b0;
        w_join_record[walker] <= '0;
        w_join_depth[walker]  <= '0;
        w_join_sum[walker]    <= '0;
      end else if (start) begin
        w_join_known[walker]  <= 1'b0;
        w_join_last[walker]   <= 1'b0;
      end else if (arrive_join[walker]) begin
        w_join_known[walker]  <= 1'b1;
        w_join_last[walker]   <= link_word[28];
        w_join_record[walker] <= link_word[6:0];
        w_join_depth[walker]  <= link_word[9:7];
        w_join_sum[walker]    <= link_word[27:10];
      end else if (junction_flags[walker]) begin
        w_join_known[walker]  <= 1'b1;
        w_join_last[walker]   <= junction_last[walker];
      end
    end

    // Link write of the cell the walk has left. Its sum is the walk's sum
    // after the kink into that cell, which may still be in the pipeline.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        wb_valid[walker]   <= 1'b0;
        wb_sum_ok[walker]  <= 1'b0;
        wb_flagged[walker] <= 1'b0;
        wb_last[walker]    <= 1'b0;
        wb_lane[walker]   <= '0;
        wb_slot[walker]   <= '0;
        wb_depth[walker]  <= '0;
        wb_sum[walker]    <= '0;
      end else if (start || discard[walker]) begin
        wb_valid[walker]   <= 1'b0;
        wb_sum_ok[walker]  <= 1'b0;
        wb_flagged[walker] <= 1'b0;
      end else if (leave_step || load_end) begin
        wb_valid[walker]   <= 1'b1;
        wb_flagged[walker] <= 1'b0;
        wb_last[walker]  <= load_end || ended[walker];
        wb_lane[walker]  <= load_end ? w_lane[walker] : w_prev_lane[walker];
        wb_slot[walker]  <= load_end ? w_slot[walker] : w_prev_slot[walker];
        wb_depth[walker] <= 3'(w_length[walker] - 4'd1);
        if (scored[walker] && w_scored[walker] + 3'd1 == 3'(w_length[walker] - 4'd1)) begin
          wb_sum_ok[walker] <= 1'b1;
          wb_sum[walker]    <= sum_next;
        end else begin
          wb_sum_ok[walker] <= w_scored[walker] == 3'(w_length[walker] - 4'd1);
          wb_sum[walker]    <= w_sum[walker];
        end
      end else begin
        if (wb_done[walker]) begin
          wb_valid[walker]  <= 1'b0;
          wb_sum_ok[walker] <= 1'b0;
        end else if (wb_grant[walker]) begin
          wb_flagged[walker] <= 1'b1;
        end
        if (wb_valid[walker] && !wb_sum_ok[walker] && scored[walker]
            && w_scored[walker] + 3'd1 == wb_depth[walker]) begin
          wb_sum_ok[walker] <= 1'b1;
          wb_sum[walker]    <= sum_next;
        end
      end
    end

    // A walk that ends at its cell's data may still wait on the write of
    // the cell before, so its own write is loaded when the register is free
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        wb_end[walker] <= 1'b0;
      end else if (start || discard[walker]) begin
        wb_end[walker] <= 1'b0;
      end else if (leave_end) begin
        wb_end[walker] <= 1'b1;
      end else if (load_end) begin
        wb_end[walker] <= 1'b0;
      end
    end

    // Cell data is clocked only when the walker's own read returns
    tcc_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (arrive[walker]),
      .test_enable (test_mode),
      .gclk        (data_clk)
    );

    tcc_clock_gate u_top_gate (
      .clk         (clk),
      .enable      (arrive[walker] && w_top[walker]),
      .test_enable (test_mode),
      .gclk        (top_clk)
    );

    // Inner hits shift in at the bottom, newest first
    always_ff @(posedge data_clk or negedge rst_n) begin
      if (!rst_n) begin
        inner       <= '0;
        prev_a      <= '0;
        prev_b      <= '0;
        prev_layer  <= '0;
        delta_a     <= '0;
        delta_b     <= '0;
        delta_layer <= '0;
      end else begin
        inner       <= {inner[83:0], cell_word[11:0]};
        prev_a      <= cell_word[37:28];
        prev_b      <= cell_word[47:38];
        prev_layer  <= cell_word[27:24];
        delta_a     <= {prev_a[9], prev_a} - {cell_word[37], cell_word[37:28]};
        delta_b     <= {prev_b[9], prev_b} - {cell_word[47], cell_word[47:38]};
        delta_layer <= prev_layer;
      end
    end

    always_ff @(posedge top_clk or negedge rst_n) begin
      if (!rst_n) begin
        outer <= '0;
      end else begin
        outer <= cell_word[23:12];
      end
    end

    // Claimer slots that a merge moves down to follow the junction
    assign w_shift[walker]       = 4'(w_join_depth[walker]) + 4'd1 - w_length[walker];

    assign w_outer[walker]       = outer;
    assign w_inner[walker]       = inner;
    assign w_delta_a[walker]     = delta_a;
    assign w_delta_b[walker]     = delta_b;
    assign w_delta_layer[walker] = delta_layer;

    assign w_pend_next[walker] = !start && ((arrive[walker] && !w_top[walker]) || (w_pend[walker] && !issue[walker]));

    // Kink bookkeeping, cleared at the start of each walk. Terms saturate
    // at 32,767 each and the sum is kept whole in 18 bits.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        w_pend[walker]   <= 1'b0;
        w_flight[walker] <= '0;
        w_scored[walker] <= '0;
        w_sum[walker]    <= '0;
      end else if (start) begin
        w_pend[walker]   <= 1'b0;
        w_flight[walker] <= '0;
        w_scored[walker] <= '0;
        w_sum[walker]    <= '0;
      end else begin
        w_pend[walker]   <= w_pend_next[walker];
        w_flight[walker] <= w_flight[walker] + 2'(issue[walker]) - 2'(scored[walker]);
        if (scored[walker]) begin
          w_scored[walker] <= w_scored[walker] + 3'd1;
          w_sum[walker]    <= sum_next;
        end
      end
    end

  end

  // ==========================================================================
  // Chi-square
  // ==========================================================================

  // Pending kinks, lowest walker first, one per pipeline. Each walker's
  // rank, the number of pending kinks below it saturated at PAIRS, is kept
  // in a register computed from the next pending mask, so that the issue
  // that gates a step request starts at flops. Saturating sums combine, so
  // the prefix is a tree of small adders.
  localparam int RW = $clog2(PAIRS + 1);

  logic [WALKERS-1:0][RW-1:0] rank;
  logic [WALKERS-1:0][RW-1:0] rank_next;

  function automatic logic [RW-1:0] rank_add(input logic [RW-1:0] left, input logic [RW-1:0] right);
    return (RW + 1)'(left) + (RW + 1)'(right) > (RW + 1)'(PAIRS) ? RW'(PAIRS) : RW'(left + right);
  endfunction

  always_comb begin
    for (int walker = 0; walker < WALKERS; walker++) begin
      rank_next[walker] = walker == 0 ? '0 : RW'(w_pend_next[walker - 1]);
    end
    for (int step = 1; step < WALKERS; step = step * 2) begin
      for (int walker = WALKERS - 1; walker >= step; walker--) begin
        rank_next[walker] = rank_add(rank_next[walker], rank_next[walker - step]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rank <= '0;
    end else begin
      rank <= rank_next;
    end
  end

  for (genvar port = 0; port < PAIRS; port++) begin : g_score

    logic [WALKERS-1:0] pick;
    logic [WW-1:0]      tag;
    logic [3:0]         layer;
    logic [10:0]        delta_a;
    logic [10:0]        delta_b;

    for (genvar walker = 0; walker < WALKERS; walker++) begin : g_pick
      assign pick[walker] = w_pend[walker] && rank[walker] == RW'(port);
    end
    assign score_pick[port] = pick;

    always_comb begin
      tag     = '0;
      layer   = '0;
      delta_a = '0;
      delta_b = '0;
      for (int walker = 0; walker < WALKERS; walker++) begin
        if (pick[walker]) begin
          tag     = tag | WW'(walker);
          layer   = layer | w_delta_layer[walker];
          delta_a = delta_a | w_delta_a[walker];
          delta_b = delta_b | w_delta_b[walker];
        end
      end
    end

    assign pair_valid[port]   = pick != '0;
    assign pair_tag[port]     = tag;
    assign pair_layer[port]   = layer;
    assign pair_delta_a[port] = delta_a;
    assign pair_delta_b[port] = delta_b;

  end

  always_comb begin
    issue = '0;
    for (int port = 0; port < PAIRS; port++) begin
      issue = issue | score_pick[port];
    end
  end

  tcc_chi2 #(
    .PAIRS (PAIRS),
    .TAGW  (WW),
    .TAGS  (WALKERS)
  ) u_chi2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .weights      (weights),
    .pair_pending (w_pend != '0),
    .pair_valid   (pair_valid),
    .pair_tag     (pair_tag),
    .pair_layer   (pair_layer),
    .pair_delta_a (pair_delta_a),
    .pair_delta_b (pair_delta_b),
    .term_valid   (term_valid),
    .term_hot     (term_hot),
    .term         (term)
  );

  // Terms back to their walkers
  always_comb begin
    scored      = '0;
    scored_term = '0;
    for (int port = 0; port < PAIRS; port++) begin
      for (int walker = 0; walker < WALKERS; walker++) begin
        if (term_hot[port][walker]) begin
          scored[walker]      = 1'b1;
          scored_term[walker] = scored_term[walker] | term[port];
        end
      end
    end
  end

  // ==========================================================================
  // Retirement, records and keys
  // ==========================================================================

  logic [WALKERS-1:0] walker_ready;
  logic [WALKERS-1:0] head_candidate;
  logic [WALKERS-1:0] head_first;
  logic [WALKERS-1:0] head_second;
  logic               free_join;

  always_comb begin
    for (int walker = 0; walker < WALKERS; walker++) begin
      walker_ready[walker] = w_alloc[walker]
                          && (discard[walker]
                              || (w_numbered[walker] && walk_done[walker] && !w_pend[walker]
                                  && w_flight[walker] == '0 && !wb_valid[walker] && !wb_end[walker]));
    end
  end

  // Dropped and discarded walks free their walker as soon as they are
  // ready, one a cycle, so that they never wait behind an older walk
  assign free_hot  = lowest_walker(walker_ready & (discard | ~w_recorded));
  assign free_now  = running && free_hot != '0;
  assign free_join = (free_hot & w_join & ~discard) != '0;

  // Head: the oldest walk that is recorded or not yet numbered. Recorded
  // walks retire from the head in walk order. The head is kept in a
  // one-hot register, because its fields feed the retirement stage. Walks
  // only join the order as the youngest, so the register can lag only by a
  // cycle after its walk is numbered as dropped or discarded, and the
  // retirement checks that the head is recorded.
  assign head_candidate = w_alloc & ~discard & (~w_numbered | w_recorded);
  assign head_first     = oldest_walker(head_candidate, older);
  assign head_second    = oldest_walker(head_candidate & ~head_hot, older);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_hot <= '0;
    end else begin
      head_hot <= retire_now ? head_second : head_first;
    end
  end

  // Head fields. The flags and record numbers that decide retirement are
  // OR trees over the one-hot head, which synthesis otherwise chains.
  assign head_ready     = (head_hot & walker_ready) != '0;
  assign head_discard   = (head_hot & discard) != '0;
  assign head_recorded  = (head_hot & w_recorded) != '0;
  assign head_join      = (head_hot & w_join) != '0;
  assign head_join_last = (head_hot & w_join_last) != '0;

  for (genvar bit_index = 0; bit_index < 7; bit_index++) begin : g_head_record
    logic [WALKERS-1:0] join_bits;
    logic [WALKERS-1:0] record_bits;

    for (genvar walker = 0; walker < WALKERS; walker++) begin : g_walker
      assign join_bits[walker]   = w_join_record[walker][bit_index];
      assign record_bits[walker] = w_record[walker][bit_index];
    end

    assign head_join_record[bit_index] = (head_hot & join_bits) != '0;
    assign head_record[bit_index]      = (head_hot & record_bits) != '0;
  end

  // Each walker's sum less its claimer's is formed beside the head select,
  // so that a merge takes the head's own part through the select alone
  logic [WALKERS-1:0][17:0] own_sum;

  always_comb begin
    for (int walker = 0; walker < WALKERS; walker++) begin
      own_sum[walker] = w_sum[walker] - w_join_sum[walker];
    end
  end

  always_comb begin
    head_own_sum  = '0;
    head_length   = '0;
    head_shift    = '0;
    head_outer    = '0;
    head_inner    = '0;
    head_sum      = '0;
    for (int walker = 0; walker < WALKERS; walker++) begin
      if (head_hot[walker]) begin
        head_own_sum  = head_own_sum | own_sum[walker];
        head_length   = head_length | w_length[walker];
        head_shift    = head_shift | w_shift[walker];
        head_outer    = head_outer | w_outer[walker];
        head_inner    = head_inner | w_inner[walker];
        head_sum      = head_sum | w_sum[walker];
      end
    end
  end

  // Own hits in record order: outer hit of the top, then inner hits from the
  // top down, the junction's last
  always_comb begin
    own_hits        = '0;
    own_hits[11:0]  = stage_outer;
    for (int length = 1; length < 9; length++) begin
      for (int hit = 1; hit < 9; hit++) begin
        if (stage_length == 4'(length) && hit <= length) begin
          own_hits[12 * hit +: 12] = stage_inner[12 * (length - hit) +: 12];
        end
      end
    end
  end

  // Claimer record reads. The read register of the candidate SRAMs keeps
  // the last record read, so the joins that follow one claimer read it
  // once, and each read carries its record number down a three-cycle pipe.
  // The record register keeps the last record written, so a join whose
  // claimer retired just before takes the claimer's record from there. It is
  // taken only while the stage is empty, because a record that moves into
  // the register would replace it. The stage keeps its own copy of the
  // claimer's record, so a read may be made for the walk after the head
  // while the head waits, and joins retire about every two cycles.
  logic                rec_seen;
  logic                rec_hit;
  logic                cache_hit;
  logic                read_record;
  logic [6:0]          read_tag;
  logic                head_flight;
  logic                head_read;
  logic                second_ready;
  logic                second_need;
  logic                second_flight;
  logic                second_cached;
  logic                second_read;
  logic [6:0]          second_record;

  assign merge_need  = head_recorded && head_join && !head_join_last && !head_discard;
  assign read_record = merge_pipe[2] || cache_valid;
  assign read_tag    = merge_pipe[2] ? merge_tag[2] : cache_record;
  assign rec_hit     = rec_seen && !stage_valid && rec_index == head_join_record;
  assign cache_hit   = read_record && read_tag == head_join_record;
  assign merge_hit   = rec_hit || cache_hit;
  assign head_flight = (merge_pipe[0] && merge_tag[0] == head_join_record)
                    || (merge_pipe[1] && merge_tag[1] == head_join_record);

  // The two walks after the head, from the age order, are taken into
  // registers, because their select would sit in front of the SRAM
  // enables. After a retirement the second of them follows the new head.
  // A walk seen there a cycle late has at worst retired or become the head,
  // and a read made for it is then one the head could use.
  logic [WALKERS-1:0] head_third;
  logic [1:0]         later_ready;
  logic [1:0]         later_need;
  logic [1:0][6:0]    later_record;
  logic               retired;

  assign head_third = oldest_walker(head_candidate & ~head_hot & ~head_second, older);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      later_ready  <= '0;
      later_need   <= '0;
      later_record <= '0;
      retired      <= 1'b0;
    end else begin
      retired <= retire_now;
      for (int rank_index = 0; rank_index < 2; rank_index++) begin
        logic [WALKERS-1:0] hot;
        hot = rank_index == 0 ? head_second : head_third;
        later_ready[rank_index]  <= (hot & walker_ready) != '0;
        later_need[rank_index]   <= (hot & w_numbered & w_recorded & w_join & ~w_join_last & ~discard) != '0;
        later_record[rank_index] <= '0;
        for (int walker = 0; walker < WALKERS; walker++) begin
          if (hot[walker]) begin
            later_record[rank_index] <= w_join_record[walker];
          end
        end
      end
    end
  end

  assign second_ready  = later_ready[retired];
  assign second_need   = later_need[retired];
  assign second_record = later_record[retired];

  assign second_flight = (merge_pipe[0] && merge_tag[0] == second_record)
                      || (merge_pipe[1] && merge_tag[1] == second_record);
  assign second_cached = read_record && read_tag == second_record && merge_pipe[1:0] == '0;

  // A claimer's record is read only once it is written. Every recorded walk
  // older than the walk after the head has retired, except the head itself,
  // so the record in the stage and the head's own record are the ones left.
  assign head_read   = head_ready && merge_need && !merge_hit && !head_flight
                    && !(stage_valid && stage_record == head_join_record);
  assign second_read = !head_read && second_ready && second_need && !second_flight && !second_cached
                    && !(head_recorded && head_record == second_record)
                    && !(stage_valid && stage_record == second_record);

  assign merge_valid = running && !rec_valid && (head_read || second_read);
  assign merge_index = head_read ? head_join_record : second_record;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cache_valid  <= 1'b0;
      cache_record <= '0;
      merge_pipe   <= '0;
      merge_tag    <= '0;
    end else begin
      merge_pipe <= {merge_pipe[1:0], merge_valid};
      merge_tag  <= {merge_tag[1:0], merge_index};
      if (merge_pipe[2]) begin
        cache_valid  <= 1'b1;
        cache_record <= merge_tag[2];
      end
      if (start_now) begin
        cache_valid <= 1'b0;
      end
    end
  end

  // A recorded walk retires into a register stage that holds the head's
  // fields, so that the head select and the record's ordering and merge take
  // a cycle each. The stage takes the head's fields in every cycle that it is
  // not holding a record, and moves on when the record register is free. A
  // read of a claimer's record never passes its write, since it waits while
  // the record is in the stage or being written. The stage merges from the
  // record register or from the candidate SRAMs' read register, and neither
  // changes before the stage has moved: a record enters the register only
  // when the stage moves, and a new read is issued only while the record
  // register is empty, when the stage moves in that same cycle.
  assign rec_free   = !rec_valid || rec_ready;
  assign stage_free = !stage_valid || rec_free;
  assign retire_now = running && head_ready && head_recorded && !head_discard
                   && stage_free && (!merge_need || merge_hit);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid  <= 1'b0;
      stage_merge  <= 1'b0;
      stage_forward <= 1'b0;
      stage_claimer <= '0;
      stage_record <= '0;
      stage_length <= '0;
      stage_shift  <= '0;
      stage_sum    <= '0;
      stage_outer  <= '0;
      stage_inner  <= '0;
    end else begin
      if (stage_free) begin
        stage_valid  <= retire_now;
        stage_merge  <= merge_need;
        stage_forward <= rec_hit;
        stage_claimer <= merge_data;
        stage_record <= head_record;
        stage_length <= head_length;
        stage_shift  <= head_shift;
        stage_sum    <= merge_need ? head_own_sum : head_sum;
        stage_outer  <= head_outer;
        stage_inner  <= head_inner;
      end
    end
  end

  // Merge of a joined chain. With m own cells before the junction at depth i
  // of the claimer, the claimer's slots from i + 2 on follow the junction.
  logic [17:0]  claimer_sum;
  logic [3:0]   claimer_cells;
  logic [3:0]   merged_length;
  logic [107:0] claimer_hits;
  logic [107:0] merged_hits;
  logic [3:0]   rec_length;
  logic [17:0]  rec_sum;
  logic [107:0] rec_hits;

  logic [127:0] claimer;

  assign claimer       = stage_forward ? rec_data : stage_claimer;
  assign claimer_sum   = claimer[125:108];
  assign claimer_cells = claimer[127] ? 4'd8 : claimer[99:96] - 4'd1;
  assign merged_length = claimer_cells - stage_shift;
  assign claimer_hits  = claimer[107:0] >> (12 * stage_shift);

  always_comb begin
    merged_hits = own_hits;
    for (int hit = 1; hit < 9; hit++) begin
      if (4'(hit) > stage_length && 4'(hit) <= merged_length) begin
        merged_hits[12 * hit +: 12] = claimer_hits[12 * hit +: 12];
      end
    end
  end

  assign rec_length = stage_merge ? merged_length : stage_length;
  assign rec_sum    = stage_merge ? stage_sum + claimer_sum : stage_sum;

  always_comb begin
    rec_hits = stage_merge ? merged_hits : own_hits;
    if (rec_length != 4'd8) begin
      rec_hits[107:96] = {8'd0, rec_length + 4'd1};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_seen   <= 1'b0;
      rec_valid  <= 1'b0;
      rec_index  <= '0;
      rec_data   <= '0;
      key_valid  <= 1'b0;
      key_length <= '0;
      key_chi2   <= '0;
      key_record <= '0;
      inc_chains <= 1'b0;
      inc_joined <= '0;
    end else begin
      inc_joined <= 2'(retire_now && head_join) + 2'(free_now && free_join);
      if (rec_valid && rec_ready) begin
        rec_valid <= 1'b0;
      end
      if (stage_valid && rec_free) begin
        rec_seen  <= 1'b1;
        rec_valid <= 1'b1;
        rec_index <= stage_record;
        rec_data  <= {rec_length == 4'd8, 1'b0, rec_sum, rec_hits};
      end

      if (start_now) begin
        rec_seen <= 1'b0;
      end

      // Key follows its record into the candidate SRAMs
      key_valid  <= rec_valid && rec_ready;
      inc_chains <= rec_valid && rec_ready;
      if (rec_valid && rec_ready) begin
        key_length <= rec_data[127] ? 4'd9 : rec_data[99:96];
        key_chi2   <= rec_data[125:108] > 18'd32767 ? 15'h7FFF : rec_data[122:108];
        key_record <= rec_index;
      end
    end
  end

endmodule
