module sram_sp_256x48 (
  input          clk,
  input          rst_n,
  input          men,
  input          wen,
  input          ren,
  input  [7:0]   addr,
  input  [47:0]  din,
  input  [47:0]  bm,
  output [47:0]  dout,
  input          bist_en,
  input          bist_men,
  input          bist_wen,
  input          bist_ren,
  input  [7:0]   bist_addr,
  input  [47:0]  bist_din,
  input  [47:0]  bist_bm
);

  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (bm),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   (bist_bm)
  );

  // the rules apply once the core has been out of reset for two cycles, and are checked at the falling edge on
  // the values that the next rising edge samples, because from a random start the reset has only acted by then
  reg [1:0] reset_age;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      reset_age <= 2'b00;
    else
      reset_age <= {reset_age[0], 1'b1};
  end

  // the macro forbids any access in the cycle before and the cycle after a change of BIST_EN
  reg bist_en_last;
  reg access_last;
  wire access = men | bist_men;
  wire framing_broken = (bist_en != bist_en_last) && (access || access_last);

  always @(negedge clk) begin
    bist_en_framing: assert (reset_age[1] !== 1'b1 || framing_broken !== 1'b1);
    bist_en_last <= bist_en;
    access_last <= access;
  end

endmodule
