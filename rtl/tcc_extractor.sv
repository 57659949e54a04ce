// ==========================================================================
// tcc_extractor.sv: chain tops, parallel walks and chain records
// ==========================================================================
module tcc_extractor #(
  parameter int LANES   = 3,
  parameter int LW      = 2,
  parameter int LINKW   = 40,
  parameter int WALKERS = 8,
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
  output logic [LANES-1:0]             ex_use_valid,
  output logic [LANES-1:0][6:0]        ex_use_slot,

  // Lane SRAM reads
  output logic [LANES-1:0]             xr_valid,
  output logic [LANES-1:0][6:0]        xr_slot,
  input  logic [LANES-1:0]             xr_rvalid,
  input  logic [LANES-1:0][47:0]       xr_cell,
  input  logic [LANES-1:0][LINKW-1:0]  xr_link,

  // Chain records to the candidate SRAM
  output logic                         rec_valid,
  input  logic                         rec_ready,
  output logic                         rec_parity,
  output logic [6:0]                   rec_index,
  output logic [127:0]                 rec_data,

  // Keys to the sorter
  output logic                         key_valid,
  output logic [3:0]                   key_length,
  output logic [14:0]                  key_chi2,
  output logic [6:0]                   key_record,
  output logic                         key_close,
  output logic                         key_parity,

  // Status
  output logic                         inc_chains,
  output logic                         inc_blocked,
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

  // Top search
  logic [127:0]                        slot_top;
  logic [127:0]                        slot_any;
  logic [127:0]                        tops_lane;
  logic [127:0]                        visited;
  logic [127:0]                        pending;
  logic [127:0]                        pending_prefix;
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

  // Walker pool
  logic [WW-1:0]                       head;
  logic [WW-1:0]                       tail;
  logic [WW:0]                         walkers_busy;
  logic                                alloc_now;
  logic                                retire_now;

  // Walker state
  logic [WALKERS-1:0]                  w_alloc;
  logic [WALKERS-1:0]                  w_active;
  logic [WALKERS-1:0]                  w_want;
  logic [WALKERS-1:0]                  w_top;
  logic [WALKERS-1:0]                  w_blocked;
  logic [WALKERS-1:0]                  w_pend;
  logic [WALKERS-1:0][3:0]             w_carry;
  logic [WALKERS-1:0][LW-1:0]          w_lane;
  logic [WALKERS-1:0][6:0]             w_slot;
  logic [WALKERS-1:0][3:0]             w_expect;
  logic [WALKERS-1:0][3:0]             w_length;
  logic [WALKERS-1:0][11:0]            w_outer;
  logic [WALKERS-1:0][95:0]            w_inner;
  logic [WALKERS-1:0][10:0]            w_delta_a;
  logic [WALKERS-1:0][10:0]            w_delta_b;
  logic [WALKERS-1:0][3:0]             w_delta_layer;
  logic [WALKERS-1:0][1:0]             w_flight;
  logic [WALKERS-1:0][14:0]            w_sum;

  // Walker events
  logic [WALKERS-1:0][3:0]             order_level;
  logic [WALKERS-1:0]                  order_wait;
  logic [WALKERS-1:0]                  request;
  logic [WALKERS-1:0]                  grant;
  logic [WALKERS-1:0]                  claimed;
  logic [WALKERS-1:0]                  ended;
  logic [WALKERS-1:0]                  blocked;
  logic [WALKERS-1:0]                  arrive;
  logic [WALKERS-1:0]                  issue;
  logic [WALKERS-1:0]                  scored;
  logic [WALKERS-1:0][14:0]            scored_term;

  // Bank read and decision, one pipeline per lane
  logic [LANES-1:0][WALKERS-1:0]       lane_request;
  logic [LANES-1:0][WALKERS-1:0]       lane_grant;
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
  logic [LANES-1:0]                    check_match;
  logic [LANES-1:0]                    check_claim;
  logic [LANES-1:0]                    check_block;
  logic [LANES-1:0]                    check_end;

  // Outstanding SRAM reads, one queue per lane
  logic [LANES-1:0][WW-1:0]            queue_head;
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
  logic [PAIRS-1:0][WW-1:0]            term_tag;
  logic [PAIRS-1:0][14:0]              term;

  // Retirement
  logic                                head_ready;
  logic                                head_blocked;
  logic [3:0]                          head_length;
  logic [11:0]                         head_outer;
  logic [95:0]                         head_inner;
  logic [107:0]                        head_hits;
  logic [14:0]                         head_sum;
  logic                                held_ready;
  logic                                held_recorded;
  logic                                held_blocked;
  logic [3:0]                          held_length;
  logic [11:0]                         held_outer;
  logic [95:0]                         held_inner;
  logic [14:0]                         held_sum;
  logic                                rec_free;

  // ==========================================================================
  // Window control
  // ==========================================================================

  // A value ends when its tops are issued and its walks have stopped
  assign value_end = running && !settle && !settle_late && !values_done && !stop
                  && pending == '0 && !find_valid && !row_valid && w_active == '0;

  assign close_now = running && !closing && (values_done || stop)
                  && walkers_busy == '0 && !rec_valid && !key_valid;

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
      if (ex_start && !running) begin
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

  // Lowest slot not yet visited in this value
  always_comb begin
    pending        = slot_any & ~visited;
    pending_prefix = pending;
    pending_prefix = pending_prefix | (pending_prefix << 1);
    pending_prefix = pending_prefix | (pending_prefix << 2);
    pending_prefix = pending_prefix | (pending_prefix << 4);
    pending_prefix = pending_prefix | (pending_prefix << 8);
    pending_prefix = pending_prefix | (pending_prefix << 16);
    pending_prefix = pending_prefix | (pending_prefix << 32);
    pending_prefix = pending_prefix | (pending_prefix << 64);
    first_slot_hot = pending & ~(pending_prefix << 1);
    first_slot     = '0;
    for (int slot = 0; slot < 128; slot++) begin
      if (first_slot_hot[slot]) begin
        first_slot = first_slot | 7'(slot);
      end
    end
  end

  // The settle cycles are kept out of the pending mask and applied here, so
  // that their fanout does not sit in front of the 128-bit search
  assign find_load = running && !stop && !settle && !settle_late && pending != '0 && (!find_valid || row_load);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      visited    <= '0;
      find_valid <= 1'b0;
      find_slot  <= '0;
    end else begin
      if (find_load) begin
        visited    <= visited | first_slot_hot;
        find_valid <= 1'b1;
        find_slot  <= first_slot;
      end else if (row_load) begin
        find_valid <= 1'b0;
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

  assign alloc_now = running && !stop && row_valid && walkers_busy != (WW+1)'(WALKERS);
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
  // Walker pool
  // ==========================================================================

  // Walkers are taken at the tail in top order and retire at the head
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head         <= '0;
      tail         <= '0;
      walkers_busy <= '0;
    end else begin
      if (alloc_now) begin
        tail <= tail == WW'(WALKERS - 1) ? '0 : tail + WW'(1);
      end
      if (retire_now) begin
        head <= head == WW'(WALKERS - 1) ? '0 : head + WW'(1);
      end
      walkers_busy <= walkers_busy + (WW+1)'(alloc_now) - (WW+1)'(retire_now);
    end
  end

  // Ordering: a walker checks a level only after every older active walker
  // has been granted that level, so the lower top claims a shared cell first.
  // Older walkers never trail younger ones, so the nearest older active walker
  // decides. An ended walker passes on its neighbor's level one cycle late,
  // which can only delay a grant.
  always_comb begin
    for (int walker = 0; walker < WALKERS; walker++) begin
      order_level[walker] = w_active[walker] ? w_expect[walker] : w_carry[walker];
    end
    for (int walker = 0; walker < WALKERS; walker++) begin
      order_wait[walker] = head != WW'(walker)
                        && $signed(order_level[(walker + WALKERS - 1) % WALKERS]) >= $signed(w_expect[walker]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_carry <= '0;
    end else begin
      for (int walker = 0; walker < WALKERS; walker++) begin
        w_carry[walker] <= head == WW'(walker) ? 4'b1000 : order_level[(walker + WALKERS - 1) % WALKERS];
      end
    end
  end

  // A pending kink must leave before the next cell can overwrite it
  assign request = w_want & ~order_wait & (~w_pend | issue);

  // ==========================================================================
  // Bank read: arbitration, read register, decision
  // ==========================================================================

  // Lowest requesting walker first, as the order rule is already met
  for (genvar lane = 0; lane < LANES; lane++) begin : g_request
    for (genvar walker = 0; walker < WALKERS; walker++) begin : g_walker
      localparam logic [WALKERS-1:0] LOWER = WALKERS'((1 << walker) - 1);
      assign lane_request[lane][walker] = request[walker] && w_lane[walker] == LW'(lane);
      assign lane_grant[lane][walker]   = lane_request[lane][walker]
                                       && (lane_request[lane] & LOWER) == '0;
    end
  end

  always_comb begin
    grant = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      grant = grant | lane_grant[lane];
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

    always_comb begin
      grant_walker = '0;
      grant_slot   = '0;
      grant_expect = '0;
      grant_top    = 1'b0;
      for (int walker = 0; walker < WALKERS; walker++) begin
        if (granted[walker]) begin
          grant_walker = grant_walker | WW'(walker);
          grant_slot   = grant_slot | w_slot[walker];
          grant_expect = grant_expect | 3'(w_expect[walker]);
          grant_top    = grant_top | w_top[walker];
        end
      end
    end

    // Read stage drives the bank read port from a register
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_valid[lane]  <= 1'b0;
        read_walker[lane] <= '0;
        read_slot[lane]   <= '0;
        read_expect[lane] <= '0;
        read_top[lane]    <= 1'b0;
      end else begin
        read_valid[lane]  <= lane_grant[lane] != '0;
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

    // The count arrives in the core's own read register
    assign check_count[lane] = ex_rd_count[lane];

    // Decision: claim, end at a count gap, or block at a used cell
    assign check_match[lane] = check_top[lane] || check_count[lane] == check_expect[lane];
    assign check_claim[lane] = check_valid[lane] && check_match[lane]
                            && (check_top[lane] || !check_used[lane]);
    assign check_block[lane] = check_valid[lane] && check_match[lane]
                            && !check_top[lane] && check_used[lane];
    assign check_end[lane]   = check_valid[lane] && !check_match[lane];

    assign ex_use_valid[lane] = check_claim[lane];
    assign ex_use_slot[lane]  = check_slot[lane];
    assign xr_valid[lane]     = check_claim[lane];
    assign xr_slot[lane]      = check_slot[lane];

    // Outstanding reads in issue order
    logic [DW-1:0]             queue_fill;
    logic [DW-1:0]             queue_base;
    logic [QW-1:0]             queue_tail;
    logic [DEPTH-1:0][WW-1:0]  queue_walker;
    logic [DEPTH-1:0][1:0]     queue_pred;
    logic [DEPTH-1:0]          queue_last;

    assign queue_base = queue_fill - DW'(xr_rvalid[lane]);
    assign queue_tail = queue_base[QW-1:0];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_fill   <= '0;
        queue_walker <= '0;
        queue_pred   <= '0;
        queue_last   <= '0;
      end else begin
        if (xr_rvalid[lane]) begin
          for (int entry = 0; entry < DEPTH - 1; entry++) begin
            queue_walker[entry] <= queue_walker[entry + 1];
            queue_pred[entry]   <= queue_pred[entry + 1];
            queue_last[entry]   <= queue_last[entry + 1];
          end
        end
        if (check_claim[lane]) begin
          queue_walker[queue_tail] <= check_walker[lane];
          queue_pred[queue_tail]   <= check_pred[lane];
          queue_last[queue_tail]   <= check_count[lane] == 3'd0;
        end
        queue_fill <= queue_base + DW'(check_claim[lane]);
      end
    end

    // Predecessor link of the arriving cell
    assign queue_head[lane] = queue_walker[0];
    assign link_pick[lane]  = xr_link[lane][NBW * queue_pred[0] +: NBW];
    assign next_valid[lane] = !queue_last[0] && link_pick[lane][NBW-1]
                           && 32'(link_pick[lane][NBW-2:7]) < LANES;
    assign next_lane[lane]  = link_pick[lane][NBW-2:7];
    assign next_slot[lane]  = link_pick[lane][6:0];

  end

  // Decisions and arrivals per walker
  always_comb begin
    claimed = '0;
    ended   = '0;
    blocked = '0;
    arrive  = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int walker = 0; walker < WALKERS; walker++) begin
        if (check_walker[lane] == WW'(walker)) begin
          claimed[walker] = claimed[walker] | check_claim[lane];
          ended[walker]   = ended[walker] | check_end[lane] | check_block[lane];
          blocked[walker] = blocked[walker] | check_block[lane];
        end
        if (queue_head[lane] == WW'(walker)) begin
          arrive[walker] = arrive[walker] | xr_rvalid[lane];
        end
      end
    end
  end

  // ==========================================================================
  // Walkers
  // ==========================================================================

  for (genvar walker = 0; walker < WALKERS; walker++) begin : g_walker

    logic [47:0]     cell_word;
    logic            link_valid;
    logic [15:0]     sum_next;
    logic            start;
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

    // Cell word of the walker's own read, from the lane it was issued to
    assign cell_word  = xr_cell[w_lane[walker]];
    assign link_valid = next_valid[w_lane[walker]];
    assign sum_next   = {1'b0, w_sum[walker]} + {1'b0, scored_term[walker]};
    assign start      = alloc_now && tail == WW'(walker);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        w_alloc[walker]   <= 1'b0;
        w_active[walker]  <= 1'b0;
        w_want[walker]    <= 1'b0;
        w_top[walker]     <= 1'b0;
        w_blocked[walker] <= 1'b0;
        w_lane[walker]    <= '0;
        w_slot[walker]    <= '0;
        w_expect[walker]  <= '0;
        w_length[walker]  <= '0;
      end else if (start) begin
        w_alloc[walker]   <= 1'b1;
        w_active[walker]  <= 1'b1;
        w_want[walker]    <= 1'b1;
        w_top[walker]     <= 1'b1;
        w_blocked[walker] <= 1'b0;
        w_lane[walker]    <= row_lane;
        w_slot[walker]    <= row_slot;
        w_expect[walker]  <= {1'b0, value};
        w_length[walker]  <= '0;
      end else begin
        if (retire_now && head == WW'(walker)) begin
          w_alloc[walker] <= 1'b0;
        end
        if (grant[walker]) begin
          w_want[walker]   <= 1'b0;
          w_expect[walker] <= w_expect[walker] - 4'd1;
        end
        if (claimed[walker]) begin
          w_length[walker] <= w_length[walker] + 4'd1;
        end
        if (ended[walker]) begin
          w_active[walker] <= 1'b0;
        end
        if (blocked[walker]) begin
          w_blocked[walker] <= 1'b1;
        end
        if (arrive[walker]) begin
          w_top[walker] <= 1'b0;
          if (link_valid) begin
            w_want[walker] <= 1'b1;
            w_lane[walker] <= next_lane[w_lane[walker]];
            w_slot[walker] <= next_slot[w_lane[walker]];
          end else begin
            w_active[walker] <= 1'b0;
          end
        end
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

    assign w_outer[walker]       = outer;
    assign w_inner[walker]       = inner;
    assign w_delta_a[walker]     = delta_a;
    assign w_delta_b[walker]     = delta_b;
    assign w_delta_layer[walker] = delta_layer;

    // Kink bookkeeping, cleared at the start of each walk
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        w_pend[walker]   <= 1'b0;
        w_flight[walker] <= '0;
        w_sum[walker]    <= '0;
      end else if (start) begin
        w_pend[walker]   <= 1'b0;
        w_flight[walker] <= '0;
        w_sum[walker]    <= '0;
      end else begin
        if (arrive[walker] && !w_top[walker]) begin
          w_pend[walker] <= 1'b1;
        end else if (issue[walker]) begin
          w_pend[walker] <= 1'b0;
        end
        w_flight[walker] <= w_flight[walker] + 2'(issue[walker]) - 2'(scored[walker]);
        if (scored[walker]) begin
          w_sum[walker] <= sum_next[15] ? 15'h7FFF : sum_next[14:0];
        end
      end
    end

  end

  // ==========================================================================
  // Chi-square
  // ==========================================================================

  // Pending kinks, lowest walker first, one per pipeline
  logic [PAIRS-1:0][WALKERS-1:0] score_left;

  assign score_left[0] = w_pend;

  for (genvar port = 0; port < PAIRS; port++) begin : g_score

    logic [WALKERS-1:0] pick;
    logic [WW-1:0]      tag;
    logic [3:0]         layer;
    logic [10:0]        delta_a;
    logic [10:0]        delta_b;

    assign pick             = score_left[port] & ~(score_left[port] - WALKERS'(1));
    assign score_pick[port] = pick;

    if (port < PAIRS - 1) begin : g_next
      assign score_left[port+1] = score_left[port] & ~pick;
    end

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
    .TAGW  (WW)
  ) u_chi2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .weights      (weights),
    .pair_valid   (pair_valid),
    .pair_tag     (pair_tag),
    .pair_layer   (pair_layer),
    .pair_delta_a (pair_delta_a),
    .pair_delta_b (pair_delta_b),
    .term_valid   (term_valid),
    .term_tag     (term_tag),
    .term         (term)
  );

  // Terms back to their walkers
  always_comb begin
    scored      = '0;
    scored_term = '0;
    for (int port = 0; port < PAIRS; port++) begin
      for (int walker = 0; walker < WALKERS; walker++) begin
        if (term_valid[port] && term_tag[port] == WW'(walker)) begin
          scored[walker]      = 1'b1;
          scored_term[walker] = scored_term[walker] | term[port];
        end
      end
    end
  end

  // ==========================================================================
  // Retirement, records and keys
  // ==========================================================================

  always_comb begin
    head_ready    = 1'b0;
    head_blocked  = 1'b0;
    head_length   = '0;
    head_outer    = '0;
    head_inner    = '0;
    head_sum      = '0;
    for (int walker = 0; walker < WALKERS; walker++) begin
      if (head == WW'(walker)) begin
        head_ready   = w_alloc[walker] && !w_active[walker] && !w_pend[walker] && w_flight[walker] == '0;
        head_blocked = w_blocked[walker];
        head_length  = w_length[walker];
        head_outer   = w_outer[walker];
        head_inner   = w_inner[walker];
        head_sum     = w_sum[walker];
      end
    end
  end

  // Head walker's fields, copied every cycle. A ready walker no longer
  // changes, so the copy is exact once the head has stayed put for a cycle,
  // and the 8-to-1 select of 128 bits ends at a register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_ready   <= 1'b0;
      held_blocked <= 1'b0;
      held_length  <= '0;
      held_outer   <= '0;
      held_inner   <= '0;
      held_sum     <= '0;
    end else begin
      held_ready   <= head_ready && !retire_now;
      held_blocked <= head_blocked;
      held_length  <= head_length;
      held_outer   <= head_outer;
      held_inner   <= head_inner;
      held_sum     <= head_sum;
    end
  end

  assign held_recorded = !held_blocked && held_length >= 4'd3;

  // Record order: outer hit of the top, then inner hits from the top down
  always_comb begin
    head_hits        = '0;
    head_hits[11:0]  = held_outer;
    for (int length = 1; length < 9; length++) begin
      for (int hit = 1; hit < 9; hit++) begin
        if (held_length == 4'(length) && hit <= length) begin
          head_hits[12 * hit +: 12] = held_inner[12 * (length - hit) +: 12];
        end
      end
    end
  end

  assign rec_free   = !rec_valid || rec_ready;
  assign retire_now = running && held_ready && (stop || !held_recorded || rec_free);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid    <= 1'b0;
      rec_index    <= '0;
      rec_data     <= '0;
      records      <= '0;
      stop         <= 1'b0;
      inc_blocked  <= 1'b0;
      inc_overflow <= 1'b0;
    end else begin
      inc_blocked  <= 1'b0;
      inc_overflow <= 1'b0;
      if (rec_valid && rec_ready) begin
        rec_valid <= 1'b0;
      end
      if (retire_now && !stop) begin
        if (held_recorded) begin
          rec_valid <= 1'b1;
          rec_index <= records[6:0];
          rec_data  <= {1'b0, held_sum, held_length + 4'd1, head_hits};
          records   <= records + 8'd1;
          if (records == 8'd127) begin
            stop         <= 1'b1;
            inc_overflow <= 1'b1;
          end
        end
        inc_blocked <= held_blocked;
      end
      if (ex_start && !running) begin
        records <= '0;
        stop    <= 1'b0;
      end
    end
  end

  // Key follows its record into the candidate SRAM
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      key_valid  <= 1'b0;
      key_length <= '0;
      key_chi2   <= '0;
      key_record <= '0;
      inc_chains <= 1'b0;
    end else begin
      key_valid  <= rec_valid && rec_ready;
      inc_chains <= rec_valid && rec_ready;
      if (rec_valid && rec_ready) begin
        key_length <= rec_data[111:108];
        key_chi2   <= rec_data[126:112];
        key_record <= rec_index;
      end
    end
  end

endmodule
