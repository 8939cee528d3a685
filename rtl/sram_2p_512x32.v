module sram_2p_512x32 (
  input         clk,
  input         rst_n,
  input         wr_men,
  input  [8:0]  wr_addr,
  input  [31:0] wr_din,
  input         rd_men,
  input  [8:0]  rd_addr,
  output [31:0] rd_dout,
  input         bist_en,
  input         bist_a_men,
  input         bist_a_wen,
  input  [8:0]  bist_a_addr,
  input  [31:0] bist_a_din,
  input         bist_b_men,
  input         bist_b_ren,
  input  [8:0]  bist_b_addr
);

  // port a writes and port b reads, in function and in test
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (wr_men),
    .A_WEN       (wr_men),
    .A_REN       (1'b0),
    .A_ADDR      (wr_addr),
    .A_DIN       (wr_din),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_a_men),
    .A_BIST_WEN  (bist_a_wen),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (bist_a_addr),
    .A_BIST_DIN  (bist_a_din),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (rd_men),
    .B_WEN       (1'b0),
    .B_REN       (rd_men),
    .B_ADDR      (rd_addr),
    .B_DIN       ({32{1'b0}}),
    .B_DLY       (1'b1),
    .B_DOUT      (rd_dout),
    .B_BM        ({32{1'b0}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (bist_b_men),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (bist_b_ren),
    .B_BIST_ADDR (bist_b_addr),
    .B_BIST_DIN  ({32{1'b0}}),
    .B_BIST_BM   ({32{1'b0}})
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
  wire access = wr_men | rd_men | bist_a_men | bist_b_men;
  wire framing_broken = (bist_en != bist_en_last) && (access || access_last);

  always @(negedge clk) begin
    bist_en_framing: assert (reset_age[1] !== 1'b1 || framing_broken !== 1'b1);
    bist_en_last <= bist_en;
    access_last <= access;
  end

  // a read and a write of one word in one cycle give undefined data in the macro, but not in its model
  wire same_word = !bist_en && wr_men && rd_men && wr_addr == rd_addr;
  wire same_test_word = bist_en && bist_a_men && bist_a_wen && bist_b_men && bist_b_ren && bist_a_addr == bist_b_addr;

  always @(negedge clk) begin
    read_write_one_word: assert (reset_age[1] !== 1'b1 || (same_word || same_test_word) !== 1'b1);
  end

endmodule
