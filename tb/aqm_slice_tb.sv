// Slice testbench

`timescale 1ns/1ps

module aqm_slice_tb;

  localparam int STIM_DEPTH    = 131072;
  localparam int VERDICT_DEPTH = 65536;
  localparam int LATENCY       = 9;
  localparam int CFG_CYCLES    = 8;
  localparam int ERROR_LIMIT   = 20;

  localparam logic [7:0] KIND_DESC   = 8'd1;
  localparam logic [7:0] KIND_REPORT = 8'd2;
  localparam logic [7:0] KIND_UPDATE = 8'd3;
  localparam logic [7:0] KIND_CONFIG = 8'd4;
  localparam logic [7:0] KIND_TIME   = 8'd5;
  localparam logic [7:0] KIND_RESET  = 8'd6;
  localparam logic [7:0] KIND_PHASE  = 8'd7;
  localparam logic [7:0] KIND_READY  = 8'd8;
  localparam logic [7:0] KIND_WINDOW = 8'd9;
  localparam logic [7:0] KIND_END    = 8'd15;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         desc_valid;
  logic [127:0] desc_data;
  logic         verdict_valid;
  logic [15:0]  verdict_data;
  logic         report_valid;
  logic [31:0]  report_data;
  logic         cfg_req;
  logic         cfg_write;
  logic [9:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic [31:0]  cfg_rdata;
  logic         cfg_ack;
  logic         upd_valid;
  logic [7:0]   upd_flow;
  logic [23:0]  time_now;
  logic         slice_ready;
  logic         scan_en;
  logic         scan_mode;
  logic [1:0]   scan_in;
  logic [1:0]   scan_out;

  aqm_slice dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .desc_valid   (desc_valid),
    .desc_data    (desc_data),
    .verdict_valid(verdict_valid),
    .verdict_data (verdict_data),
    .report_valid (report_valid),
    .report_data  (report_data),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata),
    .cfg_ack      (cfg_ack),
    .upd_valid    (upd_valid),
    .upd_flow     (upd_flow),
    .time_now     (time_now),
    .slice_ready  (slice_ready),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // An event record holds its edge in [255:224], its kind in [223:216] and
  // its payload below. A verdict record holds the descriptor edge in [63:32],
  // an accepted alternative in [31:16] and the expected verdict in [15:0].
  logic [255:0] stim     [0:STIM_DEPTH-1];
  logic [63:0]  expected [0:VERDICT_DEPTH-1];

  string test;
  string cases;
  string stim_file;
  string verdict_file;
  real   period_ns;

  int cycle;
  int stim_index;
  int end_cycle;
  int errors;

  // verdict checking
  int verdict_count;
  int verdict_index;
  int latency;
  int plain_count;
  int redirect_count;
  int drop_count;
  int mark_count;

  // throughput window
  int window_start;
  int window_stop;
  int window_verdicts;
  bit window_open;

  // time base
  logic [23:0] time_value;
  int          time_step;
  int          time_divider;
  int          time_count;

  // reset and ready
  int reset_release;
  logic reset_sampled = 1'b0;
  logic held_verdict;
  logic held_ack;
  logic held_ready;
  int ready_cycle;
  bit ready_value;

  // configuration master
  bit          cfg_busy;
  bit          cfg_done;
  int          cfg_start;
  int          cfg_count;
  logic [31:0] cfg_expected;
  logic [31:0] cfg_alternative;
  bit          cfg_open_data;

  function automatic int stim_cycle(int index);
    return int'(stim[index][255:224]);
  endfunction

  function automatic logic [7:0] stim_kind(int index);
    return stim[index][223:216];
  endfunction

  task automatic fail(input string text);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  // drive the inputs sampled at edge e
  task automatic apply(input int e);
    logic [255:0] event_word;
    logic [7:0]   kind;

    desc_valid   = 1'b0;
    report_valid = 1'b0;
    upd_valid    = 1'b0;

    if (cfg_done) begin
      cfg_req  = 1'b0;
      cfg_busy = 1'b0;
      cfg_done = 1'b0;
    end

    if (e == reset_release) begin
      rst_n = 1'b1;
    end

    // advance the time base
    time_count++;
    if (time_count >= time_divider) begin
      time_count = 0;
      time_value = time_value + 24'(time_step);
    end

    while (stim_index < STIM_DEPTH && stim_cycle(stim_index) == e) begin
      event_word = stim[stim_index];
      kind = stim_kind(stim_index);
      stim_index++;
      case (kind)
        KIND_DESC: begin
          desc_valid = 1'b1;
          desc_data  = event_word[127:0];
        end
        KIND_REPORT: begin
          report_valid = 1'b1;
          report_data  = event_word[31:0];
        end
        KIND_UPDATE: begin
          upd_valid = 1'b1;
          upd_flow  = event_word[7:0];
        end
        KIND_CONFIG: begin
          if (cfg_busy) begin
            fail($sformatf("access to 0x%03h starts while the access of cycle %0d is open",
                           event_word[169:160], cfg_start));
          end
          cfg_req         = 1'b1;
          cfg_write       = event_word[192];
          cfg_addr        = event_word[169:160];
          cfg_wdata       = event_word[159:128];
          cfg_expected    = event_word[127:96];
          cfg_alternative = event_word[95:64];
          cfg_open_data   = event_word[193];
          cfg_busy        = 1'b1;
          cfg_start       = e;
          cfg_count++;
        end
        KIND_TIME: begin
          time_value   = event_word[183:160];
          time_step    = int'(event_word[159:128]);
          time_divider = int'(event_word[127:96]);
          time_count   = 0;
        end
        KIND_RESET: begin
          rst_n         = 1'b0;
          reset_release = e + int'(event_word[31:0]);

          // drop an access that the reset ends before its acknowledge
          if (cfg_busy && !cfg_done) begin
            $display("cycle %0d: reset ends the access to 0x%03h of cycle %0d", e, cfg_addr, cfg_start);
            cfg_req  = 1'b0;
            cfg_busy = 1'b0;
          end
        end
        KIND_PHASE: begin
          $display("cycle %0d: %s", e, event_word[191:0]);
        end
        KIND_READY: begin
          ready_cycle = e;
          ready_value = event_word[0];
        end
        KIND_WINDOW: begin
          if (event_word[0]) begin
            window_open  = 1'b1;
            window_start = e;
          end else begin
            window_open = 1'b0;
            window_stop = e;
          end
        end
        KIND_END: begin
          end_cycle = e;
        end
        default: begin
          fail($sformatf("unknown event kind %0d in %s", kind, stim_file));
        end
      endcase
    end

    time_now = time_value;
  endtask

  // check the outputs of cycle c
  task automatic observe(input int c);
    logic [63:0] entry;
    int          due;

    // verdicts missing at their edge
    while (verdict_index < verdict_count && int'(expected[verdict_index][63:32]) + LATENCY < c) begin
      fail($sformatf("no verdict for the descriptor of cycle %0d (expected %04h)",
                     expected[verdict_index][63:32], expected[verdict_index][15:0]));
      verdict_index++;
    end

    if (verdict_valid) begin
      if (verdict_index >= verdict_count) begin
        fail($sformatf("verdict %04h with no descriptor", verdict_data));
      end else begin
        entry = expected[verdict_index];
        due = int'(entry[63:32]);
        if (latency < 0) begin
          latency = c - due;
        end
        if (c - due != LATENCY) begin
          fail($sformatf("verdict %04h of the descriptor of cycle %0d after %0d cycles",
                         verdict_data, due, c - due));
        end else if (verdict_data != entry[15:0] && verdict_data != entry[31:16]) begin
          if (entry[31:16] == entry[15:0]) begin
            fail($sformatf("descriptor of cycle %0d: verdict %04h, expected %04h",
                           due, verdict_data, entry[15:0]));
          end else begin
            fail($sformatf("descriptor of cycle %0d: verdict %04h, expected %04h or %04h",
                           due, verdict_data, entry[15:0], entry[31:16]));
          end
        end
        verdict_index++;
      end
      plain_count    += int'(verdict_data[3]);
      redirect_count += int'(verdict_data[4]);
      mark_count     += int'(verdict_data[5]);
      drop_count     += int'(verdict_data[6]);
      if (window_open) begin
        window_verdicts++;
      end
    end

    // configuration acknowledge
    if (cfg_busy && !cfg_done) begin
      if (cfg_ack) begin
        if (!cfg_open_data && cfg_rdata != cfg_expected && cfg_rdata != cfg_alternative) begin
          if (cfg_alternative == cfg_expected) begin
            fail($sformatf("%s 0x%03h started at cycle %0d: read data %08h, expected %08h",
                           cfg_write ? "write" : "read", cfg_addr, cfg_start, cfg_rdata, cfg_expected));
          end else begin
            fail($sformatf("%s 0x%03h started at cycle %0d: read data %08h, expected %08h or %08h",
                           cfg_write ? "write" : "read", cfg_addr, cfg_start, cfg_rdata, cfg_expected,
                           cfg_alternative));
          end
        end
        cfg_done = 1'b1;
      end else if (c - cfg_start + 1 >= CFG_CYCLES) begin
        fail($sformatf("access to 0x%03h started at cycle %0d has no cfg_ack after %0d cycles",
                       cfg_addr, cfg_start, CFG_CYCLES));
        cfg_done = 1'b1;
      end
    end else if (cfg_ack) begin
      fail("cfg_ack with no access open");
    end

    if (c == ready_cycle && slice_ready != ready_value) begin
      fail($sformatf("slice_ready is %0d, expected %0d", slice_ready, ready_value));
    end

    if (c > 0 && c % 20000 == 0) begin
      $display("cycle %0d: %0d of %0d verdicts checked, %0d errors", c, verdict_index, verdict_count, errors);
    end
  endtask

  // check the outputs that an asserted reset clears from the first clk edge that samples it
  task automatic check_reset();
    if (verdict_valid || cfg_ack || slice_ready) begin
      fail($sformatf("rst_n low but verdict_valid %0d, cfg_ack %0d, slice_ready %0d",
                     verdict_valid, cfg_ack, slice_ready));
    end
  endtask

  task automatic finish();
    real mpps;

    if (verdict_index != verdict_count) begin
      fail($sformatf("%0d of %0d verdicts seen", verdict_index, verdict_count));
    end
    if (cfg_busy) begin
      fail("configuration access open at the end");
    end
    $display("cycle %0d: %0d verdicts (%0d plain, %0d dropped, %0d marked, %0d redirected), %0d accesses",
             cycle, verdict_index, plain_count, drop_count, mark_count, redirect_count, cfg_count);
    if (latency >= 0) begin
      $display("FIGURE latency_cycles %0d", latency);
    end
    if (window_stop > window_start) begin
      mpps = real'(window_verdicts) * 1000.0 / (real'(window_stop - window_start) * period_ns);
      $display("FIGURE group_mpps %0.2f", mpps);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    rst_n        = 1'b0;
    desc_valid   = 1'b0;
    desc_data    = '0;
    report_valid = 1'b0;
    report_data  = '0;
    cfg_req      = 1'b0;
    cfg_write    = 1'b0;
    cfg_addr     = '0;
    cfg_wdata    = '0;
    upd_valid    = 1'b0;
    upd_flow     = '0;
    time_now     = '0;
    scan_en      = 1'b0;
    scan_mode    = 1'b0;
    scan_in      = '0;

    cycle           = -1;
    stim_index      = 0;
    end_cycle       = -1;
    errors          = 0;
    verdict_count   = 0;
    verdict_index   = 0;
    latency         = -1;
    plain_count     = 0;
    redirect_count  = 0;
    drop_count      = 0;
    mark_count      = 0;
    window_start    = 0;
    window_stop     = 0;
    window_verdicts = 0;
    window_open     = 1'b0;
    time_value      = '0;
    time_step       = 1;
    time_divider    = 1;
    time_count      = 0;
    reset_release   = -1;
    ready_cycle     = -1;
    ready_value     = 1'b0;
    cfg_busy        = 1'b0;
    cfg_done        = 1'b0;
    cfg_start       = 0;
    cfg_count       = 0;
    cfg_expected    = '0;
    cfg_alternative = '0;
    cfg_open_data   = 1'b0;

    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 8.333;
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/";
    end

    // load the case
    for (int i = 0; i < STIM_DEPTH; i++) begin
      stim[i] = '0;
    end
    for (int i = 0; i < VERDICT_DEPTH; i++) begin
      expected[i] = '0;
    end
    stim_file = {cases, "slice_", test, ".stim"};
    verdict_file = {cases, "slice_", test, ".verdicts"};
    $readmemh(stim_file, stim);
    $readmemh(verdict_file, expected);
    for (int i = 0; i < STIM_DEPTH; i++) begin
      if (stim_kind(i) == KIND_END) begin
        end_cycle = stim_cycle(i);
        verdict_count = int'(stim[i][31:0]);
        break;
      end
    end
    if (end_cycle < 0) begin
      $display("ERROR: %s has no end event", stim_file);
      $display("BENCH FAIL");
      $finish;
    end
    $display("test %s: %0d cycles, %0d verdicts expected, clock period %0.3f ns",
             test, end_cycle, verdict_count, period_ns);

    // clock and watchdog
    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #((real'(end_cycle) + 2000.0) * period_ns);
        $display("ERROR: watchdog expired at cycle %0d", cycle);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // The reset is asserted asynchronously, so the outputs are checked a quarter
    // period after it falls, before the next clock edge can clear them.
    apply(0);
    #(period_ns / 4.0);
    forever begin
      @(posedge clk);
      reset_sampled = !rst_n;
      cycle++;
      @(negedge clk);
      observe(cycle);
      if (cycle >= end_cycle) begin
        finish();
      end
      apply(cycle + 1);
      if (!rst_n && !reset_sampled) begin
        // rst_n has fallen and no edge has sampled it yet: the registers hold
        held_verdict = verdict_valid;
        held_ack     = cfg_ack;
        held_ready   = slice_ready;
        #(period_ns / 4.0);
        if (verdict_valid !== held_verdict || cfg_ack !== held_ack || slice_ready !== held_ready) begin
          fail($sformatf("rst_n low and not yet sampled, but the outputs changed to verdict_valid %0d, cfg_ack %0d, slice_ready %0d",
                         verdict_valid, cfg_ack, slice_ready));
        end
      end else if (!rst_n) begin
        #(period_ns / 4.0);
        check_reset();
      end
    end
  end

endmodule
