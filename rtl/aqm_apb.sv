// APB slave and access handshake

module aqm_apb (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_mode,

  input  logic        psel,
  // A transfer starts on psel; the address and data are valid from the
  // setup phase and the master holds them until pready.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        penable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic        core_req_valid,
  output logic        core_req_write,
  output logic [13:0] core_req_addr,
  output logic [31:0] core_req_wdata,
  input  logic        core_busy,
  input  logic        core_resp_valid,
  input  logic        core_resp_error,
  input  logic [31:0] core_resp_rdata
);

  // resets of both halves
  // Every reset here asserts and releases on the clock edges of its domain,
  // so no register sees an input change between its clock edges. presetn
  // resets only the APB half's transfer state: the request and acknowledge
  // toggles stay in step, so an access that the core half holds completes
  // there and its response is dropped. The core reset, which already asserts
  // on clk edges, resets the core half of the handshake and reaches the APB
  // half's handshake registers through a synchronizer on pclk.
  logic apb_rst_n;
  logic apb_link_rst_n;
  logic response_rst_n;
  logic core_link_rst_n;

  aqm_reset_edge_sync u_apb_reset (
    .clk      (pclk),
    .rst_in_n (presetn),
    .scan_mode(scan_mode),
    .rst_out_n(apb_rst_n)
  );

  aqm_reset_edge_sync u_apb_link_reset (
    .clk      (pclk),
    .rst_in_n (core_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(apb_link_rst_n)
  );

  // Both terms change just after pclk edges.
  assign response_rst_n  = apb_rst_n & apb_link_rst_n;
  assign core_link_rst_n = core_rst_n;

  // APB input registers
  logic        in_psel;
  logic        in_pwrite;
  logic [13:0] in_paddr;
  logic [31:0] in_pwdata;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      in_psel    <= 1'b0;
      in_pwrite  <= 1'b0;
      in_paddr   <= '0;
      in_pwdata  <= '0;
    end else begin
      in_psel    <= psel;
      in_pwrite  <= pwrite;
      in_paddr   <= paddr[15:2];
      in_pwdata  <= pwdata;
    end
  end

  // link state seen from pclk
  // The link-up synchronizer has no reset of its own and follows core_up
  // through every reset, so that the APB half is ready as soon as both
  // halves are out of reset. The handshake reset masks it until then.
  logic core_up;
  logic link_up;
  logic link_ready;
  logic ack_toggle;
  logic ack_sync;

  aqm_sync u_link_sync (
    .clk  (pclk),
    .rst_n(1'b1),
    .d    (core_up),
    .q    (link_up)
  );

  assign link_ready = link_up & apb_link_rst_n;

  aqm_sync u_ack_sync (
    .clk  (pclk),
    .rst_n(apb_link_rst_n),
    .d    (ack_toggle),
    .q    (ack_sync)
  );

  // request toggle and held request
  logic        busy;
  logic        issue;
  logic        req_toggle;
  logic        req_write;
  logic [13:0] req_addr;
  logic [31:0] req_wdata;
  logic        resp_error;
  logic [31:0] resp_rdata;

  // A request is outstanding from its toggle until its acknowledge has
  // passed the synchronizer.
  logic outstanding;

  assign outstanding = ack_sync != req_toggle;

  always_ff @(posedge pclk or negedge apb_link_rst_n) begin
    if (!apb_link_rst_n) begin
      req_toggle <= 1'b0;
    end else if (issue) begin
      req_toggle <= ~req_toggle;
    end
  end

  // The held request has no reset: a reset of the APB half would change it
  // while the core half may be loading it. It is read only on a change of the
  // synchronized toggle, which the link resets keep in step.
  always_ff @(posedge pclk) begin
    if (issue) begin
      req_write <= in_pwrite;
      req_addr  <= in_paddr;
      req_wdata <= in_pwdata;
    end
  end

  // start a transfer and decide how it ends
  // A transfer is open with no request behind it from its registered setup
  // phase, or from an access phase whose setup phase the APB half sampled in
  // reset, until it issues its request. It waits while a request from before
  // an APB reset is outstanding, and the master holds the address and data
  // through the access phase.
  logic closing;
  logic response_ok;
  logic start;
  logic refuse;
  logic abandon;
  logic respond;

  assign start   = in_psel & ~busy & ~pready & ~closing;
  assign issue   = start & link_ready & ~outstanding;
  assign refuse  = start & ~link_ready;
  assign abandon = busy & ~link_ready;
  assign respond = busy & link_ready & ~outstanding;

  // track the open transfer
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      busy    <= 1'b0;
      pready  <= 1'b0;
      closing <= 1'b0;
    end else begin
      pready  <= refuse | abandon | respond;
      closing <= pready;
      if (issue) begin
        busy <= 1'b1;
      end else if (abandon || respond) begin
        busy <= 1'b0;
      end
    end
  end

  // hold the response for the master
  // The link reset clears these, so that the core reset turns a response
  // shown from the edge at which it reaches the APB half into an error with
  // read data 0. The
  // response data is stable in the core register once the acknowledge
  // toggle has passed the synchronizer.
  always_ff @(posedge pclk or negedge response_rst_n) begin
    if (!response_rst_n) begin
      response_ok <= 1'b0;
      prdata      <= '0;
    end else begin
      response_ok <= respond & ~resp_error;
      prdata      <= respond ? resp_rdata : 32'd0;
    end
  end

  assign pslverr = pready & ~response_ok;

  // core half of the handshake
  logic req_sync;
  logic req_seen;
  logic issued;
  logic accept;

  aqm_sync u_req_sync (
    .clk  (clk),
    .rst_n(core_link_rst_n),
    .d    (req_toggle),
    .q    (req_sync)
  );

  // A request waits while the register block is busy.
  assign accept = (req_sync != req_seen) & ~issued & ~core_busy;

  // core half out of reset
  // Keep the flop: it equals the first stage of the slice reset
  // synchronizers, and synthesis would otherwise merge it into one of them,
  // which then drives the link-up synchronizer besides its second stage.
  (* keep *)
  always_ff @(posedge clk or negedge core_link_rst_n) begin
    if (!core_link_rst_n) begin
      core_up <= 1'b0;
    end else begin
      core_up <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge core_link_rst_n) begin
    if (!core_link_rst_n) begin
      req_seen       <= 1'b0;
      issued         <= 1'b0;
      core_req_valid <= 1'b0;
      core_req_write <= 1'b0;
      core_req_addr  <= '0;
      core_req_wdata <= '0;
      ack_toggle     <= 1'b0;
    end else begin
      core_req_valid <= accept;
      if (accept) begin
        req_seen       <= req_sync;
        issued         <= 1'b1;
        core_req_write <= req_write;
        core_req_addr  <= req_addr;
        core_req_wdata <= req_wdata;
      end
      if (issued && core_resp_valid) begin
        issued     <= 1'b0;
        ack_toggle <= ~ack_toggle;
      end
    end
  end

  // The held response has no reset, for the same reason as the request: the
  // APB half may be loading it when a core reset takes effect.
  always_ff @(posedge clk) begin
    if (issued && core_resp_valid) begin
      resp_error <= core_resp_error;
      resp_rdata <= core_resp_rdata;
    end
  end

endmodule
