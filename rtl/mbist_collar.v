module mbist_collar #(
  parameter WIDTH     = 64,
  parameter ADDR_BITS = 9,
  parameter TWO_PORT  = 0
) (
  input                  clk,
  input                  rst_n,
  input                  scan_en,
  input  [14:0]          bist_ctl,
  output                 bist_en,
  output                 bist_men,
  output                 bist_wen,
  output                 bist_ren,
  output [ADDR_BITS-1:0] bist_addr,
  output [WIDTH-1:0]     bist_din,
  output [WIDTH-1:0]     bist_bm,
  output                 bist_b_men,
  output                 bist_b_ren,
  output [ADDR_BITS-1:0] bist_b_addr,
  input  [WIDTH-1:0]     dout,
  output                 fail
);

  wire                 ctl_en = bist_ctl[0];
  wire                 ctl_men = bist_ctl[1];
  wire                 ctl_wen = bist_ctl[2];
  wire                 ctl_ren = bist_ctl[3];
  wire [8:0]           ctl_addr = bist_ctl[12:4];
  wire                 ctl_data = bist_ctl[13];
  wire                 ctl_clear = bist_ctl[14];
  wire                 in_range;
  wire                 collar_clk;

  reg                  en_q;
  reg                  write_q;
  reg                  read_q;
  reg  [ADDR_BITS-1:0] addr_q;
  reg                  data_q;
  reg                  read_d1;
  reg                  data_d1;
  reg                  read_d2;
  reg                  data_d2;
  reg  [WIDTH-1:0]     dout_q;
  reg                  fail_q;

  // upper addresses of a smaller macro
  generate
    if (ADDR_BITS < 9) begin : g_short
      assign in_range = ~|ctl_addr[8:ADDR_BITS];
    end else begin : g_full
      assign in_range = 1'b1;
    end
  endgenerate

  // open through a run and one cycle after it, in which en_q falls
  clock_gate u_collar_gate (
    .clk         (clk),
    .enable      (ctl_en | en_q),
    .test_enable (scan_en),
    .gclk        (collar_clk)
  );

  // local copy of the controller bus next to the macro pins
  always @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      en_q <= 1'b0;
      write_q <= 1'b0;
      read_q <= 1'b0;
      addr_q <= {ADDR_BITS{1'b0}};
      data_q <= 1'b0;
    end else begin
      en_q <= ctl_en;
      write_q <= ctl_en & ctl_men & ctl_wen & in_range;
      read_q <= ctl_en & ctl_men & ctl_ren & in_range;
      addr_q <= ctl_addr[ADDR_BITS-1:0];
      data_q <= ctl_data;
    end
  end

  assign bist_en = en_q;
  assign bist_addr = addr_q;
  assign bist_din = {WIDTH{data_q}};
  assign bist_bm = {WIDTH{1'b1}};

  generate
    if (TWO_PORT != 0) begin : g_two_port
      assign bist_men = write_q;
      assign bist_wen = write_q;
      assign bist_ren = 1'b0;
      assign bist_b_men = read_q;
      assign bist_b_ren = read_q;
      assign bist_b_addr = addr_q;
    end else begin : g_one_port
      assign bist_men = write_q | read_q;
      assign bist_wen = write_q;
      assign bist_ren = read_q;
      assign bist_b_men = 1'b0;
      assign bist_b_ren = 1'b0;
      assign bist_b_addr = {ADDR_BITS{1'b0}};
    end
  endgenerate

  // read data is taken one edge after the read and compared on the next
  always @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_d1 <= 1'b0;
      data_d1 <= 1'b0;
      read_d2 <= 1'b0;
      data_d2 <= 1'b0;
      dout_q <= {WIDTH{1'b0}};
    end else begin
      read_d1 <= read_q;
      data_d1 <= data_q;
      read_d2 <= read_d1;
      data_d2 <= data_d1;
      dout_q <= dout;
    end
  end

  always @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_q <= 1'b0;
    end else if (ctl_clear) begin
      fail_q <= 1'b0;
    end else if (read_d2 && (dout_q != {WIDTH{data_d2}})) begin
      fail_q <= 1'b1;
    end
  end

  assign fail = fail_q;

endmodule
