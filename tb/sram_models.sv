// kit core with the BIST_EN framing rule and a stuck cell
module sram_1p_model #(
  parameter WIDTH     = 64,
  parameter ADDR_BITS = 9
) (
  input                  A_CLK,
  input                  A_MEN,
  input                  A_WEN,
  input                  A_REN,
  input  [ADDR_BITS-1:0] A_ADDR,
  input  [WIDTH-1:0]     A_DIN,
  input                  A_DLY,
  output [WIDTH-1:0]     A_DOUT,
  input  [WIDTH-1:0]     A_BM,
  input                  A_BIST_CLK,
  input                  A_BIST_EN,
  input                  A_BIST_MEN,
  input                  A_BIST_WEN,
  input                  A_BIST_REN,
  input  [ADDR_BITS-1:0] A_BIST_ADDR,
  input  [WIDTH-1:0]     A_BIST_DIN,
  input  [WIDTH-1:0]     A_BIST_BM,
  input                  stuck,
  input  [ADDR_BITS-1:0] stuck_word,
  input  [WIDTH-1:0]     stuck_bits
);

  wire [WIDTH-1:0] core_dout;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (WIDTH),
    .P_ADDR_WIDTH (ADDR_BITS)
  ) u_core (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (core_dout),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  // port in use, as the core selects it
  wire                 clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire                 access = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire                 read = access & (A_BIST_EN ? A_BIST_REN : A_REN);
  wire [ADDR_BITS-1:0] address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;

  reg                  bist_en_last;
  reg                  access_last;
  reg  [ADDR_BITS-1:0] address_last;
  reg  [ADDR_BITS-1:0] read_address;
  reg                  spoil_this;
  reg                  spoil_last;
  reg  [ADDR_BITS-1:0] spoil_this_address;
  reg  [ADDR_BITS-1:0] spoil_last_address;

  always @(posedge clock) begin
    spoil_this <= (A_BIST_EN != bist_en_last) && access;
    spoil_last <= (A_BIST_EN != bist_en_last) && access_last;
    spoil_this_address <= address;
    spoil_last_address <= address_last;
    bist_en_last <= A_BIST_EN;
    access_last <= access;
    address_last <= address;
    if (read) read_address <= address;
  end

  // the kit forbids an access in the cycle before and the cycle after a change of BIST_EN, and the word that such
  // an access reaches is left undefined, here inverted after the edge
  always @(negedge clock) begin
    if (spoil_last) u_core.memory[spoil_last_address] = ~u_core.memory[spoil_last_address];
    if (spoil_this && !(spoil_last && spoil_last_address == spoil_this_address))
      u_core.memory[spoil_this_address] = ~u_core.memory[spoil_this_address];
  end

  // a stuck cell reads 1 whatever was written to it
  assign A_DOUT = core_dout | ((stuck && read_address == stuck_word) ? stuck_bits : {WIDTH{1'b0}});

endmodule

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  sram_1p_model #(
    .WIDTH     (64),
    .ADDR_BITS (9)
  ) u_model (
    .stuck      (1'b0),
    .stuck_word (9'd0),
    .stuck_bits (64'd0),
    .*
  );

endmodule

module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [5:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [5:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  sram_1p_model #(
    .WIDTH     (64),
    .ADDR_BITS (6)
  ) u_model (
    .stuck      (1'b0),
    .stuck_word (6'd0),
    .stuck_bits (64'd0),
    .*
  );

endmodule

// prot_tab, the only 256x48 macro, takes the stuck cell of the bench
module RM_IHPSG13_1P_256x48_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [47:0] A_DIN,
  input         A_DLY,
  output [47:0] A_DOUT,
  input  [47:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [47:0] A_BIST_DIN,
  input  [47:0] A_BIST_BM
);

  sram_1p_model #(
    .WIDTH     (48),
    .ADDR_BITS (8)
  ) u_model (
    .stuck      (fpe_faults_pkg::prot_cell_stuck),
    .stuck_word (8'(fpe_faults_pkg::prot_cell_word)),
    .stuck_bits (48'd1 << fpe_faults_pkg::prot_cell_bit),
    .*
  );

endmodule
