// Sweep check of the slice configuration endpoint

module sweep_harness
  import aqm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  cfg_req,
  input  logic                  cfg_write,
  input  logic [CFG_ADDR_W-1:0] cfg_addr,
  input  logic [31:0]           cfg_wdata,
  input  logic                  desc_read,
  input  logic [FLOW_W-1:0]     desc_flow,
  input  logic                  pi_rd_req,
  input  logic [FLOW_W-1:0]     pi_rd_flow,
  input  logic [63:0]           flow_rd_data,
  input  logic [31:0]           pi_rd_data,
  input  logic                  desc_overrun,
  input  logic                  report_overrun,
  input  logic                  random_step,
  output logic                  slice_ready
);

  localparam int SWEEP_CYCLES = 512;

  // endpoint with free inputs
  logic                  sweep_active;
  logic [BUCKET_W-1:0]   sweep_index;
  logic [31:0]           cfg_rdata;
  logic                  cfg_ack;
  logic                  pi_grant;
  logic                  flow_mem_en;
  logic                  flow_mem_write;
  logic [FLOW_W-1:0]     flow_mem_addr;
  logic [63:0]           flow_mem_wdata;
  logic [63:0]           flow_mem_mask;
  logic                  pi_rd_en;
  logic [FLOW_W-1:0]     pi_rd_addr;
  logic                  sojourn_rd_en;
  logic [FLOW_W-1:0]     sojourn_rd_addr;
  logic [15:0]           alpha;
  logic [15:0]           beta;
  logic [4:0]            gain_shift;
  logic [4:0]            charge_shift;
  logic [1:0]            coupling_shift;
  logic [1:0]            idle_updates;
  logic                  aqm_en;
  logic                  qprot_en;
  logic                  classic_ecn;
  logic                  seed_load;
  logic [31:0]           seed_value;

  aqm_slice_cfg u_cfg (.*);

  // start in reset
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

`ifdef FORMAL
  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
    end
  end
`endif

  // count the edges since the release of rst_n
  logic [9:0] since_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_reset <= '0;
    end else if (since_reset != 10'(SWEEP_CYCLES)) begin
      since_reset <= since_reset + 10'd1;
    end
  end

  // count the cycles of an open request
  logic [3:0] request_cycles;
  logic       request_closed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_cycles <= '0;
      request_closed <= 1'b0;
    end else begin
      if (!cfg_req || cfg_ack) begin
        request_cycles <= 4'd0;
      end else if (request_cycles != 4'd15) begin
        request_cycles <= request_cycles + 4'd1;
      end
      request_closed <= cfg_req && cfg_ack;
    end
  end

`ifdef FORMAL
  // drive the bus as the top does
  logic                  held_write;
  logic [CFG_ADDR_W-1:0] held_addr;

  always_ff @(posedge clk) begin
    held_write <= cfg_write;
    held_addr  <= cfg_addr;
  end

  always_comb begin
    if (request_closed) begin
      assume (!cfg_req);
    end
    if (request_cycles != 4'd0) begin
      assume (cfg_req && cfg_write == held_write && cfg_addr == held_addr);
    end
  end

  // acknowledge a slice register in the second cycle of its request
  always_comb begin
    if (rst_n && cfg_req && cfg_addr[9:8] == 2'b10) begin
      assert (request_cycles <= 4'd2);
      assert (cfg_ack == (request_cycles == 4'd2));
    end
  end

  // tie the endpoint's latched access to the request for the induction
  always_comb begin
    if (rst_n) begin
      assert (u_cfg.pending == (cfg_req && request_cycles != 4'd0 && !cfg_ack));
      if (cfg_ack) begin
        assert (cfg_req && request_cycles != 4'd0);
      end
      if (u_cfg.pending) begin
        assert (u_cfg.addr_q == cfg_addr && u_cfg.write_q == cfg_write);
      end
      if (u_cfg.issued) begin
        assert (u_cfg.pending && !u_cfg.captured);
      end
      if (u_cfg.captured) begin
        assert (u_cfg.pending);
      end
    end
  end

  // check the ready flag against the count
  always_comb begin
    if (!rst_n) begin
      assert (!slice_ready);
    end
    assert (slice_ready == (since_reset == 10'(SWEEP_CYCLES)));
  end

  // tie the sweep state to the count so that one step of induction holds
  always_comb begin
    assert (since_reset <= 10'(SWEEP_CYCLES));
    assert (sweep_active == (since_reset != 10'(SWEEP_CYCLES)));
    if (since_reset != 10'(SWEEP_CYCLES)) begin
      assert (sweep_index == since_reset[BUCKET_W-1:0]);
    end
  end
`endif

endmodule
