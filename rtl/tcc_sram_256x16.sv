// ==========================================================================
// tcc_sram_256x16.sv: registered wrapper of the 256x16 SRAM macro
// ==========================================================================
module tcc_sram_256x16 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [15:0] wdata,
  input  logic [15:0] wmask,
  output logic [15:0] rdata
);

  logic        enable_q;
  logic        write_q;
  logic [7:0]  addr_q;
  logic [15:0] wdata_q;
  logic [15:0] wmask_q;
  logic        read_q;
  logic [15:0] dout;

  logic        enable_macro;

  // Input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      write_q  <= 1'b0;
      addr_q   <= '0;
      wdata_q  <= '0;
      wmask_q  <= '0;
    end else begin
      enable_q <= enable;
      write_q  <= write;
      addr_q   <= addr;
      wdata_q  <= wdata;
      wmask_q  <= wmask;
    end
  end

  // The input registers sit on the scan chains, so the macro enables are
  // gated after them to stay inactive in test mode
  assign enable_macro = enable_q & ~test_mode;

  RM_IHPSG13_1P_256x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable_macro),
    .A_WEN       (enable_macro & write_q),
    .A_REN       (enable_macro & ~write_q),
    .A_ADDR      (addr_q),
    .A_DIN       (wdata_q),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (wmask_q),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

  // Read data register beside the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      rdata  <= '0;
    end else begin
      read_q <= enable_macro & ~write_q;
      if (read_q) begin
        rdata <= dout;
      end
    end
  end

endmodule
