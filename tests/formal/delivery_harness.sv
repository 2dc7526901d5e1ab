// Block harness of the delivery proof

module delivery_harness (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         presetn,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [15:0]  paddr,
  input  logic [31:0]  pwdata,
  input  logic [3:0]   desc_valid,
  input  logic [3:0]   report_valid,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  output logic [3:0]   verdict_valid
);

  localparam int RESET_CYCLES = 8;

  // Clock the APB half from clk. The proof runs in one clock domain, so
  // pclk has the frequency and phase of clk.
  logic pclk;

  assign pclk = clk;

  // start in both resets
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  // hold each reset for its minimum length
  logic [3:0] core_reset_cycles;
  logic [3:0] apb_reset_cycles;

  always_ff @(posedge clk) begin
    core_reset_cycles <= rst_n ? 4'd0 : (core_reset_cycles == 4'd15 ? 4'd15 : core_reset_cycles + 4'd1);
    apb_reset_cycles  <= presetn ? 4'd0 : (apb_reset_cycles == 4'd15 ? 4'd15 : apb_reset_cycles + 4'd1);
  end

  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
      assume (!presetn);
    end

    // Start with both resets already through their synchronizers, which
    // assert on clock edges, as after a power-up reset of the minimum length.
    if (first_cycle) begin
      assume (!u_top.u_core_reset.stage1 && !u_top.u_core_reset.stage2);
      assume (!u_top.u_apb.u_apb_reset.stage1 && !u_top.u_apb.u_apb_reset.stage2);
      assume (!u_top.u_apb.u_apb_link_reset.stage1 && !u_top.u_apb.u_apb_link_reset.stage2);
    end
    if (core_reset_cycles != 4'd0 && core_reset_cycles < 4'(RESET_CYCLES)) begin
      assume (!rst_n);
    end
    if (apb_reset_cycles != 4'd0 && apb_reset_cycles < 4'(RESET_CYCLES)) begin
      assume (!presetn);
    end
  end

  // block with free stream data and scan off
  logic [10:0] scan_out;
  logic [15:0] verdict_data [4];

  aqm_top u_top (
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
    .desc0_data    ('0),
    .desc1_valid   (desc_valid[1]),
    .desc1_data    ('0),
    .desc2_valid   (desc_valid[2]),
    .desc2_data    ('0),
    .desc3_valid   (desc_valid[3]),
    .desc3_data    ('0),
    .verdict0_valid(verdict_valid[0]),
    .verdict0_data (verdict_data[0]),
    .verdict1_valid(verdict_valid[1]),
    .verdict1_data (verdict_data[1]),
    .verdict2_valid(verdict_valid[2]),
    .verdict2_data (verdict_data[2]),
    .verdict3_valid(verdict_valid[3]),
    .verdict3_data (verdict_data[3]),
    .report0_valid (report_valid[0]),
    .report0_data  ('0),
    .report1_valid (report_valid[1]),
    .report1_data  ('0),
    .report2_valid (report_valid[2]),
    .report2_data  ('0),
    .report3_valid (report_valid[3]),
    .report3_data  ('0),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // check the handshake outside the window in which a core reset has reached
  // only one of its halves
  logic handshake_settled;

  assign handshake_settled = u_top.core_rst_n == u_top.u_apb.apb_link_rst_n;

  // tie each slice's master to its stub
  delivery_helpers u_helpers0 (
    .rst_n        (u_top.slice_rst_n[0]),
    .mark         (u_top.u_regs.g_master[0].mark),
    .active       (u_top.u_regs.g_master[0].active),
    .active_access(u_top.u_regs.g_master[0].active_access),
    .bus_req      (u_top.u_regs.g_master[0].bus_req),
    .bus_write    (u_top.u_regs.g_master[0].bus_write),
    .bus_addr     (u_top.u_regs.g_master[0].bus_addr),
    .received     (u_top.u_slice0.received)
  );

  delivery_helpers u_helpers1 (
    .rst_n        (u_top.slice_rst_n[1]),
    .mark         (u_top.u_regs.g_master[1].mark),
    .active       (u_top.u_regs.g_master[1].active),
    .active_access(u_top.u_regs.g_master[1].active_access),
    .bus_req      (u_top.u_regs.g_master[1].bus_req),
    .bus_write    (u_top.u_regs.g_master[1].bus_write),
    .bus_addr     (u_top.u_regs.g_master[1].bus_addr),
    .received     (u_top.u_slice1.received)
  );

  delivery_helpers u_helpers2 (
    .rst_n        (u_top.slice_rst_n[2]),
    .mark         (u_top.u_regs.g_master[2].mark),
    .active       (u_top.u_regs.g_master[2].active),
    .active_access(u_top.u_regs.g_master[2].active_access),
    .bus_req      (u_top.u_regs.g_master[2].bus_req),
    .bus_write    (u_top.u_regs.g_master[2].bus_write),
    .bus_addr     (u_top.u_regs.g_master[2].bus_addr),
    .received     (u_top.u_slice2.received)
  );

  delivery_helpers u_helpers3 (
    .rst_n        (u_top.slice_rst_n[3]),
    .mark         (u_top.u_regs.g_master[3].mark),
    .active       (u_top.u_regs.g_master[3].active),
    .active_access(u_top.u_regs.g_master[3].active_access),
    .bus_req      (u_top.u_regs.g_master[3].bus_req),
    .bus_write    (u_top.u_regs.g_master[3].bus_write),
    .bus_addr     (u_top.u_regs.g_master[3].bus_addr),
    .received     (u_top.u_slice3.received)
  );

  // bind the handshake to its toggle loop
  handshake_helpers u_handshake (
    .req_toggle(u_top.u_apb.req_toggle),
    .req_stage (u_top.u_apb.u_req_sync.stage1),
    .req_sync  (u_top.u_apb.req_sync),
    .req_seen  (u_top.u_apb.req_seen),
    .issued    (u_top.u_apb.issued),
    .ack_toggle(u_top.u_apb.ack_toggle),
    .ack_stage (u_top.u_apb.u_ack_sync.stage1),
    .ack_sync  (u_top.u_apb.ack_sync),
    .settled   (handshake_settled)
  );

endmodule
