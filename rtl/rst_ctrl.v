module rst_ctrl (
  input  clk,
  input  rst_n,
  input  test_mode,
  input  func_hold,
  output core_rst_n,
  output func_rst_n
);

  reg func_release;

  reset_sync u_core_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // functional reset follows the core reset at once and is held through the memory clear and every mbist run
  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      func_release <= 1'b0;
    end else begin
      func_release <= !func_hold;
    end
  end

  sg13g2_mux2_1 u_bypass (
    .A0 (func_release),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (func_rst_n)
  );

endmodule
