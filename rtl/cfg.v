module cfg #(
  parameter CC_LANES = 4
) (
  input                     clk,
  input                     rst_n,
  input                     scan_en,

  input                     cfg_in_valid,
  input  [63:0]             cfg_in_data,
  input                     cfg_in_sop,
  input                     cfg_in_eop,
  output                    cfg_in_ready,
  output                    cfg_out_valid,
  output [63:0]             cfg_out_data,
  output                    cfg_out_sop,
  output                    cfg_out_eop,
  input                     cfg_out_ready,

  output [CC_LANES-1:0]     lane_req_valid,
  output                    lane_req_write,
  output [8:0]              lane_req_word,
  output [63:0]             lane_req_data,
  input  [CC_LANES-1:0]     lane_req_ready,
  input  [CC_LANES-1:0]     lane_rsp_valid,
  input  [CC_LANES*64-1:0]  lane_rsp_data,

  output                    prot_req_valid,
  output                    prot_req_write,
  output [7:0]              prot_req_word,
  output [47:0]             prot_req_data,
  input                     prot_req_ready,
  input                     prot_rsp_valid,
  input  [47:0]             prot_rsp_data,

  output                    cfg_ev_valid,
  output [31:0]             cfg_ev_data,
  output [63:0]             cfg_wdata,
  input                     cfg_ev_ready,
  input                     walk_rsp_valid,
  input  [7:0]              walk_rsp_status,
  input  [63:0]             walk_rsp_data,

  output                    cc_tick,
  output                    prot_tick,
  output                    ais_tick,

  input                     drop_pulse,
  input  [CC_LANES-1:0]     mismatch_pulse,
  input  [CC_LANES-1:0]     cc_overrun_pulse,
  input                     prot_overrun_pulse,
  input                     refresh_overrun_pulse,
  input                     cap_pulse
);

  localparam P_HEAD   = 3'd0;
  localparam P_DATA   = 3'd1;
  localparam P_DRAIN  = 3'd2;
  localparam P_CHECK  = 3'd3;
  localparam P_DIVIDE = 3'd4;
  localparam P_ISSUE  = 3'd5;
  localparam P_WAIT   = 3'd6;

  localparam T_LOCAL = 2'd0;
  localparam T_LANE  = 2'd1;
  localparam T_PROT  = 2'd2;
  localparam T_WALK  = 2'd3;

  localparam [23:0] DIV_DEFAULT = 24'd115000;
  localparam [31:0] AIS_DIV_DEFAULT = 32'd115000000;
  localparam [31:0] SESSIONS = CC_LANES * 512;
  localparam [31:0] DIVISOR_TOP = CC_LANES * 256;
  localparam [31:0] LANE_COUNT = CC_LANES;

  integer i;

  reg  [2:0]          pstate;
  reg                 req_write;
  reg                 req_malformed;
  reg  [3:0]          req_table;
  reg  [7:0]          req_tag;
  reg  [11:0]         req_index;
  reg  [63:0]         req_data;
  reg  [7:0]          status_next;
  reg  [1:0]          target_next;
  reg  [1:0]          target;
  reg  [7:0]          status;
  reg  [3:0]          divide_count;
  reg                 response_load;
  reg  [7:0]          response_status;
  reg  [63:0]         response_data;
  wire                response_busy;

  // input skid buffer at the pins
  reg         in_ready_q;
  reg         head_valid;
  reg  [63:0] head_data;
  reg         head_sop;
  reg         head_eop;
  reg         skid_valid;
  reg  [63:0] skid_data;
  reg         skid_sop;
  reg         skid_eop;
  wire        accept = cfg_in_valid & in_ready_q;
  wire        take;
  wire        head_free = take | ~head_valid;
  wire        beat_enable = skid_valid | accept;
  wire        beat_clk;

  // registers that load in every cycle stop while the unit is held in reset
  wire hold_clk;

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (rst_n),
    .test_enable (scan_en),
    .gclk        (hold_clk)
  );

  always @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready_q <= 1'b0;
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= skid_valid | accept;
        skid_valid <= 1'b0;
      end else if (accept) begin
        skid_valid <= 1'b1;
      end
      in_ready_q <= head_free | ~(skid_valid | accept);
    end
  end

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_enable),
    .test_enable (scan_en),
    .gclk        (beat_clk)
  );

  always @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_data <= 64'd0;
      head_sop <= 1'b0;
      head_eop <= 1'b0;
      skid_data <= 64'd0;
      skid_sop <= 1'b0;
      skid_eop <= 1'b0;
    end else if (head_free) begin
      head_data <= skid_valid ? skid_data : cfg_in_data;
      head_sop <= skid_valid ? skid_sop : cfg_in_sop;
      head_eop <= skid_valid ? skid_eop : cfg_in_eop;
    end else if (accept) begin
      skid_data <= cfg_in_data;
      skid_sop <= cfg_in_sop;
      skid_eop <= cfg_in_eop;
    end
  end

  assign cfg_in_ready = in_ready_q;

  // packet parser
  wire [3:0] beat_opcode = head_data[63:60];
  wire [3:0] beat_table = head_data[59:56];
  wire       beat_known = (beat_opcode == 4'd1 || beat_opcode == 4'd2) && beat_table <= 4'd5;
  wire       beat_new = head_valid & head_sop;

  // a start of packet inside a packet ends the broken one and is kept as the next header
  assign take = head_valid & ((pstate == P_HEAD) | (((pstate == P_DATA) | (pstate == P_DRAIN)) & ~head_sop));

  wire header_enable = (pstate == P_HEAD) & beat_new;
  wire header_clk;

  clock_gate u_header_gate (
    .clk         (clk),
    .enable      (header_enable),
    .test_enable (scan_en),
    .gclk        (header_clk)
  );

  always @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      req_write <= 1'b0;
      req_table <= 4'd0;
      req_tag <= 8'd0;
      req_index <= 12'd0;
    end else begin
      req_write <= beat_opcode == 4'd1;
      req_table <= beat_table;
      req_tag <= head_data[55:48];
      req_index <= head_data[11:0];
    end
  end

  always @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      pstate <= P_HEAD;
      req_malformed <= 1'b0;
    end else begin
      case (pstate)
        P_HEAD: begin
          if (beat_new) begin
            if (head_eop) begin
              req_malformed <= !(beat_known && beat_opcode == 4'd2);
              pstate <= P_CHECK;
            end else if (beat_known && beat_opcode == 4'd1) begin
              req_malformed <= 1'b0;
              pstate <= P_DATA;
            end else begin
              req_malformed <= 1'b1;
              pstate <= P_DRAIN;
            end
          end
        end

        P_DATA: begin
          if (beat_new) begin
            req_malformed <= 1'b1;
            pstate <= P_CHECK;
          end else if (head_valid) begin
            if (!head_eop) begin
              req_malformed <= 1'b1;
            end
            pstate <= head_eop ? P_CHECK : P_DRAIN;
          end
        end

        P_DRAIN: begin
          if (beat_new || (head_valid && head_eop)) begin
            pstate <= P_CHECK;
          end
        end

        P_CHECK: begin
          pstate <= (target_next == T_LANE && status_next == 8'd0) ? P_DIVIDE : P_ISSUE;
        end

        P_DIVIDE: begin
          if (divide_count == 4'd0) begin
            pstate <= P_ISSUE;
          end
        end

        P_ISSUE: begin
          if (response_load) begin
            pstate <= P_HEAD;
          end else if (!response_busy) begin
            pstate <= P_WAIT;
          end
        end

        default: begin
          if (response_load) begin
            pstate <= P_HEAD;
          end
        end
      endcase
    end
  end

  wire data_enable = pstate == P_DATA;
  wire data_clk;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  always @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      req_data <= 64'd0;
    end else if (head_valid && !head_sop) begin
      req_data <= head_data;
    end
  end

  // checks before forwarding
  wire [11:0] first_end = {2'd0, req_data[9:0]} + {1'b0, req_data[20:10]};
  wire [11:0] inner_end = {2'd0, req_data[30:21]} + {1'b0, req_data[41:31]};
  wire        inner_kind = req_data[42];
  wire        inner_count_set = |req_data[41:31];

  always @(*) begin
    status_next = 8'd0;
    target_next = T_LOCAL;
    if (req_malformed) begin
      status_next = 8'd4;
    end else begin
      case (req_table)
        4'd0: begin
          if (req_index > 12'd5) begin
            status_next = 8'd1;
          end else if (req_write && (req_index == 12'd0 || req_index == 12'd4)) begin
            status_next = 8'd5;
          end
        end
        4'd1: begin
          target_next = T_LANE;
          if (req_index >= SESSIONS[11:0]) begin
            status_next = 8'd1;
          end
        end
        4'd2: begin
          target_next = T_WALK;
          if (req_index >= 12'd64) begin
            status_next = 8'd1;
          end else if (req_write && first_end > 12'd1024) begin
            status_next = 8'd2;
          end
        end
        4'd3: begin
          target_next = T_WALK;
          if (req_index >= 12'd1024) begin
            status_next = 8'd1;
          end else if (req_write && inner_kind && inner_count_set) begin
            status_next = 8'd3;
          end else if (req_write && (first_end > 12'd1024 || inner_end > 12'd1024)) begin
            status_next = 8'd2;
          end
        end
        4'd4: begin
          target_next = T_WALK;
          if (req_index >= 12'd1024) begin
            status_next = 8'd1;
          end
        end
        default: begin
          target_next = T_PROT;
          if (req_index >= 12'd256) begin
            status_next = 8'd1;
          end
        end
      endcase
    end
  end

  // control registers
  reg  [23:0] cc_div;
  reg  [23:0] prot_div;
  reg  [31:0] ais_div;
  reg  [15:0] drop_count;
  reg  [15:0] mismatch_count;
  reg  [7:0]  aging_overruns;
  reg  [7:0]  prot_overruns;
  reg  [7:0]  refresh_overruns;
  reg         cap_status;
  reg  [63:0] register_value;

  always @(*) begin
    case (req_index[2:0])
      3'd0:    register_value = {32'd0, 16'hCF9E, 8'd3, LANE_COUNT[7:0]};
      3'd1:    register_value = {40'd0, cc_div};
      3'd2:    register_value = {40'd0, prot_div};
      3'd3:    register_value = {32'd0, ais_div};
      3'd4:    register_value = {8'd0, refresh_overruns, prot_overruns, aging_overruns, mismatch_count, drop_count};
      default: register_value = {63'd0, cap_status};
    endcase
  end

  // request issue
  reg  [11:0]         remainder;
  reg  [11:0]         divisor;
  reg  [8:0]          quotient;
  reg  [CC_LANES-1:0] lane_valid_q;
  reg                 prot_valid_q;
  reg                 walk_valid_q;
  reg  [63:0]         lane_data;
  wire [CC_LANES-1:0] lane_select;
  wire                lane_answer = |(lane_rsp_valid & lane_select);
  wire [11:0]         remainder_less = remainder - divisor;
  wire                issue = (pstate == P_ISSUE) && !response_busy;

  genvar lane;
  generate
    for (lane = 0; lane < CC_LANES; lane = lane + 1) begin : g_lane_select
      assign lane_select[lane] = remainder == lane[11:0];
    end
  endgenerate

  wire check_enable = (pstate == P_CHECK) | (pstate == P_DIVIDE);
  wire check_clk;

  clock_gate u_check_gate (
    .clk         (clk),
    .enable      (check_enable),
    .test_enable (scan_en),
    .gclk        (check_clk)
  );

  // session s goes to lane s mod CC_LANES, word s div CC_LANES, one quotient bit a cycle
  always @(posedge check_clk or negedge rst_n) begin
    if (!rst_n) begin
      target <= T_LOCAL;
      status <= 8'd0;
      remainder <= 12'd0;
      divisor <= 12'd0;
      quotient <= 9'd0;
      divide_count <= 4'd0;
    end else if (pstate == P_CHECK) begin
      target <= status_next == 8'd0 ? target_next : T_LOCAL;
      status <= status_next;
      remainder <= req_index;
      divisor <= DIVISOR_TOP[11:0];
      quotient <= 9'd0;
      divide_count <= 4'd8;
    end else begin
      if (remainder >= divisor) begin
        remainder <= remainder_less;
        quotient <= {quotient[7:0], 1'b1};
      end else begin
        quotient <= {quotient[7:0], 1'b0};
      end
      divisor <= {1'b0, divisor[11:1]};
      divide_count <= divide_count - 4'd1;
    end
  end

  always @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid_q <= {CC_LANES{1'b0}};
      prot_valid_q <= 1'b0;
      walk_valid_q <= 1'b0;
    end else begin
      if (issue && target == T_LANE) begin
        lane_valid_q <= lane_select;
      end else if (|(lane_valid_q & lane_req_ready)) begin
        lane_valid_q <= {CC_LANES{1'b0}};
      end

      if (issue && target == T_PROT) begin
        prot_valid_q <= 1'b1;
      end else if (prot_req_ready) begin
        prot_valid_q <= 1'b0;
      end

      if (issue && target == T_WALK) begin
        walk_valid_q <= 1'b1;
      end else if (cfg_ev_ready) begin
        walk_valid_q <= 1'b0;
      end
    end
  end

  assign lane_req_valid = lane_valid_q;
  assign lane_req_write = req_write;
  assign lane_req_word = quotient;
  assign lane_req_data = req_data;
  assign prot_req_valid = prot_valid_q;
  assign prot_req_write = req_write;
  assign prot_req_word = req_index[7:0];
  assign prot_req_data = req_data[47:0];
  assign cfg_ev_valid = walk_valid_q;
  assign cfg_ev_data = {req_write ? 4'd4 : 4'd5, req_table, req_tag, 4'd0, req_index};
  assign cfg_wdata = req_data;

  // response capture
  always @(*) begin
    lane_data = 64'd0;
    for (i = 0; i < CC_LANES; i = i + 1) begin
      if (lane_select[i]) begin
        lane_data = lane_rsp_data[i*64 +: 64];
      end
    end
  end

  always @(*) begin
    response_load = 1'b0;
    response_status = status;
    response_data = register_value;
    if (issue && target == T_LOCAL) begin
      response_load = 1'b1;
    end
    if (pstate == P_WAIT) begin
      case (target)
        T_LANE: begin
          response_load = lane_answer;
          response_data = lane_data;
        end
        T_PROT: begin
          response_load = prot_rsp_valid;
          response_data = {16'd0, prot_rsp_data};
        end
        default: begin
          response_load = walk_rsp_valid;
          response_status = walk_rsp_status;
          response_data = walk_rsp_data;
        end
      endcase
    end
  end

  // control register writes
  wire register_write = issue && target == T_LOCAL && status == 8'd0 && req_write && req_table == 4'd0;

  wire control_clk;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (register_write),
    .test_enable (scan_en),
    .gclk        (control_clk)
  );

  always @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      cc_div <= DIV_DEFAULT;
      prot_div <= DIV_DEFAULT;
      ais_div <= AIS_DIV_DEFAULT;
    end else begin
      if (req_index[2:0] == 3'd1) begin
        cc_div <= req_data[23:0];
      end
      if (req_index[2:0] == 3'd2) begin
        prot_div <= req_data[23:0];
      end
      if (req_index[2:0] == 3'd3) begin
        ais_div <= req_data[31:0];
      end
    end
  end

  // counters
  reg                 drop_q;
  reg  [CC_LANES-1:0] mismatch_q;
  reg  [CC_LANES-1:0] overrun_q;
  reg                 prot_overrun_q;
  reg                 refresh_overrun_q;
  reg                 cap_q;
  reg  [2:0]          mismatch_added;
  reg  [2:0]          overrun_added;
  wire [16:0]         drop_sum = {1'b0, drop_count} + {16'd0, drop_q};
  wire [16:0]         mismatch_sum = {1'b0, mismatch_count} + {14'd0, mismatch_added};
  wire [8:0]          aging_sum = {1'b0, aging_overruns} + {6'd0, overrun_added};
  wire [8:0]          prot_sum = {1'b0, prot_overruns} + {8'd0, prot_overrun_q};
  wire [8:0]          refresh_sum = {1'b0, refresh_overruns} + {8'd0, refresh_overrun_q};

  always @(*) begin
    mismatch_added = 3'd0;
    overrun_added = 3'd0;
    for (i = 0; i < CC_LANES; i = i + 1) begin
      mismatch_added = mismatch_added + {2'd0, mismatch_q[i]};
      overrun_added = overrun_added + {2'd0, overrun_q[i]};
    end
  end

  always @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_q <= 1'b0;
      mismatch_q <= {CC_LANES{1'b0}};
      overrun_q <= {CC_LANES{1'b0}};
      prot_overrun_q <= 1'b0;
      refresh_overrun_q <= 1'b0;
      cap_q <= 1'b0;
      cap_status <= 1'b0;
    end else begin
      drop_q <= drop_pulse;
      mismatch_q <= mismatch_pulse;
      overrun_q <= cc_overrun_pulse;
      prot_overrun_q <= prot_overrun_pulse;
      refresh_overrun_q <= refresh_overrun_pulse;
      cap_q <= cap_pulse;
      if (cap_q) begin
        cap_status <= 1'b1;
      end else if (register_write && req_index[2:0] == 3'd5 && req_data[0]) begin
        cap_status <= 1'b0;
      end
    end
  end

  wire counter_enable = drop_q | (|mismatch_q) | (|overrun_q) | prot_overrun_q | refresh_overrun_q;
  wire counter_clk;

  clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (counter_enable),
    .test_enable (scan_en),
    .gclk        (counter_clk)
  );

  always @(posedge counter_clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= 16'd0;
      mismatch_count <= 16'd0;
      aging_overruns <= 8'd0;
      prot_overruns <= 8'd0;
      refresh_overruns <= 8'd0;
    end else begin
      drop_count <= drop_sum[16] ? 16'hFFFF : drop_sum[15:0];
      mismatch_count <= mismatch_sum[16] ? 16'hFFFF : mismatch_sum[15:0];
      aging_overruns <= aging_sum[8] ? 8'hFF : aging_sum[7:0];
      prot_overruns <= prot_sum[8] ? 8'hFF : prot_sum[7:0];
      refresh_overruns <= refresh_sum[8] ? 8'hFF : refresh_sum[7:0];
    end
  end

  // tick dividers, where a write restarts the count and 0 or 1 gives a tick every cycle
  reg  [23:0] cc_count;
  reg  [23:0] prot_count;
  reg  [31:0] ais_count;
  reg         cc_tick_q;
  reg         prot_tick_q;
  reg         ais_tick_q;
  wire        cc_due = ~|cc_count[23:1];
  wire        prot_due = ~|prot_count[23:1];
  wire        ais_due = ~|ais_count[31:1];

  always @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      cc_count <= DIV_DEFAULT;
      prot_count <= DIV_DEFAULT;
      ais_count <= AIS_DIV_DEFAULT;
      cc_tick_q <= 1'b0;
      prot_tick_q <= 1'b0;
      ais_tick_q <= 1'b0;
    end else begin
      if (register_write && req_index[2:0] == 3'd1) begin
        cc_count <= req_data[23:0];
      end else begin
        cc_count <= cc_due ? cc_div : cc_count - 24'd1;
      end
      if (register_write && req_index[2:0] == 3'd2) begin
        prot_count <= req_data[23:0];
      end else begin
        prot_count <= prot_due ? prot_div : prot_count - 24'd1;
      end
      if (register_write && req_index[2:0] == 3'd3) begin
        ais_count <= req_data[31:0];
      end else begin
        ais_count <= ais_due ? ais_div : ais_count - 32'd1;
      end
      cc_tick_q <= cc_due;
      prot_tick_q <= prot_due;
      ais_tick_q <= ais_due;
    end
  end

  assign cc_tick = cc_tick_q;
  assign prot_tick = prot_tick_q;
  assign ais_tick = ais_tick_q;

  // response port, free before a request is issued so that no unit ever waits for it
  reg         out_valid_q;
  reg  [63:0] out_data_q;
  reg         out_sop_q;
  reg         out_eop_q;
  reg         second_valid;
  reg  [63:0] second_data;
  wire [3:0]  response_opcode = req_write ? 4'd9 : 4'd10;
  wire        response_empty = response_status != 8'd0 || req_write;
  wire        response_enable;
  wire        response_clk;

  assign response_busy = out_valid_q | second_valid;
  assign response_enable = response_load | out_valid_q;

  always @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_sop_q <= 1'b0;
      out_eop_q <= 1'b0;
      second_valid <= 1'b0;
    end else if (response_load) begin
      out_valid_q <= 1'b1;
      out_sop_q <= 1'b1;
      out_eop_q <= 1'b0;
      second_valid <= 1'b1;
    end else if (out_valid_q && cfg_out_ready) begin
      out_valid_q <= second_valid;
      out_sop_q <= 1'b0;
      out_eop_q <= second_valid;
      second_valid <= 1'b0;
    end
  end

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_enable),
    .test_enable (scan_en),
    .gclk        (response_clk)
  );

  always @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data_q <= 64'd0;
      second_data <= 64'd0;
    end else if (response_load) begin
      out_data_q <= {response_opcode, req_table, req_tag, response_status, 28'd0, req_index};
      second_data <= response_empty ? 64'd0 : response_data;
    end else if (cfg_out_ready) begin
      out_data_q <= second_data;
    end
  end

  assign cfg_out_valid = out_valid_q;
  assign cfg_out_data = out_data_q;
  assign cfg_out_sop = out_sop_q;
  assign cfg_out_eop = out_eop_q;

  // every group gate stays closed while the unit is held in reset
  wire gate_enables = beat_enable | header_enable | data_enable | check_enable | register_write | counter_enable |
                      response_enable;

  always @(negedge clk) begin
    gates_closed_in_reset: assert (rst_n !== 1'b0 || gate_enables === 1'b0);
  end

endmodule
