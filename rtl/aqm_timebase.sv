// Time count

module aqm_timebase
  import aqm_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [15:0]       tick_div,
  output logic [TIME_W-1:0] time_now
);

  logic [15:0] prescale;
  logic [15:0] last_count;
  logic        tick;

  // a divider of 0 acts as 1
  assign last_count = (tick_div == 16'd0) ? 16'd0 : tick_div - 16'd1;
  assign tick       = prescale >= last_count;

  // The count only moves forward: the bucket expiry test of queue protection
  // relies on that, so no write can load it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prescale <= '0;
      time_now <= '0;
    end else if (tick) begin
      prescale <= '0;
      time_now <= time_now + TIME_W'(1);
    end else begin
      prescale <= prescale + 16'd1;
    end
  end

endmodule
