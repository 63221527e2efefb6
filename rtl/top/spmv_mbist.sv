module spmv_mbist (
  input  logic            core_clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            mbist_en,
  output logic            mbist_done,
  output logic            mbist_fail,
  output logic [22:0]     fail_map,
  output logic            bist_hold,

  output logic [3:0]      lane_bist_active,
  output logic [3:0]      lane_bist_valid,
  output logic [3:0]      lane_bist_write,
  output logic [3:0][7:0] lane_bist_addr,
  output logic [3:0][1:0] lane_bist_pattern,
  output logic [3:0]      lane_bist_clear,
  input  logic [3:0][4:0] lane_bist_fail,

  output logic            top_bist_active,
  output logic            top_bist_valid,
  output logic            top_bist_write,
  output logic [7:0]      top_bist_addr,
  output logic [1:0]      top_bist_pattern,
  output logic            top_bist_clear,
  input  logic [2:0]      top_bist_fail
);

  localparam logic [2:0] LastElement = 3'd5;
  localparam logic [3:0] ClearCycles = 4'd4;
  localparam logic [3:0] DrainCycles = 4'd8;

  typedef enum logic [2:0] {
    StateIdle,
    StateClear,
    StateRun,
    StateDrain,
    StateDone
  } state_t;

  state_t     state;
  logic       enable_last;
  logic       start;
  logic [3:0] wait_count;
  logic       background;
  logic [2:0] element;
  logic       step;
  logic [7:0] count;
  logic       element_down;
  logic       element_pair;
  logic       op_write;
  logic       op_value;
  logic       last_count;
  logic       last_op;
  logic       op_active;
  logic       op_valid;
  logic [7:0] op_addr;
  logic [1:0] op_pattern;
  logic       op_clear;
  logic [22:0] fail_now;
  logic       operand_clk;

  // start on a new rising edge of mbist_en after reset
  assign start = mbist_en && !enable_last;

  // march c- elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  assign element_down = (element == 3'd3) || (element == 3'd4);
  assign element_pair = (element != 3'd0) && (element != LastElement);
  assign op_write = (element == 3'd0) || step;
  assign op_value = (element == 3'd2) || (element == 3'd4) ? !step : ((element == 3'd1) || (element == 3'd3)) && step;
  assign last_count = (count == 8'd255);
  assign last_op = !(element_pair && !step) && last_count && (element == LastElement) && background;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      enable_last <= 1'b1;
      state <= StateIdle;
      wait_count <= 4'd0;
      background <= 1'b0;
      element <= 3'd0;
      step <= 1'b0;
      count <= 8'd0;
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      enable_last <= mbist_en;
      if (!mbist_en) begin
        state <= StateIdle;
        mbist_done <= 1'b0;
        mbist_fail <= 1'b0;
      end else begin
        case (state)
          StateIdle: begin
            if (start) begin
              state <= StateClear;
              wait_count <= 4'd0;
              background <= 1'b0;
              element <= 3'd0;
              step <= 1'b0;
              count <= 8'd0;
            end
          end

          StateClear: begin
            wait_count <= wait_count + 4'd1;
            if (wait_count == ClearCycles - 4'd1) begin
              state <= StateRun;
            end
          end

          StateRun: begin
            if (element_pair && !step) begin
              step <= 1'b1;
            end else begin
              step <= 1'b0;
              count <= count + 8'd1;
              if (last_count) begin
                element <= (element == LastElement) ? 3'd0 : element + 3'd1;
                if (element == LastElement) begin
                  background <= 1'b1;
                end
              end
            end
            if (last_op) begin
              state <= StateDrain;
              wait_count <= 4'd0;
            end
          end

          // The result is set a cycle ahead of done, because the register block samples the
          // two through separate synchronizers and must never see done with a stale result.
          StateDrain: begin
            wait_count <= wait_count + 4'd1;
            if (wait_count == DrainCycles - 4'd2) begin
              mbist_fail <= |(fail_map | fail_now);
            end
            if (wait_count == DrainCycles - 4'd1) begin
              state <= StateDone;
              mbist_done <= 1'b1;
            end
          end

          default: begin
          end
        endcase
      end
    end
  end

  // fail map, kept after the run until the next start
  assign fail_now = {top_bist_fail, lane_bist_fail};

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      fail_map <= 23'd0;
    end else if (state == StateClear) begin
      fail_map <= 23'd0;
    end else if (state == StateRun || state == StateDrain) begin
      fail_map <= fail_map | fail_now;
    end
  end

  // operation of this cycle
  assign op_active = (state != StateIdle);
  assign op_valid = (state == StateRun);
  assign op_addr = element_down ? ~count : count;
  assign op_pattern = op_value ? {1'b1, !background} : {1'b0, background};
  assign op_clear = (state == StateIdle) || (state == StateClear);

  // stream ports stay closed while mbist_en is high and until the macros are back in function
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      bist_hold <= 1'b0;
    end else begin
      bist_hold <= mbist_en || op_active;
    end
  end

  // one register set per destination, placed near it
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      lane_bist_active <= 4'd0;
      lane_bist_valid <= 4'd0;
      lane_bist_write <= 4'd0;
      lane_bist_clear <= 4'hf;
      top_bist_active <= 1'b0;
      top_bist_valid <= 1'b0;
      top_bist_write <= 1'b0;
      top_bist_clear <= 1'b1;
    end else begin
      lane_bist_active <= {4{op_active}};
      lane_bist_valid <= {4{op_valid}};
      lane_bist_write <= {4{op_write}};
      lane_bist_clear <= {4{op_clear}};
      top_bist_active <= op_active;
      top_bist_valid <= op_valid;
      top_bist_write <= op_write;
      top_bist_clear <= op_clear;
    end
  end

  spmv_clock_gate u_operand_gate (
    .clk         (core_clk),
    .enable      (op_active),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    lane_bist_addr <= {4{op_addr}};
    lane_bist_pattern <= {4{op_pattern}};
    top_bist_addr <= op_addr;
    top_bist_pattern <= op_pattern;
  end

endmodule
