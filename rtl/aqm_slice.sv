// Gyumri-AQM slice

module aqm_slice
  import aqm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         desc_valid,
  input  logic [127:0] desc_data,
  output logic         verdict_valid,
  output logic [15:0]  verdict_data,
  input  logic         report_valid,
  input  logic [31:0]  report_data,
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [9:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata,
  output logic         cfg_ack,
  input  logic         upd_valid,
  input  logic [7:0]   upd_flow,
  input  logic [23:0]  time_now,
  output logic         slice_ready,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  // scan chains are stitched in the flow
  logic unused_scan;

  assign scan_out    = '0;
  assign unused_scan = ^{scan_mode, scan_in};

  // Reset on a clock edge
  // rst_n falls between clk edges, and the clearing it starts spreads across the slice for more than a
  // cycle, so on its own it would change the flow table's pins inside the macro's setup window. The
  // flow table is the one memory kept across a reset. rst_sampled_n takes rst_n at the next clk edge,
  // the flow table's enable is held low from that edge, and the slice registers are cleared only once
  // rst_sampled_n is low as well, so no clearing reaches the macro while its enable can be high. A
  // write that the macro took before that edge is whole; one it did not take is never performed.
  // Release is not delayed: rst_n releases the registers at once, and the enable follows at the first
  // edge after, before which no access can be asked for.
  logic rst_sampled_n;
  logic slice_rst_n;

  always_ff @(posedge clk) begin
    rst_sampled_n <= rst_n;
  end

  assign slice_rst_n = rst_n | rst_sampled_n;

  // slice registers and sweep
  // Each unit that owns a write port muxes the sweep into it.
  logic [15:0]         alpha;
  logic [15:0]         beta;
  logic [4:0]          gain_shift;
  logic [4:0]          charge_shift;
  logic [1:0]          coupling_shift;
  logic [1:0]          idle_updates;
  logic                aqm_en;
  logic                qprot_en;
  logic                classic_ecn;
  logic                seed_load;
  logic [31:0]         seed_value;
  logic                random_step;
  logic                sweep_active;
  logic [BUCKET_W-1:0] sweep_index;

  // flow configuration memory
  logic                flow_mem_en;
  logic                flow_mem_write;
  logic [FLOW_W-1:0]   flow_mem_addr;
  logic [63:0]         flow_mem_wdata;
  logic [63:0]         flow_mem_mask;
  logic [63:0]         flow_rd_data;

  // PI state memory
  logic                pi_rd_en;
  logic [FLOW_W-1:0]   pi_rd_addr;
  logic [31:0]         pi_rd_data;
  logic                pi_wr_en;
  logic [FLOW_W-1:0]   pi_wr_addr;
  logic [31:0]         pi_wr_data;
  logic [31:0]         pi_wr_mask;
  logic                unused_pi_busy;

  // sojourn memory
  logic                sojourn_rd_en;
  logic [FLOW_W-1:0]   sojourn_rd_addr;
  logic [31:0]         sojourn_rd_data;
  logic                sojourn_wr_en;
  logic [FLOW_W-1:0]   sojourn_wr_addr;
  logic [31:0]         sojourn_wr_data;
  logic [31:0]         sojourn_wr_mask;
  logic                unused_sojourn_busy;

  // bucket memory
  logic                bucket_rd_en;
  logic [BUCKET_W-1:0] bucket_rd_addr;
  logic [31:0]         bucket_rd_data;
  logic                bucket_wr_en;
  logic [BUCKET_W-1:0] bucket_wr_addr;
  logic [31:0]         bucket_wr_data;
  logic [31:0]         bucket_wr_mask;
  logic                bucket_wr_busy;

  // descriptor path
  logic                desc_overrun;
  logic                desc_hold_valid;
  logic [FLOW_W-1:0]   desc_flow;
  logic [LEN_W-1:0]    desc_length;
  logic [1:0]          desc_ecn;
  logic [BUCKET_W-1:0] desc_bucket;
  logic                desc_read;
  logic                desc_fresh_low;
  logic                desc_bucket_rd_en;
  logic [BUCKET_W-1:0] desc_bucket_rd_addr;
  logic                bucket_update;
  logic [BUCKET_W-1:0] bucket_index;
  logic [FLOW_W-1:0]   bucket_flow;
  logic [15:0]         bucket_charge;
  logic [15:0]         bucket_threshold;
  logic                redirect;

  // report path and PI update
  logic                report_overrun;
  logic                pi_rd_req;
  logic [FLOW_W-1:0]   pi_rd_flow;
  logic                pi_grant;
  logic                pi_fresh_classic;
  logic                pi_fresh_low;
  logic                pi_hold_valid;
  logic [FLOW_W-1:0]   pi_hold_flow;
  logic                pi_hold_fresh_low;

  aqm_slice_cfg u_cfg (
    .clk            (clk),
    .rst_n          (slice_rst_n),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata),
    .cfg_ack        (cfg_ack),
    .desc_read      (desc_read),
    .desc_flow      (desc_flow),
    .pi_rd_req      (pi_rd_req),
    .pi_rd_flow     (pi_rd_flow),
    .pi_grant       (pi_grant),
    .flow_mem_en    (flow_mem_en),
    .flow_mem_write (flow_mem_write),
    .flow_mem_addr  (flow_mem_addr),
    .flow_mem_wdata (flow_mem_wdata),
    .flow_mem_mask  (flow_mem_mask),
    .flow_rd_data   (flow_rd_data),
    .pi_rd_en       (pi_rd_en),
    .pi_rd_addr     (pi_rd_addr),
    .pi_rd_data     (pi_rd_data),
    .sojourn_rd_en  (sojourn_rd_en),
    .sojourn_rd_addr(sojourn_rd_addr),
    .desc_overrun   (desc_overrun),
    .report_overrun (report_overrun),
    .alpha          (alpha),
    .beta           (beta),
    .gain_shift     (gain_shift),
    .charge_shift   (charge_shift),
    .coupling_shift (coupling_shift),
    .idle_updates   (idle_updates),
    .aqm_en         (aqm_en),
    .qprot_en       (qprot_en),
    .classic_ecn    (classic_ecn),
    .seed_load      (seed_load),
    .seed_value     (seed_value),
    .random_step    (random_step),
    .sweep_active   (sweep_active),
    .sweep_index    (sweep_index),
    .slice_ready    (slice_ready)
  );

  aqm_enq_intake u_enq_intake (
    .clk         (clk),
    .rst_n       (slice_rst_n),
    .desc_valid  (desc_valid),
    .desc_data   (desc_data),
    .desc_overrun(desc_overrun),
    .hold_valid  (desc_hold_valid),
    .hold_flow   (desc_flow),
    .hold_length (desc_length),
    .hold_ecn    (desc_ecn),
    .bucket      (desc_bucket)
  );

  aqm_deq_intake u_deq_intake (
    .clk             (clk),
    .rst_n           (slice_rst_n),
    .report_valid    (report_valid),
    .report_data     (report_data),
    .report_overrun  (report_overrun),
    .sweep_active    (sweep_active),
    .sweep_index     (sweep_index),
    .sojourn_wr_en   (sojourn_wr_en),
    .sojourn_wr_addr (sojourn_wr_addr),
    .sojourn_wr_data (sojourn_wr_data),
    .sojourn_wr_mask (sojourn_wr_mask),
    .desc_flow       (desc_flow),
    .desc_fresh_low  (desc_fresh_low),
    .pi_sample       (pi_grant),
    .pi_flow         (pi_rd_flow),
    .pi_fresh_classic(pi_fresh_classic),
    .pi_fresh_low    (pi_fresh_low)
  );

  aqm_pi_ctrl u_pi_ctrl (
    .clk            (clk),
    .rst_n          (slice_rst_n),
    .scan_en        (scan_en),
    .slice_ready    (slice_ready),
    .upd_valid      (upd_valid),
    .upd_flow       (upd_flow),
    .alpha          (alpha),
    .beta           (beta),
    .gain_shift     (gain_shift),
    .idle_updates   (idle_updates),
    .rd_req         (pi_rd_req),
    .rd_flow        (pi_rd_flow),
    .rd_grant       (pi_grant),
    .target         (flow_rd_data[15:0]),
    .pi_rd_data     (pi_rd_data),
    .delay_classic  (sojourn_rd_data[31:16]),
    .fresh_classic  (pi_fresh_classic),
    .fresh_low      (pi_fresh_low),
    .hold_valid     (pi_hold_valid),
    .hold_flow      (pi_hold_flow),
    .hold_fresh_low (pi_hold_fresh_low),
    .sweep_active   (sweep_active),
    .sweep_index    (sweep_index),
    .pi_wr_en       (pi_wr_en),
    .pi_wr_addr     (pi_wr_addr),
    .pi_wr_data     (pi_wr_data),
    .pi_wr_mask     (pi_wr_mask)
  );

  aqm_decision u_decision (
    .clk              (clk),
    .rst_n            (slice_rst_n),
    .slice_ready      (slice_ready),
    .coupling_shift   (coupling_shift),
    .charge_shift     (charge_shift),
    .idle_updates     (idle_updates),
    .aqm_en           (aqm_en),
    .qprot_en         (qprot_en),
    .classic_ecn      (classic_ecn),
    .seed_load        (seed_load),
    .seed_value       (seed_value),
    .random_step      (random_step),
    .desc_valid       (desc_hold_valid),
    .desc_flow        (desc_flow),
    .desc_length      (desc_length),
    .desc_ecn         (desc_ecn),
    .desc_bucket      (desc_bucket),
    .desc_read        (desc_read),
    .desc_fresh_low   (desc_fresh_low),
    .pi_hold_valid    (pi_hold_valid),
    .pi_hold_flow     (pi_hold_flow),
    .pi_hold_fresh_low(pi_hold_fresh_low),
    .ramp_scale       (flow_rd_data[63:48]),
    .ramp_min         (flow_rd_data[47:32]),
    .threshold        (flow_rd_data[31:16]),
    .p                (pi_rd_data[31:32-PROB_W]),
    .age_low          (pi_rd_data[31-PROB_W-AGE_W -: AGE_W]),
    .delay_stored     (sojourn_rd_data[15:0]),
    .bucket_rd_en     (desc_bucket_rd_en),
    .bucket_rd_addr   (desc_bucket_rd_addr),
    .bucket_update    (bucket_update),
    .bucket_index     (bucket_index),
    .bucket_flow      (bucket_flow),
    .bucket_charge    (bucket_charge),
    .bucket_threshold (bucket_threshold),
    .redirect         (redirect),
    .verdict_valid    (verdict_valid),
    .verdict_data     (verdict_data)
  );

  aqm_qprot u_qprot (
    .clk             (clk),
    .rst_n           (slice_rst_n),
    .time_now        (time_now),
    .sweep_active    (sweep_active),
    .sweep_index     (sweep_index),
    .desc_rd_en      (desc_bucket_rd_en),
    .desc_rd_addr    (desc_bucket_rd_addr),
    .update          (bucket_update),
    .update_index    (bucket_index),
    .update_flow     (bucket_flow),
    .update_charge   (bucket_charge),
    .update_threshold(bucket_threshold),
    .redirect        (redirect),
    .bucket_rd_en    (bucket_rd_en),
    .bucket_rd_addr  (bucket_rd_addr),
    .bucket_rd_data  (bucket_rd_data),
    .bucket_wr_en    (bucket_wr_en),
    .bucket_wr_addr  (bucket_wr_addr),
    .bucket_wr_data  (bucket_wr_data),
    .bucket_wr_mask  (bucket_wr_mask),
    .bucket_wr_busy  (bucket_wr_busy)
  );

  aqm_sram_1p_256x64 u_flow_mem (
    .clk    (clk),
    .rst_n  (slice_rst_n),
    .en     (flow_mem_en && rst_sampled_n),
    .write  (flow_mem_write),
    .addr   (flow_mem_addr),
    .wr_data(flow_mem_wdata),
    .wr_mask(flow_mem_mask),
    .rd_data(flow_rd_data)
  );

  aqm_sram_2p_256x32 u_pi_mem (
    .clk    (clk),
    .rst_n  (slice_rst_n),
    .rd_en  (pi_rd_en),
    .rd_addr(pi_rd_addr),
    .rd_data(pi_rd_data),
    .wr_en  (pi_wr_en),
    .wr_addr(pi_wr_addr),
    .wr_data(pi_wr_data),
    .wr_mask(pi_wr_mask),
    .wr_busy(unused_pi_busy)
  );

  aqm_sram_2p_256x32 u_sojourn_mem (
    .clk    (clk),
    .rst_n  (slice_rst_n),
    .rd_en  (sojourn_rd_en),
    .rd_addr(sojourn_rd_addr),
    .rd_data(sojourn_rd_data),
    .wr_en  (sojourn_wr_en),
    .wr_addr(sojourn_wr_addr),
    .wr_data(sojourn_wr_data),
    .wr_mask(sojourn_wr_mask),
    .wr_busy(unused_sojourn_busy)
  );

  aqm_sram_2p_512x32 u_bucket_mem (
    .clk    (clk),
    .rst_n  (slice_rst_n),
    .rd_en  (bucket_rd_en),
    .rd_addr(bucket_rd_addr),
    .rd_data(bucket_rd_data),
    .wr_en  (bucket_wr_en),
    .wr_addr(bucket_wr_addr),
    .wr_data(bucket_wr_data),
    .wr_mask(bucket_wr_mask),
    .wr_busy(bucket_wr_busy)
  );

endmodule
