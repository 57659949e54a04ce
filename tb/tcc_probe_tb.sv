// ==========================================================================
// tcc_probe_tb.sv: SRAM accesses and walker clock gates
// ==========================================================================

// The probes are bound into the SRAM macros and the clock gate cells, which
// keep their instance names in the RTL and in a flattened netlist alike, and
// meet the bench through this package.
package tcc_probe_pkg;

  localparam int LANES  = 3;
  localparam int LINK   = 0;
  localparam int CELL   = 1;
  localparam int MACROS = 2 * LANES + 4;

  // Bench state, written by tcc_probe_tb
  bit          judged = 1'b0;
  realtime     clk_rise_ns = 0.0;
  realtime     clk_period_ns = 7.142;
  bit          clk_level = 1'b0;

  // Macro pins of the last falling clk edge, written by tcc_sram_probe
  bit          sram_seen  [LANES][2];
  bit          sram_read  [LANES][2];
  bit          sram_write [LANES][2];
  logic [7:0]  sram_word  [LANES][2];
  logic [47:0] sram_data  [LANES][2];

  // Enable pins of every macro at the last falling edge of its clock,
  // written by tcc_enable_probe: MEN, WEN, REN, then the four BIST enables
  int          macro_count = 0;
  string       macro_name    [MACROS];
  logic [6:0]  macro_enables [MACROS];

  // Extractor monitor, present only where the RTL keeps tcc_extractor
  bit          summary_bound = 1'b0;
  bit          summary_armed = 1'b0;
  int unsigned summary_cycles = 0;

  // Failures found inside the design, reported by tcc_probe_tb
  string       failures [$];

  function automatic int number_after(input string path, input string key);
    for (int at = 0; at + key.len() < path.len(); at++)
      if (path.substr(at, at + key.len() - 1) == key && path[at + key.len()] inside {["0":"9"]})
        return path[at + key.len()] - "0";
    return -1;
  endfunction

  function automatic bit contains(input string path, input string key);
    for (int at = 0; at + key.len() <= path.len(); at++)
      if (path.substr(at, at + key.len() - 1) == key)
        return 1'b1;
    return 1'b0;
  endfunction

endpackage

// ==========================================================================
// Probe of one 256x48 macro
// ==========================================================================
module tcc_sram_probe (
  input logic        clk,
  input logic        men,
  input logic        ren,
  input logic        wen,
  input logic [7:0]  address,
  input logic [47:0] data
);

  import tcc_probe_pkg::*;

  int lane;
  int sram;

  initial begin
    lane = number_after($sformatf("%m"), "g_lane[");
    sram = contains($sformatf("%m"), "u_cell_sram") ? CELL : LINK;
    if (lane >= 0 && lane < LANES)
      sram_seen[lane][sram] = 1'b1;
  end

  // Pins are stable at the falling edge, half a cycle before the macro
  // samples them
  always @(negedge clk)
    if (lane >= 0 && lane < LANES) begin
      sram_read[lane][sram] = men && ren && !wen;
      sram_write[lane][sram] = men && wen;
      sram_word[lane][sram] = address;
      sram_data[lane][sram] = data;
    end

endmodule

// ==========================================================================
// Probe of one clock gate
// ==========================================================================
module tcc_gate_probe (
  input logic gclk
);

  import tcc_probe_pkg::*;

  localparam realtime EDGE_WINDOW_NS = 1.0;

  int    walker;
  string name;

  initial begin
    walker = contains($sformatf("%m"), "u_extractor") ? number_after($sformatf("%m"), "g_walker[") : -1;
    name = contains($sformatf("%m"), "u_top_gate") ? "outer hit" : "cell data";
  end

  // A gated clock rises only with clk. If the rise of clk is not yet
  // recorded in this time step, the last one recorded is a period old.
  always @(posedge gclk)
    if (walker >= 0 && judged) begin
      realtime late;
      late = $realtime - clk_rise_ns;
      if (!clk_level || (late > EDGE_WINDOW_NS && late < clk_period_ns - 0.001))
        failures.push_back($sformatf("walker %0d %s clock rose at %0.3f ns with clk %b, %0.3f ns after the rising clk edge",
                                     walker, name, $realtime, clk_level, late));
    end

endmodule

// ==========================================================================
// Enable probe of any SRAM macro
// ==========================================================================
module tcc_enable_probe (
  input logic clk,
  input logic men,
  input logic wen,
  input logic ren,
  input logic bist_en,
  input logic bist_men,
  input logic bist_wen,
  input logic bist_ren
);

  import tcc_probe_pkg::*;

  int    index;
  string path;

  initial begin
    path = $sformatf("%m");
    for (int at = path.len() - 1; at > 0; at--)
      if (path[at] == ".") begin
        path = path.substr(0, at - 1);
        break;
      end
    index = macro_count++;
    if (index < MACROS) begin
      macro_name[index] = path;
      macro_enables[index] = '0;
    end
  end

  always @(negedge clk)
    if (index < MACROS)
      macro_enables[index] = {bist_ren, bist_wen, bist_men, bist_en, ren, wen, men};

endmodule

bind RM_IHPSG13_1P_256x48_c2_bm_bist tcc_sram_probe sram_probe (
  .clk     (A_CLK),
  .men     (A_MEN),
  .ren     (A_REN),
  .wen     (A_WEN),
  .address (A_ADDR),
  .data    (A_DIN)
);

bind RM_IHPSG13_1P_256x48_c2_bm_bist tcc_enable_probe enable_probe (
  .clk      (A_CLK),
  .men      (A_MEN),
  .wen      (A_WEN),
  .ren      (A_REN),
  .bist_en  (A_BIST_EN),
  .bist_men (A_BIST_MEN),
  .bist_wen (A_BIST_WEN),
  .bist_ren (A_BIST_REN)
);

bind RM_IHPSG13_1P_256x16_c2_bm_bist tcc_enable_probe enable_probe (
  .clk      (A_CLK),
  .men      (A_MEN),
  .wen      (A_WEN),
  .ren      (A_REN),
  .bist_en  (A_BIST_EN),
  .bist_men (A_BIST_MEN),
  .bist_wen (A_BIST_WEN),
  .bist_ren (A_BIST_REN)
);

bind RM_IHPSG13_1P_256x64_c2_bm_bist tcc_enable_probe enable_probe (
  .clk      (A_CLK),
  .men      (A_MEN),
  .wen      (A_WEN),
  .ren      (A_REN),
  .bist_en  (A_BIST_EN),
  .bist_men (A_BIST_MEN),
  .bist_wen (A_BIST_WEN),
  .bist_ren (A_BIST_REN)
);

bind sg13g2_slgcp_1 tcc_gate_probe gate_probe (
  .gclk (GCLK)
);

// ==========================================================================
// Bench with probes
// ==========================================================================
// ==========================================================================
// Extractor registers and reread order
// ==========================================================================
// Bound into the extractor of the RTL, which a flattened netlist does not
// keep. The summary registers must equal what they summarize in every cycle
// that uses them, and a bank read left to rereads goes to the first
// rereading walker at or after the turn pointer. The walker order, the bank
// step grants, the head register, the frees and the joined count are held
// to the order in which the walkers were taken.
module tcc_summary_probe #(
  parameter int WALKERS = 16,
  parameter int LANES   = 3,
  parameter int PAIRS   = 2,
  parameter int RW      = 2,
  parameter int WW      = 4
) (
  input logic                            clk,
  input logic                            running,
  input logic                            settle,
  input logic                            settle_late,
  input logic [15:0]                     group_left,
  input logic [127:0]                    slot_any,
  input logic [127:0]                    visited,
  input logic                            stop,
  input logic [WALKERS-1:0]              discard,
  input logic [WALKERS-1:0]              numbered,
  input logic [WALKERS-1:0]              pend,
  input logic [WALKERS-1:0][RW-1:0]      rank,
  input logic [WW-1:0]                   turn,
  input logic [LANES-1:0][WALKERS-1:0]   step,
  input logic [LANES-1:0][WALKERS-1:0]   reread,
  input logic [LANES-1:0][WALKERS-1:0]   grant,
  input logic [WALKERS-1:0]              offer,
  input logic [WALKERS-1:0]              held,
  input logic [WALKERS-1:0][WALKERS-1:0] older,
  input logic [WALKERS-1:0]              head,
  input logic [WALKERS-1:0]              recorded,
  input logic [WALKERS-1:0]              joining,
  input logic [WALKERS-1:0]              ready,
  input logic [1:0]                      joined
);

  import tcc_probe_pkg::*;

  localparam int FREE_CYCLES = 16;

  longint unsigned    taken_count = 0;
  longint unsigned    taken_at [WALKERS];
  logic [WALKERS-1:0] held_before = '0;
  bit                 order_known = 1'b0;
  logic [WALKERS-1:0] head_before;
  logic [WALKERS-1:0] candidate_before;
  logic [WALKERS-1:0] counted_before;
  int                 ready_cycles [WALKERS];

  initial
    summary_bound = 1'b1;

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

  always @(negedge clk) begin
    #0.1;
    if (summary_armed) begin
      summary_cycles++;
      if (running && !settle && !settle_late)
        for (int group = 0; group < 16; group++)
          if (group_left[group] !== ((slot_any[8 * group +: 8] & ~visited[8 * group +: 8]) != '0))
            failures.push_back($sformatf("extractor group_left[%0d] is %b in cycle %0d against the pending tops %b",
                                         group, group_left[group], summary_cycles,
                                         slot_any[8 * group +: 8] & ~visited[8 * group +: 8]));
      for (int walker = 0, below = 0; walker < WALKERS; walker++) begin
        if (discard[walker] !== (stop && !numbered[walker]))
          failures.push_back($sformatf("extractor discard of walker %0d is %b in cycle %0d with stop %b and numbered %b",
                                       walker, discard[walker], summary_cycles, stop, numbered[walker]));
        if (rank[walker] !== RW'(below < PAIRS ? below : PAIRS))
          failures.push_back($sformatf("extractor rank of walker %0d is %0d in cycle %0d with %0d pending kinks below it",
                                       walker, rank[walker], summary_cycles, below));
        below += int'(pend[walker]);
      end
      for (int lane = 0; lane < LANES; lane++)
        if (step[lane] == '0 && reread[lane] != '0) begin
          logic [WALKERS-1:0] expected;
          expected = '0;
          for (int offset = WALKERS - 1; offset >= 0; offset--)
            if (reread[lane][(int'(turn) + offset) % WALKERS])
              expected = WALKERS'(1) << ((int'(turn) + offset) % WALKERS);
          if (grant[lane] !== expected)
            failures.push_back($sformatf("extractor reread grant of lane %0d is %h in cycle %0d, expected %h with turn %0d",
                                         lane, grant[lane], summary_cycles, expected, turn));
        end
    end
  end

  // ------------------------------------------------------------------------
  // Walker order, head register and frees
  // ------------------------------------------------------------------------
  // The head register is computed a cycle ahead, so in each cycle it must
  // name the oldest head candidate of the cycle before, passing over a
  // walker that retired in it.
  always @(negedge clk) begin
    logic [WALKERS-1:0] candidate;
    logic [WALKERS-1:0] discarded;
    logic [WALKERS-1:0] dropped;
    logic [WALKERS-1:0] retired;
    logic [WALKERS-1:0] expected;
    int                 count;
    #0.1;
    discarded = {WALKERS{stop}} & ~numbered;
    dropped   = numbered & ~recorded;
    candidate = held & ~discarded & (~numbered | recorded);

    // Walkers taken since the last cycle
    if ((held & ~held_before) != '0)
      taken_count++;
    for (int walker = 0; walker < WALKERS; walker++)
      if (held[walker] === 1'b1 && held_before[walker] !== 1'b1)
        taken_at[walker] = taken_count;

    if (summary_armed) begin

      // Age matrix
      for (int walker = 0; walker < WALKERS; walker++)
        for (int other = 0; other < WALKERS; other++)
          if (held[walker] && held[other] && older[walker][other] !== (taken_at[other] < taken_at[walker]))
            failures.push_back($sformatf("extractor older[%0d][%0d] is %b in cycle %0d with walker %0d taken %0s walker %0d",
                                         walker, other, older[walker][other], summary_cycles, other,
                                         taken_at[other] < taken_at[walker] ? "before" : "not before", walker));

      // Bank steps, the head's first, then the lowest walker's, and none
      // asked in the cycle of a probe offer
      for (int lane = 0; lane < LANES; lane++)
        if (step[lane] != '0) begin
          expected = (step[lane] & head) != '0 ? head : lowest(step[lane]);
          if ((step[lane] & offer) != '0)
            failures.push_back($sformatf("extractor step of lane %0d in cycle %0d asked with a probe offer, steps %h offers %h",
                                         lane, summary_cycles, step[lane], offer));
          if (grant[lane] !== expected)
            failures.push_back($sformatf("extractor step grant of lane %0d is %h in cycle %0d, expected %h of steps %h with offers %h",
                                         lane, grant[lane], summary_cycles, expected, step[lane], offer));
        end

      // Head register
      if (!$onehot0(head))
        failures.push_back($sformatf("extractor head_hot is %h in cycle %0d, more than one walker", head, summary_cycles));
      else if ((head & candidate) != '0 && oldest(candidate) != head)
        failures.push_back($sformatf("extractor head walker %0d in cycle %0d is younger than head candidate %0d",
                                     $clog2(head), summary_cycles, $clog2(oldest(candidate))));
      if (order_known) begin
        retired  = head_before & candidate_before & ~held;
        expected = oldest(candidate_before & ~retired);
        if (head !== expected)
          failures.push_back($sformatf("extractor head_hot is %h in cycle %0d, expected %h from the head candidates a cycle before",
                                       head, summary_cycles, expected));
      end

      // Joined walks counted as they free their walker
      if (order_known) begin
        count = $countones(counted_before & ~held);
        if (joined !== 2'(count))
          failures.push_back($sformatf("extractor inc_joined is %0d in cycle %0d, expected %0d from the walkers freed",
                                       joined, summary_cycles, count));
      end

      // Dropped and discarded walks leave without waiting for the head
      for (int walker = 0; walker < WALKERS; walker++) begin
        if (held[walker] && ready[walker] && (dropped[walker] || discarded[walker]))
          ready_cycles[walker]++;
        else
          ready_cycles[walker] = 0;
        if (ready_cycles[walker] == FREE_CYCLES + 1)
          failures.push_back($sformatf("extractor walker %0d is ready and %0s in cycle %0d, not freed for %0d cycles",
                                       walker, discarded[walker] ? "discarded" : "dropped", summary_cycles,
                                       FREE_CYCLES));
      end

      head_before      = head;
      candidate_before = candidate;
      counted_before   = held & joining & ~discarded;
      order_known      = 1'b1;
    end else begin
      order_known = 1'b0;
      foreach (ready_cycles[walker])
        ready_cycles[walker] = 0;
    end
    held_before = held;
  end

endmodule

bind tcc_extractor tcc_summary_probe #(
  .WALKERS (WALKERS),
  .LANES   (LANES),
  .PAIRS   (PAIRS),
  .RW      (RW),
  .WW      (WW)
) summary_probe (
  .clk         (clk),
  .running     (running),
  .settle      (settle),
  .settle_late (settle_late),
  .group_left  (group_left),
  .slot_any    (slot_any),
  .visited     (visited),
  .stop        (stop),
  .discard     (discard),
  .numbered    (w_numbered),
  .pend        (w_pend),
  .rank        (rank),
  .turn        (turn),
  .step        (lane_step),
  .reread      (lane_reread),
  .grant       (lane_grant),
  .offer       (w_offer),
  .held        (w_alloc),
  .older       (older),
  .head        (head_hot),
  .recorded    (w_recorded),
  .joining     (w_join),
  .ready       (walker_ready),
  .joined      (inc_joined)
);

module tcc_probe_tb;

  import tcc_probe_pkg::*;

  localparam int      WORDS = 256;
  localparam realtime SETTLE_NS = 0.1;

  string sram_name [2] = '{"link", "cell-list"};

  // The whole top-level bench, with every run and check of its own
  tcc_tb bench ();

  // ------------------------------------------------------------------------
  // Bench state for the probes
  // ------------------------------------------------------------------------
  always @(posedge bench.clk)
    clk_rise_ns = $realtime;

  always @(bench.clk) begin
    clk_level = bench.clk;
    clk_period_ns = 2.0 * bench.clk_half_ns;
    judged = bench.core_reset_seen && !bench.test_mode && bench.rst_n;
  end

  // ------------------------------------------------------------------------
  // Read budgets
  // ------------------------------------------------------------------------
  // A claim reads the cell-list and link words of its cell once, and every
  // walk that joins at the cell reads both words once more. The case's
  // NAME.joins.hex gives the reads allowed for each cell-list word that
  // takes joins; every other word is read once.
  localparam int BUDGET_DEPTH = 1024;

  logic [63:0] budget_mem [BUDGET_DEPTH];
  int          budget_of [logic [47:0]];
  string       budget_case = "";

  task automatic load_budgets(input string name);
    string path;
    int    entries;
    path = {"tests/cases/", name, ".joins.hex"};
    if (!bench.file_exists(path))
      bench.abort($sformatf("case file %s is missing", path));
    foreach (budget_mem[i])
      budget_mem[i] = '1;
    $readmemh(path, budget_mem);
    entries = int'(budget_mem[0]);
    if (entries < 0 || entries >= BUDGET_DEPTH || budget_mem[entries] == '1 || budget_mem[entries + 1] != '1)
      bench.abort($sformatf("case file %s does not hold its %0d entries", path, entries));
    budget_of.delete();
    for (int i = 1; i <= entries; i++)
      budget_of[budget_mem[i][47:0]] = int'(budget_mem[i][63:48]);
    budget_case = name;
  endtask

  always @(negedge bench.clk)
    if (bench.case_name != "" && bench.case_name != budget_case)
      load_budgets(bench.case_name);

  // ------------------------------------------------------------------------
  // Read and link write monitor
  // ------------------------------------------------------------------------
  // The cell-list SRAM is read by extraction alone. A walk reads both words
  // of its cell in one cycle, so a link read is a walk's when the cell-list
  // SRAM of its lane reads the same word; the other link reads are
  // evolution's. The loader writes both words of a cell together, and the
  // counts of the cell start again there. A link write alone is extraction's:
  // the claimer writes the join data of the cell once, after its claim read
  // and before any join reads the word. A core reset frees every word.
  bit          written    [LANES][2][WORDS];
  int          read_count [LANES][2][WORDS];
  int          budget     [LANES][WORDS];
  bit          join_data  [LANES][WORDS];
  int unsigned walk_reads = 0;
  int unsigned join_reads = 0;
  int unsigned link_writes = 0;

  task automatic free_words();
    foreach (read_count[lane, sram, word]) begin
      written[lane][sram][word] = 1'b0;
      read_count[lane][sram][word] = 0;
    end
    foreach (budget[lane, word]) begin
      budget[lane][word] = 1;
      join_data[lane][word] = 1'b0;
    end
  endtask

  initial
    free_words();

  always @(negedge bench.clk) begin
    #(SETTLE_NS);
    if (!judged) begin
      free_words();
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        bit         walk;
        logic [7:0] cell_word;
        walk = sram_read[lane][CELL];
        cell_word = sram_word[lane][CELL];

        // Loader writes
        if (sram_write[lane][CELL]) begin
          for (int sram = 0; sram < 2; sram++) begin
            written[lane][sram][cell_word] = 1'b1;
            read_count[lane][sram][cell_word] = 0;
          end
          budget[lane][cell_word] = budget_of.exists(sram_data[lane][CELL]) ? budget_of[sram_data[lane][CELL]] : 1;
          join_data[lane][cell_word] = 1'b0;
        end

        // Link writes of extraction
        if (sram_write[lane][LINK] && !sram_write[lane][CELL]) begin
          logic [7:0] word;
          word = sram_word[lane][LINK];
          link_writes++;
          if (!written[lane][LINK][word] || read_count[lane][LINK][word] == 0)
            failures.push_back($sformatf("lane %0d link SRAM word %h written in cycle %0d before its claim read it",
                                         lane, word, bench.cycle));
          else if (join_data[lane][word])
            failures.push_back($sformatf("lane %0d link SRAM word %h written twice in cycle %0d since its window wrote it",
                                         lane, word, bench.cycle));
          join_data[lane][word] = 1'b1;
        end

        // Walk reads
        for (int sram = 0; sram < 2; sram++) begin
          logic [7:0] word;
          word = sram_word[lane][sram];
          if (sram_read[lane][sram] && walk && word == cell_word) begin
            walk_reads++;
            if (!written[lane][sram][word])
              failures.push_back($sformatf("lane %0d %s SRAM word %h read in cycle %0d before a window wrote it, which no walk asks for",
                                           lane, sram_name[sram], word, bench.cycle));
            else if (++read_count[lane][sram][word] > budget[lane][word])
              failures.push_back($sformatf("lane %0d %s SRAM word %h read %0d times in cycle %0d since its window wrote it, %0d allowed",
                                           lane, sram_name[sram], word, read_count[lane][sram][word],
                                           bench.cycle, budget[lane][word]));
            else if (read_count[lane][sram][word] > 1 && !join_data[lane][word])
              failures.push_back($sformatf("lane %0d %s SRAM word %h read by a join in cycle %0d before its claimer wrote the link word",
                                           lane, sram_name[sram], word, bench.cycle));
            if (sram == CELL && read_count[lane][sram][word] > 1)
              join_reads++;
          end
        end
      end
    end

    while (failures.size() > 0)
      bench.fail(failures.pop_front());
  end

  // ------------------------------------------------------------------------
  // SRAM enables in test mode
  // ------------------------------------------------------------------------
  // The wrappers register the enables, so a macro is judged from the second
  // falling edge after test_mode rose, and only while it stays high.
  string       enable_name [7] = '{"A_MEN", "A_WEN", "A_REN", "A_BIST_EN", "A_BIST_MEN",
                                   "A_BIST_WEN", "A_BIST_REN"};
  bit          test_held = 1'b0;
  int unsigned test_cycles = 0;

  always @(bench.test_mode)
    test_held = 1'b0;

  always @(negedge bench.clk) begin
    #(SETTLE_NS);
    if (bench.test_mode && test_held) begin
      test_cycles++;
      for (int index = 0; index < macro_count && index < MACROS; index++)
        for (int pin = 0; pin < 7; pin++)
          if (macro_enables[index][pin] !== 1'b0)
            bench.fail($sformatf("SRAM %s %s is %b in cycle %0d with test_mode 1", macro_name[index],
                                 enable_name[pin], macro_enables[index][pin], bench.cycle));
    end
    test_held = bench.test_mode;
  end

  // Every macro must carry its probes, and a monitor that never saw a walk
  // read has judged nothing
  initial begin
    #1.0;
    foreach (sram_seen[lane, sram])
      if (!sram_seen[lane][sram])
        bench.abort($sformatf("no probe on the lane %0d %s SRAM", lane, sram_name[sram]));
    if (macro_count != MACROS)
      bench.abort($sformatf("%0d SRAM macros carry an enable probe, expected %0d", macro_count, MACROS));
  end

  // Extractor monitor
  always @(posedge bench.clk)
    summary_armed = bench.core_reset_seen && !bench.test_mode && bench.rst_n;

  final begin
    string test;
    if (!summary_bound)
      $display("SUMMARY no extractor in the hierarchy, its registers not judged");
    else if (summary_cycles == 0)
      $display("BENCH FAIL the extractor monitor judged no cycle");
    if (walk_reads == 0)
      $display("BENCH FAIL the read monitor saw no walk read");
    if ($value$plusargs("test=%s", test) && (test == "trunk" || test == "joins" || test == "junctions")
        && (join_reads == 0 || link_writes == 0))
      $display("BENCH FAIL run %s made %0d join reads and %0d link writes, expected joins", test,
               join_reads, link_writes);
    if ($value$plusargs("test=%s", test) && test == "testmode" && test_cycles < bench.TEST_CYCLES)
      $display("BENCH FAIL the enable monitor judged %0d cycles in test mode, expected %0d", test_cycles,
               bench.TEST_CYCLES);
  end

endmodule
