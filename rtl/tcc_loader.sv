// ==========================================================================
// tcc_loader.sv: deals cells to lanes and writes lane SRAMs
// ==========================================================================
module tcc_loader #(
  parameter int LANES = 3,
  parameter int CW    = 9,
  parameter int LW    = 2,
  parameter int LINKW = 40
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // Numbered cells from the input
  input  logic                         in_valid,
  output logic                         in_ready,
  input  logic                         in_last,
  input  logic                         in_keep,
  input  logic [CW-1:0]                in_number,
  input  logic [95:0]                  in_data,

  // Lane SRAM writes
  output logic [LANES-1:0]             wr_valid,
  input  logic [LANES-1:0]             wr_ready,
  output logic [LANES-1:0]             wr_half,
  output logic [LANES-1:0][6:0]        wr_slot,
  output logic [LANES-1:0][47:0]       wr_cell,
  output logic [LANES-1:0][LINKW-1:0]  wr_link,

  // Window hand-over to evolution control
  output logic                         win_valid,
  output logic [CW:0]                  win_cells,
  output logic                         win_half
);

  localparam int CAPACITY = 128 * LANES;
  localparam int NW       = 8 + LW;

  // ------------------------------------------------------------------------
  // Placement and link conversion
  // ------------------------------------------------------------------------

  logic [LW-1:0]    target;
  logic [6:0]       target_slot;
  logic [LINKW-1:0] link;

  assign target      = LW'(in_number % CW'(LANES));
  assign target_slot = 7'(in_number / CW'(LANES));

  // Neighbor numbers past the cell's own never count, so only the low CW
  // bits of a used neighbor need converting
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [10:0]   number;
      logic [CW-1:0] short_number;
      number       = in_data[48 + 12 * j +: 11];
      short_number = number[CW-1:0];
      link[NW * j + NW - 1] = in_data[48 + 12 * j + 11] && number < 11'(in_number);
      link[NW * j + 7 +: LW] = LW'(short_number % CW'(LANES));
      link[NW * j +: 7]      = 7'(short_number / CW'(LANES));
    end
  end

  // ------------------------------------------------------------------------
  // Lane writes
  // ------------------------------------------------------------------------

  // Every lane has a one-entry write buffer with a registered ready, so the
  // paths to the far lanes run from register to register. Consecutive cells
  // go to different lanes, so a ready that is one cycle old is never stale
  // for the next cell of the same lane.
  logic             take;
  logic             closing;
  logic             load_half;
  logic [6:0]       send_slot;
  logic [47:0]      send_cell;
  logic [LINKW-1:0] send_link;

  assign in_ready = !closing && (!in_keep || wr_ready[target]);
  assign take     = in_valid && in_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid  <= '0;
      send_slot <= '0;
      send_cell <= '0;
      send_link <= '0;
    end else begin
      wr_valid <= '0;
      if (take && in_keep) begin
        wr_valid[target] <= 1'b1;
        send_slot        <= target_slot;
        send_cell        <= in_data[47:0];
        send_link        <= link;
      end
    end
  end

  assign wr_half = {LANES{load_half}};
  assign wr_slot = {LANES{send_slot}};
  assign wr_cell = {LANES{send_cell}};
  assign wr_link = {LANES{send_link}};

  // ------------------------------------------------------------------------
  // Window close
  // ------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closing   <= 1'b0;
      load_half <= 1'b0;
      win_valid <= 1'b0;
      win_cells <= '0;
      win_half  <= 1'b0;
    end else begin
      win_valid <= 1'b0;
      if (take && in_last) begin
        closing   <= 1'b1;
        win_cells <= in_keep ? (CW + 1)'(in_number) + 1'b1 : (CW + 1)'(CAPACITY);
      end
      if (closing && wr_valid == '0 && wr_ready == '1) begin
        closing   <= 1'b0;
        win_valid <= 1'b1;
        win_half  <= load_half;
        load_half <= !load_half;
      end
    end
  end

endmodule
