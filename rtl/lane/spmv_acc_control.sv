module spmv_acc_control #(
  parameter int ROW_SLOTS = 16,
  parameter int TAGW = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          head_valid,
  input  logic [6:0]                    head_row,
  input  logic                          head_last,
  input  logic                          head_first,
  input  logic                          head_final,
  input  logic                          head_token,
  input  logic                          stall,
  output logic                          head_pop,
  output logic [TAGW-1:0]               head_tag,

  output logic                          psum_read,
  output logic [6:0]                    psum_read_addr,
  input  logic [63:0]                   psum_read_data,
  output logic [ROW_SLOTS-1:0]          side_park,
  output logic [63:0]                   side_data,

  input  logic [ROW_SLOTS-1:0]          product_leave,
  input  logic [ROW_SLOTS-1:0]          result_leave,
  input  logic [ROW_SLOTS-1:0]          issue_slot,
  input  logic [63:0]                   result,
  output logic                          result_done,
  input  logic [ROW_SLOTS-1:0]          park0_valid,
  input  logic [ROW_SLOTS-1:0]          park1_valid,
  output logic [ROW_SLOTS-1:0]          release_slot,
  input  logic [63:0]                   release_data,

  output logic                          psum_write,
  output logic [6:0]                    psum_write_addr,
  output logic [63:0]                   psum_write_data,
  output logic                          egress_push,
  output logic [63:0]                   egress_data,
  output logic [6:0]                    egress_row,
  input  logic                          egress_space
);

  localparam int COUNTW = 4;

  logic [ROW_SLOTS-1:0]              live;
  logic [ROW_SLOTS-1:0]              closed;
  logic [ROW_SLOTS-1:0]              final_flag;
  logic [ROW_SLOTS-1:0][6:0]         slot_row;
  logic [ROW_SLOTS-1:0][COUNTW-1:0]  inflight;

  logic                 row_open;
  logic [TAGW-1:0]      open_slot;
  logic [6:0]           open_row;

  logic                 side_valid;
  logic                 side_zero;
  logic [TAGW-1:0]      side_slot;


  logic                 new_row;
  logic                 mismatch;
  logic [ROW_SLOTS-1:0] row_match;
  logic                 wait_psum;
  logic                 join_row;
  logic [TAGW-1:0]      join_slot;
  logic                 any_free;
  logic [TAGW-1:0]      free_slot;
  logic                 go;
  logic                 side_start;
  logic [ROW_SLOTS-1:0] head_hit;
  logic [ROW_SLOTS-1:0] complete;
  logic                 complete_any;
  logic [ROW_SLOTS-1:0] complete_pick;
  logic [ROW_SLOTS-1:0] done_hit;
  logic [ROW_SLOTS-1:0] finish;
  logic [63:0]          finish_data;
  logic                 complete_final;
  logic [6:0]           complete_row;

  // row start and slot allocation
  assign mismatch = row_open && (head_row != open_row);
  assign new_row = !row_open || mismatch;

  always_comb begin
    any_free = 1'b0;
    free_slot = '0;
    for (int s = ROW_SLOTS - 1; s >= 0; s--) begin
      if (!live[s]) begin
        any_free = 1'b1;
        free_slot = TAGW'(s);
      end
    end
  end

  // partial-sum read hazard
  // A piece of a row whose earlier piece is still in a slot joins that slot, so it
  // neither waits for the earlier piece's write nor reads it back. Where that slot
  // finishes in this cycle, or the row starts afresh, the piece waits while the slot
  // is live. A slot frees in the cycle of its write, so the write is then at least
  // one cycle old.
  always_comb begin
    for (int s = 0; s < ROW_SLOTS; s++) begin
      row_match[s] = live[s] && (slot_row[s] == head_row);
    end
  end

  always_comb begin
    join_slot = '0;
    for (int s = 0; s < ROW_SLOTS; s++) begin
      if (row_match[s]) begin
        join_slot = TAGW'(s);
      end
    end
  end

  assign join_row = !head_first && ((row_match & ~finish) != '0);
  assign wait_psum = |row_match;

  assign go = head_valid && !stall && (!new_row || join_row || (any_free && !wait_psum));
  assign head_pop = go;
  assign head_tag = !new_row ? open_slot : (join_row ? join_slot : free_slot);
  assign psum_read = go && new_row && !head_first && !join_row;
  assign psum_read_addr = head_row;
  assign side_start = go && ((new_row && !head_first && !join_row) || (head_token && head_first));

  always_comb begin
    for (int s = 0; s < ROW_SLOTS; s++) begin
      head_hit[s] = go && (head_tag == TAGW'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_open <= 1'b0;
    end else if (go) begin
      row_open <= !head_last;
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      open_slot <= head_tag;
      open_row <= head_row;
    end
  end

  // value parked from the partial-sum buffer or a token
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_valid <= 1'b0;
    end else begin
      side_valid <= side_start;
    end
  end

  always_ff @(posedge clk) begin
    side_zero <= head_first;
    side_slot <= head_tag;
  end

  assign side_data = side_zero ? 64'd0 : psum_read_data;

  always_comb begin
    for (int s = 0; s < ROW_SLOTS; s++) begin
      side_park[s] = side_valid && (side_slot == TAGW'(s));
    end
  end

  // piece completion
  always_comb begin
    for (int s = 0; s < ROW_SLOTS; s++) begin
      complete[s] = live[s] && closed[s] && (inflight[s] == '0) && (park0_valid[s] != park1_valid[s]) && (!final_flag[s] || egress_space);
    end
  end

  always_comb begin
    complete_pick = '0;
    for (int s = ROW_SLOTS - 1; s >= 0; s--) begin
      if (complete[s]) begin
        complete_pick = '0;
        complete_pick[s] = 1'b1;
      end
    end
  end

  // an adder result that ends its piece leaves at once, unparked, and a
  // parked piece that is complete waits for it
  always_comb begin
    for (int s = 0; s < ROW_SLOTS; s++) begin
      done_hit[s] = result_leave[s] && live[s] && closed[s] && (inflight[s] == COUNTW'(1)) && !park0_valid[s] && !park1_valid[s] && (!final_flag[s] || egress_space);
    end
  end

  assign result_done = |done_hit;
  assign complete_any = (|complete) || result_done;
  assign release_slot = result_done ? '0 : complete_pick;
  assign finish = result_done ? done_hit : complete_pick;
  assign finish_data = result_done ? result : release_data;

  // slot state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= '0;
      closed <= '0;
    end else begin
      for (int s = 0; s < ROW_SLOTS; s++) begin
        if (head_hit[s] && new_row) begin
          live[s] <= 1'b1;
          closed[s] <= head_last;
        end else if (finish[s]) begin
          live[s] <= 1'b0;
          closed[s] <= 1'b0;
        end else if (head_hit[s] && head_last) begin
          closed[s] <= 1'b1;
        end else if (go && mismatch && (open_slot == TAGW'(s))) begin
          closed[s] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < ROW_SLOTS; s++) begin
      if (head_hit[s] && new_row) begin
        slot_row[s] <= head_row;
        final_flag[s] <= head_final;
      end
    end
  end

  // values of each slot inside the pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inflight <= '0;
    end else begin
      for (int s = 0; s < ROW_SLOTS; s++) begin
        inflight[s] <= inflight[s]
                     + COUNTW'(head_hit[s] && !head_token)
                     + COUNTW'(head_hit[s] && side_start)
                     + COUNTW'(issue_slot[s])
                     - COUNTW'(product_leave[s])
                     - COUNTW'(result_leave[s])
                     - COUNTW'(side_park[s]);
      end
    end
  end

  // completed piece leaves at once
  always_comb begin
    complete_final = 1'b0;
    complete_row = '0;
    for (int s = 0; s < ROW_SLOTS; s++) begin
      complete_final = complete_final | (finish[s] & final_flag[s]);
      complete_row = complete_row | ({7{finish[s]}} & slot_row[s]);
    end
  end

  assign psum_write = complete_any && !complete_final;
  assign psum_write_addr = complete_row;
  assign psum_write_data = finish_data;
  assign egress_push = complete_any && complete_final;
  assign egress_data = finish_data;
  assign egress_row = complete_row;

  // slot rules
  for (genvar s = 0; s < ROW_SLOTS; s++) begin : g_check
    logic [COUNTW+1:0] rise;
    logic [COUNTW+1:0] fall;
    assign rise = (COUNTW+2)'(head_hit[s] && !head_token) + (COUNTW+2)'(head_hit[s] && side_start) + (COUNTW+2)'(issue_slot[s]);
    assign fall = (COUNTW+2)'(product_leave[s]) + (COUNTW+2)'(result_leave[s]) + (COUNTW+2)'(side_park[s]);
    assert property (@(posedge clk) disable iff (!rst_n) (COUNTW+2)'(inflight[s]) + rise >= fall);
    assert property (@(posedge clk) disable iff (!rst_n) (COUNTW+2)'(inflight[s]) + rise - fall < (COUNTW+2)'(1 << COUNTW));
    assert property (@(posedge clk) disable iff (!rst_n) live[s] || !(product_leave[s] || result_leave[s] || issue_slot[s] || side_park[s]));
    assert property (@(posedge clk) disable iff (!rst_n) !side_park[s] || !(park0_valid[s] || park1_valid[s]));
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(go && new_row && !join_row) || any_free);
  assert property (@(posedge clk) disable iff (!rst_n) !(go && new_row && join_row) || (closed[join_slot] && !final_flag[join_slot]));
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(row_match));

endmodule
