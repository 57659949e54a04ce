// ==========================================================================
// tcc_lane.sv: lane sequencer with its link and cell-list SRAMs
// ==========================================================================
module tcc_lane #(
  parameter int LANES = 3,
  parameter int LW    = 2,
  parameter int LINKW = 40
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  // Loader writes, lowest priority
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic             wr_half,
  input  logic [6:0]       wr_slot,
  input  logic [47:0]      wr_cell,
  input  logic [LINKW-1:0] wr_link,

  // Iteration control
  input  logic             core_half,
  input  logic             win_start,
  input  logic             iter_start,
  input  logic [7:0]       lane_cells,
  output logic             lane_done,

  // Counter requests to the core
  output logic             rq_valid,
  output logic [LANES-1:0] rq_bank,
  output logic [6:0]       rq_slot,
  output logic [6:0]       rq_own,
  output logic [6:0]       visit_slot,
  output logic [1:0]       rq_index,
  output logic             rq_first,
  input  logic             rq_grant,

  // Extraction reads, highest priority, data three cycles later
  input  logic             xr_valid,
  input  logic [6:0]       xr_slot,
  output logic             xr_rvalid,
  output logic [47:0]      xr_cell,
  output logic [LINKW-1:0] xr_link,

  // Extraction link writes, after extraction reads
  input  logic             xw_valid,
  input  logic [6:0]       xw_slot,
  input  logic [LINKW-1:0] xw_link
);

  localparam int NW    = 8 + LW;
  localparam int DEPTH = 4;

  // ------------------------------------------------------------------------
  // SRAM ports
  // ------------------------------------------------------------------------

  logic             fetch;
  logic [6:0]       fetch_slot;
  logic             write;
  logic             buffer_valid;
  logic             buffer_half;
  logic [6:0]       buffer_slot;
  logic [47:0]      buffer_cell;
  logic [LINKW-1:0] buffer_link;
  logic [7:0]       link_addr;
  logic [7:0]       cell_addr;
  logic [47:0]      link_rdata;
  logic [47:0]      cell_rdata;

  // Loader cell waits here for a free cycle of both SRAM ports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_valid <= 1'b0;
      buffer_half  <= 1'b0;
      buffer_slot  <= '0;
      buffer_cell  <= '0;
      buffer_link  <= '0;
    end else if (wr_valid) begin
      buffer_valid <= 1'b1;
      buffer_half  <= wr_half;
      buffer_slot  <= wr_slot;
      buffer_cell  <= wr_cell;
      buffer_link  <= wr_link;
    end else if (write) begin
      buffer_valid <= 1'b0;
    end
  end

  assign wr_ready = !buffer_valid;
  assign write    = buffer_valid && !xr_valid && !xw_valid && !fetch;

  always_comb begin
    if (xr_valid) begin
      link_addr = {core_half, xr_slot};
    end else if (xw_valid) begin
      link_addr = {core_half, xw_slot};
    end else if (fetch) begin
      link_addr = {core_half, fetch_slot};
    end else begin
      link_addr = {buffer_half, buffer_slot};
    end
  end

  assign cell_addr = xr_valid ? {core_half, xr_slot} : {buffer_half, buffer_slot};

  tcc_sram_256x48 u_link_sram (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .enable    (xr_valid || xw_valid || fetch || write),
    .write     (!xr_valid && (xw_valid || write)),
    .addr      (link_addr),
    .wdata     (xw_valid ? 48'(xw_link) : 48'(buffer_link)),
    .wmask     ({48{1'b1}}),
    .rdata     (link_rdata)
  );

  tcc_sram_256x48 u_cell_sram (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .enable    (xr_valid || write),
    .write     (write),
    .addr      (cell_addr),
    .wdata     (buffer_cell),
    .wmask     ({48{1'b1}}),
    .rdata     (cell_rdata)
  );

  // ------------------------------------------------------------------------
  // Read tracking
  // ------------------------------------------------------------------------

  logic [2:0] xr_pipe;
  logic [2:0] fetch_pipe;
  logic       arrive;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xr_pipe    <= '0;
      fetch_pipe <= '0;
    end else begin
      xr_pipe <= {xr_pipe[1:0], xr_valid};
      if (win_start) begin
        fetch_pipe <= '0;
      end else begin
        fetch_pipe <= {fetch_pipe[1:0], fetch};
      end
    end
  end

  assign xr_rvalid = xr_pipe[2];
  assign xr_cell   = cell_rdata;
  assign xr_link   = link_rdata[LINKW-1:0];
  assign arrive    = fetch_pipe[2];

  // ------------------------------------------------------------------------
  // Link word prefetch
  // ------------------------------------------------------------------------

  // Reads run ahead of the requests and wrap to slot 0 for the next
  // iteration. A word can be taken from the read register in the cycle it
  // arrives, so four credits cover the three-cycle latency without a bubble.
  logic [2:0]                        credits;
  logic [DEPTH-1:0][LINKW-1:0]       queue;
  logic [$clog2(DEPTH)-1:0]          queue_write;
  logic [$clog2(DEPTH)-1:0]          queue_read;
  logic [2:0]                        queue_count;
  logic [LINKW-1:0]                  head;
  logic                              head_valid;
  logic                              pop;

  assign fetch = lane_cells != 8'd0 && credits != 3'(DEPTH) && !xr_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_slot  <= '0;
      credits     <= '0;
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
    end else if (win_start) begin
      fetch_slot  <= '0;
      credits     <= '0;
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
    end else begin
      if (fetch) begin
        if ({1'b0, fetch_slot} == lane_cells - 8'd1) begin
          fetch_slot <= '0;
        end else begin
          fetch_slot <= fetch_slot + 7'd1;
        end
      end
      if (arrive) begin
        queue_write <= queue_write + 1'b1;
      end
      if (pop) begin
        queue_read <= queue_read + 1'b1;
      end
      credits     <= credits + 3'(fetch) - 3'(pop);
      queue_count <= queue_count + 3'(arrive) - 3'(pop);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue <= '0;
    end else if (arrive) begin
      queue[queue_write] <= link_rdata[LINKW-1:0];
    end
  end

  assign head       = queue_count == 3'd0 ? link_rdata[LINKW-1:0] : queue[queue_read];
  assign head_valid = queue_count != 3'd0 || arrive;

  // ------------------------------------------------------------------------
  // Request sequencing
  // ------------------------------------------------------------------------

  logic       running;
  logic [6:0] cell_slot;
  logic       last_cell;
  logic [3:0] taken;
  logic [3:0] usable;
  logic [1:0] pick;
  logic [3:0] pick_mask;
  logic       advance;
  logic       load;
  logic       request;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      usable[j] = head[NW * j + NW - 1] && !taken[j];
    end
  end

  always_comb begin
    pick = 2'd0;
    for (int j = 3; j >= 0; j--) begin
      if (usable[j]) begin
        pick = 2'(j);
      end
    end
  end

  assign pick_mask = 4'b0001 << pick;
  assign last_cell = {1'b0, cell_slot} == lane_cells - 8'd1;
  assign advance   = !rq_valid || rq_grant;
  assign load      = advance && running && head_valid;
  assign request   = load && usable != 4'd0;

  // Every count is 0 in the first iteration, so the lowest used neighbor
  // always matches and a cell needs one request there. A cell without used
  // neighbors takes one load with no request.
  logic first_pass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_pass <= 1'b0;
    end else if (win_start) begin
      first_pass <= 1'b1;
    end else if (iter_start) begin
      first_pass <= 1'b0;
    end
  end

  assign pop = load && (first_pass || (usable & ~pick_mask) == 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running   <= 1'b0;
      cell_slot <= '0;
      taken     <= '0;
    end else if (win_start || iter_start) begin
      running   <= lane_cells != 8'd0;
      cell_slot <= '0;
      taken     <= '0;
    end else begin
      if (load) begin
        taken <= pop ? 4'd0 : taken | pick_mask;
      end
      if (pop) begin
        cell_slot <= last_cell ? 7'd0 : cell_slot + 7'd1;
        running   <= !last_cell;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rq_valid <= 1'b0;
      rq_bank  <= '0;
      rq_slot  <= '0;
      rq_own   <= '0;
      rq_index <= '0;
      rq_first <= 1'b0;
    end else if (advance) begin
      rq_valid <= request;
      rq_bank  <= request ? LANES'(1) << head[NW * pick + 7 +: LW] : '0;
      if (load) begin
        rq_slot  <= head[NW * pick +: 7];
        rq_own   <= cell_slot;
        rq_index <= pick;
        rq_first <= taken == 4'd0;
      end
    end
  end

  assign visit_slot = cell_slot;

  // ------------------------------------------------------------------------
  // Iteration end
  // ------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_done <= 1'b0;
    end else if (iter_start) begin
      lane_done <= 1'b0;
    end else if (!running && advance) begin
      lane_done <= 1'b1;
    end
  end

endmodule
