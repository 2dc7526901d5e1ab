// PI update sequencer

module aqm_update_seq
  import aqm_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              enable,
  input  logic [15:0]       period,
  input  logic [3:0]        slice_live,
  output logic [3:0]        upd_valid,
  output logic [FLOW_W-1:0] upd_flow
);

  localparam logic [15:0] MIN_PERIOD = 16'd64;

  logic [15:0]       interval;
  logic [15:0]       last_count;
  logic [FLOW_W-1:0] flow;
  logic              fire;

  // periods below the minimum act as the minimum
  assign last_count = ((period < MIN_PERIOD) ? MIN_PERIOD : period) - 16'd1;
  assign fire       = enable & (interval >= last_count);

  // count the interval and walk the flows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interval <= '0;
      flow     <= '0;
    end else if (!enable) begin
      interval <= '0;
      flow     <= '0;
    end else if (fire) begin
      interval <= '0;
      flow     <= flow + FLOW_W'(1);
    end else begin
      interval <= interval + 16'd1;
    end
  end

  // A slice that is held or not ready skips the update, and its flow is
  // taken up again on the next walk. A slice is not ready until the sweep
  // after its reset has ended, long after its broadcast registers have
  // arrived, so a broadcast write in flight does not hold the update back.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_valid <= '0;
      upd_flow  <= '0;
    end else begin
      upd_valid <= {4{fire}} & slice_live;
      if (fire) begin
        upd_flow <= flow;
      end
    end
  end

endmodule
