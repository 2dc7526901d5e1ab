// Four-state testbench of the block

`timescale 1ns/1ps

module aqm_fourstate_tb;

  localparam real CLK_PERIOD   = 8.333;
  localparam real PCLK_PERIOD  = 20.0;
  localparam int  LATENCY      = 12;
  localparam int  DEPTH        = 64;
  localparam int  MAX_MESSAGES = 20;
  localparam int  STIM_DEPTH   = 4096;
  localparam int  CASE_DEPTH   = 2048;
  localparam int  UPD_PERIOD   = 64;

  // case records
  // A stimulus record holds its kind in [191:184], the group in [183:176], a flow
  // or register address in [175:160], a cycle offset in [159:128] and data below.
  // A verdict record holds the group in [47:40], the descriptor's offset in [39:16]
  // and the verdict in [15:0].
  localparam logic [7:0] RECORD_REGISTER = 8'd1;
  localparam logic [7:0] RECORD_FLOW     = 8'd2;
  localparam logic [7:0] RECORD_SETUP    = 8'd3;
  localparam logic [7:0] RECORD_PI       = 8'd4;
  localparam logic [7:0] RECORD_TIME     = 8'd5;
  localparam logic [7:0] RECORD_DESC     = 8'd6;
  localparam logic [7:0] RECORD_REPORT   = 8'd7;
  localparam logic [7:0] RECORD_END      = 8'd15;

  // clocks and resets
  logic clk     = 1'b0;
  logic pclk    = 1'b0;
  logic rst_n   = 1'b1;
  logic presetn = 1'b1;

  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(PCLK_PERIOD / 2.0) pclk = ~pclk;

  // APB
  logic        psel    = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite  = 1'b0;
  logic [15:0] paddr   = '0;
  logic [31:0] pwdata  = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  // streams
  logic [3:0]         desc_valid   = '0;
  logic [3:0][127:0]  desc_data    = '0;
  logic [3:0]         report_valid = '0;
  logic [3:0][31:0]   report_data  = '0;
  logic [3:0]         verdict_valid;
  logic [3:0][15:0]   verdict_data;

  // scan held off
  logic        scan_en   = 1'b0;
  logic        scan_mode = 1'b0;
  logic [10:0] scan_in   = '0;
  logic [10:0] scan_out;

  aqm_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .desc0_valid   (desc_valid[0]),
    .desc0_data    (desc_data[0]),
    .desc1_valid   (desc_valid[1]),
    .desc1_data    (desc_data[1]),
    .desc2_valid   (desc_valid[2]),
    .desc2_data    (desc_data[2]),
    .desc3_valid   (desc_valid[3]),
    .desc3_data    (desc_data[3]),
    .verdict0_valid(verdict_valid[0]),
    .verdict0_data (verdict_data[0]),
    .verdict1_valid(verdict_valid[1]),
    .verdict1_data (verdict_data[1]),
    .verdict2_valid(verdict_valid[2]),
    .verdict2_data (verdict_data[2]),
    .verdict3_valid(verdict_valid[3]),
    .verdict3_data (verdict_data[3]),
    .report0_valid (report_valid[0]),
    .report0_data  (report_data[0]),
    .report1_valid (report_valid[1]),
    .report1_data  (report_data[1]),
    .report2_valid (report_valid[2]),
    .report2_data  (report_data[2]),
    .report3_valid (report_valid[3]),
    .report3_data  (report_data[3]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // slice side of the clamps
  // Clamp bit 52 is verdict_valid, 51:36 verdict_data, 35:4 cfg_rdata, 3 cfg_ack,
  // 2 slice_ready and 1:0 scan_out. The netlist keeps the clamp cells by name.
  logic [3:0] regs_cfg_ack;
  logic [3:0] regs_ready;
  logic [3:0] clamp_inputs;

`ifdef NETLIST
  assign regs_cfg_ack = {dut.\u_clamp3.g_bit[3].u_and .X, dut.\u_clamp2.g_bit[3].u_and .X,
                         dut.u_slice1.cfg_ack, dut.u_slice0.cfg_ack};
  assign regs_ready   = {dut.\u_clamp3.g_bit[2].u_and .X, dut.\u_clamp2.g_bit[2].u_and .X,
                         dut.u_slice1.slice_ready, dut.u_slice0.slice_ready};
  assign clamp_inputs = {dut.\u_clamp2.g_bit[52].u_and .A, dut.\u_clamp3.g_bit[20].u_and .A,
                         dut.\u_clamp2.g_bit[0].u_and .A, dut.\u_clamp3.g_bit[2].u_and .A};
`else
  assign regs_cfg_ack = dut.cfg_ack;
  assign regs_ready   = dut.slice_ready;
  assign clamp_inputs = {dut.u_clamp2.slice_verdict_valid, dut.u_clamp3.slice_cfg_rdata[16],
                         dut.u_clamp2.slice_scan_out[0], dut.u_clamp3.slice_ready};
`endif

  // error reporting
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_MESSAGES) begin
      $display("%0t ERROR %s", $realtime, message);
    end
    if (errors == 1000) begin
      $display("FOURSTATE FAIL: stopped after %0d errors", errors);
      $fatal(1);
    end
  endtask

  // unknown watch on every block output
  // Data outputs are watched with the control outputs, because the stream
  // registers and the APB read register are all reset. Each watch starts just
  // after the third edge of its clock, where the edge-asserted reset of that
  // domain has taken effect from the unknown start at the latest. Scan chain
  // 10 of the netlist holds the pclk registers, so its output is watched with
  // pclk.
  localparam int RESET_EDGES = 3;

  logic watch_clk  = 1'b0;
  logic watch_pclk = 1'b0;
  int   edge_count = 0;

  always @(posedge clk) edge_count <= edge_count + 1;

  task automatic check_clk_outputs();
    for (int g = 0; g < 4; g++) begin
      if (^verdict_valid[g] === 1'bx) fail($sformatf("verdict%0d_valid is %b", g, verdict_valid[g]));
      if (^verdict_data[g] === 1'bx) fail($sformatf("verdict%0d_data is %h", g, verdict_data[g]));
    end
    if (^scan_out[9:0] === 1'bx) fail($sformatf("scan_out is %b", scan_out));
    if (^regs_cfg_ack === 1'bx) fail($sformatf("cfg_ack into the registers is %b", regs_cfg_ack));
    if (^regs_ready === 1'bx) fail($sformatf("slice_ready into the registers is %b", regs_ready));
  endtask

  task automatic check_pclk_outputs();
    if (^pready === 1'bx) fail($sformatf("pready is %b", pready));
    if (^pslverr === 1'bx) fail($sformatf("pslverr is %b", pslverr));
    if (^prdata === 1'bx) fail($sformatf("prdata is %h", prdata));
    if (scan_out[10] === 1'bx) fail($sformatf("scan_out is %b", scan_out));
  endtask

  // open each watch with a check just after its third edge
  initial begin
    repeat (RESET_EDGES) @(posedge clk);
    #1;
    check_clk_outputs();
    watch_clk = 1'b1;
  end

  initial begin
    repeat (RESET_EDGES) @(posedge pclk);
    #1;
    check_pclk_outputs();
    watch_pclk = 1'b1;
  end

  always @(negedge clk) begin
    if (watch_clk) check_clk_outputs();
  end

  always @(negedge pclk) begin
    if (watch_pclk) check_pclk_outputs();
  end

  // APB access, driven and sampled at the falling edge
  task automatic apb(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                     output logic [31:0] rdata, output logic error);
    int waited;
    @(negedge pclk);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = addr;
    pwdata  = wdata;
    @(negedge pclk);
    penable = 1'b1;
    waited  = 0;
    while (pready !== 1'b1 && waited < 200) begin
      @(negedge pclk);
      waited++;
    end
    if (pready !== 1'b1) fail($sformatf("APB access to %h never ended", addr));
    rdata = prdata;
    error = pslverr;
    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_write(input logic [15:0] addr, input logic [31:0] wdata, input logic expect_error);
    logic [31:0] rdata;
    logic        error;
    apb(1'b1, addr, wdata, rdata, error);
    if (error !== expect_error) fail($sformatf("write %h: pslverr %b, expected %b", addr, error, expect_error));
  endtask

  task automatic apb_read(input logic [15:0] addr, output logic [31:0] rdata, input logic expect_error);
    logic error;
    apb(1'b0, addr, 32'h0, rdata, error);
    if (error !== expect_error) fail($sformatf("read %h: pslverr %b, expected %b", addr, error, expect_error));
    if (^rdata === 1'bx) fail($sformatf("read %h returned %h", addr, rdata));
    if (error === 1'b1 && rdata !== 32'h0) fail($sformatf("read %h failed with data %h", addr, rdata));
  endtask

  // register addresses
  localparam logic [15:0] ADDR_CONTROL    = 16'h0004;
  localparam logic [15:0] ADDR_STATUS     = 16'h0008;
  localparam logic [15:0] ADDR_UPD_PERIOD = 16'h000C;
  localparam logic [15:0] ADDR_TICK_DIV   = 16'h0010;
  localparam logic [15:0] ADDR_TIME       = 16'h0014;
  localparam logic [15:0] ADDR_BROADCAST  = 16'h0020;

  function automatic logic [15:0] counter_addr(input int group, input int k);
    return 16'h0100 + 16'(32 * group) + 16'(4 * k);
  endfunction

  function automatic logic [15:0] flow_addr(input int group, input int flow, input int half);
    return 16'h1000 + 16'(2048 * group) + 16'(8 * flow) + 16'(4 * half);
  endfunction

  function automatic logic [15:0] slice_reg_addr(input int group, input int r);
    return 16'h0800 + 16'(256 * group) + 16'(4 * r);
  endfunction

  function automatic logic [15:0] pi_addr(input int group, input int flow);
    return 16'h4000 + 16'(1024 * group) + 16'(4 * flow);
  endfunction

  // case from the reference model
  logic [191:0] stim     [0:STIM_DEPTH-1];
  logic [47:0]  expected [0:CASE_DEPTH-1];
  string        case_name;
  int           stim_count = 0;
  int           expected_count = 0;
  int           expected_in_group [2] = '{0, 0};

  function automatic logic [7:0] record_kind(input int i);
    return stim[i][191:184];
  endfunction

  function automatic int record_group(input int i);
    return int'(stim[i][183:176]);
  endfunction

  function automatic int record_index(input int i);
    return int'(stim[i][175:160]);
  endfunction

  function automatic int record_offset(input int i);
    return int'(stim[i][159:128]);
  endfunction

  // first record after the run of records of these kinds from first on
  function automatic int run_end(input int first, input logic [7:0] kind, input logic [7:0] other_kind);
    int i = first;
    while (i < stim_count && (record_kind(i) == kind || record_kind(i) == other_kind)) i++;
    return i;
  endfunction

  task automatic load_case();
    if (!$value$plusargs("case=%s", case_name)) case_name = "tests/cases/fourstate_groups";
    $display("fourstate: case %s", case_name);
    $readmemh({case_name, ".stim"}, stim);
    $readmemh({case_name, ".verdicts"}, expected);

    // Check the end record against the files, so that a short or missing file fails.
    stim_count = -1;
    for (int i = 0; i < STIM_DEPTH && stim_count < 0; i++) begin
      if (^stim[i] === 1'bx) break;
      if (record_kind(i) == RECORD_END) stim_count = i;
    end
    if (stim_count < 0) begin
      fail("the case has no end record");
      stim_count = 0;
      return;
    end
    expected_count = int'(stim[stim_count][31:0]);
    for (int i = 0; i < expected_count; i++) begin
      if (^expected[i] === 1'bx || expected[i][47:40] > 1) begin
        fail($sformatf("verdict record %0d of %0d is %h", i, expected_count, expected[i]));
      end else begin
        expected_in_group[expected[i][47:40]]++;
      end
    end
    if (expected_count < CASE_DEPTH && ^expected[expected_count] !== 1'bx) begin
      fail($sformatf("the verdict file holds more than %0d records", expected_count));
    end
    $display("fourstate: %0d records, %0d verdicts", stim_count, expected_count);
  endtask

  // expected verdicts of groups 0 and 1
  int          expect_edge [2][DEPTH];
  logic [15:0] expect_data [2][DEPTH];
  int          head [2] = '{0, 0};
  int          tail [2] = '{0, 0};
  int          next_expected [2] = '{0, 0};
  int          received [2] = '{0, 0};
  int          compared [2][5];
  int          counted [2][5];

  // kinds of compared verdicts: drop, then redirect, then mark, then the queue
  function automatic int verdict_kind(input logic [15:0] verdict);
    if (verdict[6]) return 2;
    if (verdict[4]) return 4;
    if (verdict[5]) return 3;
    return verdict[7] ? 1 : 0;
  endfunction

  function automatic string kind_name(input int k);
    case (k)
      0:       return "forward classic";
      1:       return "forward low latency";
      2:       return "drop";
      3:       return "mark";
      default: return "redirect";
    endcase
  endfunction

  // expected counter values
  task automatic count_expected(input int g, input logic [15:0] verdict);
    if (!verdict[7] && !verdict[6]) counted[g][0]++;
    if (verdict[7]) counted[g][1]++;
    if (verdict[6]) counted[g][2]++;
    if (verdict[5]) counted[g][3]++;
    if (verdict[4]) counted[g][4]++;
  endtask

  // take the model's verdict for a descriptor of group g driven at offset
  task automatic expect_verdict(input int g, input int offset);
    int n;
    while (next_expected[g] < expected_count && expected[next_expected[g]][47:40] != g) next_expected[g]++;
    n = next_expected[g];
    if (n >= expected_count) begin
      fail($sformatf("group %0d descriptor at offset %0d has no verdict in the case", g, offset));
      return;
    end
    if (expected[n][39:16] != offset) begin
      fail($sformatf("group %0d verdict record is for offset %0d, descriptor at %0d", g, expected[n][39:16], offset));
    end
    expect_edge[g][tail[g] % DEPTH] = edge_count + 1;
    expect_data[g][tail[g] % DEPTH] = expected[n][15:0];
    tail[g]++;
    next_expected[g]++;
  endtask

  logic [15:0] verdict;
  logic [15:0] prediction;

  always @(negedge clk) begin
    for (int g = 0; g < 2; g++) begin
      verdict = verdict_data[g];
      if (verdict_valid[g] === 1'b1) begin
        if (head[g] == tail[g]) begin
          fail($sformatf("group %0d verdict %h without a descriptor", g, verdict));
        end else begin
          prediction = expect_data[g][head[g] % DEPTH];
          if (edge_count - expect_edge[g][head[g] % DEPTH] != LATENCY) begin
            fail($sformatf("group %0d verdict after %0d cycles", g, edge_count - expect_edge[g][head[g] % DEPTH]));
          end
          if (verdict !== prediction) begin
            fail($sformatf("group %0d verdict %h, the model gives %h", g, verdict, prediction));
          end
          compared[g][verdict_kind(prediction)]++;
          count_expected(g, prediction);
          received[g]++;
          head[g]++;
        end
      end
      if (head[g] != tail[g] && edge_count - expect_edge[g][head[g] % DEPTH] > LATENCY) begin
        fail($sformatf("group %0d verdict missing for the descriptor of edge %0d", g, expect_edge[g][head[g] % DEPTH]));
        head[g]++;
      end
    end
    for (int g = 2; g < 4; g++) begin
      if (watch_clk && verdict_valid[g] !== 1'b0) fail($sformatf("group %0d gave a verdict while isolated", g));
    end
  end

  // stream records of groups 0 and 1, with random traffic on groups 2 and 3 when isolated_traffic is set
  task automatic drive_streams(input int first, input int last, input bit isolated_traffic);
    int i = first;
    int offset = 0;
    int g;
    while (i < last) begin
      @(negedge clk);
      for (int k = 0; k < 4; k++) begin
        desc_valid[k]   = 1'b0;
        desc_data[k]    = {$urandom, $urandom, $urandom, $urandom};
        report_valid[k] = 1'b0;
        report_data[k]  = $urandom;
      end

      // groups 2 and 3: a descriptor in even cycles, a report in odd ones
      if (isolated_traffic) begin
        for (int k = 2; k < 4; k++) begin
          desc_valid[k]   = offset % 2 == 0;
          report_valid[k] = offset % 2 == 1;
        end
      end

      while (i < last && record_offset(i) <= offset) begin
        g = record_group(i);
        if (record_offset(i) < offset || g > 1) begin
          fail($sformatf("stream record %0d out of order or of group %0d", i, g));
        end else if (record_kind(i) == RECORD_DESC) begin
          desc_valid[g] = 1'b1;
          desc_data[g]  = stim[i][127:0];
          expect_verdict(g, offset);
        end else begin
          report_valid[g] = 1'b1;
          report_data[g]  = stim[i][31:0];
        end
        i++;
      end
      offset++;
    end
    @(negedge clk);
    desc_valid   = '0;
    report_valid = '0;
    repeat (LATENCY + 4) @(negedge clk);
  endtask

  // wait for the always-on slices
  task automatic wait_ready();
    logic [31:0] status;
    int          polls = 0;
    do begin
      apb_read(ADDR_STATUS, status, 1'b0);
      polls++;
    end while (status[1:0] != 2'b11 && polls < 100);
    if (status[1:0] != 2'b11) fail($sformatf("slices 0 and 1 not ready, STATUS %h", status));
    if (status[7:4] != 4'b1100) fail($sformatf("STATUS held bits %b, expected 1100", status[7:4]));
    $display("fourstate: STATUS %h after %0d polls", status, polls);
  endtask

  // drive the outputs of the switched slices unknown
  task automatic force_switched_slices();
    force dut.u_slice2.verdict_valid = 1'bx;
    force dut.u_slice2.verdict_data  = 16'bx;
    force dut.u_slice2.cfg_rdata     = 32'bx;
    force dut.u_slice2.cfg_ack       = 1'bx;
    force dut.u_slice2.slice_ready   = 1'bx;
    force dut.u_slice2.scan_out      = 2'bx;
    force dut.u_slice3.verdict_valid = 1'bx;
    force dut.u_slice3.verdict_data  = 16'bx;
    force dut.u_slice3.cfg_rdata     = 32'bx;
    force dut.u_slice3.cfg_ack       = 1'bx;
    force dut.u_slice3.slice_ready   = 1'bx;
    force dut.u_slice3.scan_out      = 2'bx;
    #1;

    // Check at the clamp inputs that the force took, or the run proves nothing.
    if (clamp_inputs !== 4'bxxxx) begin
      fail("forced slice outputs do not reach the clamps");
    end
  endtask

  // test sequence
  logic [31:0] rdata;
  logic [31:0] broadcast [4];
  logic        iso_en;
  int          cursor;
  int          last;
  int          flows;
  int          enabled_edge;
  logic [23:0] held_time;
  logic [23:0] held_low;
  logic [23:0] held_high;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    load_case();
    $display("fourstate: reset");

    // assert both resets for 10 pclk periods
    #1;
    rst_n   = 1'b0;
    presetn = 1'b0;
    repeat (10) @(negedge pclk);
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (8) @(negedge pclk);

    // check reset values
    apb_read(ADDR_CONTROL, rdata, 1'b0);
    if (rdata[0] !== 1'b1) fail($sformatf("ISO_EN reads %b after reset", rdata[0]));
    wait_ready();
    $display("fourstate: no unknown output after reset, %0d errors", errors);

    // switched slices unknown, clamps on
    $display("fourstate: slices 2 and 3 driven unknown");
    force_switched_slices();
    iso_en = 1'b1;
    if ($test$plusargs("release_clamp")) begin
      $display("fourstate: clearing ISO_EN, which opens the clamps");
      iso_en = 1'b0;
      apb_write(ADDR_CONTROL, 32'h0, 1'b0);
    end

    // write the broadcast registers and read them back from slices 0 and 1
    cursor = 0;
    last   = run_end(cursor, RECORD_REGISTER, RECORD_REGISTER);
    for (int r = 0; r < 4; r++) broadcast[r] = 'x;
    for (int i = cursor; i < last; i++) begin
      apb_write(16'(record_index(i)), stim[i][31:0], 1'b0);
      broadcast[(record_index(i) - ADDR_BROADCAST) / 4 % 4] = stim[i][31:0];
    end
    for (int g = 0; g < 2; g++) begin
      for (int r = 0; r < 4; r++) begin
        apb_read(slice_reg_addr(g, r), rdata, 1'b0);
        if (rdata !== broadcast[r]) fail($sformatf("slice %0d register %0d reads %h, written %h", g, r, rdata, broadcast[r]));
      end
    end
    $display("fourstate: %0d broadcast registers written and read back from slices 0 and 1", last - cursor);

    // write and read back the flow tables of groups 0 and 1
    cursor = last;
    last   = run_end(cursor, RECORD_FLOW, RECORD_FLOW);
    flows  = 0;
    for (int i = cursor; i < last; i++) begin
      apb_write(flow_addr(record_group(i), record_index(i), 0), stim[i][31:0], 1'b0);
      apb_write(flow_addr(record_group(i), record_index(i), 1), stim[i][63:32], 1'b0);
      if (record_index(i) >= flows) flows = record_index(i) + 1;
    end
    for (int i = cursor; i < last; i++) begin
      apb_read(flow_addr(record_group(i), record_index(i), 0), rdata, 1'b0);
      if (rdata !== stim[i][31:0]) fail($sformatf("group %0d flow %0d low half %h", record_group(i), record_index(i), rdata));
      apb_read(flow_addr(record_group(i), record_index(i), 1), rdata, 1'b0);
      if (rdata !== stim[i][63:32]) fail($sformatf("group %0d flow %0d high half %h", record_group(i), record_index(i), rdata));
    end
    $display("fourstate: %0d flow entries of groups 0 and 1 written and read back", last - cursor);

    // access the isolated slices
    for (int g = 2; g < 4; g++) begin
      apb_write(flow_addr(g, 0, 0), 32'h1234, 1'b1);
      apb_read(flow_addr(g, 0, 0), rdata, 1'b1);
      apb_read(slice_reg_addr(g, 4), rdata, 1'b1);
      apb_read(pi_addr(g, 0), rdata, 1'b1);
    end
    $display("fourstate: accesses to slices 2 and 3 end with pslverr");

    // dequeue reports that set the delays of the PI update
    cursor = last;
    last   = run_end(cursor, RECORD_SETUP, RECORD_SETUP);
    drive_streams(cursor, last, 1'b0);
    $display("fourstate: %0d setup reports on groups 0 and 1", last - cursor);

    // Update each flow of the case once. The sequencer starts at flow 0 when
    // UPD_EN is set and moves on every UPD_PERIOD cycles, so UPD_EN is cleared
    // half a period after the update of the last flow.
    apb_write(ADDR_UPD_PERIOD, 32'(UPD_PERIOD), 1'b0);
    enabled_edge = edge_count;
    apb_write(ADDR_CONTROL, {30'b0, 1'b1, iso_en}, 1'b0);
    while (edge_count - enabled_edge < UPD_PERIOD * flows + UPD_PERIOD / 2) @(negedge clk);
    apb_write(ADDR_CONTROL, {30'b0, 1'b0, iso_en}, 1'b0);

    // read the PI words back against the model
    cursor = last;
    last   = run_end(cursor, RECORD_PI, RECORD_PI);
    for (int i = cursor; i < last; i++) begin
      apb_read(pi_addr(record_group(i), record_index(i)), rdata, 1'b0);
      if (rdata !== stim[i][31:0]) begin
        fail($sformatf("group %0d flow %0d PI word %h, the model gives %h", record_group(i), record_index(i), rdata, stim[i][31:0]));
      end
    end
    $display("fourstate: flows 0 to %0d updated once, %0d PI words read back", flows - 1, last - cursor);

    // Hold the time count with the largest divider and read where it stands.
    // TIME cannot be loaded, so the case holds for a range of counts and the count must lie in it.
    // The next tick is over 65,000 cycles away, far beyond the traffic.
    cursor = last;
    if (record_kind(cursor) != RECORD_TIME) fail($sformatf("record %0d is not the range of held counts", cursor));
    held_low  = stim[cursor][23:0];
    held_high = stim[cursor][55:32];
    apb_write(ADDR_TICK_DIV, 32'hFFFF, 1'b0);
    apb_read(ADDR_TIME, rdata, 1'b0);
    held_time = rdata[23:0];
    if (rdata[31:24] !== 8'h0 || held_time < held_low || held_time > held_high) begin
      fail($sformatf("TIME reads %h, outside the held counts %h to %h of the case", rdata, held_low, held_high));
    end
    $display("fourstate: time count held at %h, the case holds for %h to %h", held_time, held_low, held_high);

    // traffic while the slices stay unknown
    cursor = cursor + 1;
    last   = run_end(cursor, RECORD_DESC, RECORD_REPORT);
    if (last != stim_count) fail($sformatf("record %0d of kind %0d is not a stream record", last, record_kind(last)));
    $display("fourstate: %0d descriptors and reports on groups 0 and 1, random traffic on groups 2 and 3", last - cursor);
    drive_streams(cursor, last, 1'b1);
    apb_read(ADDR_TIME, rdata, 1'b0);
    if (rdata !== {8'h0, held_time}) fail($sformatf("TIME moved to %h during the traffic", rdata));

    // verdicts compared with the model
    for (int g = 0; g < 2; g++) begin
      if (received[g] != expected_in_group[g] || tail[g] != expected_in_group[g]) begin
        fail($sformatf("group %0d gave %0d verdicts, the case holds %0d", g, received[g], expected_in_group[g]));
      end
      $display("fourstate: group %0d compared %0d verdicts with the model at latency %0d: %s %0d, %s %0d, %s %0d, %s %0d, %s %0d",
               g, received[g], LATENCY, kind_name(0), compared[g][0], kind_name(1), compared[g][1],
               kind_name(2), compared[g][2], kind_name(3), compared[g][3], kind_name(4), compared[g][4]);
      for (int k = 0; k < 5; k++) begin
        if (compared[g][k] == 0) fail($sformatf("group %0d compared no %s verdict", g, kind_name(k)));
      end
    end

    // counters
    for (int g = 0; g < 4; g++) begin
      for (int k = 0; k < 5; k++) begin
        apb_read(counter_addr(g, k), rdata, 1'b0);
        if (rdata !== (g < 2 ? 32'(counted[g][k]) : 32'h0)) fail($sformatf("group %0d counter %0d is %0d", g, k, rdata));
      end
    end
    apb_read(ADDR_STATUS, rdata, 1'b0);
    if (iso_en && rdata[7:0] !== 8'hC3) fail($sformatf("STATUS %h after the traffic", rdata));
    $display("fourstate: counters read, STATUS %h", rdata);

    // result
    watch_clk  = 1'b0;
    watch_pclk = 1'b0;
    if (errors == 0) begin
      $display("FOURSTATE PASS");
      $finish;
    end
    $display("FOURSTATE FAIL: %0d errors", errors);
    $fatal(1);
  end

  // watchdog
  initial begin
    #2_000_000;
    fail("watchdog");
    $display("FOURSTATE FAIL: watchdog");
    $fatal(1);
  end

endmodule
