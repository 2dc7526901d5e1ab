// Slice stub for the delivery proof

`ifndef STUB_ACK_LIMIT
`define STUB_ACK_LIMIT 8
`endif
`ifndef STUB_SWEEP_CYCLES
`define STUB_SWEEP_CYCLES 512
`endif

module aqm_slice
  import aqm_pkg::*;
#(
  parameter int ACK_LIMIT    = `STUB_ACK_LIMIT,
  parameter int SWEEP_CYCLES = `STUB_SWEEP_CYCLES
) (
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

  // Leave these undriven. The proof script turns them into free inputs
  // that change every cycle (setundef -anyseq).
  logic        ack_now;
  logic        ready_now;
  logic        free_verdict_valid;
  logic [15:0] free_verdict_data;
  logic [31:0] free_rdata;

  // free outputs, 0 in reset
  assign verdict_valid = rst_n & free_verdict_valid;
  assign verdict_data  = free_verdict_data;
  assign scan_out      = '0;

  // count the edges since the release of rst_n
  logic [9:0] since_reset;
  logic       sweep_ended;

  assign sweep_ended = since_reset >= 10'(SWEEP_CYCLES - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_reset <= '0;
    end else if (!sweep_ended) begin
      since_reset <= since_reset + 10'd1;
    end
  end

  // rise at edge 512 after the release or at any later edge
  logic ready_q;

  assign slice_ready = ready_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else if (sweep_ended && ready_now) begin
      ready_q <= 1'b1;
    end
  end

  // acknowledge 1 to ACK_LIMIT cycles after cfg_req rises
  logic       ack_q;
  logic       ack_next;
  logic [3:0] wait_cycles;

  assign ack_next  = cfg_req && !ack_q && (ack_now || wait_cycles >= 4'(ACK_LIMIT - 1));
  assign cfg_ack   = ack_q;
  assign cfg_rdata = ack_q ? free_rdata : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_q       <= 1'b0;
      wait_cycles <= '0;
    end else begin
      ack_q <= ack_next;
      if (cfg_req && !ack_q && !ack_next) begin
        wait_cycles <= wait_cycles + 4'd1;
      end else begin
        wait_cycles <= '0;
      end
    end
  end

  // record the broadcast writes acknowledged since the reset
  logic [3:0] received;
  logic       broadcast_done;

  assign broadcast_done = cfg_req && cfg_ack && cfg_write && cfg_addr[9:2] == SREG_GAINS[9:2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      received <= '0;
    end else if (broadcast_done) begin
      received[cfg_addr[1:0]] <= 1'b1;
    end
  end

`ifdef FORMAL
  // check that no update meets a missing broadcast register
  always_comb begin
    if (rst_n && upd_valid) begin
      assert (received == 4'b1111);
    end
  end

  // bound the stub's own state for the induction
  always_comb begin
    assert (since_reset <= 10'(SWEEP_CYCLES - 1));
    assert (wait_cycles <= 4'(ACK_LIMIT - 1));
    if (ready_q) begin
      assert (sweep_ended);
    end
    if (!cfg_req) begin
      assert (wait_cycles == '0);
    end
  end
`endif

  logic unused;

  assign unused = ^{desc_valid, desc_data, report_valid, report_data, cfg_wdata, upd_flow,
                    time_now, scan_en, scan_mode, scan_in};

endmodule
