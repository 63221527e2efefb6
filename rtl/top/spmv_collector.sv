module spmv_collector (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             port_hold,

  input  logic [3:0]       lane_sum_valid,
  output logic [3:0]       lane_sum_ready,
  input  logic [3:0][63:0] lane_sum_data,
  input  logic [3:0][6:0]  lane_sum_row,

  output logic [127:0]     rs_data,
  output logic             rs_valid,
  input  logic             rs_ready,

  input  logic             base_write,
  input  logic [1:0]       base_index,
  input  logic [23:0]      base_row,
  output logic [9:0]       next_out,

  output logic             row_count_add,
  output logic             error_duplicate,

  input  logic             bist_active,
  input  logic             bist_valid,
  input  logic             bist_write,
  input  logic [7:0]       bist_addr,
  input  logic [1:0]       bist_pattern,
  input  logic             bist_clear,
  output logic [1:0]       bist_fail
);

  logic [3:0]              head_valid;
  logic [3:0][70:0]        head_data;
  logic [3:0]              head_pop;
  logic [3:0][8:0]         head_sequence;
  logic [3:0]              head_stored;

  logic [511:0]            stored;
  logic                    next_stored;
  logic [3:0]              bypass_lane;
  logic [3:0]              arrival_next;
  logic [3:0]              bypass_arrival;
  logic [3:0]              arrival_dropped;
  logic [3:0]              queue_ready;
  logic [3:0]              next_ready;
  logic [3:0][8:0]         arrival_sequence;
  logic                    allow_next;
  logic                    bypass;
  logic [63:0]             bypass_sum;
  logic                    allow;
  logic                    advance;
  logic                    read;

  logic [1:0]              prefer_high;
  logic [1:0]              write;
  logic [1:0]              write_duplicate;
  logic [1:0]              write_lane_high;
  logic [1:0][8:0]         write_sequence;
  logic [1:0][63:0]        write_sum;
  logic [1:0][63:0]        bank_rdata;
  logic [1:0]              bank_ce;
  logic [1:0][7:0]         bank_addr;

  logic [3:0][23:0]        base;
  logic                    stage_valid;
  logic                    stage_from_bank;
  logic                    stage_bank;
  logic [63:0]             stage_sum;
  logic [31:0]             stage_row;
  logic [1:0]              output_count;
  logic [95:0]             output_data;

  // lane input queues
  for (genvar k = 0; k < 4; k++) begin : g_lane
    spmv_coll_queue #(
      .WIDTH (71),
      .DEPTH (4)
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .in_valid   (lane_sum_valid[k] && !bypass_arrival[k]),
      .in_ready   (queue_ready[k]),
      .in_data    ({lane_sum_row[k], lane_sum_data[k]}),
      .head_valid (head_valid[k]),
      .head_data  (head_data[k]),
      .head_pop   (head_pop[k])
    );

    assign head_sequence[k] = {head_data[k][70:64], 2'(k)};
    assign head_stored[k] = stored[head_sequence[k]];
    assign bypass_lane[k] = head_valid[k] && (head_sequence[k] == next_out[8:0]) && !next_stored && allow;
    // a sum that arrives as the next to leave passes the sums of its lane that wait for a bank
    assign arrival_sequence[k] = {lane_sum_row[k], 2'(k)};
    assign arrival_next[k] = lane_sum_valid[k] && lane_sum_ready[k] && (arrival_sequence[k] == next_out[8:0]);
    assign bypass_arrival[k] = arrival_next[k] && !next_stored && allow && (bypass_lane == 4'd0);
    // a lane's port is also ready in the cycle after it held the next sum to leave while its queue was
    // full, since that sum then passes the queue; a second copy of a sum held here is dropped
    assign lane_sum_ready[k] = queue_ready[k] || next_ready[k];
    assign arrival_dropped[k] = lane_sum_valid[k] && lane_sum_ready[k] && !queue_ready[k] && !bypass_arrival[k];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_ready <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        next_ready[k] <= lane_sum_valid[k] && !lane_sum_ready[k] && allow_next
                      && (arrival_sequence[k] == (advance ? next_out[8:0] + 9'd1 : next_out[8:0]));
      end
    end
  end

  // next row to leave: from a reorder buffer, from the head of a lane's queue, or as it arrives
  assign next_stored = stored[next_out[8:0]];
  assign bypass = (bypass_lane != 4'd0) || (bypass_arrival != 4'd0);
  assign read = allow && next_stored;
  assign advance = read || bypass;

  always_comb begin
    bypass_sum = head_data[0][63:0];
    for (int k = 0; k < 4; k++) begin
      if (bypass_arrival[k]) begin
        bypass_sum = lane_sum_data[k];
      end
    end
    for (int k = 1; k < 4; k++) begin
      if (bypass_lane[k]) begin
        bypass_sum = head_data[k][63:0];
      end
    end
  end

  // one write a bank, when the bank is not read; lanes 0 and 2 even, 1 and 3 odd
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      logic low_wants;
      logic high_wants;
      logic bank_free;
      bank_free = !(read && (next_out[0] == 1'(b)));
      low_wants = head_valid[b] && !bypass_lane[b] && bank_free;
      high_wants = head_valid[b + 2] && !bypass_lane[b + 2] && bank_free;
      write_lane_high[b] = high_wants && (!low_wants || prefer_high[b]);
      write[b] = low_wants || high_wants;
      write_sequence[b] = write_lane_high[b] ? head_sequence[b + 2] : head_sequence[b];
      write_sum[b] = write_lane_high[b] ? head_data[b + 2][63:0] : head_data[b][63:0];
      write_duplicate[b] = write_lane_high[b] ? head_stored[b + 2] : head_stored[b];
    end
  end

  always_comb begin
    head_pop = bypass_lane;
    for (int b = 0; b < 2; b++) begin
      if (write[b]) begin
        if (write_lane_high[b]) begin
          head_pop[b + 2] = 1'b1;
        end else begin
          head_pop[b] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_high <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (write[b]) begin
          prefer_high[b] <= !write_lane_high[b];
        end
      end
    end
  end

  // reorder buffers, banked by sequence parity
  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_ce[b] = (write[b] && !write_duplicate[b]) || (read && (next_out[0] == 1'(b)));
    assign bank_addr[b] = write[b] ? write_sequence[b][8:1] : next_out[8:1];

    spmv_ram_256x64 u_reorder (
      .clk          (clk),
      .rst_n        (rst_n),
      .func_ce      (bank_ce[b]),
      .func_we      (write[b] && !write_duplicate[b]),
      .func_addr    (bank_addr[b]),
      .func_wdata   (write_sum[b]),
      .func_rdata   (bank_rdata[b]),
      .bist_active  (bist_active),
      .bist_valid   (bist_valid),
      .bist_write   (bist_write),
      .bist_addr    (bist_addr),
      .bist_pattern (bist_pattern),
      .bist_clear   (bist_clear),
      .bist_fail    (bist_fail[b])
    );
  end

  // a sum that is the next to leave waits at most one cycle at a lane's port while the output stage takes sums
  for (genvar k = 0; k < 4; k++) begin : g_next_sum
    logic next_waits;
    assign next_waits = lane_sum_valid[k] && !lane_sum_ready[k] && (arrival_sequence[k] == next_out[8:0]) && allow;
    next_sum_taken: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) next_waits |=> !next_waits);
  end

  // a bank is never written and read in one cycle
  one_access_per_bank: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(read && write[next_out[0]]));

  // stored bits, one clock gate per group of 16
  for (genvar g = 0; g < 32; g++) begin : g_stored
    logic        group_clock;
    logic        group_enable;
    logic [4:0]  group;
    logic [15:0] bits;

    assign group = 5'(g);
    assign group_enable = !rst_n
                       || (write[0] && (write_sequence[0][8:4] == group))
                       || (write[1] && (write_sequence[1][8:4] == group))
                       || (read && (next_out[8:4] == group));

    spmv_clock_gate u_gate (
      .clk         (clk),
      .enable      (group_enable),
      .test_enable (scan_en),
      .gated_clk   (group_clock)
    );

    always_ff @(posedge group_clock) begin
      for (int i = 0; i < 16; i++) begin
        if (!rst_n) begin
          bits[i] <= 1'b0;
        end else if (read && (next_out[8:0] == {group, 4'(i)})) begin
          bits[i] <= 1'b0;
        end else if ((write[0] && !write_duplicate[0] && (write_sequence[0] == {group, 4'(i)}))
                  || (write[1] && !write_duplicate[1] && (write_sequence[1] == {group, 4'(i)}))) begin
          bits[i] <= 1'b1;
        end
      end
    end

    assign stored[16 * g +: 16] = bits;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_out <= '0;
      error_duplicate <= 1'b0;
    end else begin
      next_out <= next_out + 10'(advance);
      error_duplicate <= ((write & write_duplicate) != 2'd0) || (arrival_dropped != 4'd0);
    end
  end

  // block base table
  for (genvar e = 0; e < 4; e++) begin : g_base
    logic        base_clock;
    logic [23:0] value;

    spmv_clock_gate u_gate (
      .clk         (clk),
      .enable      (base_write && (base_index == 2'(e))),
      .test_enable (scan_en),
      .gated_clk   (base_clock)
    );

    always_ff @(posedge base_clock) begin
      value <= base_row;
    end

    assign base[e] = value;
  end

  // bypass and read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= advance;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage_from_bank <= read;
      stage_bank <= next_out[0];
      stage_sum <= bypass_sum;
      stage_row <= {base[next_out[9:8]], next_out[7:0]};
    end
  end

  assign output_data = {stage_row, stage_from_bank ? bank_rdata[stage_bank] : stage_sum};

  // output register and the two entries behind it
  spmv_coll_output #(
    .WIDTH (96)
  ) u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (stage_valid),
    .push_data (output_data),
    .out_valid (rs_valid),
    .out_data  (rs_data[95:0]),
    .out_ready (rs_ready),
    .count     (output_count)
  );

  assign rs_data[127:96] = 32'd0;

  assign allow_next = !port_hold && ((3'(output_count) + 3'(stage_valid) - 3'(rs_valid && rs_ready) + 3'(advance)) <= 3'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allow <= 1'b0;
      row_count_add <= 1'b0;
    end else begin
      allow <= allow_next;
      row_count_add <= rs_valid && rs_ready;
    end
  end

endmodule
