// ==========================================================================
// tcc_cleaner.sv: claimed-hit check, candidate and claimed SRAMs
// ==========================================================================
module tcc_cleaner (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,

  // Start-up clear of both claimed-hit SRAMs
  output logic          clear_done,

  // Chain records from the extractor
  input  logic          rec_valid,
  output logic          rec_ready,
  input  logic          rec_parity,
  input  logic [6:0]    rec_index,
  input  logic [127:0]  rec_data,

  // Reads of earlier records by the extractor
  input  logic          merge_valid,
  input  logic [6:0]    merge_index,
  output logic [127:0]  merge_data,

  // Ranked keys from the sorter
  input  logic          pop_valid,
  output logic          pop_ready,
  input  logic [6:0]    pop_record,
  input  logic          pop_end,
  input  logic          pop_parity,

  // Candidates to the output buffer
  output logic          out_valid,
  input  logic          out_ready,
  output logic          out_last,
  output logic [127:0]  out_data,

  // Hits and count of the last candidate, held by the output buffer
  input  logic [111:0]  sent_hits,

  // Status
  output logic          inc_candidates,
  output logic          inc_rejected
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    WAIT,
    DECIDE,
    MARK
  } state_t;

  state_t state;

  // ------------------------------------------------------------------------
  // Shared signals
  // ------------------------------------------------------------------------

  logic              window_parity;
  logic              pop_take;
  logic              fetch_start;
  logic [2:0]        fetch_stage;
  logic              record_ready;
  logic [1:0]        clear_busy;
  logic [1:0][7:0]   clear_addr;
  logic              write_busy;
  logic [3:0]        hit_slot;
  logic [11:0]       hit;
  logic [3:0]        hit_count;
  logic              read_issue;
  logic              slot_last;
  logic              claimed;
  logic [63:0]       record_low;
  logic [63:0]       record_high;
  logic [1:0][63:0]  cand_rdata;
  logic [1:0][15:0]  claim_rdata;

  // ------------------------------------------------------------------------
  // Record writes from the extractor
  // ------------------------------------------------------------------------

  // A record is written to both candidate SRAMs in one cycle. Extraction
  // starts only when the sorter is empty, so record writes and fetches never
  // meet, and a fetch still takes the port first.
  logic fetch_issue;

  assign rec_ready = ~fetch_issue;

  // ------------------------------------------------------------------------
  // Key pops and record fetch
  // ------------------------------------------------------------------------

  // A window starts only when the clear of its claimed-hit SRAM is complete
  logic decided;

  assign decided   = (state == DECIDE) & (claimed | out_ready);
  assign pop_ready = ((state == IDLE) | decided) & ~clear_busy[pop_parity];

  assign pop_take    = pop_valid & pop_ready;
  assign fetch_start = pop_take & ~pop_end;

  // Both words are read in the pop cycle. Word 0 is kept in record_low, word
  // 1 stays in the SRAM wrapper's read register until the next fetch.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_parity <= 1'b0;
      fetch_stage   <= '0;
      record_ready  <= 1'b0;
    end else begin
      if (pop_take) begin
        window_parity <= pop_parity;
      end
      fetch_stage <= {fetch_stage[1:0], fetch_start};
      if (fetch_start) begin
        record_ready <= 1'b0;
      end else if (fetch_stage[2]) begin
        record_ready <= 1'b1;
      end
    end
  end

  // Record low word, cleared for the marker beat
  logic        low_clk;
  logic        low_load;
  logic        marker_pop;

  assign marker_pop = pop_take & pop_end;
  assign low_load   = fetch_stage[2] | marker_pop;

  tcc_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (low_load),
    .test_enable (test_mode),
    .gclk        (low_clk)
  );

  always_ff @(posedge low_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_low <= '0;
    end else begin
      record_low <= cand_rdata[0] & {64{fetch_stage[2]}};
    end
  end

  logic marking;

  assign marking     = (state == MARK);
  assign record_high = cand_rdata[1] & {64{~marking}};

  // ------------------------------------------------------------------------
  // Stored record to candidate word
  // ------------------------------------------------------------------------

  // A record keeps its sum unsaturated and, below nine hits, its hit count in
  // slot 8. The candidate word takes the count, a clear slot 8 and the
  // chi-square saturated to 15 bits.
  logic         record_full;
  logic [17:0]  record_sum;
  logic [3:0]   record_count;
  logic [14:0]  record_chi2;
  logic [107:0] record_hits;
  logic [127:0] candidate;

  assign record_full  = record_high[63];
  assign record_sum   = record_high[61:44];
  assign record_count = record_full ? 4'd9 : record_high[35:32];
  assign record_chi2  = (record_sum > 18'd32767) ? 15'h7FFF : record_sum[14:0];
  assign record_hits  = {record_high[43:36] & {8{record_full}},
                         record_high[35:32] & {4{record_full}},
                         record_high[31:0], record_low};
  assign candidate    = {1'b0, record_chi2, record_count, record_hits};

  // ------------------------------------------------------------------------
  // Hit select
  // ------------------------------------------------------------------------

  // Reads take the hits from the fetched record, claim writes take them from
  // the output buffer, because the next record is fetched during the writes.
  logic [111:0] hit_source;

  assign hit_source = write_busy ? sent_hits : candidate[111:0];
  assign hit_count  = hit_source[111:108];

  always_comb begin
    hit = hit_source[11:0];
    for (int j = 1; j < 9; j++) begin
      if (hit_slot == 4'(j)) begin
        hit = hit_source[12 * j +: 12];
      end
    end
  end

  assign read_issue = (state == READ) & record_ready & ~write_busy;
  assign slot_last  = ({1'b0, hit_slot} + 5'd1 >= {1'b0, hit_count});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_slot   <= '0;
      write_busy <= 1'b0;
    end else begin
      if (state == DECIDE) begin
        hit_slot <= '0;
      end else if (write_busy) begin
        hit_slot <= slot_last ? 4'd0 : hit_slot + 4'd1;
      end else if (read_issue) begin
        hit_slot <= slot_last ? 4'd0 : hit_slot + 4'd1;
      end
      if (inc_candidates) begin
        write_busy <= 1'b1;
      end else if (slot_last) begin
        write_busy <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Claimed-flag check
  // ------------------------------------------------------------------------

  logic [2:0]       check_valid;
  logic [2:0][3:0]  check_bit;
  logic [15:0]      flags;

  assign flags = window_parity ? claim_rdata[1] : claim_rdata[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= '0;
      check_bit   <= '0;
      claimed     <= 1'b0;
    end else begin
      check_valid <= {check_valid[1:0], read_issue};
      check_bit   <= {check_bit[1:0], hit[3:0]};
      if (fetch_start) begin
        claimed <= 1'b0;
      end else if (check_valid[2] & flags[check_bit[2]]) begin
        claimed <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Chain sequence
  // ------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (pop_take) begin
            state <= pop_end ? MARK : READ;
          end
        end
        DECIDE: begin
          if (pop_take) begin
            state <= pop_end ? MARK : READ;
          end else if (decided) begin
            state <= IDLE;
          end
        end
        READ: begin
          if (read_issue & slot_last) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (!check_valid[0] && !check_valid[1]) begin
            state <= DECIDE;
          end
        end
        MARK: begin
          if (out_ready && !write_busy) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign inc_rejected   = (state == DECIDE) & claimed;
  assign inc_candidates = (state == DECIDE) & ~claimed & out_ready;
  assign out_valid      = ((state == DECIDE) & ~claimed) | (marking & ~write_busy);
  assign out_last       = marking;
  assign out_data       = candidate;

  // ------------------------------------------------------------------------
  // Claimed-hit clears
  // ------------------------------------------------------------------------

  logic marker_sent;

  assign marker_sent = marking & out_ready & ~write_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_busy <= 2'b11;
      clear_addr <= '0;
      clear_done <= 1'b0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (marker_sent && window_parity == 1'(p)) begin
          clear_busy[p] <= 1'b1;
          clear_addr[p] <= '0;
        end else if (clear_busy[p]) begin
          clear_busy[p] <= (clear_addr[p] != 8'hff);
          clear_addr[p] <= clear_addr[p] + 8'd1;
        end
      end
      if (clear_busy == 2'b00) begin
        clear_done <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Candidate and claimed-hit SRAMs
  // ------------------------------------------------------------------------

  logic [7:0]  cand_addr;
  logic [15:0] claim_mask;

  assign fetch_issue = fetch_start;
  assign claim_mask  = 16'd1 << hit[3:0];

  always_comb begin
    if (fetch_issue) begin
      cand_addr = {pop_parity, pop_record};
    end else if (rec_valid) begin
      cand_addr = {rec_parity, rec_index};
    end else begin
      cand_addr = {rec_parity, merge_index};
    end
  end

  // Word k of every record sits in candidate SRAM k
  for (genvar k = 0; k < 2; k++) begin : g_word
    tcc_sram_256x64 u_cand_sram (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .enable    (fetch_issue | rec_valid | merge_valid),
      .write     (~fetch_issue & rec_valid),
      .addr      (cand_addr),
      .wdata     (rec_data[64 * k +: 64]),
      .wmask     ({64{1'b1}}),
      .rdata     (cand_rdata[k])
    );
  end

  assign merge_data = {cand_rdata[1], cand_rdata[0]};

  for (genvar p = 0; p < 2; p++) begin : g_parity
    logic        claim_access;
    logic        claim_enable;
    logic        claim_write;
    logic [7:0]  claim_addr;
    logic [15:0] claim_wdata;
    logic [15:0] claim_wmask;

    assign claim_access = (read_issue | write_busy) & (window_parity == 1'(p));
    assign claim_enable = clear_busy[p] | claim_access;
    assign claim_write  = clear_busy[p] | write_busy;
    assign claim_addr   = clear_busy[p] ? clear_addr[p] : hit[11:4];
    assign claim_wdata  = {16{~clear_busy[p]}};
    assign claim_wmask  = claim_mask | {16{clear_busy[p]}};

    tcc_sram_256x16 u_claim_sram (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .enable    (claim_enable),
      .write     (claim_write),
      .addr      (claim_addr),
      .wdata     (claim_wdata),
      .wmask     (claim_wmask),
      .rdata     (claim_rdata[p])
    );
  end

endmodule
