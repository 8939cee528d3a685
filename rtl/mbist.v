module mbist #(
  parameter MACROS = 12
) (
  input               clk,
  input               rst_n,
  input               scan_en,
  input               start_req,
  output              ack,
  output              done,
  output [MACROS-1:0] fail_flags,
  output [14:0]       bist_ctl,
  input  [MACROS-1:0] bist_fail,
  output              func_hold
);

  localparam S_HOLD   = 3'd0;
  localparam S_EN_ON  = 3'd1;
  localparam S_START  = 3'd2;
  localparam S_MARCH  = 3'd3;
  localparam S_CLEAR  = 3'd4;
  localparam S_EN_OFF = 3'd5;
  localparam S_GAP    = 3'd6;
  localparam S_IDLE   = 3'd7;

  wire              request;
  reg               request_last;
  reg               primed;
  reg               run;
  reg               pending;
  reg               march_ok;
  reg               ack_q;
  reg               done_q;
  reg  [2:0]        state;
  reg  [1:0]        wait_count;
  reg  [2:0]        element;
  reg               phase;
  reg  [8:0]        addr;

  reg               en_q;
  reg               men_q;
  reg               wen_q;
  reg               ren_q;
  reg  [8:0]        addr_q;
  reg               data_q;
  reg               clear_q;
  reg               hold_q;
  reg  [MACROS-1:0] fail_q;

  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start_req),
    .q     (request)
  );

  // edge detector, loaded during the first cycles after reset so that a held request starts nothing
  wire rise = primed & request & ~request_last;
  wire fall = primed & ~request & request_last;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_last <= 1'b0;
    end else begin
      request_last <= request;
    end
  end

  // march c- elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  wire two_ops = (element != 3'd0) && (element != 3'd5);
  wire down = (element == 3'd3) || (element == 3'd4);
  wire last_addr = down ? (addr == 9'd0) : (addr == 9'd511);
  wire element_end = last_addr && (!two_ops || phase);
  wire write_op = (element == 3'd0) || (two_ops && phase);
  wire op_data = phase ? (element == 3'd1 || element == 3'd3) : (element == 3'd2 || element == 3'd4);
  wire next_down = (element == 3'd2) || (element == 3'd3);

  // open through a run or a clear, in the cycle in which hold_q falls, and on a change of the request
  wire controller_clk;

  clock_gate u_controller_gate (
    .clk         (clk),
    .enable      ((state != S_IDLE) | hold_q | (request != request_last)),
    .test_enable (scan_en),
    .gclk        (controller_clk)
  );

  always @(posedge controller_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_HOLD;
      wait_count <= 2'd0;
      primed <= 1'b0;
      run <= 1'b0;
      pending <= 1'b0;
      march_ok <= 1'b0;
      ack_q <= 1'b0;
      done_q <= 1'b0;
      element <= 3'd0;
      phase <= 1'b0;
      addr <= 9'd0;
    end else begin
      // the acknowledge rises once the march runs, at least seven cycles after done falls, so the tap never sees
      // a new acknowledge with the last run's done
      ack_q <= request & (ack_q | (state == S_MARCH));

      if (fall) begin
        run <= 1'b0;
        pending <= 1'b0;
      end else if (rise && state != S_IDLE) begin
        pending <= 1'b1;
      end

      case (state)
        S_HOLD: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd3) begin
            primed <= 1'b1;
            state <= S_EN_ON;
          end
        end

        S_EN_ON: begin
          addr <= 9'd0;
          if (run && !fall) begin
            state <= S_START;
          end else begin
            state <= S_CLEAR;
          end
        end

        S_START: begin
          march_ok <= 1'b0;
          done_q <= 1'b0;
          element <= 3'd0;
          phase <= 1'b0;
          addr <= 9'd0;
          if (run && !fall) begin
            state <= S_MARCH;
          end else begin
            state <= S_CLEAR;
          end
        end

        S_MARCH: begin
          if (fall) begin
            addr <= 9'd0;
            state <= S_CLEAR;
          end else if (two_ops && !phase) begin
            phase <= 1'b1;
          end else if (!element_end) begin
            phase <= 1'b0;
            addr <= down ? addr - 9'd1 : addr + 9'd1;
          end else if (element != 3'd5) begin
            phase <= 1'b0;
            element <= element + 3'd1;
            addr <= next_down ? 9'd511 : 9'd0;
          end else begin
            march_ok <= 1'b1;
            addr <= 9'd0;
            state <= S_CLEAR;
          end
        end

        S_CLEAR: begin
          addr <= addr + 9'd1;
          if (addr == 9'd511) begin
            if ((pending || rise) && !fall) begin
              pending <= 1'b0;
              run <= 1'b1;
              state <= S_START;
            end else begin
              state <= S_EN_OFF;
            end
          end
        end

        S_EN_OFF: begin
          state <= S_GAP;
        end

        S_GAP: begin
          done_q <= march_ok;
          state <= S_IDLE;
        end

        default: begin
          if ((pending || rise) && !fall) begin
            pending <= 1'b0;
            run <= 1'b1;
            march_ok <= 1'b0;
            done_q <= 1'b0;
            wait_count <= 2'd0;
            state <= S_HOLD;
          end
        end
      endcase
    end
  end

  // controller bus, registered so that every collar sees the same framing
  always @(posedge controller_clk or negedge rst_n) begin
    if (!rst_n) begin
      en_q <= 1'b0;
      men_q <= 1'b0;
      wen_q <= 1'b0;
      ren_q <= 1'b0;
      addr_q <= 9'd0;
      data_q <= 1'b0;
      clear_q <= 1'b0;
      hold_q <= 1'b1;
    end else begin
      en_q <= (state == S_EN_ON) || (state == S_START) || (state == S_MARCH) || (state == S_CLEAR) || (state == S_EN_OFF);
      men_q <= (state == S_MARCH) || (state == S_CLEAR);
      wen_q <= (state == S_CLEAR) || (state == S_MARCH && write_op);
      ren_q <= (state == S_MARCH) && !write_op;
      addr_q <= addr;
      data_q <= (state == S_MARCH) && op_data;
      clear_q <= (state == S_START);
      hold_q <= (state != S_IDLE);
    end
  end

  // fail flags, without reset: they change only in the last cycle of a run or clear, as done is set, so the tap
  // never copies them while they change, not even across a core reset
  always @(posedge controller_clk) begin
    if (state == S_GAP) begin
      fail_q <= bist_fail;
    end
  end

  assign bist_ctl = {clear_q, data_q, addr_q, ren_q, wen_q, men_q, en_q};
  assign func_hold = hold_q;
  assign ack = ack_q;
  assign done = done_q;
  assign fail_flags = fail_q;

endmodule
