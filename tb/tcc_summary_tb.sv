// ==========================================================================
// tcc_summary_tb.sv: extractor registers against what they summarize
// ==========================================================================

// The whole top-level bench with a monitor of the extractor's internal
// registers. It reads names inside the RTL, so it runs on the RTL alone.
module tcc_summary_tb;

  tcc_tb bench ();

  // The top search keeps which groups of eight slots still hold a pending
  // top, the kink issue keeps each walker's rank among the pending kinks,
  // and each walker keeps its discard flag, all in registers computed a
  // cycle ahead. Each must equal what it summarizes in every cycle that
  // uses it.
  int unsigned summary_cycles = 0;

  always @(negedge bench.clk) begin
    #0.1;
    if (bench.core_reset_seen && !bench.test_mode && bench.rst_n) begin
      summary_cycles++;
      if (bench.dut.u_extractor.running && !bench.dut.u_extractor.settle && !bench.dut.u_extractor.settle_late)
        for (int group = 0; group < 16; group++)
          if (bench.dut.u_extractor.group_left[group]
              !== ((bench.dut.u_extractor.slot_any[8 * group +: 8] & ~bench.dut.u_extractor.visited[8 * group +: 8]) != '0))
            bench.fail($sformatf("extractor group_left[%0d] is %b in cycle %0d against the pending tops %b", group,
                                 bench.dut.u_extractor.group_left[group], bench.cycle,
                                 bench.dut.u_extractor.slot_any[8 * group +: 8] & ~bench.dut.u_extractor.visited[8 * group +: 8]));
      for (int walker = 0; walker < bench.dut.u_extractor.WALKERS; walker++)
        if (bench.dut.u_extractor.discard[walker]
            !== (bench.dut.u_extractor.stop && !bench.dut.u_extractor.w_numbered[walker]))
          bench.fail($sformatf("extractor discard of walker %0d is %b in cycle %0d with stop %b and numbered %b", walker,
                               bench.dut.u_extractor.discard[walker], bench.cycle, bench.dut.u_extractor.stop,
                               bench.dut.u_extractor.w_numbered[walker]));
      for (int walker = 0, below = 0; walker < bench.dut.u_extractor.WALKERS; walker++) begin
        if (bench.dut.u_extractor.rank[walker] !== (below < bench.dut.u_extractor.PAIRS ? below : bench.dut.u_extractor.PAIRS))
          bench.fail($sformatf("extractor rank of walker %0d is %0d in cycle %0d with %0d pending kinks below it", walker,
                               bench.dut.u_extractor.rank[walker], bench.cycle, below));
        below += int'(bench.dut.u_extractor.w_pend[walker]);
      end
    end
  end

  // ------------------------------------------------------------------------
  // Walker order, head register and frees
  // ------------------------------------------------------------------------
  // The bench numbers the walkers in the order they are taken and holds the
  // age matrix, the bank step grants, the head register, the frees of
  // dropped and discarded walks and the joined count to that order. The head register is computed a
  // cycle ahead, so in each cycle it must name the oldest head candidate of
  // the cycle before, passing over a walker that retired in it.
  localparam int WALKERS     = 16;
  localparam int FREE_CYCLES = 16;

  longint unsigned    taken_count = 0;
  longint unsigned    taken_at [WALKERS];
  logic [WALKERS-1:0] held_before = '0;
  bit                 order_known = 1'b0;
  logic [WALKERS-1:0] head_before;
  logic [WALKERS-1:0] candidate_before;
  logic [WALKERS-1:0] counted_before;
  int                 ready_cycles [WALKERS];
  int unsigned        order_cycles = 0;

  initial
    if (bench.dut.u_extractor.WALKERS != WALKERS)
      bench.abort($sformatf("extractor has %0d walkers, the order monitor expects %0d",
                            bench.dut.u_extractor.WALKERS, WALKERS));

  function automatic logic [WALKERS-1:0] oldest(input logic [WALKERS-1:0] walkers);
    int first;
    first = -1;
    for (int walker = 0; walker < WALKERS; walker++)
      if (walkers[walker] && (first < 0 || taken_at[walker] < taken_at[first]))
        first = walker;
    return first < 0 ? '0 : WALKERS'(1) << first;
  endfunction

  function automatic logic [WALKERS-1:0] lowest(input logic [WALKERS-1:0] walkers);
    return walkers & ~(walkers - WALKERS'(1));
  endfunction

  always @(negedge bench.clk) begin
    logic [WALKERS-1:0]              held;
    logic [WALKERS-1:0][WALKERS-1:0] older;
    logic [WALKERS-1:0]              head;
    logic [WALKERS-1:0]              candidate;
    logic [WALKERS-1:0]              discarded;
    logic [WALKERS-1:0]              dropped;
    logic [WALKERS-1:0]              retired;
    logic [WALKERS-1:0]              expected;
    int                              joined;
    #0.1;
    held      = bench.dut.u_extractor.w_alloc;
    older     = bench.dut.u_extractor.older;
    head      = bench.dut.u_extractor.head_hot;
    discarded = {WALKERS{bench.dut.u_extractor.stop}} & ~bench.dut.u_extractor.w_numbered;
    dropped   = bench.dut.u_extractor.w_numbered & ~bench.dut.u_extractor.w_recorded;
    candidate = held & ~discarded & (~bench.dut.u_extractor.w_numbered | bench.dut.u_extractor.w_recorded);

    // Walkers taken since the last cycle
    if ((held & ~held_before) != '0)
      taken_count++;
    for (int walker = 0; walker < WALKERS; walker++)
      if (held[walker] === 1'b1 && held_before[walker] !== 1'b1)
        taken_at[walker] = taken_count;

    if (bench.core_reset_seen && !bench.test_mode && bench.rst_n) begin
      order_cycles++;

      // Age matrix
      for (int walker = 0; walker < WALKERS; walker++)
        for (int other = 0; other < WALKERS; other++)
          if (held[walker] && held[other] && older[walker][other] !== (taken_at[other] < taken_at[walker]))
            bench.fail($sformatf("extractor older[%0d][%0d] is %b in cycle %0d with walker %0d taken %0s walker %0d",
                                 walker, other, older[walker][other], bench.cycle, other,
                                 taken_at[other] < taken_at[walker] ? "before" : "not before", walker));

      // Bank steps, the head's first, then the lowest walker's, and none
      // asked in the cycle of a probe offer
      for (int lane = 0; lane < bench.dut.u_extractor.LANES; lane++) begin
        logic [WALKERS-1:0] step;
        logic [WALKERS-1:0] offer;
        step  = bench.dut.u_extractor.lane_step[lane];
        offer = bench.dut.u_extractor.w_offer;
        if (step != '0) begin
          expected = (step & head) != '0 ? head : lowest(step);
          if ((step & offer) != '0)
            bench.fail($sformatf("extractor step of lane %0d in cycle %0d asked with a probe offer, steps %h offers %h",
                                 lane, bench.cycle, step, offer));
          if (bench.dut.u_extractor.lane_grant[lane] !== expected)
            bench.fail($sformatf("extractor step grant of lane %0d is %h in cycle %0d, expected %h of steps %h with offers %h",
                                 lane, bench.dut.u_extractor.lane_grant[lane], bench.cycle, expected, step, offer));
        end
      end

      // Head register
      if (!$onehot0(head))
        bench.fail($sformatf("extractor head_hot is %h in cycle %0d, more than one walker", head, bench.cycle));
      else if ((head & candidate) != '0 && oldest(candidate) != head)
        bench.fail($sformatf("extractor head walker %0d in cycle %0d is younger than head candidate %0d",
                             $clog2(head), bench.cycle, $clog2(oldest(candidate))));
      if (order_known) begin
        retired  = head_before & candidate_before & ~held;
        expected = oldest(candidate_before & ~retired);
        if (head !== expected)
          bench.fail($sformatf("extractor head_hot is %h in cycle %0d, expected %h from the head candidates a cycle before",
                               head, bench.cycle, expected));
      end

      // Joined walks counted as they free their walker
      if (order_known) begin
        joined = $countones(counted_before & ~held);
        if (bench.dut.u_extractor.inc_joined !== 2'(joined))
          bench.fail($sformatf("extractor inc_joined is %0d in cycle %0d, expected %0d from the walkers freed",
                               bench.dut.u_extractor.inc_joined, bench.cycle, joined));
      end

      // Dropped and discarded walks leave without waiting for the head
      for (int walker = 0; walker < WALKERS; walker++) begin
        if (held[walker] && bench.dut.u_extractor.walker_ready[walker] && (dropped[walker] || discarded[walker]))
          ready_cycles[walker]++;
        else
          ready_cycles[walker] = 0;
        if (ready_cycles[walker] == FREE_CYCLES + 1)
          bench.fail($sformatf("extractor walker %0d is ready and %0s in cycle %0d, not freed for %0d cycles",
                               walker, discarded[walker] ? "discarded" : "dropped", bench.cycle, FREE_CYCLES));
      end

      head_before      = head;
      candidate_before = candidate;
      counted_before   = held & bench.dut.u_extractor.w_join & ~discarded;
      order_known      = 1'b1;
    end else begin
      order_known = 1'b0;
      foreach (ready_cycles[walker])
        ready_cycles[walker] = 0;
    end
    held_before = held;
  end

  final begin
    if (summary_cycles == 0)
      $display("BENCH FAIL the summary monitor judged no cycle");
    if (order_cycles == 0)
      $display("BENCH FAIL the walker order monitor judged no cycle");
  end

endmodule
