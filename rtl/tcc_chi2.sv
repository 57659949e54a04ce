// ==========================================================================
// tcc_chi2.sv: weighted kink score, two-stage multipliers
// ==========================================================================
module tcc_chi2 #(
  parameter int PAIRS = 2,
  parameter int TAGW  = 3,
  parameter int TAGS  = 1 << TAGW
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,
  input  logic [127:0]                weights,

  // Slope differences of consecutive cells, layer of the outer cell
  input  logic                        pair_pending,
  input  logic [PAIRS-1:0]            pair_valid,
  input  logic [PAIRS-1:0][TAGW-1:0]  pair_tag,
  input  logic [PAIRS-1:0][3:0]       pair_layer,
  input  logic [PAIRS-1:0][10:0]      pair_delta_a,
  input  logic [PAIRS-1:0][10:0]      pair_delta_b,

  // Saturated terms, five cycles after each pair. The tag leaves decoded,
  // because the term's walker select feeds each walker's sum adder.
  output logic [PAIRS-1:0]            term_valid,
  output logic [PAIRS-1:0][TAGS-1:0]  term_hot,
  output logic [PAIRS-1:0][14:0]      term
);

  // ------------------------------------------------------------------------
  // Pipeline clock
  // ------------------------------------------------------------------------

  logic [PAIRS-1:0] stage_busy;
  logic             gate_enable;
  logic             gclk;

  // The gate opens for any kink waiting to issue, a register, because the
  // issue itself arrives too late for the gate's latch
  assign gate_enable = pair_pending || |stage_busy;

  tcc_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gclk        (gclk)
  );

  // ------------------------------------------------------------------------
  // One pipeline per pair port
  // ------------------------------------------------------------------------

  for (genvar port = 0; port < PAIRS; port++) begin : g_pair

    logic                    valid1;
    logic [TAGW-1:0]         tag1;
    logic [7:0]              weight1;
    logic signed [10:0]      delta_a1;
    logic signed [10:0]      delta_b1;

    logic                    valid2;
    logic [TAGW-1:0]         tag2;
    logic [7:0]              weight2;
    logic signed [11:0]      high_a2;
    logic signed [11:0]      high_b2;
    logic signed [11:0]      cross_a2;
    logic signed [11:0]      cross_b2;
    logic [9:0]              low_a2;
    logic [9:0]              low_b2;

    logic                    valid3;
    logic [TAGW-1:0]         tag3;
    logic [7:0]              weight3;
    logic [20:0]             kink3;

    logic                    valid4;
    logic [TAGW-1:0]         tag4;
    logic [24:0]             upper4;
    logic [24:0]             lower4;

    logic                    valid5;
    logic [TAGS-1:0]         hot5;
    logic [14:0]             term5;

    logic signed [5:0]       split_high_a;
    logic signed [5:0]       split_high_b;
    logic [4:0]              split_low_a;
    logic [4:0]              split_low_b;
    logic [20:0]             kink_sum;
    logic [20:0]             scaled;
    logic [7:0]              unused_fraction;

    // Squares split at bit 5: x^2 = 1024 h^2 + 64 h l + l^2, h signed, l unsigned
    assign split_high_a = delta_a1[10:5];
    assign split_high_b = delta_b1[10:5];
    assign split_low_a  = delta_a1[4:0];
    assign split_low_b  = delta_b1[4:0];

    // Kink sum of both slopes, below 2^21 so the top bits drop out
    assign kink_sum = ((21'(high_a2) + 21'(high_b2)) << 10)
                    + ((21'(cross_a2) + 21'(cross_b2)) << 6)
                    + 21'(low_a2)
                    + 21'(low_b2);

    // Weight in two nibbles, shift by 8, saturate
    assign {scaled, unused_fraction} = {upper4, 4'd0} + 29'(lower4);

    // Stage 1: weight and differences
    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        valid1   <= 1'b0;
        tag1     <= '0;
        weight1  <= '0;
        delta_a1 <= '0;
        delta_b1 <= '0;
      end else begin
        valid1   <= pair_valid[port];
        tag1     <= pair_tag[port];
        weight1  <= weights[8 * pair_layer[port] +: 8];
        delta_a1 <= pair_delta_a[port];
        delta_b1 <= pair_delta_b[port];
      end
    end

    // Stage 2: partial squares
    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        valid2   <= 1'b0;
        tag2     <= '0;
        weight2  <= '0;
        high_a2  <= '0;
        high_b2  <= '0;
        cross_a2 <= '0;
        cross_b2 <= '0;
        low_a2   <= '0;
        low_b2   <= '0;
      end else begin
        valid2   <= valid1;
        tag2     <= tag1;
        weight2  <= weight1;
        high_a2  <= split_high_a * split_high_a;
        high_b2  <= split_high_b * split_high_b;
        cross_a2 <= split_high_a * $signed({1'b0, split_low_a});
        cross_b2 <= split_high_b * $signed({1'b0, split_low_b});
        low_a2   <= split_low_a * split_low_a;
        low_b2   <= split_low_b * split_low_b;
      end
    end

    // Stage 3: kink
    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        valid3  <= 1'b0;
        tag3    <= '0;
        weight3 <= '0;
        kink3   <= '0;
      end else begin
        valid3  <= valid2;
        tag3    <= tag2;
        weight3 <= weight2;
        kink3   <= kink_sum[20:0];
      end
    end

    // Stage 4: weight products
    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        valid4 <= 1'b0;
        tag4   <= '0;
        upper4 <= '0;
        lower4 <= '0;
      end else begin
        valid4 <= valid3;
        tag4   <= tag3;
        upper4 <= weight3[7:4] * kink3;
        lower4 <= weight3[3:0] * kink3;
      end
    end

    // Stage 5: term
    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        valid5 <= 1'b0;
        hot5   <= '0;
        term5  <= '0;
      end else begin
        valid5 <= valid4;
        hot5   <= valid4 ? TAGS'(1) << tag4 : '0;
        term5  <= |scaled[20:15] ? 15'h7FFF : scaled[14:0];
      end
    end

    assign stage_busy[port] = valid1 || valid2 || valid3 || valid4 || valid5;
    assign term_valid[port] = valid5;
    assign term_hot[port]   = hot5;
    assign term[port]       = term5;

  end

endmodule
