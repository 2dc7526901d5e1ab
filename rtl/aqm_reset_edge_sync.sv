// Reset synchronizer that asserts and releases on clock edges
// Registers that its output resets change only just after a clock edge, so
// logic of another reset domain that reads them sees timed, synchronous
// changes. The reset must last long enough for the clock to sample it.

module aqm_reset_edge_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  (* keep *)
  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  // bypass in scan mode so that the tester controls the reset
  assign rst_out_n = scan_mode ? rst_in_n : stage2;

endmodule
