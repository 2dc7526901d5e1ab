// Two-port SRAM collision control

module aqm_sram_2p_ctrl #(
  parameter int ADDR_W = 8,
  parameter int DATA_W = 32,
  parameter bit FULL_MASK = 1'b0
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              rd_en,
  input  logic [ADDR_W-1:0] rd_addr,
  output logic [DATA_W-1:0] rd_data,

  input  logic              wr_en,
  input  logic [ADDR_W-1:0] wr_addr,
  input  logic [DATA_W-1:0] wr_data,
  input  logic [DATA_W-1:0] wr_mask,
  output logic              wr_busy,

  output logic              mem_rd_en,
  output logic [ADDR_W-1:0] mem_rd_addr,
  input  logic [DATA_W-1:0] mem_rd_data,
  output logic              mem_wr_en,
  output logic [ADDR_W-1:0] mem_wr_addr,
  output logic [DATA_W-1:0] mem_wr_data,
  output logic [DATA_W-1:0] mem_wr_mask
);

  logic              held_valid;
  logic [ADDR_W-1:0] held_addr;
  logic [DATA_W-1:0] held_data;
  logic [DATA_W-1:0] held_mask;
  logic              rd_pending;
  logic              rd_merge;
  logic              rd_forward;
  logic              collision;
  logic              hold;
  logic              rd_hits_held;

  // A full-mask write that meets a read of its own address goes straight to the macro, and the
  // read takes the write data instead, so no held write takes port B in the next cycle.
  assign collision    = rd_en && wr_en && (rd_addr == wr_addr);
  assign hold         = collision && !FULL_MASK;
  assign rd_hits_held = rd_en && held_valid && (rd_addr == held_addr);
  assign wr_busy      = held_valid;

  // macro ports
  assign mem_rd_en   = rd_en && !rd_hits_held && !(collision && FULL_MASK);
  assign mem_rd_addr = rd_addr;
  assign mem_wr_en   = held_valid || (wr_en && !hold);
  assign mem_wr_addr = held_valid ? held_addr : wr_addr;
  assign mem_wr_data = held_valid ? held_data : wr_data;
  assign mem_wr_mask = held_valid ? held_mask : wr_mask;

  // hold a write that meets a read of its own address
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_addr  <= '0;
      held_data  <= '0;
      held_mask  <= '0;
    end else begin
      held_valid <= hold;
      if (collision) begin
        held_addr <= wr_addr;
        held_data <= wr_data;
        held_mask <= wr_mask;
      end
    end
  end

  // track the read in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_pending <= 1'b0;
      rd_merge   <= 1'b0;
      rd_forward <= 1'b0;
    end else begin
      rd_pending <= rd_en;
      rd_merge   <= collision;
      rd_forward <= rd_hits_held;
    end
  end

  // capture read data at the macro pins
  // A read that meets the held write is not sent to the macro: the last
  // captured word is the merged current value of that address.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data <= '0;
    end else if (rd_pending && !rd_forward) begin
      if (rd_merge) begin
        rd_data <= (mem_rd_data & ~held_mask) | (held_data & held_mask);
      end else begin
        rd_data <= mem_rd_data;
      end
    end
  end

  // users leave the write port free in the cycle of a held write, which
  // port B takes (Gyumri-AQM specification, "Memories")
  // Written without disable iff and implication, which read_slang rejects.
  // The rule holds once a reset has reached the wrapper: from a random start
  // the registers hold any value until the edge-asserted reset takes effect.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) !(reset_seen && rst_n && held_valid && wr_en));
`endif

endmodule
