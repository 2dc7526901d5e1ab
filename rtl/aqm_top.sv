// Gyumri-AQM block top

module aqm_top
  import aqm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [15:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  input  logic         desc0_valid,
  input  logic [127:0] desc0_data,
  input  logic         desc1_valid,
  input  logic [127:0] desc1_data,
  input  logic         desc2_valid,
  input  logic [127:0] desc2_data,
  input  logic         desc3_valid,
  input  logic [127:0] desc3_data,

  output logic         verdict0_valid,
  output logic [15:0]  verdict0_data,
  output logic         verdict1_valid,
  output logic [15:0]  verdict1_data,
  output logic         verdict2_valid,
  output logic [15:0]  verdict2_data,
  output logic         verdict3_valid,
  output logic [15:0]  verdict3_data,

  input  logic         report0_valid,
  input  logic [31:0]  report0_data,
  input  logic         report1_valid,
  input  logic [31:0]  report1_data,
  input  logic         report2_valid,
  input  logic [31:0]  report2_data,
  input  logic         report3_valid,
  input  logic [31:0]  report3_data,

  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [10:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [10:0]  scan_out
);

  // core reset
  // It asserts and releases on clk edges, so that every core register and
  // every slice enters reset just after an edge: the pins of the memories,
  // which no reset clears, then change only in timed paths, and a flow-table
  // write in flight is performed whole or not at all.
  logic core_rst_n;

  aqm_reset_edge_sync u_core_reset (
    .clk      (clk),
    .rst_in_n (rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(core_rst_n)
  );

  // APB slave
  logic        req_valid;
  logic        req_write;
  logic [13:0] req_addr;
  logic [31:0] req_wdata;
  logic        regs_busy;
  logic        resp_valid;
  logic        resp_error;
  logic [31:0] resp_rdata;

  aqm_apb u_apb (
    .pclk           (pclk),
    .presetn        (presetn),
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .scan_mode      (scan_mode),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .paddr          (paddr),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .core_req_valid (req_valid),
    .core_req_write (req_write),
    .core_req_addr  (req_addr),
    .core_req_wdata (req_wdata),
    .core_busy      (regs_busy),
    .core_resp_valid(resp_valid),
    .core_resp_error(resp_error),
    .core_resp_rdata(resp_rdata)
  );

  // registers
  logic [3:0]                 slice_held;
  logic [3:0]                 slice_rst_n;
  logic [3:0]                 slice_ready;
  logic [3:0]                 slice_ok;
  logic                       upd_en;
  logic [15:0]                upd_period;
  logic [15:0]                tick_div;
  logic [TIME_W-1:0]          time_now;
  logic [3:0]                 cnt_clear;
  logic [3:0][4:0][31:0]      counts;
  logic [3:0]                 cfg_req;
  logic [3:0]                 cfg_write;
  logic [3:0][CFG_ADDR_W-1:0] cfg_addr;
  logic [3:0][31:0]           cfg_wdata;
  logic [3:0][31:0]           cfg_rdata;
  logic [3:0]                 cfg_ack;

  aqm_regs u_regs (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .req_valid  (req_valid),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .busy       (regs_busy),
    .resp_valid (resp_valid),
    .resp_error (resp_error),
    .resp_rdata (resp_rdata),
    .slice_held (slice_held),
    .slice_rst_n(slice_rst_n),
    .slice_ready(slice_ready),
    .slice_ok   (slice_ok),
    .upd_en     (upd_en),
    .upd_period (upd_period),
    .tick_div   (tick_div),
    .time_now   (time_now),
    .cnt_clear  (cnt_clear),
    .counts     (counts),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata),
    .cfg_ack    (cfg_ack)
  );

  // timebase
  aqm_timebase u_timebase (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .tick_div  (tick_div),
    .time_now  (time_now)
  );

  // update sequencer
  // It skips a slice that is held or not ready. slice_ok also waits for the
  // broadcast registers and stays for STATUS alone.
  logic [3:0]        slice_live;
  logic [3:0]        upd_valid;
  logic [FLOW_W-1:0] upd_flow;

  assign slice_live = slice_ready & ~slice_held;

  aqm_update_seq u_update_seq (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .enable    (upd_en),
    .period    (upd_period),
    .slice_live(slice_live),
    .upd_valid (upd_valid),
    .upd_flow  (upd_flow)
  );

  // slice resets
  // Slices 2 and 3 are held in reset while isolated, and every slice
  // releases through its own synchronizer so that all four start alike.
  for (genvar g = 0; g < 4; g++) begin : g_slice_reset
    aqm_reset_sync u_reset (
      .clk      (clk),
      .rst_in_n (core_rst_n & ~slice_held[g]),
      .scan_mode(scan_mode),
      .rst_out_n(slice_rst_n[g])
    );
  end

  // group streams at the pins
  logic [3:0]            desc_valid;
  logic [3:0][127:0]     desc_data;
  logic [3:0]            report_valid;
  logic [3:0][31:0]      report_data;
  logic [3:0]            verdict_valid;
  logic [3:0][15:0]      verdict_data;

  assign desc_valid   = {desc3_valid, desc2_valid, desc1_valid, desc0_valid};
  assign desc_data    = {desc3_data, desc2_data, desc1_data, desc0_data};
  assign report_valid = {report3_valid, report2_valid, report1_valid, report0_valid};
  assign report_data  = {report3_data, report2_data, report1_data, report0_data};

  assign {verdict3_valid, verdict2_valid, verdict1_valid, verdict0_valid} = verdict_valid;
  assign {verdict3_data, verdict2_data, verdict1_data, verdict0_data}     = verdict_data;

  // slice side of the streams
  logic [3:0]            slice_desc_valid;
  logic [3:0][127:0]     slice_desc_data;
  logic [3:0]            slice_report_valid;
  logic [3:0][31:0]      slice_report_data;
  logic [3:0]            slice_verdict_valid;
  logic [3:0][15:0]      slice_verdict_data;
  logic [3:0][1:0]       slice_scan_out;

  // slice outputs before the clamps
  logic [3:0]            raw_verdict_valid;
  logic [3:0][15:0]      raw_verdict_data;
  logic [3:0][31:0]      raw_cfg_rdata;
  logic [3:0]            raw_cfg_ack;
  logic [3:0]            raw_ready;
  logic [3:0][1:0]       raw_scan_out;

  // stream registers and counters
  for (genvar g = 0; g < 4; g++) begin : g_group
    aqm_stream_pipe u_pipe (
      .clk                (clk),
      .rst_n              (core_rst_n),
      .desc_valid         (desc_valid[g]),
      .desc_data          (desc_data[g]),
      .slice_desc_valid   (slice_desc_valid[g]),
      .slice_desc_data    (slice_desc_data[g]),
      .report_valid       (report_valid[g]),
      .report_data        (report_data[g]),
      .slice_report_valid (slice_report_valid[g]),
      .slice_report_data  (slice_report_data[g]),
      .slice_verdict_valid(slice_verdict_valid[g]),
      .slice_verdict_data (slice_verdict_data[g]),
      .verdict_valid      (verdict_valid[g]),
      .verdict_data       (verdict_data[g])
    );

    aqm_counters u_counters (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .clear        (cnt_clear[g]),
      .verdict_valid(verdict_valid[g]),
      .verdict_flags(verdict_data[g][7:4]),
      .count        (counts[g])
    );
  end

  // slices
  aqm_slice u_slice0 (
    .clk          (clk),
    .rst_n        (slice_rst_n[0]),
    .desc_valid   (slice_desc_valid[0]),
    .desc_data    (slice_desc_data[0]),
    .verdict_valid(raw_verdict_valid[0]),
    .verdict_data (raw_verdict_data[0]),
    .report_valid (slice_report_valid[0]),
    .report_data  (slice_report_data[0]),
    .cfg_req      (cfg_req[0]),
    .cfg_write    (cfg_write[0]),
    .cfg_addr     (cfg_addr[0]),
    .cfg_wdata    (cfg_wdata[0]),
    .cfg_rdata    (raw_cfg_rdata[0]),
    .cfg_ack      (raw_cfg_ack[0]),
    .upd_valid    (upd_valid[0]),
    .upd_flow     (upd_flow),
    .time_now     (time_now),
    .slice_ready  (raw_ready[0]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[1:0]),
    .scan_out     (raw_scan_out[0])
  );

  aqm_slice u_slice1 (
    .clk          (clk),
    .rst_n        (slice_rst_n[1]),
    .desc_valid   (slice_desc_valid[1]),
    .desc_data    (slice_desc_data[1]),
    .verdict_valid(raw_verdict_valid[1]),
    .verdict_data (raw_verdict_data[1]),
    .report_valid (slice_report_valid[1]),
    .report_data  (slice_report_data[1]),
    .cfg_req      (cfg_req[1]),
    .cfg_write    (cfg_write[1]),
    .cfg_addr     (cfg_addr[1]),
    .cfg_wdata    (cfg_wdata[1]),
    .cfg_rdata    (raw_cfg_rdata[1]),
    .cfg_ack      (raw_cfg_ack[1]),
    .upd_valid    (upd_valid[1]),
    .upd_flow     (upd_flow),
    .time_now     (time_now),
    .slice_ready  (raw_ready[1]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[3:2]),
    .scan_out     (raw_scan_out[1])
  );

  aqm_slice u_slice2 (
    .clk          (clk),
    .rst_n        (slice_rst_n[2]),
    .desc_valid   (slice_desc_valid[2]),
    .desc_data    (slice_desc_data[2]),
    .verdict_valid(raw_verdict_valid[2]),
    .verdict_data (raw_verdict_data[2]),
    .report_valid (slice_report_valid[2]),
    .report_data  (slice_report_data[2]),
    .cfg_req      (cfg_req[2]),
    .cfg_write    (cfg_write[2]),
    .cfg_addr     (cfg_addr[2]),
    .cfg_wdata    (cfg_wdata[2]),
    .cfg_rdata    (raw_cfg_rdata[2]),
    .cfg_ack      (raw_cfg_ack[2]),
    .upd_valid    (upd_valid[2]),
    .upd_flow     (upd_flow),
    .time_now     (time_now),
    .slice_ready  (raw_ready[2]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[5:4]),
    .scan_out     (raw_scan_out[2])
  );

  aqm_slice u_slice3 (
    .clk          (clk),
    .rst_n        (slice_rst_n[3]),
    .desc_valid   (slice_desc_valid[3]),
    .desc_data    (slice_desc_data[3]),
    .verdict_valid(raw_verdict_valid[3]),
    .verdict_data (raw_verdict_data[3]),
    .report_valid (slice_report_valid[3]),
    .report_data  (slice_report_data[3]),
    .cfg_req      (cfg_req[3]),
    .cfg_write    (cfg_write[3]),
    .cfg_addr     (cfg_addr[3]),
    .cfg_wdata    (cfg_wdata[3]),
    .cfg_rdata    (raw_cfg_rdata[3]),
    .cfg_ack      (raw_cfg_ack[3]),
    .upd_valid    (upd_valid[3]),
    .upd_flow     (upd_flow),
    .time_now     (time_now),
    .slice_ready  (raw_ready[3]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[7:6]),
    .scan_out     (raw_scan_out[3])
  );

  // slices 0 and 1 stay on the always-on supply
  for (genvar g = 0; g < 2; g++) begin : g_direct
    assign slice_verdict_valid[g] = raw_verdict_valid[g];
    assign slice_verdict_data[g]  = raw_verdict_data[g];
    assign cfg_rdata[g]           = raw_cfg_rdata[g];
    assign cfg_ack[g]             = raw_cfg_ack[g];
    assign slice_ready[g]         = raw_ready[g];
    assign slice_scan_out[g]      = raw_scan_out[g];
  end

  // clamps of the switched slices
  aqm_iso_clamp u_clamp2 (
    .iso_active         (slice_held[2]),
    .slice_verdict_valid(raw_verdict_valid[2]),
    .slice_verdict_data (raw_verdict_data[2]),
    .slice_cfg_rdata    (raw_cfg_rdata[2]),
    .slice_cfg_ack      (raw_cfg_ack[2]),
    .slice_ready        (raw_ready[2]),
    .slice_scan_out     (raw_scan_out[2]),
    .verdict_valid      (slice_verdict_valid[2]),
    .verdict_data       (slice_verdict_data[2]),
    .cfg_rdata          (cfg_rdata[2]),
    .cfg_ack            (cfg_ack[2]),
    .ready              (slice_ready[2]),
    .scan_out           (slice_scan_out[2])
  );

  aqm_iso_clamp u_clamp3 (
    .iso_active         (slice_held[3]),
    .slice_verdict_valid(raw_verdict_valid[3]),
    .slice_verdict_data (raw_verdict_data[3]),
    .slice_cfg_rdata    (raw_cfg_rdata[3]),
    .slice_cfg_ack      (raw_cfg_ack[3]),
    .slice_ready        (raw_ready[3]),
    .slice_scan_out     (raw_scan_out[3]),
    .verdict_valid      (slice_verdict_valid[3]),
    .verdict_data       (slice_verdict_data[3]),
    .cfg_rdata          (cfg_rdata[3]),
    .cfg_ack            (cfg_ack[3]),
    .ready              (slice_ready[3]),
    .scan_out           (slice_scan_out[3])
  );

  // scan chains
  // Chains 8 to 10 belong to the top's own registers and are stitched by
  // the scan insertion step, so they are open in the RTL.
  assign scan_out = {3'b000, slice_scan_out};

endmodule
