// clock gate cell: latch open while CLK is low
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg open;

  always @* begin
    if (!CLK) open = GATE | SCE;
  end

  assign GCLK = CLK & open;

endmodule

// table macros with free read data
module sram_sp_512x64 (
  input          clk,
  input          rst_n,
  input          men,
  input          wen,
  input          ren,
  input  [8:0]   addr,
  input  [63:0]  din,
  input  [63:0]  bm,
  output [63:0]  dout,
  input          bist_en,
  input          bist_men,
  input          bist_wen,
  input          bist_ren,
  input  [8:0]   bist_addr,
  input  [63:0]  bist_din,
  input  [63:0]  bist_bm
);

  assign dout = $anyseq;

endmodule

module sram_sp_64x64 (
  input          clk,
  input          rst_n,
  input          men,
  input          wen,
  input          ren,
  input  [5:0]   addr,
  input  [63:0]  din,
  input  [63:0]  bm,
  output [63:0]  dout,
  input          bist_en,
  input          bist_men,
  input          bist_wen,
  input          bist_ren,
  input  [5:0]   bist_addr,
  input  [63:0]  bist_din,
  input  [63:0]  bist_bm
);

  assign dout = $anyseq;

endmodule
