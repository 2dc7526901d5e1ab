// Delivery state of one slice for the induction

module delivery_helpers (
  input logic       rst_n,
  input logic [3:0] mark,
  input logic       active,
  input logic       active_access,
  input logic       bus_req,
  input logic       bus_write,
  input logic [9:0] bus_addr,
  input logic [3:0] received
);

`ifdef FORMAL
  // A register that the slice has not received is still marked or on the bus.
  always_comb begin
    if (rst_n) begin
      assert (active == bus_req);
      if (active && !active_access) begin
        assert (bus_write && bus_addr[9:2] == 8'h80);
      end
      for (int r = 0; r < 4; r++) begin
        assert (received[r] || mark[r] || (active && !active_access && bus_addr[1:0] == 2'(r)));
      end
    end
  end
`endif

endmodule
