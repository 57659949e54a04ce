// ==========================================================================
// tcc_cell_in.sv: west skid buffer and window framing
// ==========================================================================
module tcc_cell_in #(
  parameter int LANES = 3,
  parameter int CW    = 9
) (
  input  logic          clk,
  input  logic          rst_n,

  // West port
  input  logic          cell_valid,
  output logic          cell_ready,
  input  logic          cell_first,
  input  logic          cell_last,
  input  logic [95:0]   cell_data,

  // Core state
  input  logic          core_running,
  input  logic          core_free,
  input  logic          win_valid,

  // Numbered cells to the loader
  output logic          in_valid,
  input  logic          in_ready,
  output logic          in_last,
  output logic          in_keep,
  output logic [CW-1:0] in_number,
  output logic [95:0]   in_data,

  // Status
  output logic          inc_dropped
);

  localparam int CAPACITY = 128 * LANES;

  // ------------------------------------------------------------------------
  // Port handshake
  // ------------------------------------------------------------------------

  // This is the block's only combinational port-to-port path. A beat with
  // cell_last waits at the port until the core can start its window.
  logic ready_any;
  logic last_free;
  logic accept;

  assign cell_ready = ready_any && (!cell_last || last_free);
  assign accept     = cell_valid && cell_ready;

  // ------------------------------------------------------------------------
  // Framing
  // ------------------------------------------------------------------------

  logic          realigning;
  logic          full;
  logic [CW-1:0] number;
  logic          skip;
  logic          close;
  logic          pass;
  logic          window_pending;

  // Beats before the first cell_first after a reset belong to a cut window
  assign skip  = realigning && !cell_first;
  assign close = accept && cell_last && !skip;
  assign pass  = accept && !skip && (!full || cell_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      realigning     <= 1'b1;
      full           <= 1'b0;
      number         <= '0;
      window_pending <= 1'b0;
      last_free      <= 1'b0;
      inc_dropped    <= 1'b0;
    end else begin
      if (accept && cell_first) begin
        realigning <= 1'b0;
      end
      if (close) begin
        full   <= 1'b0;
        number <= '0;
      end else if (pass && number == CW'(CAPACITY - 1)) begin
        full <= 1'b1;
      end else if (pass) begin
        number <= number + 1'b1;
      end
      if (close) begin
        window_pending <= 1'b1;
      end else if (win_valid) begin
        window_pending <= 1'b0;
      end
      last_free   <= core_free && !window_pending && !close;
      inc_dropped <= accept && (skip || full);
    end
  end

  // ------------------------------------------------------------------------
  // Skid buffer
  // ------------------------------------------------------------------------

  logic          drain;
  logic          skid_valid;
  logic          skid_last;
  logic          skid_keep;
  logic [CW-1:0] skid_number;
  logic [95:0]   skid_data;

  assign drain = !in_valid || in_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid    <= 1'b0;
      in_last     <= 1'b0;
      in_keep     <= 1'b0;
      in_number   <= '0;
      in_data     <= '0;
      skid_valid  <= 1'b0;
      skid_last   <= 1'b0;
      skid_keep   <= 1'b0;
      skid_number <= '0;
      skid_data   <= '0;
      ready_any   <= 1'b0;
    end else begin
      if (drain && skid_valid) begin
        in_valid   <= 1'b1;
        in_last    <= skid_last;
        in_keep    <= skid_keep;
        in_number  <= skid_number;
        in_data    <= skid_data;
        skid_valid <= 1'b0;
      end else if (drain) begin
        in_valid <= pass;
        if (pass) begin
          in_last   <= cell_last;
          in_keep   <= !full;
          in_number <= number;
          in_data   <= cell_data;
        end
      end else if (pass) begin
        skid_valid  <= 1'b1;
        skid_last   <= cell_last;
        skid_keep   <= !full;
        skid_number <= number;
        skid_data   <= cell_data;
      end
      ready_any <= core_running && !((skid_valid || pass) && !drain);
    end
  end

endmodule
