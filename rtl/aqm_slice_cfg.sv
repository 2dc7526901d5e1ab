// Slice configuration endpoint

module aqm_slice_cfg
  import aqm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  cfg_req,
  input  logic                  cfg_write,
  input  logic [CFG_ADDR_W-1:0] cfg_addr,
  input  logic [31:0]           cfg_wdata,
  output logic [31:0]           cfg_rdata,
  output logic                  cfg_ack,

  input  logic                  desc_read,
  input  logic [FLOW_W-1:0]     desc_flow,
  input  logic                  pi_rd_req,
  input  logic [FLOW_W-1:0]     pi_rd_flow,
  output logic                  pi_grant,

  output logic                  flow_mem_en,
  output logic                  flow_mem_write,
  output logic [FLOW_W-1:0]     flow_mem_addr,
  output logic [63:0]           flow_mem_wdata,
  output logic [63:0]           flow_mem_mask,
  input  logic [63:0]           flow_rd_data,

  output logic                  pi_rd_en,
  output logic [FLOW_W-1:0]     pi_rd_addr,
  input  logic [31:0]           pi_rd_data,

  output logic                  sojourn_rd_en,
  output logic [FLOW_W-1:0]     sojourn_rd_addr,

  input  logic                  desc_overrun,
  input  logic                  report_overrun,

  output logic [15:0]           alpha,
  output logic [15:0]           beta,
  output logic [4:0]            gain_shift,
  output logic [4:0]            charge_shift,
  output logic [1:0]            coupling_shift,
  output logic [1:0]            idle_updates,
  output logic                  aqm_en,
  output logic                  qprot_en,
  output logic                  classic_ecn,
  input  logic                  random_step,
  output logic                  seed_load,
  output logic [31:0]           seed_value,

  output logic                  sweep_active,
  output logic [BUCKET_W-1:0]   sweep_index,
  output logic                  slice_ready
);

  // sweep the memories after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_index  <= '0;
      slice_ready  <= 1'b0;
    end else if (sweep_active) begin
      sweep_index <= sweep_index + 1'b1;
      if (sweep_index == '1) begin
        sweep_active <= 1'b0;
        slice_ready  <= 1'b1;
      end
    end
  end

  logic                  pending;
  logic                  write_q;
  logic [CFG_ADDR_W-1:0] addr_q;
  logic [31:0]           wdata_q;
  logic                  issued;
  logic                  captured;
  logic                  from_flow;
  logic                  is_flow;
  logic                  is_pi;
  logic                  is_register;
  logic                  waiting;
  logic                  sweep_hit;
  logic                  flow_grant;
  logic                  pi_window_grant;
  logic                  reg_done;
  logic                  done;

  // decode the latched access
  assign is_flow     = addr_q[9] == 1'b0;
  assign is_pi       = addr_q[9:8] == 2'b11;
  assign is_register = !is_flow && !is_pi;
  assign waiting     = pending && !issued && !captured;

  // Hold off a PI state read that meets the sweep write of its word. The wrapper would hold that
  // write into the cycle of the next sweep write.
  assign sweep_hit = sweep_active && !sweep_index[BUCKET_W-1] && sweep_index[FLOW_W-1:0] == addr_q[FLOW_W-1:0];

  // grant the memories: descriptor, then PI controller, then configuration bus
  assign pi_grant        = pi_rd_req && !desc_read;
  assign flow_grant      = waiting && is_flow && !desc_read && !pi_rd_req;
  assign pi_window_grant = waiting && is_pi && !write_q && !desc_read && !pi_rd_req && !sweep_hit;
  assign reg_done        = waiting && (is_register || (is_pi && write_q));
  assign done            = reg_done || (flow_grant && write_q) || captured;

  always_comb begin
    if (desc_read) begin
      flow_mem_addr   = desc_flow;
      pi_rd_addr      = desc_flow;
      sojourn_rd_addr = desc_flow;
    end else if (pi_rd_req) begin
      flow_mem_addr   = pi_rd_flow;
      pi_rd_addr      = pi_rd_flow;
      sojourn_rd_addr = pi_rd_flow;
    end else begin
      flow_mem_addr   = addr_q[8:1];
      pi_rd_addr      = addr_q[FLOW_W-1:0];
      sojourn_rd_addr = pi_rd_flow;
    end
  end

  assign flow_mem_en    = desc_read || pi_rd_req || flow_grant;
  assign flow_mem_write = flow_grant && write_q;
  assign flow_mem_wdata = {wdata_q, wdata_q};
  assign flow_mem_mask  = addr_q[0] ? {32'hFFFF_FFFF, 32'h0000_0000} : {32'h0000_0000, 32'hFFFF_FFFF};
  assign pi_rd_en       = desc_read || pi_rd_req || pi_window_grant;
  assign sojourn_rd_en  = desc_read || pi_rd_req;

  logic [31:0] gains;
  logic [31:0] seed;
  logic        overrun_desc;
  logic        overrun_report;
  logic        write_register;
  logic        seed_write;
  logic [31:0] register_rdata;

  assign alpha = gains[15:0];
  assign beta  = gains[31:16];

  // select a slice register
  always_comb begin
    case (addr_q)
      SREG_GAINS:   register_rdata = gains;
      SREG_SHIFTS:  register_rdata = {6'd0, idle_updates, 6'd0, coupling_shift, 3'd0, charge_shift, 3'd0, gain_shift};
      SREG_CONTROL: register_rdata = {29'd0, classic_ecn, qprot_en, aqm_en};
      SREG_SEED:    register_rdata = seed;
      SREG_STATUS:  register_rdata = {29'd0, overrun_report, overrun_desc, slice_ready};
      default:      register_rdata = '0;
    endcase
  end

  assign write_register = reg_done && write_q;
  assign seed_write     = write_register && addr_q == SREG_SEED;
  assign seed_value     = wdata_q;

  // load the seed when the generator does not step
  // A SEED write that meets a step is loaded at the next edge, after the
  // descriptor has drawn from the stepped state. Steps are at least two
  // cycles apart, and wdata_q holds until the edge after cfg_ack.
  logic seed_defer;

  assign seed_load = seed_defer || (seed_write && !random_step);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_defer <= 1'b0;
    end else begin
      seed_defer <= seed_write && random_step;
    end
  end

  // latch a request, serve it, acknowledge for one cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending   <= 1'b0;
      write_q   <= 1'b0;
      addr_q    <= '0;
      wdata_q   <= '0;
      issued    <= 1'b0;
      captured  <= 1'b0;
      from_flow <= 1'b0;
      cfg_ack   <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack  <= done;
      issued   <= (flow_grant && !write_q) || pi_window_grant;
      captured <= issued;

      if (cfg_req && !pending && !cfg_ack) begin
        pending <= 1'b1;
        write_q <= cfg_write;
        addr_q  <= cfg_addr;
        wdata_q <= cfg_wdata;
      end else if (done) begin
        pending <= 1'b0;
      end

      if (flow_grant) begin
        from_flow <= 1'b1;
      end else if (pi_window_grant) begin
        from_flow <= 1'b0;
      end

      if (captured) begin
        if (from_flow) begin
          cfg_rdata <= addr_q[0] ? flow_rd_data[63:32] : flow_rd_data[31:0];
        end else begin
          cfg_rdata <= pi_rd_data;
        end
      end else if (reg_done) begin
        cfg_rdata <= write_q ? '0 : register_rdata;
      end else if (done) begin
        cfg_rdata <= '0;
      end
    end
  end

  // write the slice registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gains          <= GAINS_RESET;
      gain_shift     <= SHIFTS_RESET[4:0];
      charge_shift   <= SHIFTS_RESET[12:8];
      coupling_shift <= SHIFTS_RESET[17:16];
      idle_updates   <= SHIFTS_RESET[25:24];
      aqm_en         <= CONTROL_RESET[0];
      qprot_en       <= CONTROL_RESET[1];
      classic_ecn    <= CONTROL_RESET[2];
    end else if (write_register) begin
      case (addr_q)
        SREG_GAINS: begin
          gains <= wdata_q;
        end
        SREG_SHIFTS: begin
          gain_shift     <= wdata_q[4:0];
          charge_shift   <= wdata_q[12:8];
          coupling_shift <= wdata_q[17:16];
          idle_updates   <= wdata_q[25:24];
        end
        SREG_CONTROL: begin
          aqm_en      <= wdata_q[0];
          qprot_en    <= wdata_q[1];
          classic_ecn <= wdata_q[2];
        end
        default: begin
        end
      endcase
    end
  end

  // write the seed with the generator's load
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed <= SEED_RESET;
    end else if (seed_load) begin
      seed <= wdata_q;
    end
  end

  logic clear_desc;
  logic clear_report;

  // set the overrun flags and clear them on a write of 1
  // A new overrun in the cycle of the clear wins.
  assign clear_desc   = write_register && addr_q == SREG_STATUS && wdata_q[1];
  assign clear_report = write_register && addr_q == SREG_STATUS && wdata_q[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_desc   <= 1'b0;
      overrun_report <= 1'b0;
    end else begin
      overrun_desc   <= desc_overrun || (overrun_desc && !clear_desc);
      overrun_report <= report_overrun || (overrun_report && !clear_report);
    end
  end

endmodule
