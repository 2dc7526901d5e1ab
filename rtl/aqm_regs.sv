// Block registers and configuration bus masters

module aqm_regs
  import aqm_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       scan_mode,

  input  logic                       req_valid,
  input  logic                       req_write,
  input  logic [13:0]                req_addr,
  input  logic [31:0]                req_wdata,
  output logic                       busy,
  output logic                       resp_valid,
  output logic                       resp_error,
  output logic [31:0]                resp_rdata,

  output logic [3:0]                 slice_held,
  input  logic [3:0]                 slice_rst_n,
  input  logic [3:0]                 slice_ready,
  output logic [3:0]                 slice_ok,

  output logic                       upd_en,
  output logic [15:0]                upd_period,
  output logic [15:0]                tick_div,
  input  logic [TIME_W-1:0]          time_now,
  output logic [3:0]                 cnt_clear,
  input  logic [3:0][4:0][31:0]      counts,

  output logic [3:0]                 cfg_req,
  output logic [3:0]                 cfg_write,
  output logic [3:0][CFG_ADDR_W-1:0] cfg_addr,
  output logic [3:0][31:0]           cfg_wdata,
  input  logic [3:0][31:0]           cfg_rdata,
  input  logic [3:0]                 cfg_ack
);

  localparam logic [31:0] ID_VALUE      = 32'h4151_4D01;
  localparam logic [31:0] SHIFTS_MASK   = 32'h0303_1F1F;
  localparam logic [31:0] CONTROL_MASK  = 32'h0000_0007;
  localparam logic [15:0] PERIOD_RESET  = 16'd1000;
  localparam logic [15:0] DIVIDER_RESET = 16'd120;

  // address decode
  logic       hit_id;
  logic       hit_control;
  logic       hit_status;
  logic       hit_period;
  logic       hit_divider;
  logic       hit_time;
  logic       hit_clear;
  logic       hit_broadcast;
  logic       hit_counter;
  logic       hit_slice_reg;
  logic       hit_flow;
  logic       hit_pi;
  logic [1:0] window_group;
  logic [1:0] counter_group;
  logic [2:0] counter_index;
  logic [1:0] flow_group;
  logic [1:0] broadcast_index;

  assign hit_id        = req_addr == 14'h0000;
  assign hit_control   = req_addr == 14'h0001;
  assign hit_status    = req_addr == 14'h0002;
  assign hit_period    = req_addr == 14'h0003;
  assign hit_divider   = req_addr == 14'h0004;
  assign hit_time      = req_addr == 14'h0005;
  assign hit_clear     = req_addr == 14'h0006;
  assign hit_broadcast = req_addr[13:2] == 12'h002;
  assign hit_counter   = (req_addr[13:5] == 9'h002) && (req_addr[2:0] < 3'd5);
  assign hit_slice_reg = (req_addr[13:8] == 6'h02) && (req_addr[5:0] < 6'd5);
  assign hit_flow      = (req_addr[13:12] == 2'b00) && (req_addr[11:10] == 2'b01 || req_addr[11:10] == 2'b10);
  assign hit_pi        = req_addr[13:10] == 4'b0100;

  assign broadcast_index = req_addr[1:0];
  assign counter_group   = req_addr[4:3];
  assign counter_index   = req_addr[2:0];
  assign flow_group      = {req_addr[11], req_addr[9]};

  always_comb begin
    window_group = req_addr[7:6];
    if (hit_flow) begin
      window_group = flow_group;
    end else if (hit_pi) begin
      window_group = req_addr[9:8];
    end
  end

  // slice state
  logic       iso_en;
  logic [3:0] slice_live;

  assign slice_held = {{2{iso_en & ~scan_mode}}, 2'b00};
  assign slice_live = slice_rst_n & ~slice_held;

  // access classes
  logic local_hit;
  logic slice_access;
  logic slice_blocked;
  logic access_error;

  assign local_hit = hit_id | hit_control | hit_status | hit_period | hit_divider
                   | hit_time | hit_clear | hit_broadcast | hit_counter
                   | (hit_pi & req_write);

  // Slice registers 0 to 3 are written only by broadcast, so a write to
  // them in the window is an error rather than ignored.
  assign slice_access  = hit_flow | (hit_pi & ~req_write)
                       | (hit_slice_reg & (~req_write | req_addr[5:0] == 6'd4));
  assign slice_blocked = ~slice_live[window_group];
  assign access_error  = ~local_hit & ~(slice_access & ~slice_blocked);

  // register file write strobes
  logic       local_write;
  logic       file_write;
  logic       file_clk;
  logic [3:0] broadcast_write;

  assign local_write = req_valid & req_write;
  assign file_write  = local_write & (hit_control | hit_period | hit_divider | hit_broadcast);

  always_comb begin
    broadcast_write = '0;
    broadcast_write[broadcast_index] = local_write & hit_broadcast;
  end

  // Open the gate during reset. A reset that starts asserted has no falling
  // edge, so the gated registers take it only at a clock edge.
  aqm_clock_gate u_file_gate (
    .clk        (clk),
    .enable     (file_write | ~rst_n),
    .test_enable(scan_en),
    .gclk       (file_clk)
  );

  // register file
  logic [31:0] gains;
  logic [31:0] shifts;
  logic [31:0] slice_control;
  logic [31:0] seed;

  always_ff @(posedge file_clk or negedge rst_n) begin
    if (!rst_n) begin
      iso_en        <= 1'b1;
      upd_en        <= 1'b0;
      upd_period    <= PERIOD_RESET;
      tick_div      <= DIVIDER_RESET;
      gains         <= GAINS_RESET;
      shifts        <= SHIFTS_RESET;
      slice_control <= CONTROL_RESET;
      seed          <= SEED_RESET;
    end else if (local_write) begin
      if (hit_control) begin
        iso_en <= req_wdata[0];
        upd_en <= req_wdata[1];
      end
      if (hit_period) begin
        upd_period <= req_wdata[15:0];
      end
      if (hit_divider) begin
        tick_div <= req_wdata[15:0];
      end
      if (broadcast_write[0]) begin
        gains <= req_wdata;
      end
      if (broadcast_write[1]) begin
        shifts <= req_wdata & SHIFTS_MASK;
      end
      if (broadcast_write[2]) begin
        slice_control <= req_wdata & CONTROL_MASK;
      end
      if (broadcast_write[3]) begin
        seed <= req_wdata;
      end
    end
  end

  // counter clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_clear <= '0;
    end else begin
      cnt_clear <= (local_write & hit_clear) ? req_wdata[3:0] : 4'b0000;
    end
  end

  // broadcast copies by slice register index
  logic [3:0][31:0] broadcast_value;

  assign broadcast_value[0] = gains;
  assign broadcast_value[1] = shifts;
  assign broadcast_value[2] = slice_control;
  assign broadcast_value[3] = seed;

  // configuration bus masters
  logic [3:0]      access_pending;
  logic [3:0]      access_taken;
  logic [3:0]      access_done;
  logic            access_write;
  logic [9:0]      access_addr;
  logic [31:0]     access_wdata;

  for (genvar g = 0; g < 4; g++) begin : g_master
    logic [3:0]            mark;
    logic                  active;
    logic                  active_access;
    logic [1:0]            next_mark;
    logic                  deliver;
    logic                  bus_req;
    logic                  bus_write;
    logic [CFG_ADDR_W-1:0] bus_addr;
    logic [31:0]           bus_wdata;

    always_comb begin
      next_mark = 2'd3;
      for (int r = 2; r >= 0; r--) begin
        if (mark[r]) begin
          next_mark = 2'(r);
        end
      end
    end

    // Marked registers go out before any other access.
    assign deliver         = ~active & (mark != 4'b0000);
    assign access_taken[g] = ~active & (mark == 4'b0000) & access_pending[g];
    assign access_done[g]  = active & active_access & cfg_ack[g];
    assign slice_ok[g] = slice_ready[g] & (mark == 4'b0000) & ~slice_held[g];

    // The slice reset also resets its master, so every release marks the
    // four broadcast registers again.
    always_ff @(posedge clk or negedge slice_rst_n[g]) begin
      if (!slice_rst_n[g]) begin
        mark          <= 4'b1111;
        active        <= 1'b0;
        active_access <= 1'b0;
        bus_req       <= 1'b0;
        bus_write     <= 1'b0;
        bus_addr      <= '0;
        bus_wdata     <= '0;
      end else begin
        mark <= mark | broadcast_write;
        if (active) begin
          if (cfg_ack[g]) begin
            active  <= 1'b0;
            bus_req <= 1'b0;
          end
        end else if (deliver) begin
          mark[next_mark] <= broadcast_write[next_mark];
          active          <= 1'b1;
          active_access   <= 1'b0;
          bus_req         <= 1'b1;
          bus_write       <= 1'b1;
          bus_addr        <= SREG_GAINS + CFG_ADDR_W'(next_mark);
          bus_wdata       <= broadcast_value[next_mark];
        end else if (access_taken[g]) begin
          active        <= 1'b1;
          active_access <= 1'b1;
          bus_req       <= 1'b1;
          bus_write     <= access_write;
          bus_addr      <= access_addr;
          bus_wdata     <= access_wdata;
        end
      end
    end

    assign cfg_req[g]   = bus_req;
    assign cfg_write[g] = bus_write;
    assign cfg_addr[g]  = bus_addr;
    assign cfg_wdata[g] = bus_wdata;
  end

  // local read data
  logic [31:0] local_rdata;

  always_comb begin
    local_rdata = '0;
    if (hit_id) begin
      local_rdata = ID_VALUE;
    end
    if (hit_control) begin
      local_rdata[1:0] = {upd_en, iso_en};
    end
    if (hit_status) begin
      local_rdata[7:0] = {slice_held, slice_ok};
    end
    if (hit_period) begin
      local_rdata[15:0] = upd_period;
    end
    if (hit_divider) begin
      local_rdata[15:0] = tick_div;
    end
    if (hit_time) begin
      local_rdata[TIME_W-1:0] = time_now;
    end
    if (hit_broadcast) begin
      local_rdata = broadcast_value[broadcast_index];
    end
    if (hit_counter) begin
      local_rdata = counts[counter_group][counter_index];
    end
  end

  // slice address of the access
  logic [9:0] window_addr;

  always_comb begin
    window_addr = SREG_GAINS + CFG_ADDR_W'(req_addr[2:0]);
    if (hit_flow) begin
      window_addr = {1'b0, req_addr[8:0]};
    end else if (hit_pi) begin
      window_addr = {2'b11, req_addr[7:0]};
    end
  end

  // access sequencing
  logic       waiting;
  logic [1:0] target;

  assign busy = waiting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting        <= 1'b0;
      target         <= '0;
      access_pending <= '0;
      access_write   <= 1'b0;
      access_addr    <= '0;
      access_wdata   <= '0;
      resp_valid     <= 1'b0;
      resp_error     <= 1'b0;
      resp_rdata     <= '0;
    end else begin
      resp_valid <= 1'b0;
      resp_error <= 1'b0;
      resp_rdata <= '0;
      access_pending <= access_pending & ~access_taken;

      if (req_valid) begin
        if (access_error) begin
          resp_valid <= 1'b1;
          resp_error <= 1'b1;
        end else if (local_hit) begin
          resp_valid <= 1'b1;
          resp_rdata <= req_write ? 32'd0 : local_rdata;
        end else begin
          waiting                      <= 1'b1;
          target                       <= window_group;
          access_pending[window_group] <= 1'b1;
          access_write                 <= req_write;
          access_addr                  <= window_addr;
          access_wdata                 <= req_wdata;
        end
      end

      // A slice that enters reset mid-access never acknowledges, so the
      // access ends with an error instead.
      if (waiting) begin
        if (!slice_live[target]) begin
          waiting        <= 1'b0;
          access_pending <= '0;
          resp_valid     <= 1'b1;
          resp_error     <= 1'b1;
        end else if (access_done[target]) begin
          waiting    <= 1'b0;
          resp_valid <= 1'b1;
          resp_rdata <= access_write ? 32'd0 : cfg_rdata[target];
        end
      end
    end
  end

endmodule
