// ==========================================================================
// tcc_tb.sv: self-checking top-level testbench of tcc
// ==========================================================================
module tcc_tb;

  // ------------------------------------------------------------------------
  // Sizes, limits and register map
  // ------------------------------------------------------------------------
  localparam int CELL_DEPTH     = 8192;
  localparam int CAND_DEPTH     = 8192;
  localparam int WINDOW_DEPTH   = 64;
  localparam int TIMING_DEPTH   = 256;

  localparam int WINDOW_LIMIT   = 4096;
  localparam int LATENCY_LIMIT  = 4200;
  localparam int CLEAR_CYCLES   = 256;
  localparam int STALL_CYCLES   = 4500;
  localparam int QUIET_LIMIT    = 12000;
  localparam int CYCLE_LIMIT    = 300000;
  localparam int APB_WAIT_LIMIT = 64;
  localparam int TAIL_CYCLES    = 300;
  localparam int HOLD_CYCLES    = 4500;
  localparam int PAIR_SPACING   = 8;
  localparam int PAIR_SETTLE    = 20;
  localparam int POLL_LIMIT     = 200;
  localparam int MAX_ERRORS     = 10;
  localparam int TEST_CYCLES    = 2000;
  localparam int STRETCH_MIN    = 400;
  localparam int STRETCH_MAX    = 4000;
  localparam int OPEN_CYCLES    = 24;
  localparam int INFLIGHT_SHOTS = 20;

  localparam int CROSSING_HOLD    = 6;
  localparam int CROSSING_ROUNDS  = 4;
  localparam int CROSSING_DELAYS  = 5;
  localparam int CROSSING_PHASES  = 4;
  localparam int CROSSING_SETTLE  = 20;
  localparam int APB_HOLD_LEAD    = 100;
  localparam int APB_HOLD_CYCLES  = 30000;
  localparam int APB_HOLD_GAP     = 3000;
  localparam int CORE_READY_LIMIT = 400;

  localparam realtime INFLIGHT_LEAD_NS = 300.0;
  localparam realtime INFLIGHT_STEP_NS = 30.0;

  localparam realtime EDGE_WINDOW_NS    = 1.0;
  localparam realtime DRIVE_DELAY_NS    = 0.5;
  localparam realtime EARLY_RESET_NS    = 0.1;
  localparam int      SNAPSHOT_SHOTS    = 32;
  localparam realtime SNAPSHOT_START_NS = 70.0;
  localparam realtime SNAPSHOT_STEP_NS  = 2.5;
  localparam realtime CROSSING_PHASE_NS = 5.0;

  localparam logic [11:0] ID_ADDR         = 12'h000;
  localparam logic [11:0] GEOMETRY_ADDR   = 12'h004;
  localparam logic [11:0] WEIGHT0_ADDR    = 12'h010;
  localparam logic [11:0] CORE_ADDR       = 12'h020;
  localparam logic [11:0] WINDOWS_ADDR    = 12'h040;

  localparam logic [31:0] ID_VALUE        = 32'h5443_4341;
  localparam logic [31:0] GEOMETRY_VALUE  = 32'h0003_0180;
  localparam logic [31:0] WEIGHT_DEFAULT  = 32'h1010_1010;

  // Status registers in address order, WINDOWS to ITERATIONS
  localparam int STATUS_COUNT    = 9;
  localparam int CONFLICTS_INDEX = 7;
  string status_name [STATUS_COUNT] = '{"WINDOWS", "CELLS_DROPPED", "CHAINS", "CHAINS_JOINED",
                                        "OVERFLOWS", "CANDIDATES", "REJECTED", "CONFLICTS",
                                        "ITERATIONS"};

  // ------------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------------
  real  clk_half_ns = 3.571;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns))
      clk_half_ns = period_ns / 2.0;
    forever #(clk_half_ns) clk = ~clk;
  end

  // pclk starts 3 ns late so that its edges do not line up with clk at start
  initial begin
    #3.0;
    forever #10.0 pclk = ~pclk;
  end

  // ------------------------------------------------------------------------
  // Device under test
  // ------------------------------------------------------------------------
  logic          rst_n = 1'b1;
  logic          cell_valid = 1'b0;
  logic          cell_ready;
  logic          cell_first = 1'b0;
  logic          cell_last = 1'b0;
  logic [95:0]   cell_data = '0;
  logic          cand_valid;
  logic          cand_ready;
  logic          cand_last;
  logic [127:0]  cand_data;
  logic          presetn = 1'b1;
  logic          psel = 1'b0;
  logic          penable = 1'b0;
  logic          pwrite = 1'b0;
  logic [11:0]   paddr = '0;
  logic [31:0]   pwdata = '0;
  logic [31:0]   prdata;
  logic          pready;
  logic          pslverr;
  logic          test_mode = 1'b0;
  logic [7:0]    scan_out;

  tcc dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .cell_valid (cell_valid),
    .cell_ready (cell_ready),
    .cell_first (cell_first),
    .cell_last  (cell_last),
    .cell_data  (cell_data),
    .cand_valid (cand_valid),
    .cand_ready (cand_ready),
    .cand_last  (cand_last),
    .cand_data  (cand_data),
    .pclk       (pclk),
    .presetn    (presetn),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .test_mode  (test_mode),
    .scan_en    (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out)
  );

  // ------------------------------------------------------------------------
  // Failures
  // ------------------------------------------------------------------------
  int errors = 0;
  bit stopping = 1'b0;

  task automatic fail(input string message);
    if (stopping)
      return;
    errors++;
    $display("BENCH FAIL %s", message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      stopping = 1'b1;
      $finish;
    end
  endtask

  // The calling process runs on to the end of the time step after $finish,
  // so later messages are suppressed.
  task automatic abort(input string message);
    if (stopping)
      return;
    errors++;
    $display("BENCH FAIL %s", message);
    stopping = 1'b1;
    $finish;
  endtask

  // ------------------------------------------------------------------------
  // Random numbers
  // ------------------------------------------------------------------------
  // Own xorshift generators keep every run the same on any simulator.
  logic [31:0] cell_state = 32'h1234_5678;
  logic [31:0] ready_state = 32'h9abc_def1;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic int cell_random(input int range);
    cell_state = xorshift(cell_state);
    return int'(cell_state % range);
  endfunction

  function automatic int ready_random(input int range);
    ready_state = xorshift(ready_state);
    return int'(ready_state % range);
  endfunction

  // ------------------------------------------------------------------------
  // Case files
  // ------------------------------------------------------------------------
  logic [99:0]  cell_mem   [CELL_DEPTH];
  logic [131:0] cand_mem   [CAND_DEPTH];
  logic [31:0]  weight_mem [4 * WINDOW_DEPTH];
  logic [31:0]  meta_mem   [16];
  logic [31:0]  window_mem [WINDOW_DEPTH];

  string case_name;
  int    cell_total;
  int    cand_total;
  int    window_total;
  int    window_first [WINDOW_DEPTH + 1];
  int    window_cands [WINDOW_DEPTH + 1];

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string prefix;
    string suffix [5] = '{".cells.hex", ".cands.hex", ".weights.hex", ".meta.hex", ".windows.hex"};
    int    cell_sum;
    int    cand_sum;
    int    cand_at;

    case_name = name;
    prefix = {"tests/cases/", name};
    foreach (suffix[i])
      if (!file_exists({prefix, suffix[i]}))
        abort($sformatf("case file %s%s is missing", prefix, suffix[i]));

    // All ones marks an unread line, which no valid entry can be
    foreach (cell_mem[i])   cell_mem[i] = '1;
    foreach (cand_mem[i])   cand_mem[i] = '1;
    foreach (weight_mem[i]) weight_mem[i] = '1;
    foreach (meta_mem[i])   meta_mem[i] = '1;
    foreach (window_mem[i]) window_mem[i] = '1;
    $readmemh({prefix, ".cells.hex"}, cell_mem);
    $readmemh({prefix, ".cands.hex"}, cand_mem);
    $readmemh({prefix, ".weights.hex"}, weight_mem);
    $readmemh({prefix, ".meta.hex"}, meta_mem);
    $readmemh({prefix, ".windows.hex"}, window_mem);

    // Sizes
    if (meta_mem[10] == '1 || meta_mem[11] != '1)
      abort($sformatf("case %s: meta file does not hold 11 words", name));
    cell_total = int'(meta_mem[0]);
    cand_total = int'(meta_mem[1]);
    window_total = int'(meta_mem[2]);
    if (cell_total < 1 || cell_total >= CELL_DEPTH || cand_total < 1 || cand_total >= CAND_DEPTH
        || window_total < 1 || window_total >= WINDOW_DEPTH)
      abort($sformatf("case %s: sizes %0d cells, %0d candidates, %0d windows out of range",
                      name, cell_total, cand_total, window_total));
    if (cell_mem[cell_total - 1] == '1 || cell_mem[cell_total] != '1)
      abort($sformatf("case %s: cell file does not hold %0d beats", name, cell_total));
    if (cand_mem[cand_total - 1] == '1 || cand_mem[cand_total] != '1)
      abort($sformatf("case %s: candidate file does not hold %0d beats", name, cand_total));
    if (window_mem[window_total - 1] == '1 || window_mem[window_total] != '1)
      abort($sformatf("case %s: window file does not hold %0d lines", name, window_total));
    if (weight_mem[4 * window_total - 1] == '1 || weight_mem[4 * window_total] != '1)
      abort($sformatf("case %s: weight file does not hold %0d lines", name, 4 * window_total));

    // Window framing
    cell_sum = 0;
    cand_sum = 0;
    for (int w = 0; w < window_total; w++) begin
      int cells;
      int cands;
      cells = int'(window_mem[w][31:16]);
      cands = int'(window_mem[w][15:0]);
      window_first[w] = cell_sum;
      window_cands[w] = cand_sum;
      if (cells < 1 || cands < 1)
        abort($sformatf("case %s: window %0d is empty", name, w));
      for (int i = cell_sum; i < cell_sum + cells; i++)
        if (cell_mem[i][99:98] != 2'b00 || cell_mem[i][97] != (i == cell_sum)
            || cell_mem[i][96] != (i == cell_sum + cells - 1))
          abort($sformatf("case %s: cell beat %0d breaks the framing of window %0d", name, i, w));
      for (int i = cand_sum; i < cand_sum + cands; i++) begin
        cand_at = i;
        if (cand_mem[i][131:129] != 3'b000 || cand_mem[i][128] != (i == cand_sum + cands - 1))
          abort($sformatf("case %s: candidate beat %0d breaks the framing of window %0d", name, i, w));
      end
      if (cand_mem[cand_at][127:0] != '0)
        abort($sformatf("case %s: marker beat %0d of window %0d is not zero", name, cand_at, w));
      cell_sum += cells;
      cand_sum += cands;
    end
    window_first[window_total] = cell_sum;
    window_cands[window_total] = cand_sum;
    if (cell_sum != cell_total || cand_sum != cand_total)
      abort($sformatf("case %s: window lines add up to %0d cells and %0d candidates", name,
                      cell_sum, cand_sum));
  endtask

  function automatic bit uniform_weights();
    for (int i = 4; i < 4 * window_total; i++)
      if (weight_mem[i] != weight_mem[i % 4])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit default_weights();
    for (int i = 0; i < 4 * window_total; i++)
      if (weight_mem[i] != WEIGHT_DEFAULT)
        return 1'b0;
    return 1'b1;
  endfunction

  // ------------------------------------------------------------------------
  // Reset models
  // ------------------------------------------------------------------------
  // Each internal reset follows its port two edges late in both directions,
  // so an output is judged against the port value of two edges before.
  // Outputs are not judged before the third edge, when the reset has acted.
  // In test mode the port acts at once.
  logic [1:0] core_sync = 2'b00;
  logic [1:0] apb_sync = 2'b00;
  int         pclk_edges = 0;
  int         release_age = 0;
  bit         core_port_low = 1'b0;
  bit         core_reset_seen = 1'b0;

  task automatic check_core_quiet(input string when);
    if (cell_ready || cand_valid || cand_last || cand_data != '0)
      fail($sformatf("%s: cell_ready %b cand_valid %b cand_last %b cand_data %h, expected all 0",
                     when, cell_ready, cand_valid, cand_last, cand_data));
  endtask

  task automatic check_apb_quiet(input string when);
    if (pready || pslverr || prdata != '0)
      fail($sformatf("%s: pready %b pslverr %b prdata %h, expected all 0", when, pready, pslverr,
                     prdata));
  endtask

  always @(posedge pclk) begin
    apb_sync <= {apb_sync[0], presetn};
    if (pclk_edges < 3)
      pclk_edges <= pclk_edges + 1;
    else if (test_mode ? !presetn : !apb_sync[1])
      check_apb_quiet($sformatf("APB reset asserted at %0t", $realtime));
  end

  // ------------------------------------------------------------------------
  // Output edge monitor
  // ------------------------------------------------------------------------
  // In functional mode every output moves only just after a rising edge of
  // its own clock, whatever the time at which a reset port changes. Outputs
  // are judged once their domain's reset has acted.
  realtime clk_rise_ns = 0.0;
  realtime pclk_rise_ns = 0.0;
  bit      apb_port_low = 1'b0;
  bit      apb_reset_seen = 1'b0;

  always @(posedge clk)
    clk_rise_ns = $realtime;

  always @(posedge pclk) begin
    pclk_rise_ns = $realtime;
    if (!presetn)
      apb_port_low <= 1'b1;
    if (apb_port_low && !apb_sync[1])
      apb_reset_seen <= 1'b1;
  end

  always @(cell_ready or cand_valid or cand_last or cand_data)
    if (core_reset_seen && !test_mode && $realtime - clk_rise_ns > EDGE_WINDOW_NS)
      fail($sformatf("core outputs changed at %0t, %0.3f ns after the rising clk edge: cell_ready %b cand_valid %b cand_last %b",
                     $realtime, $realtime - clk_rise_ns, cell_ready, cand_valid, cand_last));

  always @(pready or pslverr or prdata)
    if (apb_reset_seen && !test_mode && $realtime - pclk_rise_ns > EDGE_WINDOW_NS)
      fail($sformatf("APB outputs changed at %0t, %0.3f ns after the rising pclk edge: pready %b pslverr %b prdata %h",
                     $realtime, $realtime - pclk_rise_ns, pready, pslverr, prdata));

  // ------------------------------------------------------------------------
  // Weight history
  // ------------------------------------------------------------------------
  // A weight write that completes more than three pclk cycles before a
  // window's cell_last transfer applies to the window, one that completes
  // more than six pclk cycles after it never does, and one in between may.
  localparam realtime APPLIES_NS = 60.0;
  localparam realtime MISSES_NS  = 120.0;

  int      start_set = 0;
  realtime write_done_ns [$];
  int      write_set [$];
  int      option_early [TIMING_DEPTH];
  int      option_late [TIMING_DEPTH];
  bit      took_later [TIMING_DEPTH];

  function automatic int set_at(input realtime when, input bit inclusive);
    int value;
    value = start_set;
    foreach (write_done_ns[i])
      if (write_done_ns[i] < when || (inclusive && write_done_ns[i] == when))
        value = write_set[i];
    return value;
  endfunction

  // The case holds each cell window under weight set 0, then under set 1
  task automatic choose_window(input int w);
    realtime last_ns;
    int      early;
    int      late;
    int      pair;
    last_ns = cell_last_ns[w];
    early = set_at(last_ns - APPLIES_NS, 1'b0);
    late = set_at(last_ns + MISSES_NS, 1'b1);
    foreach (write_done_ns[i])
      if (i > 0 && write_done_ns[i - 1] >= last_ns - APPLIES_NS && write_done_ns[i] <= last_ns + MISSES_NS)
        fail($sformatf("two weight writes around the cell_last transfer of window %0d", w));
    option_early[w] = early;
    option_late[w] = late;
    pair = window_total / 2;
    first_base = window_cands[w % pair + pair * early];
    first_beats = window_cands[w % pair + pair * early + 1] - first_base;
    second_base = window_cands[w % pair + pair * late];
    second_beats = window_cands[w % pair + pair * late + 1] - second_base;
  endtask

  // ------------------------------------------------------------------------
  // Stream monitors
  // ------------------------------------------------------------------------
  int unsigned cycle = 0;
  int          quiet_cycles = 0;
  int          quiet_limit = QUIET_LIMIT;
  int          stall_cycles = 0;

  int          cells_accepted = 0;
  int          cell_windows = 0;
  int          cell_last_cycle [TIMING_DEPTH];
  realtime     cell_last_ns [TIMING_DEPTH];

  int          cand_repeats = 1;
  int          cand_index = 0;
  int          cand_windows = 0;
  int          cand_window_beats = 0;
  int          cand_first_cycle [TIMING_DEPTH];
  int          marker_cycle [TIMING_DEPTH];
  bit          check_stability = 1'b1;
  bit          judge_cands = 1'b1;
  bit          held_valid = 1'b0;
  logic [128:0] held_word = '0;

  // With alternatives set every candidate window must equal, in full, either
  // the case window at first_base or the one at second_base. With chosen
  // set both are picked at each window's first beat from the weight writes
  // around its cell_last transfer.
  bit          alternatives = 1'b0;
  bit          chosen = 1'b0;
  int          first_base = 0;
  int          first_beats = 0;
  int          second_base = 0;
  int          second_beats = 0;
  bit          first_alike = 1'b1;
  bit          second_alike = 1'b1;
  int          first_windows = 0;
  int          second_windows = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    core_sync <= {core_sync[0], rst_n};

    // Watchdogs
    if (cycle > CYCLE_LIMIT)
      abort($sformatf("watchdog: run still going after %0d cycles", cycle));
    if ((cell_valid && cell_ready) || (cand_valid && cand_ready))
      quiet_cycles <= 0;
    else
      quiet_cycles <= quiet_cycles + 1;
    if (quiet_cycles > quiet_limit)
      abort($sformatf("watchdog: no stream transfer for %0d cycles (%0d of %0d candidate beats)",
                      quiet_cycles, cand_index, cand_total * cand_repeats));

    // Core reset
    if (cycle >= 3 && (test_mode ? !rst_n : !core_sync[1]))
      check_core_quiet($sformatf("core reset asserted in cycle %0d", cycle));
    // Before the first reset has acted the outputs are not judged, since a
    // netlist may power up in any state. The model of the synchronizer
    // starts low, so the port itself must have been seen low first.
    if (!rst_n)
      core_port_low <= 1'b1;
    if (core_port_low && !core_sync[1])
      core_reset_seen <= 1'b1;
    if (!core_sync[1])
      release_age <= 0;
    else if (release_age < CLEAR_CYCLES)
      release_age <= release_age + 1;
    if (core_reset_seen && core_sync[1] && release_age < CLEAR_CYCLES && cell_ready)
      fail($sformatf("cell_ready high %0d cycles after the core reset release", release_age));

    // Cell transfers
    if (cell_valid && !cell_ready)
      stall_cycles <= stall_cycles + 1;
    else
      stall_cycles <= 0;
    if (cell_valid && cell_ready) begin
      cells_accepted <= cells_accepted + 1;
      if (cell_last) begin
        if (cell_windows < TIMING_DEPTH) begin
          cell_last_cycle[cell_windows] <= cycle;
          cell_last_ns[cell_windows] <= $realtime;
        end
        cell_windows <= cell_windows + 1;
      end
    end

    // Candidate transfers
    if (core_reset_seen && judge_cands && cand_valid && cand_ready) begin
      if (alternatives) begin
        bit first_same;
        bit second_same;
        if (chosen && cand_window_beats == 0)
          choose_window(cand_windows);
        first_same = first_alike && cand_window_beats < first_beats
                     && {cand_last, cand_data} == cand_mem[first_base + cand_window_beats][128:0];
        second_same = second_alike && cand_window_beats < second_beats
                      && {cand_last, cand_data} == cand_mem[second_base + cand_window_beats][128:0];
        if (cand_last) begin
          if (first_same)
            first_windows <= first_windows + 1;
          else if (second_same)
            second_windows <= second_windows + 1;
          else
            fail($sformatf("candidate window %0d (%0d beats) matches neither expected window",
                           cand_windows, cand_window_beats + 1));
          if (cand_windows < TIMING_DEPTH)
            took_later[cand_windows] <= !first_same && second_same;
          first_alike <= 1'b1;
          second_alike <= 1'b1;
        end else begin
          first_alike <= first_same;
          second_alike <= second_same;
        end
      end else if (cand_index >= cand_total * cand_repeats) begin
        fail($sformatf("extra candidate beat after %0d expected: last %b data %h",
                       cand_index, cand_last, cand_data));
      end else begin
        logic [128:0] expected;
        expected = cand_mem[cand_index % cand_total][128:0];
        if ({cand_last, cand_data} != expected)
          fail($sformatf("candidate beat %0d (window %0d, beat %0d): expected last %b data %h, got last %b data %h",
                         cand_index, cand_windows, cand_window_beats, expected[128], expected[127:0],
                         cand_last, cand_data));
      end
      if (cand_window_beats == 0 && cand_windows < TIMING_DEPTH)
        cand_first_cycle[cand_windows] <= cycle;
      if (cand_last) begin
        if (cand_windows < TIMING_DEPTH)
          marker_cycle[cand_windows] <= cycle;
        cand_windows <= cand_windows + 1;
        cand_window_beats <= 0;
      end else begin
        cand_window_beats <= cand_window_beats + 1;
      end
      cand_index <= cand_index + 1;
    end

    // A waiting beat keeps its word and its valid
    if (core_reset_seen && check_stability && held_valid) begin
      if (!cand_valid)
        fail($sformatf("cand_valid fell before candidate beat %0d transferred", cand_index));
      else if ({cand_last, cand_data} != held_word)
        fail($sformatf("candidate beat %0d changed while waiting: was last %b data %h, now last %b data %h",
                       cand_index, held_word[128], held_word[127:0], cand_last, cand_data));
    end
    held_valid <= cand_valid && !cand_ready;
    held_word <= {cand_last, cand_data};
  end

  // Candidate backpressure: 100 keeps cand_ready high, 0 keeps it low.
  // With stretch_limit set cand_ready is low for stretches of
  // STRETCH_MIN to stretch_limit cycles, each followed by at most
  // OPEN_CYCLES cycles high. With hold_markers set a waiting marker beat is
  // refused.
  int   ready_percent = 100;
  int   stretch_limit = 0;
  int   stretch_left = 0;
  bit   hold_markers = 1'b0;
  logic ready_drive = 1'b1;

  always @(posedge clk) begin
    if (stretch_limit > 0) begin
      if (stretch_left > 0) begin
        stretch_left <= stretch_left - 1;
      end else if (ready_drive) begin
        ready_drive <= 1'b0;
        stretch_left <= STRETCH_MIN + ready_random(stretch_limit - STRETCH_MIN + 1);
      end else begin
        ready_drive <= 1'b1;
        stretch_left <= ready_random(OPEN_CYCLES);
      end
    end else if (ready_percent >= 100) begin
      ready_drive <= 1'b1;
    end else if (ready_percent <= 0) begin
      ready_drive <= 1'b0;
    end else begin
      ready_drive <= ready_random(100) < ready_percent;
    end
  end

  assign cand_ready = ready_drive && !(hold_markers && cand_valid && cand_last);

  // Called between phases, when no candidate beat can transfer
  task automatic start_phase(input int repeats);
    cand_repeats = repeats;
    cand_index = 0;
    cand_windows = 0;
    cand_window_beats = 0;
    cells_accepted = 0;
    cell_windows = 0;
  endtask

  // ------------------------------------------------------------------------
  // Cell driver
  // ------------------------------------------------------------------------
  int gap_percent = 0;
  int feed_index = 0;

  task automatic present_beat(input int index);
    cell_valid = 1'b1;
    cell_first = cell_mem[index][97];
    cell_last = cell_mem[index][96];
    cell_data = cell_mem[index][95:0];
  endtask

  task automatic idle_beat();
    cell_valid = 1'b0;
    cell_first = 1'b0;
    cell_last = 1'b0;
    cell_data = '0;
  endtask

  // Inputs change DRIVE_DELAY_NS after a rising edge, because cell_ready
  // follows cell_last through logic and must move only next to the edge.
  // Outputs are sampled three quarters of a cycle after the edge. Verilator
  // lets a process resumed at a rising edge see the design's updates of
  // that edge, so nothing is sampled at rising edges.
  realtime driver_time = -1.0;

  task automatic drive_point();
    @(posedge clk);
    #(DRIVE_DELAY_NS);
  endtask

  task automatic send_beats(input int first, input int last);
    bit taken;
    if ($realtime != driver_time)
      drive_point();
    for (int index = first; index < last; index++) begin
      feed_index = index;
      if (gap_percent > 0)
        while (cell_random(100) < gap_percent) begin
          idle_beat();
          drive_point();
        end
      present_beat(index);
      do begin
        #(1.5 * clk_half_ns - DRIVE_DELAY_NS);
        taken = cell_ready;
        drive_point();
      end while (!taken);
    end
    feed_index = last;
    idle_beat();
    driver_time = $realtime;
  endtask

  // Offers the case's beats in turn for a number of cycles, whether or not
  // they are taken
  task automatic offer_beats(input int cycles);
    int index;
    index = 0;
    if ($realtime != driver_time)
      drive_point();
    repeat (cycles) begin
      present_beat(index);
      #(1.5 * clk_half_ns - DRIVE_DELAY_NS);
      if (cell_ready)
        index = (index + 1) % cell_total;
      drive_point();
    end
    idle_beat();
    driver_time = $realtime;
  endtask

  task automatic send_case(input int repeats);
    for (int pass = 0; pass < repeats; pass++)
      send_beats(0, cell_total);
  endtask

  task automatic wait_cands_done();
    while (cand_index < cand_total * cand_repeats)
      @(posedge clk);
    repeat (TAIL_CYCLES)
      @(posedge clk);
  endtask

  // ------------------------------------------------------------------------
  // APB master
  // ------------------------------------------------------------------------
  // With now set the setup phase starts at the current falling edge of pclk,
  // else at the next one. Unless may_wait is set the access must take two
  // cycles.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input bit now, input bit may_wait,
                            output logic [31:0] read_data, output logic error);
    int    waits;
    bit    done;
    string kind;
    kind = "read";
    if (write)
      kind = "write";
    if (!now)
      @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : 32'h0;
    @(negedge pclk);
    penable = 1'b1;
    waits = 0;
    forever begin
      #5.0;
      read_data = prdata;
      error = pslverr;
      done = pready;
      @(negedge pclk);
      if (done)
        break;
      waits++;
      if (waits > APB_WAIT_LIMIT)
        abort($sformatf("APB %s of %h never completed", kind, address));
    end
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    if (!may_wait && waits != 0)
      fail($sformatf("APB %s of %h took %0d wait states", kind, address, waits));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic        error;
    apb_access(1'b1, address, data, 1'b0, 1'b0, ignored, error);
    if (error)
      fail($sformatf("pslverr on write of %h to %h", data, address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, 32'h0, 1'b0, 1'b0, data, error);
    if (error)
      fail($sformatf("pslverr on read of %h", address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    apb_read(address, value);
    if (value != expected)
      fail($sformatf("%s (%h) reads %h, expected %h", name, address, value, expected));
  endtask

  // Error response, and the register keeps its value
  task automatic apb_refused(input bit write, input logic [11:0] address);
    logic [31:0] ignored;
    logic        error;
    apb_access(write, address, 32'hdead_beef, 1'b0, 1'b0, ignored, error);
    if (!error && write)
      fail($sformatf("no pslverr on write of %h", address));
    else if (!error)
      fail($sformatf("no pslverr on read of %h", address));
  endtask

  task automatic write_weights(input int window);
    for (int j = 0; j < 4; j++)
      apb_write(WEIGHT0_ADDR + 12'(4 * j), weight_mem[4 * window + j]);
  endtask

  // Weights of a case that keeps one set for all windows
  task automatic set_case_weights();
    if (!uniform_weights())
      abort($sformatf("case %s changes its weights between windows", case_name));
    if (!default_weights())
      write_weights(0);
  endtask

  // ------------------------------------------------------------------------
  // Status checks
  // ------------------------------------------------------------------------
  // Cases played one after another without a core reset add to the counters,
  // so each case is judged on top of the totals of the cases before it
  logic [31:0] status_base [STATUS_COUNT] = '{default: '0};
  logic [31:0] conflicts_read = '0;

  function automatic logic [31:0] expected_status(input int index, input int repeats, input int dropped);
    logic [31:0] total;
    if (index == STATUS_COUNT - 1)
      return {16'h0, meta_mem[10][15:0]};
    total = meta_mem[3 + index] * repeats + status_base[index];
    if (index == 1)
      total += dropped;
    return {16'h0, total[15:0]};
  endfunction

  // Reads every status register and returns the CONFLICTS of this case
  task automatic check_status(input int repeats, input int dropped, output logic [31:0] conflicts);
    logic [31:0] value;

    // The snapshot crosses to pclk after the last marker beat
    repeat (10)
      @(posedge pclk);
    for (int k = 0; k < STATUS_COUNT; k++) begin
      apb_read(WINDOWS_ADDR + 12'(4 * k), value);
      if (k == CONFLICTS_INDEX) begin
        conflicts_read = value;
        conflicts = {16'h0, 16'(value[15:0] - status_base[k][15:0])};
        if (value[31:16] != 16'h0)
          fail($sformatf("CONFLICTS reads %h, upper half not zero", value));
      end else if (value != expected_status(k, repeats, dropped)) begin
        fail($sformatf("%s reads %h after case %s, expected %h", status_name[k], value, case_name,
                       expected_status(k, repeats, dropped)));
      end
    end
  endtask

  // The next case starts from the counters that the last one left
  task automatic keep_status(input int repeats, input int dropped);
    for (int k = 0; k < STATUS_COUNT - 1; k++)
      if (k != CONFLICTS_INDEX)
        status_base[k] = expected_status(k, repeats, dropped);
    status_base[CONFLICTS_INDEX] = conflicts_read;
  endtask

  task automatic check_reset_values(input logic [31:0] core_value);
    apb_expect(ID_ADDR, ID_VALUE, "ID");
    apb_expect(GEOMETRY_ADDR, GEOMETRY_VALUE, "GEOMETRY");
    for (int j = 0; j < 4; j++)
      apb_expect(WEIGHT0_ADDR + 12'(4 * j), WEIGHT_DEFAULT, $sformatf("WEIGHT%0d", j));
    for (int k = 0; k < STATUS_COUNT; k++)
      apb_expect(WINDOWS_ADDR + 12'(4 * k), 32'h0, status_name[k]);
    apb_expect(CORE_ADDR, core_value, "CORE");
  endtask

  task automatic wait_core_running();
    logic [31:0] value;
    int          polls;
    polls = 0;
    do begin
      apb_read(CORE_ADDR, value);
      polls++;
      if (polls > POLL_LIMIT)
        abort("CORE never read 1 after the core reset release");
    end while (value != 32'h1);
  endtask

  // ------------------------------------------------------------------------
  // Figures
  // ------------------------------------------------------------------------
  function automatic int largest_spacing(input int from_window);
    int largest;
    largest = 0;
    for (int w = from_window; w < cell_windows && w < TIMING_DEPTH; w++)
      if (cell_last_cycle[w] - cell_last_cycle[w - 1] > largest)
        largest = cell_last_cycle[w] - cell_last_cycle[w - 1];
    return largest;
  endfunction

  function automatic int largest_latency();
    int largest;
    largest = 0;
    for (int w = 0; w < cand_windows && w < cell_windows && w < TIMING_DEPTH; w++)
      if (cand_first_cycle[w] - cell_last_cycle[w] > largest)
        largest = cand_first_cycle[w] - cell_last_cycle[w];
    return largest;
  endfunction

  // ------------------------------------------------------------------------
  // Reset at power-up
  // ------------------------------------------------------------------------
  // Both resets are held for twelve pclk cycles with both clocks running.
  // The first APB access starts at the edge at which presetn rises.
  task automatic power_up(input bit release_core);
    logic [31:0] value;
    logic        error;

    // Both resets start high so that the synchronized resets fall with a
    // clock running, as at a real power-up; a reset held low from time 0
    // gives no edge to flops behind a closed clock gate in simulation.
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (3)
      @(negedge pclk);
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (12)
      @(negedge pclk);
    presetn = 1'b1;
    apb_access(1'b0, ID_ADDR, 32'h0, 1'b1, 1'b1, value, error);
    if (value != ID_VALUE || error)
      fail($sformatf("first access after the APB reset: ID reads %h, pslverr %b", value, error));
    if (release_core) begin
      @(negedge clk);
      rst_n = 1'b1;
    end
  endtask

  // ------------------------------------------------------------------------
  // Resets in test mode
  // ------------------------------------------------------------------------
  // Called at a quiet moment. Each reset is pulled low between clock edges
  // and must have acted before the next edge of its clock.
  task automatic test_mode_resets();
    logic [31:0] value;
    logic        error;

    // Core reset
    @(negedge clk);
    if (!cell_ready)
      fail("cell_ready low at a quiet moment before the test-mode core reset");
    test_mode = 1'b1;
    #(clk_half_ns / 2.0);
    rst_n = 1'b0;
    #(clk_half_ns / 4.0);
    check_core_quiet("before the next clk edge after rst_n fell in test mode");

    // APB reset in the access phase of a refused write
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b1;
    paddr = ID_ADDR;
    pwdata = 32'hdead_beef;
    @(negedge pclk);
    penable = 1'b1;
    #5.0;
    if (!pready || !pslverr)
      fail($sformatf("refused write in test mode: pready %b pslverr %b in the access phase", pready,
                     pslverr));
    presetn = 1'b0;
    #2.0;
    check_apb_quiet("before the next pclk edge after presetn fell in test mode");
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    pwdata = 32'h0;

    // Test mode ends while both synchronizers hold their resets. Releasing a
    // reset in test mode would start the claimed-hit clear with the SRAM
    // enables held inactive, so both are released in functional mode.
    repeat (3)
      @(negedge pclk);
    test_mode = 1'b0;
    repeat (3)
      @(negedge pclk);
    presetn = 1'b1;
    apb_access(1'b0, ID_ADDR, 32'h0, 1'b1, 1'b1, value, error);
    if (value != ID_VALUE || error)
      fail($sformatf("first access after the test-mode APB reset: ID reads %h, pslverr %b", value,
                     error));
    check_reset_values(32'h0);
    @(negedge clk);
    rst_n = 1'b1;
    wait_core_running();
  endtask

  // Both resets at the end of every run, after the last marker beat and a
  // read, so that the reset values of the outputs are seen
  task automatic closing_resets();
    logic [31:0] value;
    apb_read(ID_ADDR, value);
    @(negedge clk);
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (8)
      @(negedge pclk);
  endtask

  // ------------------------------------------------------------------------
  // Runs
  // ------------------------------------------------------------------------
  // A case sent whole, then its status
  task automatic play_case(input string name, input int repeats, output logic [31:0] conflicts);
    load_case(name);
    set_case_weights();
    start_phase(repeats);
    fork
      send_case(repeats);
      wait_cands_done();
    join
    check_status(repeats, 0, conflicts);
  endtask

  // Windows back to back with the input always valid and cand_ready high,
  // judged against both cycle limits. The limits hold only without bank
  // conflicts, so a run that has them prints its figures under other names.
  task automatic play_limited(input string name, input string label, input int repeats,
                              output logic [31:0] conflicts);
    int spacing;
    int latency;

    load_case(name);
    if (window_total * repeats < 3)
      abort($sformatf("case %s needs at least three windows", name));
    play_case(name, repeats, conflicts);
    spacing = largest_spacing(2);
    latency = largest_latency();
    $display("%s window_cycles %0d", label, spacing);
    $display("%s first_candidate_cycles %0d", label, latency);
    $display("CONFLICTS %0d", conflicts);
    if (conflicts != 0) begin
      $display("FIGURE conflicted_window_cycles %0d", spacing);
      $display("FIGURE conflicted_first_candidate_cycles %0d", latency);
      fail($sformatf("CONFLICTS reads %0d after case %s, whose neighbors follow the lane rule",
                     conflicts, name));
    end else begin
      $display("FIGURE window_cycles %0d", spacing);
      $display("FIGURE first_candidate_cycles %0d", latency);
      if (spacing > WINDOW_LIMIT)
        fail($sformatf("%s window_cycles %0d exceeds %0d", name, spacing, WINDOW_LIMIT));
      if (latency > LATENCY_LIMIT)
        fail($sformatf("%s first_candidate_cycles %0d exceeds %0d", name, latency, LATENCY_LIMIT));
    end
    check_spacing(name);
  endtask

  // The spacing of every window of a limit run is held to the cycles
  // recorded from the frozen RTL, so that any change of evolution or
  // extraction timing shows, even far inside the limits. With
  // +record_spacing the run prints them for make spacing-figures instead.
  task automatic check_spacing(input string name);
    string       path;
    logic [31:0] recorded [TIMING_DEPTH];

    path = {"tests/cases/", name, ".spacing.mem"};
    for (int w = 1; w < cell_windows && w < TIMING_DEPTH; w++)
      $display("SPACING %s %0d %0d", name, w, cell_last_cycle[w] - cell_last_cycle[w - 1]);
    if ($test$plusargs("record_spacing"))
      return;
    if (!file_exists(path))
      abort($sformatf("spacing file %s is missing", path));
    foreach (recorded[i])
      recorded[i] = '1;
    $readmemh(path, recorded);
    if (recorded[0] != 32'(cell_windows - 1))
      fail($sformatf("%s has %0d spacings, %s records %0d", name, cell_windows - 1, path, recorded[0]));
    else
      for (int w = 1; w < cell_windows && w < TIMING_DEPTH; w++)
        if (recorded[w] != 32'(cell_last_cycle[w] - cell_last_cycle[w - 1]))
          fail($sformatf("%s window %0d spacing %0d cycles, recorded %0d", name, w,
                         cell_last_cycle[w] - cell_last_cycle[w - 1], recorded[w]));
  endtask

  task automatic print_windows(input string label);
    for (int w = 0; w < cell_windows && w < cand_windows && w < TIMING_DEPTH; w++)
      if (w == 0)
        $display("%s window 0 first candidate %0d", label, cand_first_cycle[0] - cell_last_cycle[0]);
      else
        $display("%s window %0d first candidate %0d, spacing from window %0d %0d", label, w,
                 cand_first_cycle[w] - cell_last_cycle[w], w - 1, cell_last_cycle[w] - cell_last_cycle[w - 1]);
  endtask

  task automatic run_workload();
    logic [31:0] conflicts;
    play_limited("workload", "WORKLOAD", 1, conflicts);
  endtask

  // Every top lies in the last lane and every lane reads only the bank of
  // the lane below, so no request can lose
  task automatic run_ordered();
    logic [31:0] conflicts;
    play_limited("ordered", "ORDERED", 1, conflicts);
  endtask

  // Long chains each joined by short walks, sent twice so that the spacing
  // after every window is seen
  task automatic run_ring();
    logic [31:0] conflicts;
    play_limited("ring", "RING", 2, conflicts);
    print_windows("RING");
  endtask

  // Cascades, eight chains joined by fifteen tops each, then the shared
  // trunk, sent twice as well
  task automatic run_joins();
    logic [31:0] conflicts;
    play_limited("joins", "JOINS", 2, conflicts);
    print_windows("JOINS");
  endtask

  // Forests of short walks that join one another, then the paired window
  // with fewer bottom cells, all back to back
  task automatic run_forest();
    logic [31:0] conflicts;
    play_limited("forest", "FOREST", 1, conflicts);
    print_windows("FOREST");
  endtask

  // A forest with branches deeper than a chain, whose many count-7 tops on
  // count-7 cells end at once, sent to an idle core and then back to back
  task automatic run_deep();
    logic [31:0] conflicts;
    play_limited("deep", "DEEP", 1, conflicts);
    print_windows("DEEP");
  endtask

  task automatic run_cross();
    logic [31:0] conflicts;
    play_limited("cross", "CROSS", 1, conflicts);
    print_windows("CROSS");
  endtask

  task automatic run_groups();
    logic [31:0] conflicts;
    play_limited("groups", "GROUPS", 1, conflicts);
    print_windows("GROUPS");
  endtask

  task automatic run_spread();
    logic [31:0] conflicts;
    play_limited("spread", "SPREAD", 1, conflicts);
    print_windows("SPREAD");
  endtask

  task automatic run_searched();
    logic [31:0] conflicts;
    play_limited("searched", "SEARCHED", 1, conflicts);
    print_windows("SEARCHED");
  endtask

  task automatic run_tight();
    logic [31:0] conflicts;
    play_limited("tight", "TIGHT", 1, conflicts);
    print_windows("TIGHT");
  endtask

  // Small join windows, one case after another. Their latency is judged
  // only without bank conflicts.
  task automatic run_junctions();
    string       names [8] = '{"j1", "j4", "depths", "nested", "racing", "j6", "wide_sum", "writes"};
    logic [31:0] conflicts;
    int          latency;

    foreach (names[i]) begin
      play_case(names[i], 1, conflicts);
      keep_status(1, 0);
      latency = largest_latency();
      if (conflicts != 0) begin
        $display("JUNCTIONS %s conflicted_first_candidate_cycles %0d, CONFLICTS %0d", names[i],
                 latency, conflicts);
      end else begin
        $display("JUNCTIONS %s first_candidate_cycles %0d", names[i], latency);
        if (latency > LATENCY_LIMIT)
          fail($sformatf("%s first_candidate_cycles %0d exceeds %0d", names[i], latency, LATENCY_LIMIT));
      end
    end
  endtask

  task automatic run_random();
    logic [31:0] conflicts;
    int          seed;
    int          longest_stall;

    if ($value$plusargs("seed=%d", seed)) begin
      cell_state = xorshift(32'(seed) ^ 32'h1234_5678) | 32'h1;
      ready_state = xorshift(32'(seed) ^ 32'h9abc_def1) | 32'h1;
    end
    gap_percent = 25;
    ready_percent = 60;
    play_case("random", 1, conflicts);
    $display("CONFLICTS %0d", conflicts);
    if (conflicts == 0)
      fail("CONFLICTS reads 0 after case random");
    keep_status(1, 0);

    // Join windows back to back under long stretches of cand_ready low, so
    // that the cleaner still holds a window's records when the next one has
    // evolved and waits to extract
    gap_percent = 0;
    stretch_limit = STRETCH_MAX;
    longest_stall = 0;
    fork
      play_case("joins", 1, conflicts);
      while (stretch_limit > 0) begin
        @(posedge clk);
        if (stall_cycles > longest_stall)
          longest_stall = stall_cycles;
      end
    join_any
    stretch_limit = 0;
    $display("RANDOM joins under held cand_ready: input stalled for up to %0d cycles", longest_stall);
    if (longest_stall < STALL_CYCLES)
      fail($sformatf("the input stalled for at most %0d cycles under held cand_ready, expected %0d",
                     longest_stall, STALL_CYCLES));
  endtask

  task automatic run_limits();
    logic [31:0] conflicts;
    bit          fed;

    load_case("limits");
    set_case_weights();
    start_phase(1);
    ready_percent = 0;
    fed = 1'b0;
    fork
      begin
        send_case(1);
        fed = 1'b1;
      end

      // Backpressure until the input has stalled longer than a core busy time
      begin
        while (stall_cycles < STALL_CYCLES && !fed)
          @(posedge clk);
        if (fed)
          fail("every cell beat was accepted while cand_ready was held low");
        else
          $display("LIMITS input stalled at cycle %0d with %0d of %0d candidate beats out",
                   cycle, cand_index, cand_total);
        ready_percent = 100;
      end

      wait_cands_done();
    join
    check_status(1, 0, conflicts);
  endtask

  task automatic run_single(input string name, input string label, input bit judge_latency);
    logic [31:0] conflicts;
    int          latency;

    play_case(name, 1, conflicts);
    latency = largest_latency();
    $display("%s first_candidate_cycles %0d", label, latency);
    if (judge_latency && latency > LATENCY_LIMIT)
      fail($sformatf("%s first_candidate_cycles %0d exceeds %0d", name, latency, LATENCY_LIMIT));
  endtask

  // The trunk window alone, then case limits with the marker beat of its
  // second window held until the third, which has no chain, is cleaned. The
  // two snapshot requests then fall within one handshake. A window with
  // chains to clean, such as the trunk's 121, takes longer than a handshake.
  task automatic run_trunk();
    logic [31:0] conflicts;
    logic [31:0] value;
    int          spacing;

    run_single("trunk", "TRUNK", 1'b0);
    keep_status(1, 0);

    load_case("limits");
    set_case_weights();
    start_phase(1);
    fork
      send_case(1);

      begin
        while (cand_windows < 1)
          @(posedge clk);
        hold_markers = 1'b1;
        while (cell_windows < 3)
          @(posedge clk);
        repeat (HOLD_CYCLES)
          @(posedge clk);
        if (cand_windows != 1 || !cand_valid || !cand_last)
          fail("the second marker beat of case limits is not waiting");
        hold_markers = 1'b0;

        // The fourth marker beat waits until WINDOWS shows the third
        while (cand_windows < 3)
          @(posedge clk);
        hold_markers = 1'b1;
        repeat (PAIR_SETTLE)
          @(posedge pclk);
        apb_read(WINDOWS_ADDR, value);
        if (value != status_base[0] + 3)
          fail($sformatf("WINDOWS reads %0d after the held marker pair, expected %0d", value,
                         status_base[0] + 3));
        hold_markers = 1'b0;
      end

      wait_cands_done();
    join
    spacing = marker_cycle[2] - marker_cycle[1];
    $display("TRUNK marker_spacing %0d", spacing);
    if (spacing > PAIR_SPACING)
      fail($sformatf("held marker pair %0d cycles apart, more than %0d", spacing, PAIR_SPACING));
    check_status(1, 0, conflicts);
  endtask

  task automatic run_track();
    logic [31:0] conflicts;
    int          repeats;

    // A one-window case is sent twice to give one spacing
    load_case("track");
    repeats = window_total < 2 ? 2 : 1;
    play_case("track", repeats, conflicts);
    $display("TRACK first_candidate_cycles %0d", largest_latency());
    $display("TRACK window_cycles %0d", largest_spacing(cell_windows >= 3 ? 2 : 1));
    $display("CONFLICTS %0d", conflicts);
  endtask

  task automatic run_directed();
    run_single("ghost", "GHOST", 1'b1);
    keep_status(1, 0);
    run_single("fork", "FORK", 1'b0);
    keep_status(1, 0);
    run_single("short", "SHORT", 1'b0);
    keep_status(1, 0);
    run_track();
  endtask

  task automatic run_config();
    logic [31:0] conflicts;

    load_case("config");
    if (uniform_weights())
      abort("case config keeps one set of weights");
    start_phase(1);
    write_weights(0);
    fork
      for (int w = 0; w < window_total; w++) begin
        if (w > 0) begin
          repeat (10)
            @(posedge pclk);
          write_weights(w);
          repeat (4)
            @(posedge pclk);
        end
        send_beats(window_first[w], window_first[w + 1]);
      end
      wait_cands_done();
    join
    check_status(1, 0, conflicts);
    keep_status(1, 0);
    weights_in_flight();
  endtask

  // The two cell windows of case inflight back to back, again and again,
  // with a write of the one weight word in which the case's two sets differ
  // stepped across the cell_last transfer of the second window. The first
  // shot starts from an idle core, so each write is timed from the spacing of
  // the two transfers in the shot before, from the second shot on. Each
  // window is judged against the sets that the writes around its own
  // cell_last transfer allow.
  task automatic weights_in_flight();
    logic [31:0] conflicts;
    logic [31:0] words [2];
    int          word;
    int          current;
    int          cells;
    realtime     spacing_ns;
    realtime     target_ns;
    int          applied;
    int          missed;
    int          free;
    int          free_taken;

    load_case("inflight");
    if (window_total != 4)
      abort("case inflight must hold two cell windows under two weight sets");
    word = -1;
    for (int j = 0; j < 4; j++) begin
      if (weight_mem[4 + j] != weight_mem[j] || weight_mem[12 + j] != weight_mem[8 + j])
        abort("case inflight changes its weights within a set");
      if (weight_mem[8 + j] != weight_mem[j]) begin
        if (word >= 0)
          abort("the weight sets of case inflight differ in more than one word");
        word = j;
      end
    end
    if (word < 0)
      abort("the weight sets of case inflight are the same");
    words[0] = weight_mem[word];
    words[1] = weight_mem[8 + word];
    cells = window_first[2];

    write_weights(0);
    start_set = 0;
    current = 0;
    write_done_ns.delete();
    write_set.delete();
    start_phase(1);
    alternatives = 1'b1;
    chosen = 1'b1;
    fork
      for (int shot = 0; shot < INFLIGHT_SHOTS + 2; shot++)
        send_beats(0, cells);

      for (int shot = 2; shot < INFLIGHT_SHOTS + 2; shot++) begin
        while (cell_windows < 2 * shot + 1)
          @(posedge clk);
        spacing_ns = cell_last_ns[2 * shot - 1] - cell_last_ns[2 * shot - 2];
        target_ns = cell_last_ns[2 * shot] + spacing_ns - INFLIGHT_LEAD_NS + (shot - 2) * INFLIGHT_STEP_NS;
        if (target_ns > $realtime)
          #(target_ns - $realtime);
        current = 1 - current;
        apb_write(WEIGHT0_ADDR + 12'(4 * word), words[current]);
        write_done_ns.push_back(pclk_rise_ns);
        write_set.push_back(current);
      end
    join
    while (cand_windows < 2 * (INFLIGHT_SHOTS + 2))
      @(posedge clk);
    repeat (TAIL_CYCLES)
      @(posedge clk);
    alternatives = 1'b0;
    chosen = 1'b0;

    // The second window of each shot against the write of that shot
    applied = 0;
    missed = 0;
    free = 0;
    free_taken = 0;
    for (int shot = 2; shot < INFLIGHT_SHOTS + 2; shot++) begin
      int w;
      w = 2 * shot + 1;
      if (option_early[w] != option_late[w]) begin
        free++;
        free_taken += took_later[w];
      end else if (option_early[w] == write_set[shot - 2]) begin
        applied++;
      end else begin
        missed++;
      end
    end
    $display("CONFIG weight write in flight over %0d shots: applied to the next window %0d times, missed it %0d times, within the free bounds %0d times (taken %0d)",
             INFLIGHT_SHOTS, applied, missed, free, free_taken);
    if (applied == 0 || missed == 0 || free == 0)
      fail("the weight writes did not straddle the cell_last transfer of the second window");
    check_status(INFLIGHT_SHOTS + 2, 0, conflicts);
    $display("CONFLICTS %0d", conflicts);
    if (conflicts == 0)
      fail("CONFLICTS reads 0 after case inflight");
  endtask

  task automatic run_apb();
    logic [31:0] value;
    logic [31:0] conflicts;
    logic [31:0] pattern [4];
    logic [11:0] unmapped [8] = '{12'h008, 12'h00C, 12'h024, 12'h030, 12'h03C, 12'h064, 12'h400, 12'hFFC};
    logic [11:0] read_only [12] = '{ID_ADDR, GEOMETRY_ADDR, CORE_ADDR, 12'h040, 12'h044, 12'h048,
                                    12'h04C, 12'h050, 12'h054, 12'h058, 12'h05C, 12'h060};

    // Reset values, with the core still in reset
    check_reset_values(32'h0);

    // Bits 1:0 of the address are ignored
    apb_expect(12'h001, ID_VALUE, "ID at 001");
    apb_expect(12'h006, GEOMETRY_VALUE, "GEOMETRY at 006");
    apb_expect(12'h01B, WEIGHT_DEFAULT, "WEIGHT2 at 01B");

    // Weight registers hold what is written
    pattern = '{32'h0123_4567, 32'h89AB_CDEF, 32'hFEDC_BA98, 32'h7654_3210};
    for (int j = 0; j < 4; j++)
      apb_write(WEIGHT0_ADDR + 12'(4 * j), pattern[j]);
    for (int j = 0; j < 4; j++)
      apb_expect(WEIGHT0_ADDR + 12'(4 * j), pattern[j], $sformatf("WEIGHT%0d", j));
    for (int j = 0; j < 4; j++) begin
      apb_write(WEIGHT0_ADDR + 12'(4 * j) + 12'(j), 32'hFFFF_FFFF);
      apb_expect(WEIGHT0_ADDR + 12'(4 * j), 32'hFFFF_FFFF, $sformatf("WEIGHT%0d", j));
      apb_write(WEIGHT0_ADDR + 12'(4 * j), 32'h0000_0000);
      apb_expect(WEIGHT0_ADDR + 12'(4 * j), 32'h0000_0000, $sformatf("WEIGHT%0d", j));
      apb_write(WEIGHT0_ADDR + 12'(4 * j), pattern[3 - j]);
    end
    for (int j = 0; j < 4; j++)
      apb_expect(WEIGHT0_ADDR + 12'(4 * j), pattern[3 - j], $sformatf("WEIGHT%0d", j));

    // Unmapped addresses and read-only registers answer with an error
    foreach (unmapped[i]) begin
      apb_refused(1'b0, unmapped[i]);
      apb_refused(1'b1, unmapped[i]);
    end
    foreach (read_only[i])
      apb_refused(1'b1, read_only[i]);
    for (int j = 0; j < 4; j++)
      apb_expect(WEIGHT0_ADDR + 12'(4 * j), pattern[3 - j], $sformatf("WEIGHT%0d after refused writes", j));
    apb_expect(ID_ADDR, ID_VALUE, "ID after a refused write");
    apb_expect(GEOMETRY_ADDR, GEOMETRY_VALUE, "GEOMETRY after a refused write");
    for (int k = 0; k < STATUS_COUNT; k++)
      apb_expect(WINDOWS_ADDR + 12'(4 * k), 32'h0, {status_name[k], " after a refused write"});
    apb_expect(CORE_ADDR, 32'h0, "CORE in core reset");

    // Core out of reset, CORE rises once the SRAMs are cleared
    @(negedge clk);
    rst_n = 1'b1;
    wait_core_running();

    // Status after a case
    load_case("short");
    if (!uniform_weights())
      abort("case short changes its weights between windows");
    write_weights(0);
    start_phase(1);
    fork
      send_case(1);
      wait_cands_done();
    join
    check_status(1, 0, conflicts);
    $display("CONFLICTS %0d", conflicts);
  endtask

  // Test mode with scan_en low while both streams run. The outputs are not
  // judged in test mode, where the probe bench checks that every SRAM
  // enable stays low.
  task automatic run_test_mode();
    logic [31:0] conflicts;
    logic [31:0] value;
    logic        error;

    // Window 0 waits at the output
    load_case("short");
    set_case_weights();
    start_phase(1);
    ready_percent = 0;
    send_beats(0, window_first[1]);
    while (!cand_valid)
      @(posedge clk);

    // Cleaning resumes and cells keep coming in test mode
    @(negedge clk);
    judge_cands = 1'b0;
    check_stability = 1'b0;
    test_mode = 1'b1;
    ready_percent = 100;
    offer_beats(TEST_CYCLES);

    // Open clock gates load every register in test mode, so both resets
    // follow, asserted in test mode and released in functional mode
    @(negedge pclk);
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (3)
      @(negedge pclk);
    test_mode = 1'b0;
    repeat (3)
      @(negedge pclk);
    presetn = 1'b1;
    apb_access(1'b0, ID_ADDR, 32'h0, 1'b1, 1'b1, value, error);
    if (value != ID_VALUE || error)
      fail($sformatf("first access after the test-mode run: ID reads %h, pslverr %b", value, error));
    check_reset_values(32'h0);
    @(negedge clk);
    rst_n = 1'b1;
    wait_core_running();
    judge_cands = 1'b1;
    check_stability = 1'b1;

    // The case in full from a cleared core
    start_phase(1);
    fork
      send_case(1);
      wait_cands_done();
    join
    check_status(1, 0, conflicts);
  endtask

  task automatic run_resets();
    logic [31:0] conflicts;
    logic [31:0] value;
    logic        error;
    int          cut;
    int          window_end;
    int          tail;

    load_case("short");
    if (!default_weights())
      abort("case short must use the default weights");
    if (window_total < 2 || window_first[2] - window_first[1] < 8)
      abort("case short needs a second window of at least eight cells");

    // Window 0 at power-up, sent from the first cycle after the release
    start_phase(1);
    fork
      send_case(1);
      wait_cands_done();
    join
    check_status(1, 0, conflicts);

    // Both resets in test mode, then the case again from a cleared core
    test_mode_resets();
    start_phase(1);
    fork
      send_case(1);
      wait_cands_done();
    join
    check_status(1, 0, conflicts);

    // Core reset alone: window 0 waits at the output, window 1 half loaded
    start_phase(1);
    ready_percent = 0;
    send_beats(0, window_first[1]);
    cut = window_first[1] + (window_first[2] - window_first[1]) / 2;
    window_end = window_first[2];
    send_beats(window_first[1], cut);
    while (!cand_valid)
      @(posedge clk);

    // The tail of window 1 is held valid through the reset and after it
    tail = 0;
    fork
      send_beats(cut, window_end);

      // The port falls just before a rising edge while a candidate beat
      // and a cell beat both wait
      begin
        @(negedge clk);
        while (!cell_valid)
          @(negedge clk);
        #(clk_half_ns - EARLY_RESET_NS);
        if (!cand_valid || cand_ready || !cell_valid)
          fail($sformatf("core reset: cand_valid %b cand_ready %b cell_valid %b, expected 1 0 1",
                         cand_valid, cand_ready, cell_valid));
        check_stability = 1'b0;
        rst_n = 1'b0;
        repeat (4)
          @(posedge clk);

        // The open candidate window is discarded
        start_phase(1);
        ready_percent = 100;

        // Accesses complete during a core reset and show the last snapshot
        check_status(1, 0, conflicts);
        apb_expect(CORE_ADDR, 32'h0, "CORE in core reset");
        @(negedge clk);
        rst_n = 1'b1;
        tail = window_end - feed_index;
        repeat (4)
          @(posedge clk);
        check_stability = 1'b1;
      end
    join
    if (tail < 1)
      abort("no beat of window 1 was left after the core reset");
    $display("RESETS core reset cut window 1 with %0d beats left", tail);

    // Whole windows after the release
    start_phase(1);
    fork
      send_case(1);
      wait_cands_done();
    join
    check_status(1, tail, conflicts);

    // APB reset alone while windows flow
    start_phase(1);
    fork
      send_case(1);
      wait_cands_done();
      begin
        while (cells_accepted < window_first[1] + 2)
          @(posedge clk);
        ready_percent = 0;
        repeat (30)
          @(negedge pclk);

        // The port falls just before the rising edge that ends a read
        psel = 1'b1;
        penable = 1'b0;
        pwrite = 1'b0;
        paddr = ID_ADDR;
        @(negedge pclk);
        penable = 1'b1;
        #5.0;
        if (!pready || pslverr || prdata != ID_VALUE)
          fail($sformatf("read cut by the APB reset: pready %b pslverr %b prdata %h", pready,
                         pslverr, prdata));
        #(5.0 - EARLY_RESET_NS);
        presetn = 1'b0;
        @(negedge pclk);
        psel = 1'b0;
        penable = 1'b0;

        // An access offered during the reset is never answered
        repeat (3)
          @(negedge pclk);
        psel = 1'b1;
        paddr = ID_ADDR;
        @(negedge pclk);
        penable = 1'b1;
        repeat (5)
          @(negedge pclk);
        psel = 1'b0;
        penable = 1'b0;
        @(negedge pclk);
        presetn = 1'b1;
        apb_access(1'b0, ID_ADDR, 32'h0, 1'b1, 1'b1, value, error);
        if (value != ID_VALUE || error)
          fail($sformatf("first access after the APB reset: ID reads %h, pslverr %b", value, error));
        check_reset_values(32'h1);
        ready_percent = 100;
      end
    join
    check_status(2, tail, conflicts);

    snapshot_shots();
    status_crossing();
  endtask

  // One cell window sent again and again with written weights, and the APB
  // reset pulsed at a later point each time around the core's configuration
  // copy. Each candidate window must be the written weights' or the reset
  // weights' result in full, never a mix.
  task automatic snapshot_shots();
    logic [31:0] value;
    logic        error;
    int          cells;
    int          accepted;

    load_case("snapshot");
    cells = window_first[1];
    if (window_total != 2 || window_first[2] != 2 * cells || cells < 16)
      abort("case snapshot must hold one cell window twice");
    if (default_weights() || weight_mem[4] != WEIGHT_DEFAULT)
      abort("case snapshot needs written weights, then the reset weights");
    start_phase(1);
    first_base = 0;
    first_beats = int'(window_mem[0][15:0]);
    second_base = first_beats;
    second_beats = int'(window_mem[1][15:0]);
    first_windows = 0;
    second_windows = 0;
    alternatives = 1'b1;

    for (int shot = 0; shot < SNAPSHOT_SHOTS; shot++) begin
      write_weights(0);
      accepted = cells_accepted;
      fork
        send_beats(0, cells);

        // Timed from eight beats before cell_last, later at every shot
        begin
          while (cells_accepted < accepted + cells - 8)
            @(posedge clk);
          @(negedge clk);
          #(SNAPSHOT_START_NS + shot * SNAPSHOT_STEP_NS);
          presetn = 1'b0;
          repeat (4)
            @(negedge pclk);
          presetn = 1'b1;
          apb_access(1'b0, ID_ADDR, 32'h0, 1'b1, 1'b1, value, error);
          if (value != ID_VALUE || error)
            fail($sformatf("first access after APB reset shot %0d: ID reads %h, pslverr %b", shot,
                           value, error));
        end
      join
      while (cand_windows <= shot)
        @(posedge clk);
    end
    repeat (TAIL_CYCLES)
      @(posedge clk);
    alternatives = 1'b0;

    $display("RESETS configuration copy: %0d windows with the written weights, %0d with the reset weights",
             first_windows, second_windows);
    if (first_windows + second_windows != SNAPSHOT_SHOTS)
      fail($sformatf("%0d of %0d APB reset shots gave a whole window", first_windows + second_windows,
                     SNAPSHOT_SHOTS));
    if (first_windows == 0 || second_windows == 0)
      fail("the APB reset shots never straddled the configuration copy");
  endtask

  // Status of case fork after the given number of its windows since a core
  // reset, with the CONFLICTS that one window leaves
  function automatic logic [31:0] fork_status(input int index, input int windows,
                                              input logic [31:0] conflicts);
    logic [31:0] total;
    if (index == STATUS_COUNT - 1)
      return {16'h0, meta_mem[10][15:0]};
    if (index == CONFLICTS_INDEX)
      total = conflicts * windows;
    else
      total = meta_mem[3 + index] * windows;
    return {16'h0, total[15:0]};
  endfunction

  task automatic pulse_core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (CROSSING_HOLD)
      @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Case fork sent twice in each shot from a cleared core, with the second
  // marker beat held and then released. The core reset port falls 2 to 6
  // edges after that marker transfers, so that the reset acts while the
  // snapshot crosses to pclk, and the release is stepped over four pclk
  // phases. Every status read during and after the reset must give the
  // snapshot of one of the two markers, and never the older one after the
  // newer.
  task automatic status_crossing();
    logic [31:0] value;
    logic [31:0] conflicts;
    logic [31:0] older [STATUS_COUNT];
    logic [31:0] newer [STATUS_COUNT];
    int          cells;
    int          newer_shots;

    load_case("fork");
    if (window_total != 1 || !default_weights())
      abort("case fork must hold one window under the default weights");
    cells = window_first[1];
    write_weights(0);
    newer_shots = 0;

    // Counters cleared before the first shot
    pulse_core_reset();
    repeat (CLEAR_CYCLES)
      @(posedge clk);
    wait_core_running();

    for (int shot = 0; shot < CROSSING_DELAYS * CROSSING_PHASES; shot++) begin
      int delay;
      int phase;
      bit newer_seen;

      delay = 2 + shot / CROSSING_PHASES;
      phase = shot % CROSSING_PHASES;

      // First window and the snapshot that its marker leaves
      start_phase(2);
      send_beats(0, cells);
      while (cand_windows < 1)
        @(posedge clk);
      repeat (10)
        @(posedge pclk);
      conflicts = '0;
      for (int k = 0; k < STATUS_COUNT; k++) begin
        apb_read(WINDOWS_ADDR + 12'(4 * k), value);
        if (k == CONFLICTS_INDEX)
          conflicts = value;
        else if (value != fork_status(k, 1, 32'h0))
          fail($sformatf("%s reads %h after the first window of crossing shot %0d, expected %h",
                         status_name[k], value, shot, fork_status(k, 1, 32'h0)));
      end
      for (int k = 0; k < STATUS_COUNT; k++) begin
        older[k] = fork_status(k, 1, conflicts);
        newer[k] = fork_status(k, 2, conflicts);
      end

      // Second window, its marker held
      hold_markers = 1'b1;
      send_beats(0, cells);
      while (!cand_valid || !cand_last)
        @(posedge clk);
      repeat (CROSSING_SETTLE)
        @(posedge clk);
      @(posedge pclk);
      #(phase * CROSSING_PHASE_NS);
      drive_point();
      hold_markers = 1'b0;

      newer_seen = 1'b0;
      fork
        begin
          @(posedge clk);
          #(DRIVE_DELAY_NS);
          if (cand_windows != 2)
            fail($sformatf("the held marker beat of crossing shot %0d did not transfer at its release",
                           shot));
          repeat (delay)
            @(posedge clk);
          #(DRIVE_DELAY_NS);
          rst_n = 1'b0;
          repeat (CROSSING_HOLD)
            @(posedge clk);
          #(DRIVE_DELAY_NS);
          rst_n = 1'b1;
        end

        for (int round = 0; round < CROSSING_ROUNDS; round++)
          for (int k = 0; k < STATUS_COUNT; k++) begin
            apb_read(WINDOWS_ADDR + 12'(4 * k), value);
            if (value != newer[k] && value != older[k])
              fail($sformatf("%s reads %h with the core reset %0d edges after the marker (phase %0d), expected %h or %h",
                             status_name[k], value, delay, phase, newer[k], older[k]));
            else if (value != older[k])
              newer_seen = 1'b1;
            else if (value != newer[k] && newer_seen)
              fail($sformatf("%s reads %h again after %h with the core reset %0d edges after the marker (phase %0d)",
                             status_name[k], value, newer[k], delay, phase));
          end
      join
      newer_shots += newer_seen;

      repeat (CLEAR_CYCLES)
        @(posedge clk);
      wait_core_running();
    end
    $display("RESETS status crossing: %0d shots, %0d showed the last snapshot, %0d only the one before",
             CROSSING_DELAYS * CROSSING_PHASES, newer_shots,
             CROSSING_DELAYS * CROSSING_PHASES - newer_shots);
  endtask

  // ------------------------------------------------------------------------
  // APB reset alone
  // ------------------------------------------------------------------------
  // The case's windows queued while the APB domain is held in reset. The
  // core takes the reset weights at each window start, so every window after
  // the first, which the case keeps under the reset weights, must leave
  // before the release and no beat may wait longer than a core busy time.
  task automatic run_apbhold();
    logic [31:0] conflicts;
    logic [31:0] value;
    logic        error;
    int          longest_stall;
    int          windows_out;
    int          ready_cycles;
    int unsigned release_cycle;

    load_case("apbhold");
    if (!default_weights())
      abort("case apbhold must use the default weights");
    quiet_limit = APB_HOLD_CYCLES + QUIET_LIMIT;

    start_phase(1);
    longest_stall = 0;
    windows_out = 0;
    fork
      send_case(1);
      wait_cands_done();

      begin
        while (cell_windows < 1)
          @(posedge clk);
        repeat (APB_HOLD_LEAD)
          @(posedge clk);
        if (cand_windows != 0)
          fail("the first window of case apbhold left before the APB reset");
        @(negedge pclk);
        presetn = 1'b0;
        repeat (APB_HOLD_CYCLES) begin
          @(posedge clk);
          if (stall_cycles > longest_stall)
            longest_stall = stall_cycles;
        end
        windows_out = cand_windows;
        @(negedge pclk);
        presetn = 1'b1;
        apb_access(1'b0, ID_ADDR, 32'h0, 1'b1, 1'b1, value, error);
        if (value != ID_VALUE || error)
          fail($sformatf("first access after the held APB reset: ID reads %h, pslverr %b", value, error));
      end
    join
    $display("APBHOLD %0d of %0d windows left during the APB reset of %0d cycles, input stalled for up to %0d cycles",
             windows_out, window_total, APB_HOLD_CYCLES, longest_stall);
    if (windows_out != window_total)
      fail($sformatf("%0d of %0d candidate windows left while the APB reset was held for %0d cycles",
                     windows_out, window_total, APB_HOLD_CYCLES));
    if (longest_stall > STALL_CYCLES)
      fail($sformatf("cell_ready low for %0d cycles with a beat waiting while the APB reset was held",
                     longest_stall));

    // The markers that left during the reset may give one snapshot after
    // the release, so the status reads 0 or the case's totals
    apb_expect(CORE_ADDR, 32'h1, "CORE after the held APB reset");
    for (int j = 0; j < 4; j++)
      apb_expect(WEIGHT0_ADDR + 12'(4 * j), WEIGHT_DEFAULT, $sformatf("WEIGHT%0d", j));
    if (windows_out == window_total) begin
      int totals;
      int zeros;
      repeat (10)
        @(posedge pclk);
      totals = 0;
      zeros = 0;
      for (int k = 0; k < STATUS_COUNT; k++) begin
        apb_read(WINDOWS_ADDR + 12'(4 * k), value);
        if (k == CONFLICTS_INDEX)
          continue;
        totals += value == expected_status(k, 1, 0);
        zeros += value == 32'h0;
      end
      if (totals == STATUS_COUNT - 1)
        $display("APBHOLD status after the held APB reset shows the case's totals");
      else if (zeros == STATUS_COUNT - 1)
        $display("APBHOLD status after the held APB reset reads 0");
      else
        fail("status after the held APB reset is neither 0 nor the case's totals in every register");
    end

    // Core reset pulsed inside an APB reset. The core clears the claimed-hit
    // SRAMs in 256 cycles and takes the reset weights at once, since no
    // acknowledge comes from the APB domain, so 400 cycles from the internal
    // release cover the clear, the copy and its synchronizers.
    @(negedge pclk);
    presetn = 1'b0;
    repeat (10)
      @(negedge pclk);
    pulse_core_reset();
    ready_cycles = -2;
    while (!cell_ready && ready_cycles < CORE_READY_LIMIT) begin
      @(negedge clk);
      ready_cycles++;
    end
    if (cell_ready) begin
      $display("APBHOLD cell_ready rose %0d cycles after the core reset release, APB reset held",
               ready_cycles);
    end else begin
      fail($sformatf("cell_ready still low %0d cycles after the core reset release with the APB reset held",
                     ready_cycles));
    end
    repeat (APB_HOLD_GAP - ready_cycles)
      @(posedge clk);

    // A core that waits for the APB domain raises cell_ready only after this
    // release, so the delay is printed
    @(negedge pclk);
    presetn = 1'b1;
    release_cycle = cycle;
    fork
      begin
        apb_access(1'b0, ID_ADDR, 32'h0, 1'b1, 1'b1, value, error);
        if (value != ID_VALUE || error)
          fail($sformatf("first access after the second APB reset: ID reads %h, pslverr %b", value,
                         error));
      end

      if (!cell_ready) begin
        while (!cell_ready && cycle - release_cycle < CORE_READY_LIMIT)
          @(negedge clk);
        $display("APBHOLD cell_ready rose %0d cycles after presetn", cycle - release_cycle);
      end
    join
    check_reset_values(32'h1);

    // The case again from a cleared core
    start_phase(1);
    fork
      send_case(1);
      wait_cands_done();
    join
    check_status(1, 0, conflicts);
  endtask

  // ------------------------------------------------------------------------
  // Main
  // ------------------------------------------------------------------------
  initial begin
    string test;

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    power_up(test != "apb");

    case (test)
      "workload":  run_workload();
      "random":    run_random();
      "limits":    run_limits();
      "trunk":     run_trunk();
      "ghost":     run_single("ghost", "GHOST", 1'b1);
      "short":     run_single("short", "SHORT", 1'b0);
      "fork":      run_single("fork", "FORK", 1'b0);
      "track":     run_track();
      "ordered":   run_ordered();
      "ring":      run_ring();
      "joins":     run_joins();
      "forest":    run_forest();
      "deep":      run_deep();
      "cross":     run_cross();
      "groups":    run_groups();
      "spread":    run_spread();
      "searched":  run_searched();
      "tight":     run_tight();
      "junctions": run_junctions();
      "directed":  run_directed();
      "config":    run_config();
      "resets":    run_resets();
      "testmode":  run_test_mode();
      "apb":       run_apb();
      "apbhold":   run_apbhold();
      default:     abort($sformatf("unknown test %s", test));
    endcase
    closing_resets();

    if (errors == 0)
      $display("BENCH PASS");
    else if (!stopping)
      $display("BENCH FAIL %0d errors in run %s", errors, test);
    $finish;
  end

endmodule
