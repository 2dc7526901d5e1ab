// Scan shift testbench

`timescale 1ns/1ps

module aqm_scan_tb;

  `include "chains.svh"

  localparam real SHIFT_PERIOD = 50.0;
  localparam int  MAX_MESSAGES = 20;

  // shift clock on every clock port
  logic clk   = 1'b0;
  logic rst_n = 1'b1;

  always #(SHIFT_PERIOD / 2.0) clk = ~clk;

  logic                scan_en   = 1'b0;
  logic                scan_mode = 1'b1;
  logic [CHAINS-1:0]   scan_in   = '0;
  logic [CHAINS-1:0]   scan_out;

`ifdef SCAN_TOP
  aqm_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (clk),
    .presetn       (rst_n),
    .psel          (1'b0),
    .penable       (1'b0),
    .pwrite        (1'b0),
    .paddr         (16'h0),
    .pwdata        (32'h0),
    .prdata        (),
    .pready        (),
    .pslverr       (),
    .desc0_valid   (1'b0),
    .desc0_data    (128'h0),
    .desc1_valid   (1'b0),
    .desc1_data    (128'h0),
    .desc2_valid   (1'b0),
    .desc2_data    (128'h0),
    .desc3_valid   (1'b0),
    .desc3_data    (128'h0),
    .verdict0_valid(),
    .verdict0_data (),
    .verdict1_valid(),
    .verdict1_data (),
    .verdict2_valid(),
    .verdict2_data (),
    .verdict3_valid(),
    .verdict3_data (),
    .report0_valid (1'b0),
    .report0_data  (32'h0),
    .report1_valid (1'b0),
    .report1_data  (32'h0),
    .report2_valid (1'b0),
    .report2_data  (32'h0),
    .report3_valid (1'b0),
    .report3_data  (32'h0),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  aqm_slice dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .desc_valid   (1'b0),
    .desc_data    (128'h0),
    .verdict_valid(),
    .verdict_data (),
    .report_valid (1'b0),
    .report_data  (32'h0),
    .cfg_req      (1'b0),
    .cfg_write    (1'b0),
    .cfg_addr     (10'h0),
    .cfg_wdata    (32'h0),
    .cfg_rdata    (),
    .cfg_ack      (),
    .upd_valid    (1'b0),
    .upd_flow     (8'h0),
    .time_now     (24'h0),
    .slice_ready  (),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`endif

  // patterns: a flush of runs of four 0s and four 1s, then random bits, then 0s
  localparam int CYCLES = 3 * MAX_LENGTH;

  bit pattern [CHAINS][CYCLES];
  int errors = 0;
  int checked [CHAINS];
  int unknown_before_flush [CHAINS];
  bit expected;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    for (int c = 0; c < CHAINS; c++) begin
      for (int t = 0; t < CYCLES; t++) begin
        if (t < chain_length(c)) pattern[c][t] = (t % 8) >= 4;
        else if (t < 2 * chain_length(c)) pattern[c][t] = 1'($urandom);
        else pattern[c][t] = 1'b0;
      end
      $display("scan: chain %0d has %0d flops", c, chain_length(c));
    end

    // reset, then shift with the reset released
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n   = 1'b1;
    scan_en = 1'b1;
    @(negedge clk);

    // A bit driven at falling edge t must show at scan_out at falling edge t + LENGTH.
    // Until the flush reaches the end of a chain, scan_out shows the chain's state
    // after reset, and the registers that have no reset (the APB half's held
    // request and response, the reset synchronizers) are unknown there.
    for (int t = 0; t < CYCLES; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (t < chain_length(c) && scan_out[c] !== 1'b0 && scan_out[c] !== 1'b1) begin
          unknown_before_flush[c]++;
        end else if (scan_out[c] !== 1'b0 && scan_out[c] !== 1'b1) begin
          errors++;
          if (errors <= MAX_MESSAGES) $display("%0t ERROR chain %0d: scan_out is %b at cycle %0d", $realtime, c, scan_out[c], t);
        end else if (t >= chain_length(c) && t < 3 * chain_length(c)) begin
          expected = pattern[c][t - chain_length(c)] ^ chain_inverts(c);
          checked[c]++;
          if (scan_out[c] !== expected) begin
            errors++;
            if (errors <= MAX_MESSAGES) $display("%0t ERROR chain %0d: scan_out %b, expected %b at cycle %0d", $realtime, c, scan_out[c], expected, t);
          end
        end
        scan_in[c] = pattern[c][t];
      end
      if (t % 1000 == 0) $display("scan: cycle %0d of %0d, %0d errors", t, CYCLES, errors);
      @(negedge clk);
    end

    // result
    for (int c = 0; c < CHAINS; c++) begin
      $display("scan: chain %0d, %0d bits compared (flush and random), %0d unknown before the flush", c, checked[c],
               unknown_before_flush[c]);
    end
    if (errors == 0) begin
      $display("SCAN PASS");
      $finish;
    end
    $display("SCAN FAIL: %0d errors", errors);
    $fatal(1);
  end

endmodule
