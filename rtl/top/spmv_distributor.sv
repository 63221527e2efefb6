module spmv_distributor (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              port_hold,

  input  logic [511:0]      nz_data,
  input  logic [1:0]        nz_kind,
  input  logic [3:0]        nz_keep,
  input  logic              nz_valid,
  output logic              nz_ready,

  output logic [3:0]        lane_nz_valid,
  input  logic [3:0]        lane_nz_ready,
  output logic [3:0][63:0]  lane_nz_value,
  output logic [3:0][7:0]   lane_nz_column,
  output logic [3:0][6:0]   lane_nz_row,
  output logic [3:0]        lane_nz_last,
  output logic [3:0]        lane_nz_first,
  output logic [3:0]        lane_nz_final,
  output logic [3:0]        lane_nz_token,
  output logic [3:0]        lane_nz_xbuf,

  output logic              pass_start,
  output logic [3:0]        sent,
  output logic [3:0]        sent_buf,
  input  logic              segment_loaded,

  output logic              base_write,
  output logic [1:0]        base_index,
  output logic [23:0]       base_row,
  input  logic [9:0]        next_out,

  input  logic [9:0]        window,
  input  logic [7:0]        pace_latency,
  input  logic [7:0]        pace_limit,
  output logic [2:0]        error_set,
  output logic [2:0]        nz_count_add,

  input  logic              bist_active,
  input  logic              bist_valid,
  input  logic              bist_write,
  input  logic [7:0]        bist_addr,
  input  logic [1:0]        bist_pattern,
  input  logic              bist_clear,
  output logic              bist_fail
);

  localparam int SLOT_BITS = 115;
  localparam int BEAT_BITS = 4 * SLOT_BITS + 12;
  localparam int RECORD_BITS = 84;
  localparam int ROW_DEPTH = 2;

  localparam logic [1:0] KIND_HEADER = 2'd0;
  localparam logic [1:0] KIND_POINTER = 2'd1;
  localparam logic [1:0] KIND_NONZERO = 2'd2;

  logic [BEAT_BITS-1:0]      packed_in;
  logic [BEAT_BITS-1:0]      packed_head;
  logic [BEAT_BITS-1:0]      packed_tail;
  logic                      tail_valid;
  logic [1:0]                tail_kind;
  logic                      header_waits;
  logic                      port_close;
  logic                      head_valid;
  logic                      head_pop;
  logic [511:0]              beat;
  logic [1:0]                head_kind;
  logic [3:0]                head_keep;

  logic                      header_seen;
  logic [1:0]                block_sequence;
  logic [23:0]               block_high;
  logic [7:0]                pass_first;
  logic [7:0]                pass_last;
  logic [4:0]                pointer_beats;
  logic [4:0]                beats_needed;
  logic                      pass_xbuf;

  logic [7:0]                header_first;
  logic [7:0]                header_last;
  logic                      header_new;
  logic [31:0]               header_row;
  logic                      header_bad;
  logic                      header_take;
  logic                      header_new_block;
  logic                      pass_drained;

  logic                      pointer_take;
  logic                      pointer_extra;
  logic [7:0]                pointer_row;
  logic [7:0]                pointer_span;
  logic [4:0]                pointer_count;
  logic [15:0][18:0]         pointer_fields;
  logic                      staging_busy;
  logic                      staging_full;
  logic                      staging_writing;
  logic [8:0]                written_end;
  logic [16:0]               previous_end;
  logic [3:0]                direct_present;
  logic [3:0][8:0]           direct_row;
  logic [3:0][16:0]          direct_count;
  logic [3:0]                direct_first;
  logic [3:0]                direct_final;
  logic [7:0][16:0]          beat_count;
  logic [3:0]                second_present;
  logic [3:0][16:0]          second_count;
  logic [3:0]                second_first;
  logic [3:0]                second_final;
  logic                      rf_wen;
  logic [6:0]                rf_waddr;
  logic [63:0]               rf_wdata;
  logic                      rf_ren;
  logic [6:0]                rf_raddr;
  logic [63:0]               rf_rdata;

  logic [3:0][2:0]           queued;
  logic [3:0]                push;
  logic [3:0][7:0]           push_row;
  logic [3:0][16:0]          push_count;
  logic [3:0]                push_first;
  logic [3:0]                push_final;
  logic [3:0]                push_second;
  logic [3:0][7:0]           push_second_row;
  logic [3:0][16:0]          push_second_count;
  logic [3:0]                push_second_first;
  logic [3:0]                push_second_final;
  logic [3:0]                reader_idle;
  logic [3:0]                row_valid;
  logic [3:0][7:0]           row_offset;
  logic [3:0]                row_token;
  logic [3:0]                row_last;
  logic [3:0]                row_first;
  logic [3:0]                row_final;
  logic [3:0]                row_take;
  logic [3:0]                starved;
  logic                      rows_empty;

  logic                      malformed;
  logic                      token_mode;
  logic [3:0]                issued;
  logic [3:0]                remaining;
  logic [3:0]                active;
  logic [3:0][1:0]           lane;
  logic [3:0][7:0]           offset;
  logic [3:0][9:0]           sequence_number;
  logic [3:0]                in_range;
  logic [3:0]                matched;
  logic [3:0]                mismatched;
  logic [3:0]                final_record;
  logic [3:0]                capacity_ok;
  logic [3:0]                above_high;
  logic [3:0][9:0]           high_distance;
  logic [1:0][3:0]           kind_capacity;
  logic [1:0][3:0]           kind_above;
  logic [1:0][3:0][9:0]      kind_distance;
  logic [1:0][3:0][3:0]      kind_greater;
  logic [1:0][3:0][3:0][7:0] kind_gap;
  logic [3:0][3:0]           greater;
  logic [3:0][3:0][7:0]      gap;
  logic [3:0]                conflict;
  logic [3:0]                final_in_order;
  logic [3:0]                out_of_order_before;
  logic [3:0]                dropped_candidate;
  logic [3:0]                slot_ok;
  logic [3:0]                pace_ok;
  logic [5:0]                entry_pairs;
  logic [5:0]                head_pairs;
  logic [3:0][1:0]           head_delay;
  logic [3:0][1:0]           pace_extra;
  logic [3:0][1:0]           chain_extra;
  logic                      chain_drains;
  logic                      pace_drained;
  logic [3:0]                term_zero;
  logic                      shared_lane;
  logic [3:0]                go;
  logic [3:0]                send;
  logic [3:0]                dropped;
  logic [3:0]                send_in_order;
  logic [3:0]                send_out_of_order;
  logic                      beat_done;

  logic [10:0]               pace_main;
  logic [3:0][9:0]           up;
  logic [3:0][7:0]           rise_first;
  logic [3:0]                found_first;
  logic [3:0]                chained;
  logic [3:0][1:0]           first_slot;
  logic [3:0]                self_ok;
  logic [3:0][3:0]           pair_ok;
  logic [3:0][10:0]          raised_self;
  logic [3:0][3:0][10:0]     raised_pair;
  logic                      latency_allowed;
  logic [7:0]                latency_room;
  logic [7:0]                step_limit;
  logic [10:0]               room;
  logic                      over;
  logic [10:0]               delay;
  logic [3:0][10:0]          main_candidate;
  logic [10:0]               main_idle;
  logic [10:0]               main_next;
  logic [3:0][10:0]          pace_term;
  logic [3:0][10:0]          term_next;
  logic [9:0]                high;
  logic                      high_valid;

  logic [3:0]                raise_valid;
  logic [3:0]                check_valid;
  logic [3:0][9:0]           check_sequence;
  logic [9:0]                window_high;
  logic                      window_high_valid;
  logic                      window_error;

  logic [15:0]               pointer_token;
  logic [4:0]                beat_tokens;
  logic                      head_tokens;
  logic [16:0]               beat_end;
  logic [3:0]                token_sent;
  logic [8:0]                tokens_waiting;
  logic                      token_pass;
  logic [10:0]               pace_room;
  logic [9:0]                token_room;
  logic [11:0]               token_load;
  logic                      token_hold;
  logic [7:0]                port_row;
  logic [7:0]                port_last;
  logic [7:0]                port_span;
  logic [16:0]               port_end;
  logic [15:0][18:0]         port_fields;
  logic [15:0]               port_token;
  logic                      port_tokens;
  logic                      token_pending;
  logic [7:0]                beat_room;

  logic [3:0]                out_allow;
  logic [3:0]                lane_issue;
  logic                      sent_buffer;
  logic [3:0][RECORD_BITS-1:0] lane_record;
  logic [3:0][RECORD_BITS-1:0] lane_head;

  // input register, two entries
  for (genvar k = 0; k < 4; k++) begin : g_pack
    assign packed_in[SLOT_BITS * k +: SLOT_BITS] = {nz_data[128 * k + 94 +: 34], nz_data[128 * k +: 81]};
    assign beat[128 * k +: 128] = {packed_head[SLOT_BITS * k + 81 +: 34], 13'd0, packed_head[SLOT_BITS * k +: 81]};
  end

  assign packed_in[BEAT_BITS-1 -: 12] = {nz_kind, nz_keep, entry_pairs};
  assign head_kind = packed_head[BEAT_BITS-1 -: 2];
  assign head_keep = packed_head[BEAT_BITS-3 -: 4];
  assign head_pairs = packed_head[BEAT_BITS-7 -: 6];

  spmv_dist_skid #(
    .WIDTH    (BEAT_BITS),
    .THROTTLE (1)
  ) u_input (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .port_hold  (port_hold),
    .port_close (port_close),
    .in_data    (packed_in),
    .in_valid   (nz_valid),
    .in_ready   (nz_ready),
    .head_data  (packed_head),
    .head_valid (head_valid),
    .head_pop   (head_pop),
    .tail_data  (packed_tail),
    .tail_valid (tail_valid)
  );

  // the port closes behind a header or pointer beat that will wait, since row latency counts from the port
  assign tail_kind = packed_tail[BEAT_BITS-1 -: 2];
  assign header_waits = header_seen && !pass_drained;
  // the port also closes behind a nonzero beat with several records for one lane, which takes
  // several cycles, so that the beat behind it is not taken while its records still wait
  // A record behind earlier records of its lane in the same beat enters its lane a cycle later for
  // each. The pairs of kept slots with one lane are found as the beat is taken, and counted for each
  // slot at the head, for the pacing test at admission; pair order (0,1) (0,2) (1,2) (0,3) (1,3) (2,3)
  always_comb begin
    int pair;
    pair = 0;
    for (int c = 1; c < 4; c++) begin
      for (int i = 0; i < c; i++) begin
        entry_pairs[pair] = nz_keep[c] && nz_keep[i] && (nz_data[128 * c + 96 +: 2] == nz_data[128 * i + 96 +: 2]);
        pair = pair + 1;
      end
    end
  end

  assign shared_lane = (entry_pairs != 6'd0);

  assign head_delay[0] = 2'd0;
  assign head_delay[1] = 2'(head_pairs[0]);
  assign head_delay[2] = 2'(head_pairs[1]) + 2'(head_pairs[2]);
  assign head_delay[3] = 2'(head_pairs[3]) + 2'(head_pairs[4]) + 2'(head_pairs[5]);

  assign port_close = (nz_valid && nz_ready && (((nz_kind == KIND_HEADER) && header_waits) || ((nz_kind == KIND_POINTER) && staging_full)
                                                || ((nz_kind == KIND_NONZERO) && shared_lane)))
                   || (tail_valid && (((tail_kind == KIND_HEADER) && header_waits) || ((tail_kind == KIND_POINTER) && staging_full)))
                   || (head_valid && !head_pop && (((head_kind == KIND_HEADER) && header_waits) || ((head_kind == KIND_POINTER) && staging_full)))
                   || token_hold
                   || (port_tokens && (nz_ready || (delay > 11'(beat_room))))
                   || token_pending;

  // kept records accepted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nz_count_add <= '0;
    end else if (nz_valid && nz_ready && (nz_kind == KIND_NONZERO)) begin
      nz_count_add <= 3'(nz_keep[0]) + 3'(nz_keep[1]) + 3'(nz_keep[2]) + 3'(nz_keep[3]);
    end else begin
      nz_count_add <= '0;
    end
  end

  // header decoding
  assign header_first = beat[7:0];
  assign header_last = beat[15:8];
  assign header_new = beat[16];
  assign header_row = beat[63:32];
  assign header_bad = header_last < header_first;
  assign header_new_block = header_new || !header_seen;
  assign rows_empty = (row_valid == 4'd0) && (queued == '0);
  assign pass_drained = !staging_writing && (reader_idle == 4'hf) && rows_empty && segment_loaded;
  assign header_take = head_valid && (head_kind == KIND_HEADER) && !header_bad && (!header_seen || pass_drained);
  assign pass_start = header_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_seen <= 1'b0;
      block_sequence <= 2'b11;
      pass_xbuf <= 1'b1;
      pointer_beats <= '0;
    end else begin
      if (header_take) begin
        header_seen <= 1'b1;
        pass_xbuf <= !pass_xbuf;
        pointer_beats <= '0;
        if (header_new_block) begin
          block_sequence <= block_sequence + 2'd1;
        end
      end else if (pointer_take) begin
        pointer_beats <= pointer_beats + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_take) begin
      pass_first <= header_first;
      pass_last <= header_last;
      beats_needed <= 5'((header_last - header_first) >> 4) + 5'd1;
      if (header_new_block) begin
        block_high <= header_row[31:8];
      end
    end
  end

  // block base toward the collector
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_write <= 1'b0;
    end else begin
      base_write <= header_take && header_new_block;
    end
  end

  always_ff @(posedge clk) begin
    if (header_take && header_new_block) begin
      base_index <= block_sequence + 2'd1;
      base_row <= header_row[31:8];
    end
  end

  // pointer beats into the staging register
  assign pointer_extra = !header_seen || (pointer_beats >= beats_needed);
  assign pointer_take = head_valid && (head_kind == KIND_POINTER) && !pointer_extra && !staging_full;
  assign pointer_span = pass_last - pointer_row;
  assign pointer_count = (pointer_span >= 8'd15) ? 5'd16 : 5'(pointer_span) + 5'd1;

  always_ff @(posedge clk) begin
    if (header_take) begin
      pointer_row <= header_first;
    end else if (pointer_take) begin
      pointer_row <= pointer_row + 8'd16;
    end
  end

  for (genvar i = 0; i < 16; i++) begin : g_pointer
    assign pointer_fields[i] = {beat[32 * i + 30], beat[32 * i + 31], beat[32 * i +: 17]};
  end

  // empty final rows of the head beat, each an empty-row token
  always_comb begin
    pointer_token[0] = pointer_fields[0][17] && (pointer_fields[0][16:0] == beat_end);
    for (int i = 1; i < 16; i++) begin
      pointer_token[i] = (5'(i) < pointer_count) && pointer_fields[i][17] && (pointer_fields[i][16:0] == pointer_fields[i - 1][16:0]);
    end
    beat_tokens = '0;
    for (int i = 0; i < 16; i++) begin
      beat_tokens = beat_tokens + 5'(pointer_token[i]);
    end
  end

  assign head_tokens = head_valid && (head_kind == KIND_POINTER) && !pointer_extra && (pointer_token != 16'd0);

  always_ff @(posedge clk) begin
    if (header_take) begin
      beat_end <= '0;
    end else if (pointer_take) begin
      beat_end <= pointer_fields[15][16:0];
    end
  end

  // tokens taken and not yet admitted in this pass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_sent <= '0;
      tokens_waiting <= '0;
      token_pass <= 1'b0;
    end else begin
      token_sent <= token_mode ? lane_issue : 4'd0;
      if (header_take) begin
        tokens_waiting <= '0;
        token_pass <= 1'b0;
      end else begin
        tokens_waiting <= tokens_waiting + (pointer_take ? 9'(beat_tokens) : 9'd0) - 9'(token_sent[0]) - 9'(token_sent[1]) - 9'(token_sent[2]) - 9'(token_sent[3]);
        if (pointer_take && (beat_tokens != 5'd0)) begin
          token_pass <= 1'b1;
        end
      end
    end
  end

  // room under the pacing limit for the tokens taken and one more beat of 16
  // the room is at least W - 1, because that many tokens can wait behind a row whose records follow the held beat
  assign pace_room = 11'(pace_limit) - 11'd16;

  always_ff @(posedge clk) begin
    token_room <= (!pace_room[10] && (pace_room[9:0] > window - 10'd1)) ? pace_room[9:0] : window - 10'd1;
  end

  // the port closes while the tokens of one more pointer beat could not leave in time, since row latency counts from the port
  // a token waiting at a lane head starts its prediction at LAT or above, which leaves no room for 16 more
  // in a pass with tokens the port takes one beat at a time, so that each beat counts before the next is taken
  assign token_load = 12'(delay) + 12'(tokens_waiting);
  assign token_hold = head_tokens || (token_pass && ((nz_valid && nz_ready) || tail_valid || head_valid || !segment_loaded
                                                     || (token_mode && (tokens_waiting != 9'd0)) || (token_load > 12'(token_room))));

  // the pass position as the port sees it, ahead of the head, so that a pointer beat's tokens are found at the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_row <= '0;
      port_last <= '0;
      port_end <= '0;
    end else if (nz_valid && nz_ready && (nz_kind == KIND_HEADER)) begin
      port_row <= nz_data[7:0];
      port_last <= nz_data[15:8];
      port_end <= '0;
    end else if (nz_valid && nz_ready && (nz_kind == KIND_POINTER)) begin
      port_row <= port_row + 8'd16;
      port_end <= port_fields[15][16:0];
    end
  end

  for (genvar i = 0; i < 16; i++) begin : g_port_pointer
    assign port_fields[i] = {nz_data[32 * i + 30], nz_data[32 * i + 31], nz_data[32 * i +: 17]};
  end

  assign port_span = port_last - port_row;

  always_comb begin
    port_token[0] = port_fields[0][17] && (port_fields[0][16:0] == port_end);
    for (int i = 1; i < 16; i++) begin
      port_token[i] = (8'(i) <= port_span) && port_fields[i][17] && (port_fields[i][16:0] == port_fields[i - 1][16:0]);
    end
  end

  assign port_tokens = nz_valid && (nz_kind == KIND_POINTER) && (port_token != 16'd0);

  // a pointer beat with tokens waits at the port until the rows inside leave room for 16 tokens under the pacing limit,
  // and once taken it closes the port until it reaches the head, where the token hold counts it
  always_ff @(posedge clk) begin
    beat_room <= (pace_limit > 8'd16) ? pace_limit - 8'd16 : 8'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_pending <= 1'b0;
    end else if (port_tokens && nz_ready) begin
      token_pending <= 1'b1;
    end else if (head_tokens || (head_pop && (head_kind == KIND_POINTER))) begin
      token_pending <= 1'b0;
    end
  end

  // counts of the beat's first eight rows, then each lane's first two rows, for the queue bypass
  always_comb begin
    beat_count[0] = pointer_fields[0][16:0] - previous_end;
    for (int i = 1; i < 8; i++) begin
      beat_count[i] = pointer_fields[i][16:0] - pointer_fields[i - 1][16:0];
    end
    for (int k = 0; k < 4; k++) begin
      logic [1:0] index;
      index = 2'(k) - pointer_row[1:0];
      direct_present[k] = 5'(index) < pointer_count;
      direct_row[k] = 9'(pointer_row) + 9'(index);
      direct_count[k] = beat_count[{1'b0, index}];
      direct_first[k] = pointer_fields[index][18];
      direct_final[k] = pointer_fields[index][17];
      second_present[k] = (5'(index) + 5'd4) < pointer_count;
      second_count[k] = beat_count[{1'b1, index}];
      second_first[k] = pointer_fields[{2'b01, index}][18];
      second_final[k] = pointer_fields[{2'b01, index}][17];
    end
  end

  spmv_dist_staging u_staging (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .pass_start    (header_take),
    .pass_first    (header_first),
    .load          (pointer_take),
    .load_pointers (pointer_fields),
    .load_row      (pointer_row),
    .load_count    (pointer_count),
    .busy          (staging_busy),
    .full          (staging_full),
    .writing       (staging_writing),
    .written_end   (written_end),
    .previous_end  (previous_end),
    .rf_wen        (rf_wen),
    .rf_waddr      (rf_waddr),
    .rf_wdata      (rf_wdata)
  );

  // row-pointer buffer
  spmv_rf_128x64 u_pointer_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .func_wen     (rf_wen),
    .func_waddr   (rf_waddr),
    .func_wdata   (rf_wdata),
    .func_ren     (rf_ren),
    .func_raddr   (rf_raddr),
    .func_rdata   (rf_rdata),
    .bist_active  (bist_active),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail)
  );

  spmv_dist_reader #(
    .DEPTH (ROW_DEPTH)
  ) u_reader (
    .clk               (clk),
    .rst_n             (rst_n),
    .pass_start        (header_take),
    .start_first       (header_first),
    .pass_last         (pass_last),
    .written_end       (written_end),
    .queued            (queued),
    .head_valid        (row_valid),
    .direct_valid      (pointer_take && !staging_busy),
    .direct_present    (direct_present),
    .direct_row        (direct_row),
    .direct_count      (direct_count),
    .direct_first      (direct_first),
    .direct_final      (direct_final),
    .second_present    (second_present),
    .second_count      (second_count),
    .second_first      (second_first),
    .second_final      (second_final),
    .rf_ren            (rf_ren),
    .rf_raddr          (rf_raddr),
    .rf_rdata          (rf_rdata),
    .push              (push),
    .push_row          (push_row),
    .push_count        (push_count),
    .push_first        (push_first),
    .push_final        (push_final),
    .push_second       (push_second),
    .push_second_row   (push_second_row),
    .push_second_count (push_second_count),
    .push_second_first (push_second_first),
    .push_second_final (push_second_final),
    .idle              (reader_idle)
  );

  // lane row queues
  for (genvar k = 0; k < 4; k++) begin : g_rows
    spmv_dist_rowq #(
      .DEPTH (ROW_DEPTH)
    ) u_rows (
      .clk               (clk),
      .rst_n             (rst_n),
      .push              (push[k]),
      .push_row          (push_row[k]),
      .push_count        (push_count[k]),
      .push_first        (push_first[k]),
      .push_final        (push_final[k]),
      .push_second       (push_second[k]),
      .push_second_row   (push_second_row[k]),
      .push_second_count (push_second_count[k]),
      .push_second_first (push_second_first[k]),
      .push_second_final (push_second_final[k]),
      .take              (row_take[k]),
      .queued            (queued[k]),
      .head_valid        (row_valid[k]),
      .head_row          (row_offset[k]),
      .head_token        (row_token[k]),
      .head_last         (row_last[k]),
      .head_first        (row_first[k]),
      .head_final        (row_final[k])
    );

    assign starved[k] = !row_valid[k] && (queued[k] == 3'd0) && reader_idle[k] && !staging_writing;
  end

  // candidates: four tokens, or the four slots of the head beat
  assign token_mode = header_seen && ((row_valid & row_token) != 4'd0);
  assign remaining = head_keep & ~issued;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [31:0] record_row;
      logic [1:0]  beat_lane;
      logic        beat_in_range;
      logic        beat_matched;
      record_row = beat[128 * c + 96 +: 32];
      beat_lane = record_row[1:0];
      beat_in_range = (record_row[31:8] == block_high) && (record_row[7:0] >= pass_first) && (record_row[7:0] <= pass_last);
      beat_matched = beat_in_range && row_valid[beat_lane] && !row_token[beat_lane] && (row_offset[beat_lane] == record_row[7:0]);
      if (token_mode) begin
        active[c] = row_valid[c] && row_token[c];
        lane[c] = 2'(c);
        offset[c] = row_offset[c];
        in_range[c] = 1'b1;
        matched[c] = row_valid[c];
        mismatched[c] = 1'b0;
        final_record[c] = 1'b1;
      end else begin
        active[c] = head_valid && (head_kind == KIND_NONZERO) && header_seen && remaining[c];
        lane[c] = beat_lane;
        offset[c] = record_row[7:0];
        in_range[c] = beat_in_range;
        matched[c] = beat_matched;
        mismatched[c] = beat_in_range && !beat_matched && (row_valid[beat_lane] ? !row_token[beat_lane] : starved[beat_lane]);
        final_record[c] = beat_matched && row_last[beat_lane] && row_final[beat_lane];
      end
      sequence_number[c] = {block_sequence, offset[c]};
    end
  end

  // comparisons for both kinds of candidate, chosen afterwards
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int kind = 0; kind < 2; kind++) begin
        logic [9:0] candidate;
        logic [9:0] ahead;
        logic [9:0] behind;
        candidate = {block_sequence, (kind == 1) ? row_offset[c] : beat[128 * c + 96 +: 8]};
        ahead = candidate - next_out;
        behind = high - candidate;
        kind_capacity[kind][c] = !ahead[9];
        kind_above[kind][c] = !high_valid || behind[9];
        kind_distance[kind][c] = behind;
        for (int i = 0; i < 4; i++) begin
          logic [7:0] earlier;
          earlier = (kind == 1) ? row_offset[i] : beat[128 * i + 96 +: 8];
          kind_greater[kind][c][i] = candidate[7:0] > earlier;
          kind_gap[kind][c][i] = earlier - candidate[7:0];
        end
      end
      capacity_ok[c] = kind_capacity[token_mode][c];
      above_high[c] = kind_above[token_mode][c];
      high_distance[c] = kind_distance[token_mode][c];
      greater[c] = kind_greater[token_mode][c];
      gap[c] = kind_gap[token_mode][c];
    end
  end

  // pacing test of in-order final records. The records of one cycle are applied in slot order, so a
  // record behind earlier in-order final records of its cycle starts from the count that the first of
  // them set, max(D + up, LAT), raised by the capped rise from each to the next. A chain of three or
  // four passes only while no rise in it is capped, since with PACE_LIMIT - LAT above 0 a capped rise
  // and one more rise exceed it; the sum of the rises is then the rise from the first, capped once.
  // With PACE_LIMIT - LAT at 0 every capped rise is 0, and so is their sum.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [9:0] ahead_of_high;
      // rows between the highest admitted row and this one leave first, so the count rises by their number
      // the rise is capped at PACE_LIMIT - LAT, or a record far ahead would wait forever
      ahead_of_high = high_valid ? 10'(10'd0 - high_distance[c]) : 10'd1;
      up[c] = (ahead_of_high > 10'(step_limit)) ? 10'(step_limit) : ahead_of_high;
    end
    for (int c = 0; c < 4; c++) begin
      found_first[c] = 1'b0;
      chained[c] = 1'b0;
      first_slot[c] = '0;
      for (int i = 0; i < c; i++) begin
        if (active[i] && final_record[i] && final_in_order[i]) begin
          chained[c] = found_first[c];
          if (!found_first[c]) begin
            first_slot[c] = 2'(i);
          end
          found_first[c] = 1'b1;
        end
      end
      rise_first[c] = 8'(8'd0 - gap[c][first_slot[c]]);
    end
  end

  always_ff @(posedge clk) begin
    latency_allowed <= pace_latency <= pace_limit;
    latency_room <= pace_limit - pace_latency;
    step_limit <= (pace_limit > pace_latency) ? pace_limit - pace_latency : 8'd0;
    chain_drains <= (pace_latency == 8'd0) && (pace_limit <= pace_latency);
  end

  // the pacing test counts a record's cycles behind earlier records of its lane in the beat while the
  // count it starts from is above 0, or the record could wait for ever where LAT leaves no room; behind
  // an earlier record of its cycle that count is at least LAT, and above 0 unless LAT and the cap are 0
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      pace_extra[c] = (pace_drained || token_mode) ? 2'd0 : head_delay[c];
      chain_extra[c] = ((pace_drained && chain_drains) || token_mode) ? 2'd0 : head_delay[c];
    end
  end

  // each slot's test as the first in-order final record of its cycle, and as one behind each earlier
  // slot, worked out before it is known which earlier slots hold in-order final records; D is the
  // larger of the main term and the out-of-order terms
  assign over = delay > 11'(pace_limit);
  assign room = 11'(pace_limit) - delay;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [10:0] need;
      need = 11'(up[c]) + 11'(pace_extra[c]);
      self_ok[c] = latency_allowed && !over && (11'(pace_extra[c]) <= 11'(latency_room)) && (need <= room);
      pair_ok[c] = '0;
      for (int i = 0; i < c; i++) begin
        logic [7:0] rise;
        rise = 8'(8'd0 - gap[c][i]);
        rise = (rise > step_limit) ? step_limit : rise;
        need = 11'(up[i]) + 11'(rise) + 11'(chain_extra[c]);
        pair_ok[c][i] = latency_allowed && !over && ((11'(rise) + 11'(chain_extra[c])) <= 11'(latency_room)) && (need <= room);
      end
      if (!found_first[c]) begin
        pace_ok[c] = self_ok[c];
      end else begin
        pace_ok[c] = pair_ok[c][first_slot[c]] && (!chained[c] || (rise_first[c] <= step_limit) || (step_limit == 8'd0));
      end
    end
  end

  // lanes used by earlier slots of the beat wait a cycle
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      conflict[c] = 1'b0;
      for (int i = 0; i < c; i++) begin
        if (active[i] && (lane[i] == lane[c])) begin
          conflict[c] = 1'b1;
        end
      end
    end
  end

  // slots go as a prefix, each judged as if every earlier slot goes
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      final_in_order[c] = above_high[c];
      for (int i = 0; i < c; i++) begin
        if (active[i] && final_record[i]) begin
          final_in_order[c] = final_in_order[c] && greater[c][i];
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic ready;
      out_of_order_before[c] = 1'b0;
      for (int i = 0; i < c; i++) begin
        if (active[i] && final_record[i]) begin
          out_of_order_before[c] = out_of_order_before[c] || !final_in_order[i];
        end
      end
      ready = out_allow[lane[c]] && segment_loaded && matched[c];
      if (final_record[c]) begin
        if (final_in_order[c]) begin
          ready = ready && capacity_ok[c] && pace_ok[c] && !out_of_order_before[c];
        end else begin
          ready = ready && capacity_ok[c];
        end
      end
      dropped_candidate[c] = !in_range[c] || mismatched[c];
      slot_ok[c] = !active[c] || (!conflict[c] && (dropped_candidate[c] || ready));
    end
  end

  always_comb begin
    logic prefix;
    prefix = 1'b1;
    for (int c = 0; c < 4; c++) begin
      prefix = prefix && slot_ok[c];
      go[c] = active[c] && prefix;
      dropped[c] = go[c] && dropped_candidate[c];
      send[c] = go[c] && !dropped_candidate[c];
      send_in_order[c] = send[c] && final_record[c] && final_in_order[c];
      send_out_of_order[c] = send[c] && final_record[c] && !final_in_order[c];
    end
  end

  assign beat_done = head_valid && (head_kind == KIND_NONZERO) && (!header_seen || (!token_mode && ((remaining & ~go) == 4'd0)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued <= '0;
    end else if (beat_done) begin
      issued <= '0;
    end else if (!token_mode) begin
      issued <= issued | go;
    end
  end

  // head beat leaves
  assign malformed = head_valid && ((head_kind == 2'd3)
                  || ((head_kind == KIND_HEADER) && header_bad)
                  || ((head_kind == KIND_POINTER) && pointer_extra)
                  || ((head_kind == KIND_NONZERO) && !header_seen));
  assign head_pop = header_take || pointer_take || beat_done || malformed;

  // pacing count, kept as a main term and last cycle's out-of-order terms
  function automatic logic [10:0] count_down(logic [10:0] value);
    return (value != 11'd0) ? value - 11'd1 : 11'd0;
  endfunction

  always_comb begin
    delay = pace_main;
    for (int t = 0; t < 4; t++) begin
      if (pace_term[t] > delay) begin
        delay = pace_term[t];
      end
    end
    for (int c = 0; c < 4; c++) begin
      raised_self[c] = delay + 11'(up[c]);
      if (11'(pace_latency) > raised_self[c]) begin
        raised_self[c] = 11'(pace_latency);
      end
    end
    // behind an earlier in-order final record of its cycle, from the count that the first one set
    for (int c = 0; c < 4; c++) begin
      raised_pair[c] = '0;
      for (int i = 0; i < c; i++) begin
        logic [7:0] rise;
        rise = 8'(8'd0 - gap[c][i]);
        rise = (rise > step_limit) ? step_limit : rise;
        raised_pair[c][i] = count_down(raised_self[i] + 11'(rise));
      end
      main_candidate[c] = found_first[c] ? raised_pair[c][first_slot[c]] : count_down(raised_self[c]);
    end
    main_idle = count_down(delay);
    main_next = main_idle;
    for (int c = 0; c < 4; c++) begin
      if (send_in_order[c]) begin
        main_next = main_candidate[c];
      end
    end
  end

  // out-of-order terms measure from the highest row after this cycle's in-order records
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [9:0] distance;
      distance = high_distance[c];
      for (int i = 0; i < c; i++) begin
        if (active[i] && final_record[i] && final_in_order[i]) begin
          distance = 10'(gap[c][i]);
        end
      end
      term_next[c] = 11'(pace_latency) + 11'(distance) - 11'd1;
      term_zero[c] = (term_next[c] == 11'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pace_main <= '0;
      pace_term <= '0;
      pace_drained <= 1'b1;
      high_valid <= 1'b0;
      high <= '0;
    end else begin
      pace_main <= main_next;
      pace_drained <= (main_next == 11'd0) && ((send_out_of_order & ~term_zero) == 4'd0);
      for (int c = 0; c < 4; c++) begin
        pace_term[c] <= send_out_of_order[c] ? term_next[c] : 11'd0;
      end
      for (int c = 0; c < 4; c++) begin
        if (send_in_order[c]) begin
          high <= sequence_number[c];
          high_valid <= 1'b1;
        end
      end
    end
  end

  // window rule: a final record W or more below an earlier final record or token
  // tokens raise the highest row but are not checked themselves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raise_valid <= '0;
      check_valid <= '0;
    end else begin
      raise_valid <= send_in_order | send_out_of_order;
      check_valid <= token_mode ? 4'd0 : (send_in_order | send_out_of_order);
    end
  end

  always_ff @(posedge clk) begin
    check_sequence <= sequence_number;
  end

  always_comb begin
    logic [9:0] distance;
    window_error = 1'b0;
    for (int c = 0; c < 4; c++) begin
      distance = window_high - check_sequence[c];
      if (check_valid[c] && window_high_valid && !distance[9] && (distance >= window)) begin
        window_error = 1'b1;
      end
      for (int i = 0; i < c; i++) begin
        distance = check_sequence[i] - check_sequence[c];
        if (check_valid[c] && check_valid[i] && !distance[9] && (distance >= window)) begin
          window_error = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_high <= '0;
      window_high_valid <= 1'b0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        logic       highest;
        logic [9:0] step;
        step = check_sequence[c] - window_high;
        highest = raise_valid[c] && (!window_high_valid || ((step != 10'd0) && (step <= 10'd512)));
        for (int i = 0; i < 4; i++) begin
          if (i != c && raise_valid[i]) begin
            if (i < c) begin
              highest = highest && (check_sequence[c][7:0] > check_sequence[i][7:0]);
            end else begin
              highest = highest && (check_sequence[c][7:0] >= check_sequence[i][7:0]);
            end
          end
        end
        if (highest) begin
          window_high <= check_sequence[c];
          window_high_valid <= 1'b1;
        end
      end
    end
  end

  // error pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_set <= '0;
    end else begin
      error_set[0] <= window_error;
      error_set[1] <= malformed || (header_take && ((!header_seen && !header_new) || (header_new_block && (header_row[7:0] != 8'd0))));
      error_set[2] <= (dropped != 4'd0);
    end
  end

  // records toward the lanes
  always_comb begin
    lane_issue = '0;
    lane_record = '0;
    row_take = '0;
    for (int c = 0; c < 4; c++) begin
      if (send[c]) begin
        lane_issue[lane[c]] = 1'b1;
        row_take[lane[c]] = 1'b1;
        lane_record[lane[c]] = {
          token_mode ? 64'd0 : beat[128 * c +: 64],
          token_mode ? 8'd0 : beat[128 * c + 64 +: 8],
          block_sequence[0], offset[c][7:2],
          row_last[lane[c]] || token_mode,
          row_first[lane[c]],
          row_final[lane[c]],
          token_mode,
          pass_xbuf
        };
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_lane
    spmv_dist_skid #(
      .WIDTH (RECORD_BITS)
    ) u_lane_output (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .port_hold  (1'b0),
      .port_close (1'b0),
      .in_data    (lane_record[k]),
      .in_valid   (lane_issue[k]),
      .in_ready   (out_allow[k]),
      .head_data  (lane_head[k]),
      .head_valid (lane_nz_valid[k]),
      .head_pop   (lane_nz_valid[k] && lane_nz_ready[k]),
      .tail_data  (),
      .tail_valid ()
    );

    assign lane_nz_value[k] = lane_head[k][83:20];
    assign lane_nz_column[k] = lane_head[k][19:12];
    assign lane_nz_row[k] = lane_head[k][11:5];
    assign lane_nz_last[k] = lane_head[k][4];
    assign lane_nz_first[k] = lane_head[k][3];
    assign lane_nz_final[k] = lane_head[k][2];
    assign lane_nz_token[k] = lane_head[k][1];
    assign lane_nz_xbuf[k] = lane_head[k][0];
  end

  // a lane output register never takes a record it has no room for
  issue_has_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (lane_issue & ~out_allow) == 4'd0);

  // records sent, per lane and buffer, for the x broadcast
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent <= '0;
      sent_buffer <= 1'b0;
    end else begin
      sent <= lane_issue;
      sent_buffer <= pass_xbuf;
    end
  end

  assign sent_buf = {4{sent_buffer}};

endmodule
