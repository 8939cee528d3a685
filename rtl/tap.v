module tap #(
  parameter MACROS = 12
) (
  input               jtag_tck,
  input               jtag_trst_n,
  input               scan_en,
  input               tms,
  input               tdi,
  output              tdo,
  output              mbist_req,
  input               ack,
  input               done,
  input  [MACROS-1:0] fail_flags
);

  localparam TEST_LOGIC_RESET = 4'd0;
  localparam RUN_TEST_IDLE    = 4'd1;
  localparam SELECT_DR        = 4'd2;
  localparam CAPTURE_DR       = 4'd3;
  localparam SHIFT_DR         = 4'd4;
  localparam EXIT1_DR         = 4'd5;
  localparam PAUSE_DR         = 4'd6;
  localparam EXIT2_DR         = 4'd7;
  localparam UPDATE_DR        = 4'd8;
  localparam SELECT_IR        = 4'd9;
  localparam CAPTURE_IR       = 4'd10;
  localparam SHIFT_IR         = 4'd11;
  localparam EXIT1_IR         = 4'd12;
  localparam PAUSE_IR         = 4'd13;
  localparam EXIT2_IR         = 4'd14;
  localparam UPDATE_IR        = 4'd15;

  localparam IR_IDCODE     = 4'b0001;
  localparam IR_MBIST_CTRL = 4'b1000;
  localparam IR_MBIST_STAT = 4'b1001;
  localparam IDCODE        = 32'h1CF9E001;
  localparam STATUS_BITS   = MACROS + 4;

  reg  [3:0]  state;
  reg  [3:0]  ir;
  reg  [3:0]  ir_shift;
  reg  [31:0] dr_shift;
  reg         request;
  reg         ack_last;
  reg         done_last;
  reg  [MACROS+1:0] status;
  reg         tdo_q;
  wire        ack_sync;
  wire        done_sync;

  // controller state
  always @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      case (state)
        TEST_LOGIC_RESET: state <= tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
        RUN_TEST_IDLE:    state <= tms ? SELECT_DR : RUN_TEST_IDLE;
        SELECT_DR:        state <= tms ? SELECT_IR : CAPTURE_DR;
        CAPTURE_DR:       state <= tms ? EXIT1_DR : SHIFT_DR;
        SHIFT_DR:         state <= tms ? EXIT1_DR : SHIFT_DR;
        EXIT1_DR:         state <= tms ? UPDATE_DR : PAUSE_DR;
        PAUSE_DR:         state <= tms ? EXIT2_DR : PAUSE_DR;
        EXIT2_DR:         state <= tms ? UPDATE_DR : SHIFT_DR;
        UPDATE_DR:        state <= tms ? SELECT_DR : RUN_TEST_IDLE;
        SELECT_IR:        state <= tms ? TEST_LOGIC_RESET : CAPTURE_IR;
        CAPTURE_IR:       state <= tms ? EXIT1_IR : SHIFT_IR;
        SHIFT_IR:         state <= tms ? EXIT1_IR : SHIFT_IR;
        EXIT1_IR:         state <= tms ? UPDATE_IR : PAUSE_IR;
        PAUSE_IR:         state <= tms ? EXIT2_IR : PAUSE_IR;
        EXIT2_IR:         state <= tms ? UPDATE_IR : SHIFT_IR;
        default:          state <= tms ? SELECT_DR : RUN_TEST_IDLE;
      endcase
    end
  end

  // instruction register
  always @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      ir_shift <= 4'b0101;
      ir <= IR_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: ir <= IR_IDCODE;
        CAPTURE_IR:       ir_shift <= 4'b0101;
        SHIFT_IR:         ir_shift <= {tdi, ir_shift[3:1]};
        UPDATE_IR:        ir <= ir_shift;
        default:          ir <= ir;
      endcase
    end
  end

  // data registers share one shift register, entered at the length of the selected register
  wire shift_clk;

  clock_gate u_shift_gate (
    .clk         (jtag_tck),
    .enable      ((state == CAPTURE_DR) | (state == SHIFT_DR)),
    .test_enable (scan_en),
    .gclk        (shift_clk)
  );

  always @(posedge shift_clk or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      dr_shift <= 32'd0;
    end else if (state == CAPTURE_DR) begin
      case (ir)
        IR_IDCODE:     dr_shift <= IDCODE;
        IR_MBIST_CTRL: dr_shift <= {31'd0, request};
        IR_MBIST_STAT: dr_shift <= {{(33-STATUS_BITS){1'b0}}, ack_last, status};
        default:       dr_shift <= 32'd0;
      endcase
    end else begin
      case (ir)
        IR_IDCODE:     dr_shift <= {tdi, dr_shift[31:1]};
        IR_MBIST_STAT: dr_shift <= {{(32-STATUS_BITS){1'b0}}, tdi, dr_shift[STATUS_BITS-1:1]};
        default:       dr_shift <= {31'd0, tdi};
      endcase
    end
  end

  // mbist request, cleared by every tap reset
  always @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      request <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      request <= 1'b0;
    end else if (state == UPDATE_DR && ir == IR_MBIST_CTRL) begin
      request <= dr_shift[0];
    end
  end

  assign mbist_req = request;

  sync_2ff #(
    .WIDTH (2)
  ) u_status_sync (
    .clk   (jtag_tck),
    .rst_n (jtag_trst_n),
    .d     ({ack, done}),
    .q     ({ack_sync, done_sync})
  );

  always @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      ack_last <= 1'b0;
      done_last <= 1'b0;
    end else begin
      ack_last <= ack_sync;
      done_last <= done_sync;
    end
  end

  // the controller clears done before it raises the acknowledge and sets the flags only with done, so done seen
  // rising, or at 1 with a new acknowledge, is a finished run with settled flags, even after jtag_tck stopped
  // through the whole run; a new acknowledge with done at 0 clears the copy, and the capture takes ack_last, which
  // changes on the same edge as the copy
  wire new_ack = ack_sync & ~ack_last;
  wire status_load = done_sync & (~done_last | new_ack);
  wire status_clear = ~done_sync & new_ack;
  wire status_clk;

  clock_gate u_status_gate (
    .clk         (jtag_tck),
    .enable      (status_load | status_clear),
    .test_enable (scan_en),
    .gclk        (status_clk)
  );

  always @(posedge status_clk or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      status <= {(MACROS+2){1'b0}};
    end else if (done_sync) begin
      status <= {fail_flags, |fail_flags, 1'b1};
    end else begin
      status <= {(MACROS+2){1'b0}};
    end
  end

  // tdo changes on the falling edge
  always @(negedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      tdo_q <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo_q <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo_q <= dr_shift[0];
    end else begin
      tdo_q <= 1'b0;
    end
  end

  assign tdo = tdo_q;

endmodule
