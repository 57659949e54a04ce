// ==========================================================================
// tcc.sv: Kunsan-TCC sector engine top level
// ==========================================================================
module tcc #(
  parameter int LANES = 3
) (
  // Core clock and reset
  input  logic          clk,
  input  logic          rst_n,

  // Cell stream, west
  input  logic          cell_valid,
  output logic          cell_ready,
  input  logic          cell_first,
  input  logic          cell_last,
  input  logic [95:0]   cell_data,

  // Candidate stream, east
  output logic          cand_valid,
  input  logic          cand_ready,
  output logic          cand_last,
  output logic [127:0]  cand_data,

  // APB slave, south
  input  logic          pclk,
  input  logic          presetn,
  input  logic          psel,
  input  logic          penable,
  input  logic          pwrite,
  input  logic [11:0]   paddr,
  input  logic [31:0]   pwdata,
  output logic [31:0]   prdata,
  output logic          pready,
  output logic          pslverr,

  // Test, south
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

  localparam int CW    = $clog2(128 * LANES);
  localparam int LW    = $clog2(LANES);
  localparam int LINKW = 4 * (8 + LW);

  // ------------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------------

  logic core_rst_n;
  logic apb_rst_n;

  tcc_reset_sync u_core_reset (
    .clk        (clk),
    .rst_port_n (rst_n),
    .test_mode  (test_mode),
    .rst_n      (core_rst_n)
  );

  tcc_reset_sync u_apb_reset (
    .clk        (pclk),
    .rst_port_n (presetn),
    .test_mode  (test_mode),
    .rst_n      (apb_rst_n)
  );

  // Scan chains are stitched after the floorplan
  assign scan_out = 8'd0;

  // ------------------------------------------------------------------------
  // Interconnect
  // ------------------------------------------------------------------------

  logic                         core_running;
  logic                         core_free;
  logic                         clear_done;

  logic                         in_valid;
  logic                         in_ready;
  logic                         in_last;
  logic                         in_keep;
  logic [CW-1:0]                in_number;
  logic [95:0]                  in_data;

  logic [LANES-1:0]             wr_valid;
  logic [LANES-1:0]             wr_ready;
  logic [LANES-1:0]             wr_half;
  logic [LANES-1:0][6:0]        wr_slot;
  logic [LANES-1:0][47:0]       wr_cell;
  logic [LANES-1:0][LINKW-1:0]  wr_link;

  logic                         win_valid;
  logic [CW:0]                  win_cells;
  logic                         win_half;

  logic                         cfg_req;
  logic                         cfg_done;
  logic [127:0]                 weights;

  logic                         core_half;
  logic                         iter_start;
  logic [LANES-1:0][7:0]        lane_cells;
  logic [LANES-1:0]             lane_done;

  logic [LANES-1:0]             rq_valid;
  logic [LANES-1:0][LANES-1:0]  rq_bank;
  logic [LANES-1:0][6:0]        rq_slot;
  logic [LANES-1:0][6:0]        rq_own;
  logic [LANES-1:0][6:0]        visit_slot;
  logic [LANES-1:0][1:0]        rq_index;
  logic [LANES-1:0]             rq_first;
  logic [LANES-1:0]             rq_grant;

  logic                         clear_all;
  logic                         clear_raised;
  logic                         core_busy;
  logic                         rise_seen;
  logic [LW:0]                  conflicts;

  logic                         ex_start;
  logic                         ex_parity;
  logic                         ex_done;
  logic                         ex_mode;
  logic [2:0]                   ex_value;
  logic [LANES-1:0][127:0]      ex_tops;
  logic [LANES-1:0][6:0]        ex_rd_slot;
  logic [LANES-1:0][2:0]        ex_rd_count;
  logic [LANES-1:0][1:0]        ex_rd_pred;
  logic [LANES-1:0]             ex_rd_used;
  logic [LANES-1:0]             ex_rd_resolved;
  logic [LANES-1:0][6:0]        ex_probe_slot;
  logic [LANES-1:0][2:0]        ex_probe_count;
  logic [LANES-1:0]             ex_use_valid;
  logic [LANES-1:0][6:0]        ex_use_slot;
  logic                         ex_link_clear;
  logic [LANES-1:0]             ex_flag_valid;
  logic [LANES-1:0][6:0]        ex_flag_slot;
  logic [LANES-1:0]             ex_flag_linked;
  logic [LANES-1:0]             ex_flag_last;

  logic [LANES-1:0]             xr_valid;
  logic [LANES-1:0][6:0]        xr_slot;
  logic [LANES-1:0]             xr_rvalid;
  logic [LANES-1:0][47:0]       xr_cell;
  logic [LANES-1:0][LINKW-1:0]  xr_link;
  logic [LANES-1:0]             xw_valid;
  logic [LANES-1:0][6:0]        xw_slot;
  logic [LANES-1:0][LINKW-1:0]  xw_link;

  logic                         rec_valid;
  logic                         rec_ready;
  logic                         rec_parity;
  logic [6:0]                   rec_index;
  logic [127:0]                 rec_data;
  logic                         merge_valid;
  logic [6:0]                   merge_index;
  logic [127:0]                 merge_data;

  logic                         key_valid;
  logic [3:0]                   key_length;
  logic [14:0]                  key_chi2;
  logic [6:0]                   key_record;
  logic                         key_close;
  logic                         key_parity;
  logic                         sorter_empty;

  logic                         pop_valid;
  logic                         pop_ready;
  logic [6:0]                   pop_record;
  logic                         pop_end;
  logic                         pop_parity;

  logic                         out_valid;
  logic                         out_ready;
  logic                         out_last;
  logic [127:0]                 out_data;

  logic                         inc_windows;
  logic                         inc_dropped;
  logic                         inc_chains;
  logic [1:0]                   inc_joined;
  logic                         inc_overflow;
  logic                         inc_candidates;
  logic                         inc_rejected;
  logic                         iter_valid;
  logic [2:0]                   iterations;

  // ------------------------------------------------------------------------
  // Cell input and loader
  // ------------------------------------------------------------------------

  tcc_cell_in #(
    .LANES (LANES),
    .CW    (CW)
  ) u_cell_in (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .cell_valid   (cell_valid),
    .cell_ready   (cell_ready),
    .cell_first   (cell_first),
    .cell_last    (cell_last),
    .cell_data    (cell_data),
    .core_running (core_running),
    .core_free    (core_free),
    .win_valid    (win_valid),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_last      (in_last),
    .in_keep      (in_keep),
    .in_number    (in_number),
    .in_data      (in_data),
    .inc_dropped  (inc_dropped)
  );

  tcc_loader #(
    .LANES (LANES),
    .CW    (CW),
    .LW    (LW),
    .LINKW (LINKW)
  ) u_loader (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_last   (in_last),
    .in_keep   (in_keep),
    .in_number (in_number),
    .in_data   (in_data),
    .wr_valid  (wr_valid),
    .wr_ready  (wr_ready),
    .wr_half   (wr_half),
    .wr_slot   (wr_slot),
    .wr_cell   (wr_cell),
    .wr_link   (wr_link),
    .win_valid (win_valid),
    .win_cells (win_cells),
    .win_half  (win_half)
  );

  // ------------------------------------------------------------------------
  // Lanes and counter core
  // ------------------------------------------------------------------------

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    tcc_lane #(
      .LANES (LANES),
      .LW    (LW),
      .LINKW (LINKW)
    ) u_lane (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .test_mode  (test_mode),
      .wr_valid   (wr_valid[lane]),
      .wr_ready   (wr_ready[lane]),
      .wr_half    (wr_half[lane]),
      .wr_slot    (wr_slot[lane]),
      .wr_cell    (wr_cell[lane]),
      .wr_link    (wr_link[lane]),
      .core_half  (core_half),
      .win_start  (clear_all),
      .iter_start (iter_start),
      .lane_cells (lane_cells[lane]),
      .lane_done  (lane_done[lane]),
      .rq_valid   (rq_valid[lane]),
      .rq_bank    (rq_bank[lane]),
      .rq_slot    (rq_slot[lane]),
      .rq_own     (rq_own[lane]),
      .visit_slot (visit_slot[lane]),
      .rq_index   (rq_index[lane]),
      .rq_first   (rq_first[lane]),
      .rq_grant   (rq_grant[lane]),
      .xr_valid   (xr_valid[lane]),
      .xr_slot    (xr_slot[lane]),
      .xr_rvalid  (xr_rvalid[lane]),
      .xr_cell    (xr_cell[lane]),
      .xr_link    (xr_link[lane]),
      .xw_valid   (xw_valid[lane]),
      .xw_slot    (xw_slot[lane]),
      .xw_link    (xw_link[lane])
    );
  end

  tcc_counter_core #(
    .LANES (LANES),
    .LW    (LW)
  ) u_core (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .rq_valid     (rq_valid),
    .rq_bank      (rq_bank),
    .rq_slot      (rq_slot),
    .rq_own       (rq_own),
    .visit_slot   (visit_slot),
    .rq_index     (rq_index),
    .rq_first     (rq_first),
    .rq_grant     (rq_grant),
    .clear_all    (clear_all),
    .clear_raised (clear_raised),
    .busy         (core_busy),
    .rise_seen    (rise_seen),
    .conflicts    (conflicts),
    .ex_mode      (ex_mode),
    .ex_value     (ex_value),
    .ex_tops      (ex_tops),
    .ex_rd_slot   (ex_rd_slot),
    .ex_rd_count  (ex_rd_count),
    .ex_rd_pred   (ex_rd_pred),
    .ex_rd_used   (ex_rd_used),
    .ex_rd_resolved (ex_rd_resolved),
    .ex_probe_slot (ex_probe_slot),
    .ex_probe_count (ex_probe_count),
    .ex_link_clear (ex_link_clear),
    .ex_flag_valid (ex_flag_valid),
    .ex_flag_slot (ex_flag_slot),
    .ex_flag_linked (ex_flag_linked),
    .ex_flag_last (ex_flag_last),
    .ex_use_valid (ex_use_valid),
    .ex_use_slot  (ex_use_slot)
  );

  tcc_evolve_ctrl #(
    .LANES (LANES),
    .CW    (CW),
    .LW    (LW)
  ) u_evolve (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .clear_done   (clear_done),
    .core_running (core_running),
    .core_free    (core_free),
    .win_valid    (win_valid),
    .win_cells    (win_cells),
    .win_half     (win_half),
    .cfg_req      (cfg_req),
    .cfg_done     (cfg_done),
    .core_half    (core_half),
    .iter_start   (iter_start),
    .lane_cells   (lane_cells),
    .lane_done    (lane_done),
    .clear_all    (clear_all),
    .clear_raised (clear_raised),
    .core_busy    (core_busy),
    .rise_seen    (rise_seen),
    .sorter_empty (sorter_empty),
    .ex_start     (ex_start),
    .ex_parity    (ex_parity),
    .ex_done      (ex_done),
    .iter_valid   (iter_valid),
    .iterations   (iterations)
  );

  // ------------------------------------------------------------------------
  // Extraction, ranking and cleaning
  // ------------------------------------------------------------------------

  tcc_extractor #(
    .LANES (LANES),
    .LW    (LW),
    .LINKW (LINKW)
  ) u_extractor (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .ex_start     (ex_start),
    .ex_parity    (ex_parity),
    .ex_done      (ex_done),
    .ex_mode      (ex_mode),
    .weights      (weights),
    .ex_value     (ex_value),
    .ex_tops      (ex_tops),
    .ex_rd_slot   (ex_rd_slot),
    .ex_rd_count  (ex_rd_count),
    .ex_rd_pred   (ex_rd_pred),
    .ex_rd_used   (ex_rd_used),
    .ex_rd_resolved (ex_rd_resolved),
    .ex_probe_slot (ex_probe_slot),
    .ex_probe_count (ex_probe_count),
    .ex_use_valid (ex_use_valid),
    .ex_use_slot  (ex_use_slot),
    .ex_link_clear (ex_link_clear),
    .ex_flag_valid (ex_flag_valid),
    .ex_flag_slot (ex_flag_slot),
    .ex_flag_linked (ex_flag_linked),
    .ex_flag_last (ex_flag_last),
    .xr_valid     (xr_valid),
    .xr_slot      (xr_slot),
    .xr_rvalid    (xr_rvalid),
    .xr_cell      (xr_cell),
    .xr_link      (xr_link),
    .xw_valid     (xw_valid),
    .xw_slot      (xw_slot),
    .xw_link      (xw_link),
    .rec_valid    (rec_valid),
    .rec_ready    (rec_ready),
    .rec_parity   (rec_parity),
    .rec_index    (rec_index),
    .rec_data     (rec_data),
    .merge_valid  (merge_valid),
    .merge_index  (merge_index),
    .merge_data   (merge_data),
    .key_valid    (key_valid),
    .key_length   (key_length),
    .key_chi2     (key_chi2),
    .key_record   (key_record),
    .key_close    (key_close),
    .key_parity   (key_parity),
    .inc_chains   (inc_chains),
    .inc_joined   (inc_joined),
    .inc_overflow (inc_overflow)
  );

  tcc_sorter u_sorter (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .key_valid  (key_valid),
    .key_length (key_length),
    .key_chi2   (key_chi2),
    .key_record (key_record),
    .key_close  (key_close),
    .key_parity (key_parity),
    .empty      (sorter_empty),
    .pop_valid  (pop_valid),
    .pop_ready  (pop_ready),
    .pop_record (pop_record),
    .pop_end    (pop_end),
    .pop_parity (pop_parity)
  );

  tcc_cleaner u_cleaner (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .clear_done     (clear_done),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_parity     (rec_parity),
    .rec_index      (rec_index),
    .rec_data       (rec_data),
    .merge_valid    (merge_valid),
    .merge_index    (merge_index),
    .merge_data     (merge_data),
    .pop_valid      (pop_valid),
    .pop_ready      (pop_ready),
    .pop_record     (pop_record),
    .pop_end        (pop_end),
    .pop_parity     (pop_parity),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_last       (out_last),
    .out_data       (out_data),
    .sent_hits      (cand_data[111:0]),
    .inc_candidates (inc_candidates),
    .inc_rejected   (inc_rejected)
  );

  tcc_cand_out u_cand_out (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_last    (out_last),
    .out_data    (out_data),
    .cand_valid  (cand_valid),
    .cand_ready  (cand_ready),
    .cand_last   (cand_last),
    .cand_data   (cand_data),
    .window_sent (inc_windows)
  );

  // ------------------------------------------------------------------------
  // APB registers and status
  // ------------------------------------------------------------------------

  tcc_apb #(
    .LANES (LANES),
    .LW    (LW)
  ) u_apb (
    .pclk           (pclk),
    .prst_n         (apb_rst_n),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .paddr          (paddr),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .core_running   (core_running),
    .cfg_req        (cfg_req),
    .cfg_done       (cfg_done),
    .weights        (weights),
    .inc_windows    (inc_windows),
    .inc_dropped    (inc_dropped),
    .inc_chains     (inc_chains),
    .inc_joined     (inc_joined),
    .inc_overflow   (inc_overflow),
    .inc_candidates (inc_candidates),
    .inc_rejected   (inc_rejected),
    .conflicts      (conflicts),
    .iter_valid     (iter_valid),
    .iterations     (iterations)
  );

endmodule
