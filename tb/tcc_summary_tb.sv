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

  final
    if (summary_cycles == 0)
      $display("BENCH FAIL the summary monitor judged no cycle");

endmodule
