// Two-port SRAM, 512 x 32

module aqm_sram_2p_512x32 (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data,

  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic [31:0] wr_mask,
  output logic        wr_busy
);

  logic        mem_rd_en;
  logic [8:0]  mem_rd_addr;
  logic [31:0] mem_rd_data;
  logic        mem_wr_en;
  logic [8:0]  mem_wr_addr;
  logic [31:0] mem_wr_data;
  logic [31:0] mem_wr_mask;
  logic [31:0] unused_b_dout;

  aqm_sram_2p_ctrl #(
    .ADDR_W   (9),
    .DATA_W   (32),
    .FULL_MASK(1'b1)
  ) u_ctrl (
    .clk        (clk),
    .rst_n      (rst_n),
    .rd_en      (rd_en),
    .rd_addr    (rd_addr),
    .rd_data    (rd_data),
    .wr_en      (wr_en),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .wr_mask    (wr_mask),
    .wr_busy    (wr_busy),
    .mem_rd_en  (mem_rd_en),
    .mem_rd_addr(mem_rd_addr),
    .mem_rd_data(mem_rd_data),
    .mem_wr_en  (mem_wr_en),
    .mem_wr_addr(mem_wr_addr),
    .mem_wr_data(mem_wr_data),
    .mem_wr_mask(mem_wr_mask)
  );

  // port A reads, port B writes; BIST off, DLY tied high
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (mem_rd_en),
    .A_WEN      (1'b0),
    .A_REN      (mem_rd_en),
    .A_ADDR     (mem_rd_addr),
    .A_DIN      (32'd0),
    .A_DLY      (1'b1),
    .A_DOUT     (mem_rd_data),
    .A_BM       (32'd0),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(9'd0),
    .A_BIST_DIN (32'd0),
    .A_BIST_BM  (32'd0),
    .B_CLK      (clk),
    .B_MEN      (mem_wr_en),
    .B_WEN      (mem_wr_en),
    .B_REN      (1'b0),
    .B_ADDR     (mem_wr_addr),
    .B_DIN      (mem_wr_data),
    .B_DLY      (1'b1),
    .B_DOUT     (unused_b_dout),
    .B_BM       (mem_wr_mask),
    .B_BIST_CLK (1'b0),
    .B_BIST_EN  (1'b0),
    .B_BIST_MEN (1'b0),
    .B_BIST_WEN (1'b0),
    .B_BIST_REN (1'b0),
    .B_BIST_ADDR(9'd0),
    .B_BIST_DIN (32'd0),
    .B_BIST_BM  (32'd0)
  );

endmodule
