// APB handshake state for the induction

module handshake_helpers (
  input logic req_toggle,
  input logic req_stage,
  input logic req_sync,
  input logic req_seen,
  input logic issued,
  input logic ack_toggle,
  input logic ack_stage,
  input logic ack_sync,
  input logic settled
);

  logic [5:0] steps;

  assign steps = {req_toggle ^ req_stage, req_stage ^ req_sync, req_sync ^ req_seen,
                  req_seen ^ ack_toggle, ack_toggle ^ ack_stage, ack_stage ^ ack_sync};

`ifdef FORMAL
  // One request at most travels the toggle loop. An APB reset leaves the loop
  // alone, and a core reset clears both halves one after the other, so the
  // loop is checked outside that window.
  always_comb begin
    if (settled) begin
      assert ($countones(steps) <= 1);
      assert (issued == (req_seen != ack_toggle));
    end
  end
`endif

endmodule
