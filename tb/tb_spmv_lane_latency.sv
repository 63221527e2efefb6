`timescale 1ns/1ps

// rows alone through one lane at one record a cycle, each after the lane has drained; for each row
// the cycles from the cycle its last record is taken to the first cycle of its sum, and from the
// cycle its last product leaves the multiplier to the cycle its sum is pushed to the output queue;
// then rows in two pieces, the second (first clear, final) right behind the first, counted from the
// second piece's last record
module tb_spmv_lane_latency;

  localparam int ROWS = 8;
  localparam int NONZEROS [ROWS] = '{1, 2, 3, 6, 16, 32, 33, 64};
  localparam int PIECE_ROWS = 3;
  localparam int FIRST_PIECE [PIECE_ROWS] = '{48, 1, 1};
  localparam int SECOND_PIECE [PIECE_ROWS] = '{48, 96, 16};
  localparam int ALL_ROWS = ROWS + PIECE_ROWS;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          nz_valid = 1'b0;
  logic          nz_ready;
  logic [63:0]   nz_value = '0;
  logic [7:0]    nz_column = '0;
  logic [6:0]    nz_row = '0;
  logic          nz_last = 1'b0;
  logic          nz_first = 1'b1;
  logic          nz_final = 1'b1;
  logic          x_wr_en = 1'b0;
  logic [5:0]    x_wr_addr = '0;
  logic [255:0]  x_wr_data = '0;
  logic          x_rd_done;
  logic          x_rd_buf;
  logic          sum_valid;
  logic [63:0]   sum_data;
  logic [6:0]    sum_row;
  logic [4:0]    bist_fail;
  logic [3:0]    scan_out;

  int            cycle = 0;
  int            taken [ALL_ROWS];
  int            product [ALL_ROWS];
  int            pushed [ALL_ROWS];
  int            summed [ALL_ROWS];
  int            errors = 0;
  int            sum_errors = 0;

  always #0.625 clk = ~clk;

  spmv_lane dut (
    .core_clk     (clk),
    .rst_n        (rst_n),
    .nz_valid     (nz_valid),
    .nz_ready     (nz_ready),
    .nz_value     (nz_value),
    .nz_column    (nz_column),
    .nz_row       (nz_row),
    .nz_last      (nz_last),
    .nz_first     (nz_first),
    .nz_final     (nz_final),
    .nz_token     (1'b0),
    .nz_xbuf      (1'b0),
    .x_wr_en      (x_wr_en),
    .x_wr_buf     (1'b0),
    .x_wr_addr    (x_wr_addr),
    .x_wr_data    (x_wr_data),
    .x_rd_done    (x_rd_done),
    .x_rd_buf     (x_rd_buf),
    .sum_valid    (sum_valid),
    .sum_ready    (1'b1),
    .sum_data     (sum_data),
    .sum_row      (sum_row),
    .bist_active  (1'b0),
    .bist_valid   (1'b0),
    .bist_write   (1'b0),
    .bist_addr    (8'd0),
    .bist_pattern (2'd0),
    .bist_clear   (1'b0),
    .bist_fail    (bist_fail),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (4'd0),
    .scan_out     (scan_out)
  );

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (nz_valid && nz_ready && nz_last) begin
      taken[nz_row] <= cycle;
    end
    if (dut.product_valid) begin
      product[dut.u_acc.u_control.slot_row[dut.product_tag]] <= cycle;
    end
    if (dut.egress_push) begin
      pushed[dut.egress_row] <= cycle;
    end
    if (sum_valid) begin
      summed[sum_row] <= cycle;
      if (sum_data != $realtobits(real'(row_count(sum_row)))) begin
        $display("ERROR: row %0d sum %h", sum_row, sum_data);
        sum_errors <= sum_errors + 1;
      end
    end
  end

  function automatic int row_count(int row);
    if (row < ROWS) begin
      return NONZEROS[row];
    end
    return FIRST_PIECE[row - ROWS] + SECOND_PIECE[row - ROWS];
  endfunction

  task automatic send_piece(int row, int count, bit first, bit final_piece);
    for (int i = 0; i < count; i++) begin
      nz_valid <= 1'b1;
      nz_value <= 64'h3ff0000000000000;
      nz_column <= 8'(i % 64);
      nz_row <= 7'(row);
      nz_last <= i == count - 1;
      nz_first <= first;
      nz_final <= final_piece;
      @(posedge clk);
      while (!nz_ready) begin
        @(posedge clk);
      end
    end
  endtask

  initial begin
    for (int i = 0; i < ALL_ROWS; i++) begin
      taken[i] = -1;
      product[i] = -1;
      pushed[i] = -1;
      summed[i] = -1;
    end
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    // x[k] = 1.0 for the 64 elements of buffer 0
    for (int a = 0; a < 16; a++) begin
      x_wr_en <= 1'b1;
      x_wr_addr <= 6'(a);
      x_wr_data <= {4{64'h3ff0000000000000}};
      @(posedge clk);
    end
    x_wr_en <= 1'b0;
    repeat (200) @(posedge clk);
    for (int r = 0; r < ROWS; r++) begin
      for (int i = 0; i < NONZEROS[r]; i++) begin
        nz_valid <= 1'b1;
        nz_value <= 64'h3ff0000000000000;
        nz_column <= 8'(i);
        nz_row <= 7'(r);
        nz_last <= i == NONZEROS[r] - 1;
        @(posedge clk);
        while (!nz_ready) begin
          @(posedge clk);
        end
      end
      nz_valid <= 1'b0;
      nz_last <= 1'b0;
      repeat (100) @(posedge clk);
    end
    for (int p = 0; p < PIECE_ROWS; p++) begin
      send_piece(ROWS + p, FIRST_PIECE[p], 1'b1, 1'b0);
      send_piece(ROWS + p, SECOND_PIECE[p], 1'b0, 1'b1);
      nz_valid <= 1'b0;
      nz_last <= 1'b0;
      repeat (200) @(posedge clk);
    end
    for (int r = 0; r < ALL_ROWS; r++) begin
      if (taken[r] < 0 || product[r] < 0 || pushed[r] < 0 || summed[r] < 0) begin
        $display("ERROR: row %0d did not leave", r);
        errors++;
      end else if (r < ROWS) begin
        $display("LATENCY row %0d nonzeros %0d port_to_sum %0d tail %0d", r, NONZEROS[r], summed[r] - taken[r], pushed[r] - product[r]);
      end else begin
        $display("LATENCY second piece row %0d pieces %0d and %0d port_to_sum %0d tail %0d", r, FIRST_PIECE[r - ROWS], SECOND_PIECE[r - ROWS],
                 summed[r] - taken[r], pushed[r] - product[r]);
      end
    end
    $display("%s", errors + sum_errors == 0 ? "LATENCY RUN DONE" : "LATENCY RUN ERRORS");
    $finish;
  end

endmodule
