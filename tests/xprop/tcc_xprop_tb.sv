// ==========================================================================
// tcc_xprop_tb.sv: unknown control outputs after reset
// ==========================================================================
`timescale 1ns / 1ps

module tcc_xprop_tb;

  localparam int RESET_CYCLES  = 20;
  localparam int SETTLE_CYCLES = 5;
  localparam int RUN_CYCLES    = 400;
  localparam int READY_CYCLE   = 200;

  // ------------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------------
  logic clk  = 1'b0;
  logic pclk = 1'b0;

  always #3.571 clk = ~clk;

  initial begin
    #3.0;
    forever #10.0 pclk = ~pclk;
  end

  // ------------------------------------------------------------------------
  // Design
  // ------------------------------------------------------------------------
  logic          rst_n      = 1'b0;
  logic          presetn    = 1'b0;
  logic          test_mode  = 1'b0;
  logic          scan_en    = 1'b0;
  logic [7:0]    scan_in    = 8'd0;
  logic          cell_valid = 1'b0;
  logic          cell_first = 1'b0;
  logic          cell_last  = 1'b0;
  logic [95:0]   cell_data  = '0;
  logic          cand_ready = 1'b0;
  logic          psel       = 1'b0;
  logic          penable    = 1'b0;
  logic          pwrite     = 1'b0;
  logic [11:0]   paddr      = '0;
  logic [31:0]   pwdata     = '0;

  logic          cell_ready;
  logic          cand_valid;
  logic          cand_last;
  logic [127:0]  cand_data;
  logic [31:0]   prdata;
  logic          pready;
  logic          pslverr;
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
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ------------------------------------------------------------------------
  // Unknown outputs
  // ------------------------------------------------------------------------
  bit core_checked = 1'b0;
  bit apb_checked  = 1'b0;
  int errors       = 0;
  string reported [$];

  // One line per output, at its first unknown value
  task automatic unknown(input string name, input bit bad);
    if (bad) begin
      errors++;
      foreach (reported[i])
        if (reported[i] == name)
          return;
      reported.push_back(name);
      $display("FAIL %s unknown at %0t ps", name, $time);
    end
  endtask

  // Checked at every clock edge, so a glitch to X between edges is missed
  always @(clk or pclk) begin
    if (core_checked) begin
      unknown("cell_ready", $isunknown(cell_ready));
      unknown("cand_valid", $isunknown(cand_valid));
      unknown("cand_last",  $isunknown(cand_last));
      unknown("scan_out",   $isunknown(scan_out));
    end
    if (apb_checked) begin
      unknown("pready",     $isunknown(pready));
      unknown("pslverr",    $isunknown(pslverr));
    end
  end

  // ------------------------------------------------------------------------
  // APB read
  // ------------------------------------------------------------------------
  task automatic apb_read(input string name, input logic [11:0] address);
    logic [31:0] data;
    @(negedge pclk);
    psel    = 1'b1;
    paddr   = address;
    @(negedge pclk);
    penable = 1'b1;
    do begin
      @(posedge pclk);
      data = prdata;
    end while (pready !== 1'b1);
    #1;
    psel    = 1'b0;
    penable = 1'b0;
    unknown({"prdata ", name}, $isunknown(data));
    $display("read %-8s %h", name, data);
  endtask

  // ------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------
  initial begin
    repeat (RESET_CYCLES) @(posedge pclk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;

    fork
      begin
        repeat (SETTLE_CYCLES) @(posedge clk);
        core_checked = 1'b1;
      end
      begin
        repeat (SETTLE_CYCLES) @(posedge pclk);
        apb_checked = 1'b1;
      end
    join

    apb_read("ID",      12'h000);
    apb_read("WEIGHT0", 12'h010);
    apb_read("CORE",    12'h020);
    apb_read("WINDOWS", 12'h040);

    // The stream is stalled first, so that a candidate register left
    // unknown by its reset cannot be cleared by a transfer
    repeat (READY_CYCLE) @(posedge clk);
    cand_ready = 1'b1;
    repeat (RUN_CYCLES - READY_CYCLE) @(posedge clk);

    $display("cell_ready %b cand_valid %b cand_last %b pready %b pslverr %b scan_out %h",
             cell_ready, cand_valid, cand_last, pready, pslverr, scan_out);
    if (errors == 0)
      $display("PASS no unknown control output after reset");
    else
      $display("FAIL %0d unknown samples", errors);
    $finish;
  end

endmodule
