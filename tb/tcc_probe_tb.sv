// ==========================================================================
// tcc_probe_tb.sv: lane SRAM reads and walker clocking inside tcc
// ==========================================================================
module tcc_probe_tb;

  localparam int LANES   = 3;
  localparam int WALKERS = 8;
  localparam int WORDS   = 256;

  localparam realtime EDGE_WINDOW_NS = 1.0;

  localparam int LINK = 0;
  localparam int CELL = 1;
  string sram_name [2] = '{"link", "cell-list"};

  // The whole top-level bench, with every run and check of its own
  tcc_tb bench ();

  // ------------------------------------------------------------------------
  // Read rule
  // ------------------------------------------------------------------------
  // Every cell-list and link word is read at most once per window in
  // extraction, and only for a cell that its walk has claimed.
  function automatic int reads_allowed(input int lane, input int sram, input int address);
    return 1;
  endfunction

  // ------------------------------------------------------------------------
  // Phase and window
  // ------------------------------------------------------------------------
  // Sampled at falling edges, where every register of the last rising edge
  // has settled.
  int unsigned window = 0;
  bit          extracting = 1'b0;
  bit          extracted = 1'b0;

  function automatic bit judged();
    return bench.core_reset_seen && !bench.test_mode && bench.rst_n;
  endfunction

  // ------------------------------------------------------------------------
  // Read monitor
  // ------------------------------------------------------------------------
  // The wrapper registers its inputs, so a walk's request in one cycle is
  // the macro read of the next.
  logic [1:0]       sram_read    [LANES];
  logic [1:0][7:0]  sram_address [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign sram_read[lane][LINK] = bench.dut.g_lane[lane].u_lane.u_link_sram.u_macro.A_MEN
                                   && bench.dut.g_lane[lane].u_lane.u_link_sram.u_macro.A_REN
                                   && !bench.dut.g_lane[lane].u_lane.u_link_sram.u_macro.A_WEN;
    assign sram_read[lane][CELL] = bench.dut.g_lane[lane].u_lane.u_cell_sram.u_macro.A_MEN
                                   && bench.dut.g_lane[lane].u_lane.u_cell_sram.u_macro.A_REN
                                   && !bench.dut.g_lane[lane].u_lane.u_cell_sram.u_macro.A_WEN;
    assign sram_address[lane][LINK] = bench.dut.g_lane[lane].u_lane.u_link_sram.u_macro.A_ADDR;
    assign sram_address[lane][CELL] = bench.dut.g_lane[lane].u_lane.u_cell_sram.u_macro.A_ADDR;
  end

  int         read_count    [LANES][2][WORDS];
  logic       request_valid [LANES];
  logic [7:0] request_word  [LANES];

  always @(negedge bench.clk) begin
    // Window start clears the counts
    if (bench.dut.ex_start) begin
      window++;
      foreach (read_count[lane, sram, word])
        read_count[lane][sram][word] = 0;
    end

    // Reads of this cycle against the requests of the last
    if (judged())
      for (int lane = 0; lane < LANES; lane++)
        for (int sram = 0; sram < 2; sram++) begin
          bit asked;
          logic [7:0] word;
          word = sram_address[lane][sram];
          asked = request_valid[lane] && word == request_word[lane];
          if (sram_read[lane][sram] && asked) begin
            read_count[lane][sram][word]++;
            if (read_count[lane][sram][word] > reads_allowed(lane, sram, int'(word)))
              bench.fail($sformatf("lane %0d %s SRAM word %h read %0d times in window %0d, cycle %0d",
                                   lane, sram_name[sram], word, read_count[lane][sram][word], window,
                                   bench.cycle));
          end else if (sram_read[lane][sram] && (sram == CELL || extracted)) begin
            bench.fail($sformatf("lane %0d %s SRAM word %h read in cycle %0d, which no walk asked for",
                                 lane, sram_name[sram], word, bench.cycle));
          end
        end

    // Requests and phase for the next cycle
    for (int lane = 0; lane < LANES; lane++) begin
      request_valid[lane] = bench.dut.xr_valid[lane];
      request_word[lane] = {bench.dut.core_half, bench.dut.xr_slot[lane]};
    end
    extracted = extracting;
    extracting = bench.dut.ex_mode;
  end

  // ------------------------------------------------------------------------
  // Walker clock edges
  // ------------------------------------------------------------------------
  // Walker registers move only just after a rising edge of clk, like the
  // outputs. Test mode resets them between edges, so it is left out.
  realtime clk_rise_ns = 0.0;

  always @(posedge bench.clk)
    clk_rise_ns = $realtime;

  task automatic check_edge(input string what);
    if (judged() && $realtime - clk_rise_ns > EDGE_WINDOW_NS)
      bench.fail($sformatf("%s changed at %0t, %0.3f ns after the rising clk edge", what, $realtime,
                           $realtime - clk_rise_ns));
  endtask

  for (genvar walker = 0; walker < WALKERS; walker++) begin : g_walker
    always @(bench.dut.u_extractor.g_walker[walker].outer)
      check_edge($sformatf("walker %0d outer hit", walker));

    always @(bench.dut.u_extractor.g_walker[walker].inner
             or bench.dut.u_extractor.g_walker[walker].prev_a
             or bench.dut.u_extractor.g_walker[walker].prev_b
             or bench.dut.u_extractor.g_walker[walker].prev_layer
             or bench.dut.u_extractor.g_walker[walker].delta_a
             or bench.dut.u_extractor.g_walker[walker].delta_b
             or bench.dut.u_extractor.g_walker[walker].delta_layer)
      check_edge($sformatf("walker %0d cell data", walker));
  end

  always @(bench.dut.u_extractor.w_alloc or bench.dut.u_extractor.w_active
           or bench.dut.u_extractor.w_want or bench.dut.u_extractor.w_top
           or bench.dut.u_extractor.w_blocked or bench.dut.u_extractor.w_pend
           or bench.dut.u_extractor.w_lane or bench.dut.u_extractor.w_slot
           or bench.dut.u_extractor.w_expect or bench.dut.u_extractor.w_length
           or bench.dut.u_extractor.w_flight or bench.dut.u_extractor.w_sum)
    check_edge("walker state");

  // ------------------------------------------------------------------------
  // Fault injection
  // ------------------------------------------------------------------------
  // +inject=reread repeats a walk's read of lane 0, +inject=stray reads the
  // lane 0 cell-list SRAM while evolution runs, and +inject=edge clocks one
  // walker's cell data gate from the inverted clock. Each must fail.
  initial begin
    string inject;
    logic [6:0] slot;

    if ($value$plusargs("inject=%s", inject)) begin
      $display("PROBE injecting %s", inject);
      case (inject)
        "reread": begin
          do
            @(negedge bench.clk);
          while (!(bench.core_reset_seen && bench.dut.xr_valid[0]));
          slot = bench.dut.xr_slot[0];
          do
            @(negedge bench.clk);
          while (bench.dut.xr_valid[0]);
          @(posedge bench.clk);
          #0.5;
          force bench.dut.g_lane[0].u_lane.xr_valid = 1'b1;
          force bench.dut.g_lane[0].u_lane.xr_slot = slot;
          @(posedge bench.clk);
          #0.5;
          release bench.dut.g_lane[0].u_lane.xr_valid;
          release bench.dut.g_lane[0].u_lane.xr_slot;
        end

        "stray": begin
          do
            @(negedge bench.clk);
          while (!(bench.core_reset_seen && bench.dut.u_evolve.state == 3'd3
                   && !bench.dut.g_lane[0].u_lane.u_cell_sram.enable));
          @(posedge bench.clk);
          #0.5;
          force bench.dut.g_lane[0].u_lane.u_cell_sram.enable = 1'b1;
          force bench.dut.g_lane[0].u_lane.u_cell_sram.write = 1'b0;
          @(posedge bench.clk);
          #0.5;
          release bench.dut.g_lane[0].u_lane.u_cell_sram.enable;
          release bench.dut.g_lane[0].u_lane.u_cell_sram.write;
        end

        "edge": begin
          force bench.dut.u_extractor.g_walker[0].u_data_gate.clk = !bench.clk;
        end

        default: bench.abort($sformatf("unknown injection %s", inject));
      endcase
    end
  end

endmodule
