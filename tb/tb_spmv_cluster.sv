module tb_spmv_cluster;

  import spmv_fp64_pkg::*;
  import spmv_model_pkg::*;

  localparam int LATENCY_LIMIT = 56;
  localparam int WORKLOAD_NONZEROS = 100000;
  localparam int TIE_BLOCKS = 12;
  localparam int RANDOM_PAIR_BLOCKS = 8;
  localparam int ADD_TIE_BLOCKS = 24;
  localparam int STALL_BLOCKS = 2;
  localparam int LATE_GROUP_SEED = 344;
  localparam int LATE_GROUP_STREAMS = 8;

  localparam logic [31:0] ADDRESS_ID = 32'h00;
  localparam logic [31:0] ADDRESS_SCRATCH = 32'h04;
  localparam logic [31:0] ADDRESS_STATUS = 32'h08;
  localparam logic [31:0] ADDRESS_WINDOW = 32'h10;
  localparam logic [31:0] ADDRESS_PACE = 32'h14;
  localparam logic [31:0] ADDRESS_ERROR = 32'h18;
  localparam logic [31:0] ADDRESS_NZ_COUNT = 32'h1C;
  localparam logic [31:0] ADDRESS_ROW_COUNT = 32'h20;
  localparam logic [31:0] ADDRESS_BIST_FAIL = 32'h24;

  localparam logic [31:0] ID_VALUE = 32'h5350_4D31;
  localparam logic [31:0] PACE_RESET = 32'h0000_3629;
  localparam int WINDOW_RESET = 16;

  // minimum reset lengths
  localparam int CORE_RESET_CORE_CYCLES = 16;
  localparam int CORE_RESET_FABRIC_CYCLES = 6;
  localparam int FABRIC_RESET_FABRIC_CYCLES = 8;
  localparam int FABRIC_RESET_CORE_CYCLES = 6;

  logic core_clk;
  logic fabric_clk;
  logic core_rst_n;
  logic fabric_rst_n;
  logic [511:0] nz_data;
  logic [1:0] nz_kind;
  logic [3:0] nz_keep;
  logic nz_valid;
  logic nz_ready;
  logic [255:0] x_data;
  logic x_valid;
  logic x_ready;
  logic [127:0] rs_data;
  logic rs_valid;
  logic rs_ready;
  logic ahb_hsel;
  logic [31:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic scan_en;
  logic scan_mode;
  logic [19:0] scan_in;
  logic [19:0] scan_out;
  logic mbist_en;
  logic mbist_done;
  logic mbist_fail;

  spmv_cluster dut (
    .core_clk(core_clk),
    .fabric_clk(fabric_clk),
    .core_rst_n(core_rst_n),
    .fabric_rst_n(fabric_rst_n),
    .nz_data(nz_data),
    .nz_kind(nz_kind),
    .nz_keep(nz_keep),
    .nz_valid(nz_valid),
    .nz_ready(nz_ready),
    .x_data(x_data),
    .x_valid(x_valid),
    .x_ready(x_ready),
    .rs_data(rs_data),
    .rs_valid(rs_valid),
    .rs_ready(rs_ready),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mbist_en(mbist_en),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  // one slave on the bus
  assign ahb_hready = ahb_hreadyout;

  // core domain state
  longint cycle;
  int fabric_reset_edges;
  bit judging;
  bit driving;
  int nz_next;
  int x_next;
  int rs_next;
  int nz_stall_percent;
  int x_stall_percent;
  int rs_stall_percent;
  longint nz_accept[int];
  longint x_accept[int];
  longint sum_leave[int];
  longint nz_offer[int];
  // a beat held back until this many cycles after another beat is taken
  int nz_hold_after[int];
  int nz_hold_cycles[int];
  longint stalled_cycles;
  bit sums_judged;
  bit latency_check;
  int latency_max;
  int latency_rows;
  int latency_block;
  longint latency_reference;
  logic [31:0] latency_reference_row;
  bit latency_reference_x;
  logic [31:0] latency_max_row;
  logic [31:0] latency_max_from_row;
  bit latency_max_from_x;
  longint latency_max_from_cycle;
  int inexact_rows;
  bit measuring;
  longint offered_cycles;
  longint kept_records;
  // first and last stalled nonzero-beat cycle while measuring, kept here rather than in a forked
  // process of a task, which the simulator's build turns into a dynamic scope of the whole bench
  longint stall_first;
  longint stall_last;
  int stall_first_beat;
  longint first_offer_cycle;
  longint last_accept_cycle;
  int release_edges;
  bit x_first;
  bit trace_bus;
  int bist_edges;
  bit bist_running;
  int withdraw_percent;
  int sequence_latency_max;
  int blocks_loaded;
  int stream_first_block;
  int block_latency[int];
  logic [31:0] block_first_row[int];
  bit trace_stalls;
  bit trace_rows;
  longint sequence_reference;
  bit rs_waiting;
  logic [127:0] rs_waiting_data;
  bit header_taken;
  bit records_taken;
  bit header_behind_records;
  int late_group_long[$];

  string test_name;
  int seed;
  real core_period;
  real fabric_period;
  int errors;
  bit finished;

  // significant bits of the x elements of the tie segments
  int x_bits[int];

  spmv_random random;
  spmv_random stall_random;
  spmv_stream stream;

  // clocks
  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.25;
    end
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    fabric_clk = 1'b0;
    if (!$value$plusargs("fabric_period_ns=%f", fabric_period)) begin
      fabric_period = 2.0;
    end
    #0.37;
    forever begin
      #(fabric_period / 2.0);
      fabric_clk = ~fabric_clk;
    end
  end

  function automatic void fail(string text);
    errors = errors + 1;
    if (errors <= 40) begin
      $display("ERROR: %0.3f ns, core cycle %0d: %s", $realtime, cycle, text);
    end
  endfunction

  task automatic finish_bench();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    errors = errors + stream_problems;
    $display("%s: %0d errors", test_name, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic void present_nz();
    beat_t beat;
    beat = stream.nz[nz_next];
    nz_valid <= 1'b1;
    nz_kind <= beat.kind;
    nz_keep <= beat.keep;
    nz_data <= beat.data;
  endfunction

  function automatic bit nz_held(int position);
    if (!nz_hold_cycles.exists(position)) begin
      return 1'b0;
    end
    if (!nz_accept.exists(nz_hold_after[position])) begin
      return 1'b1;
    end
    return cycle + 1 < nz_accept[nz_hold_after[position]] + nz_hold_cycles[position];
  endfunction

  function automatic void check_sum(logic [127:0] data);
    expected_t entry;
    longint reference;
    longint latency;
    bit from_x;
    int block_index;

    if (data[127:96] != 32'd0) begin
      fail($sformatf("rs_data[127:96] = %h, reserved bits must be zero", data[127:96]));
    end
    if (stream == null || rs_next >= stream.expected.size()) begin
      fail($sformatf("unexpected row sum: row %0d sum %h", data[95:64], data[63:0]));
      return;
    end
    entry = stream.expected[rs_next];
    sum_leave[rs_next] = cycle;
    rs_next = rs_next + 1;
    if (data[95:64] != entry.row) begin
      fail($sformatf("row sum %0d: row index %0d, expected row %0d (sum %h, expected %h)", rs_next - 1, data[95:64], entry.row, data[63:0], entry.sum));
      return;
    end
    if (entry.exact) begin
      if (data[63:0] != entry.sum) begin
        fail($sformatf("row %0d: sum %h (%g), expected %h (%g) from %0d products", entry.row, data[63:0], to_real(data[63:0]), entry.sum, to_real(entry.sum), entry.values));
      end
    end else begin
      real difference;
      inexact_rows = inexact_rows + 1;
      difference = to_real(data[63:0]) - to_real(entry.sum);
      if (difference < 0.0) begin
        difference = -difference;
      end
      if (is_nan(data[63:0]) || is_infinity(data[63:0]) || difference > entry.bound) begin
        fail($sformatf("row %0d: sum %h (%g), model %h (%g), bound %g for any order of %0d products", entry.row, data[63:0], to_real(data[63:0]), entry.sum, to_real(entry.sum), entry.bound, entry.values));
      end
    end

    // latency from the latest final record, or token position, and x segment of rows 0 to r of the
    // block, and of every row before it; a token waits for its own pass's x segment, so its own
    // events count too
    if (entry.block != latency_block) begin
      latency_block = entry.block;
      latency_reference = -1;
    end
    reference = -1;
    from_x = 1'b0;
    if (entry.final_beat >= 0) begin
      if (!nz_accept.exists(entry.final_beat)) begin
        fail($sformatf("row %0d left before beat %0d, which holds its final record, was accepted", entry.row, entry.final_beat));
        return;
      end
      reference = nz_accept[entry.final_beat];
    end
    if (entry.final_x_beat >= 0) begin
      if (!x_accept.exists(entry.final_x_beat)) begin
        fail($sformatf("row %0d left before its x segment was loaded", entry.row));
        return;
      end
      if (x_accept[entry.final_x_beat] > reference) begin
        reference = x_accept[entry.final_x_beat];
        from_x = 1'b1;
      end
    end
    if (entry.block_has_record && reference > latency_reference) begin
      latency_reference = reference;
      latency_reference_row = entry.row;
      latency_reference_x = from_x;
    end
    if (entry.block_has_record && reference > sequence_reference) begin
      sequence_reference = reference;
    end
    if (trace_rows) begin
      $display("row %0d: final beat %0d taken at %0d, x beat %0d, reference %0d, left at %0d", entry.row, entry.final_beat,
               reference, entry.final_x_beat, latency_reference, cycle);
    end
    if (latency_check && latency_reference >= 0) begin
      latency = cycle - latency_reference;
      latency_rows = latency_rows + 1;
      if (latency > latency_max) begin
        latency_max = int'(latency);
        latency_max_row = entry.row;
        latency_max_from_row = latency_reference_row;
        latency_max_from_x = latency_reference_x;
        latency_max_from_cycle = latency_reference;
      end
      block_index = stream_first_block + entry.block;
      if (!block_latency.exists(block_index) || latency > block_latency[block_index]) begin
        block_latency[block_index] = int'(latency);
        block_first_row[block_index] = entry.row & ~32'hFF;
      end
      if (cycle - sequence_reference > sequence_latency_max) begin
        sequence_latency_max = int'(cycle - sequence_reference);
      end
      if (latency > LATENCY_LIMIT) begin
        fail($sformatf("row latency: row %0d left in cycle %0d, %0d cycles after the latest final record or x beat of rows 0 to %0d of its block, that of row %0d taken in cycle %0d (limit %0d)",
                       entry.row, cycle, latency, entry.row % BLOCK_ROWS, latency_reference_row, latency_reference, LATENCY_LIMIT));
      end
    end
  endfunction

  always @(posedge core_clk) begin
    bit nz_accepted;
    bit x_accepted;

    cycle <= cycle + 1;
    nz_accepted = nz_valid && nz_ready;
    x_accepted = x_valid && x_ready;

    // ports closed in reset, through the lanes' reset pipeline, and in memory BIST; judged on the values
    // before the edge, so that a reset that falls with the edge is judged at the next one in every simulator
    if (judging && !$sampled(core_rst_n)) begin
      if ($sampled(nz_ready) || $sampled(x_ready) || $sampled(rs_valid)) begin
        fail($sformatf("core reset: nz_ready %b x_ready %b rs_valid %b, all must be low", $sampled(nz_ready), $sampled(x_ready), $sampled(rs_valid)));
      end
    end
    if (!core_rst_n) begin
      release_edges = 0;
    end else begin
      release_edges = release_edges + 1;
    end
    if (judging && core_rst_n && release_edges <= 4 && (nz_ready || x_ready)) begin
      fail($sformatf("edge %0d after the core reset: nz_ready %b x_ready %b, both must stay low for 4 edges", release_edges, nz_ready, x_ready));
    end
    if (judging && core_rst_n && release_edges == 8 && !mbist_en && (!nz_ready || !x_ready)) begin
      fail($sformatf("edge 8 after the core reset: nz_ready %b x_ready %b, both must have risen", nz_ready, x_ready));
    end
    // the ports close from the fourth edge after mbist_en rises
    if (mbist_en && core_rst_n) begin
      bist_edges = bist_edges + 1;
    end else begin
      bist_edges = 0;
    end
    if (judging && bist_running && bist_edges >= 4 && (nz_ready || x_ready || rs_valid)) begin
      fail($sformatf("memory BIST, edge %0d after mbist_en rose: nz_ready %b x_ready %b rs_valid %b, all must be low", bist_edges, nz_ready, x_ready, rs_valid));
    end

    // a sum on offer stays, unchanged, until taken
    if (judging && core_rst_n && rs_waiting && (!rs_valid || rs_data != rs_waiting_data)) begin
      fail($sformatf("rs_valid %b rs_data %h changed before the offered sum %h was taken", rs_valid, rs_data, rs_waiting_data));
    end
    rs_waiting = core_rst_n && rs_valid && !rs_ready;
    rs_waiting_data = rs_data;

    // a header taken right behind records of its previous pass waits for them, so the port is closed
    // in the next cycle
    if (judging && core_rst_n && header_behind_records && nz_ready) begin
      fail("nz_ready high in the cycle after a header taken right behind a beat with records");
    end
    header_behind_records = core_rst_n && nz_accepted && nz_kind == KIND_HEADER && records_taken;
    records_taken = core_rst_n && nz_accepted && nz_kind == KIND_NONZERO && nz_keep != 4'd0 && header_taken;
    header_taken = core_rst_n && (header_taken || (nz_accepted && nz_kind == KIND_HEADER));

    // nonzero stream
    if (driving && core_rst_n && nz_valid && !nz_offer.exists(nz_next)) begin
      nz_offer[nz_next] = cycle;
    end
    if (measuring && nz_valid && nz_kind == KIND_NONZERO) begin
      offered_cycles = offered_cycles + 1;
      if (!nz_ready) begin
        stalled_cycles = stalled_cycles + 1;
        if (core_rst_n && stall_first < 0) begin
          stall_first = cycle;
          stall_first_beat = nz_next;
        end
        if (core_rst_n) begin
          stall_last = cycle;
        end
      end
      if (trace_stalls && !nz_ready && core_rst_n) begin
        $display("stall: cycle %0d, beat %0d, beat before of kind %0d, x beat %0d", cycle, nz_next, nz_next > 0 ? stream.nz[nz_next - 1].kind : 0, x_next);
      end
    end
    if (measuring && nz_valid && first_offer_cycle < 0) begin
      first_offer_cycle = cycle;
    end
    if (driving && core_rst_n && nz_accepted) begin
      nz_accept[nz_next] = cycle;
      if (measuring) begin
        last_accept_cycle = cycle;
        if (nz_kind == KIND_NONZERO) begin
          kept_records = kept_records + $countones(nz_keep);
        end
      end
      nz_next = nz_next + 1;
    end
    if (driving && core_rst_n && (!nz_valid || nz_accepted)) begin
      if (stream != null && nz_next < stream.nz.size() && !stall_random.chance(nz_stall_percent)
          && !(x_first && stream.nz_x_wait[nz_next] >= x_next) && !nz_held(nz_next)) begin
        present_nz();
      end else begin
        nz_valid <= 1'b0;
      end
    end else if (driving && core_rst_n && withdraw_percent > 0 && stall_random.chance(withdraw_percent)) begin
      // the cluster sets no rule on its inputs, so an offered beat may be withdrawn
      nz_valid <= 1'b0;
    end

    // x stream
    if (driving && core_rst_n && x_accepted) begin
      x_accept[x_next] = cycle;
      x_next = x_next + 1;
    end
    if (driving && core_rst_n && (!x_valid || x_accepted)) begin
      if (stream != null && x_next < stream.x.size() && !stall_random.chance(x_stall_percent)) begin
        x_valid <= 1'b1;
        x_data <= stream.x[x_next];
      end else begin
        x_valid <= 1'b0;
      end
    end else if (driving && core_rst_n && withdraw_percent > 0 && stall_random.chance(withdraw_percent)) begin
      x_valid <= 1'b0;
    end

    // row sums
    if (judging && sums_judged && core_rst_n && rs_valid && rs_ready) begin
      check_sum(rs_data);
    end
    if (rs_stall_percent > 0 && stall_random.chance(rs_stall_percent)) begin
      rs_ready <= 1'b0;
    end else begin
      rs_ready <= 1'b1;
    end
  end

  // fabric domain: reset bookkeeping and the bus state in reset
  always @(posedge fabric_clk) begin
    if (trace_bus) begin
      $display("bus %0.3f: rst %b sel %b trans %b addr %h write %b size %0d wdata %h | readyout %b resp %b rdata %h",
               $realtime, fabric_rst_n, ahb_hsel, ahb_htrans, ahb_haddr, ahb_hwrite, ahb_hsize, ahb_hwdata, ahb_hreadyout, ahb_hresp, ahb_hrdata);
    end
    if (judging && !fabric_rst_n && fabric_reset_edges >= 1) begin
      if (!ahb_hreadyout || ahb_hresp || ahb_hrdata != 32'd0) begin
        fail($sformatf("in fabric reset the bus shows hreadyout %b hresp %b hrdata %h, expected 1, 0, 0", ahb_hreadyout, ahb_hresp, ahb_hrdata));
      end
    end
    if (!fabric_rst_n) begin
      fabric_reset_edges = fabric_reset_edges + 1;
    end else begin
      fabric_reset_edges = 0;
    end
  end

  // stream control

  // at a falling edge, so that the first beats are on the ports at the next rising edge
  task automatic load_stream(spmv_stream next);
    int reach;
    reach = next.window_reach();
    if (next.legal && reach >= next.window) begin
      fail($sformatf("bench: the stream reaches %0d rows past the lowest open row, beyond its window of %0d", reach, next.window));
    end
    @(negedge core_clk);
    stream = next;
    stream_first_block = blocks_loaded;
    blocks_loaded = blocks_loaded + next.blocks;
    nz_next = 0;
    x_next = 0;
    rs_next = 0;
    nz_accept.delete();
    nz_offer.delete();
    x_accept.delete();
    sum_leave.delete();
    latency_block = -1;
    latency_reference = -1;
    sequence_reference = -1;
    driving = 1'b1;
    if (stream.nz.size() > 0) begin
      nz_valid = 1'b1;
      nz_kind = stream.nz[0].kind;
      nz_keep = stream.nz[0].keep;
      nz_data = stream.nz[0].data;
    end else begin
      nz_valid = 1'b0;
    end
    if (stream.x.size() > 0) begin
      x_valid = 1'b1;
      x_data = stream.x[0];
    end else begin
      x_valid = 1'b0;
    end
  endtask

  // the empty-row and late long-row cases restart the generator, so that they build the same matrix
  // alone and at the end of the short run
  function automatic void restart_random();
    random = new(64'(seed) * 64'd1000003 + 64'd17);
  endfunction

  function automatic spmv_stream new_stream();
    spmv_stream fresh;
    fresh = new(random);
    return fresh;
  endfunction

  function automatic bit stream_done();
    return stream == null || (nz_next >= stream.nz.size() && x_next >= stream.x.size() && rs_next >= stream.expected.size());
  endfunction

  // wait until every beat is taken and every sum has left, failing after idle_limit cycles without progress
  task automatic drain(int idle_limit);
    int idle;
    int progress;
    int previous;
    idle = 0;
    previous = -1;
    while (!stream_done()) begin
      @(posedge core_clk);
      progress = nz_next + x_next + rs_next;
      if (progress != previous) begin
        idle = 0;
        previous = progress;
      end else begin
        idle = idle + 1;
      end
      if (idle > idle_limit) begin
        fail($sformatf("stream stalled: nz beat %0d of %0d (kind %0d), x beat %0d of %0d, sum %0d of %0d (next row %0d)",
                       nz_next, stream.nz.size(), nz_next < stream.nz.size() ? stream.nz[nz_next].kind : 0, x_next, stream.x.size(), rs_next, stream.expected.size(),
                       rs_next < stream.expected.size() ? stream.expected[rs_next].row : 0));
        break;
      end
    end
    // no sum after the last one
    repeat (64) begin
      @(posedge core_clk);
    end
  endtask

  // resets

  // asserted away from the clock edges, released after both minimum lengths
  task automatic core_reset_pulse(int core_cycles);
    real length;
    length = core_cycles * core_period;
    if (length < CORE_RESET_FABRIC_CYCLES * fabric_period) begin
      length = CORE_RESET_FABRIC_CYCLES * fabric_period;
    end
    core_rst_n = 1'b0;
    #(length);
    core_rst_n = 1'b1;
  endtask

  task automatic fabric_reset_pulse(int fabric_cycles);
    real length;
    length = fabric_cycles * fabric_period;
    if (length < FABRIC_RESET_CORE_CYCLES * core_period) begin
      length = FABRIC_RESET_CORE_CYCLES * core_period;
    end
    fabric_rst_n = 1'b0;
    #(length);
    fabric_rst_n = 1'b1;
  endtask

  task automatic both_reset_pulse();
    real length;
    length = CORE_RESET_CORE_CYCLES * core_period;
    if (length < FABRIC_RESET_FABRIC_CYCLES * fabric_period) begin
      length = FABRIC_RESET_FABRIC_CYCLES * fabric_period;
    end
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    #(length);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
  endtask

  // AHB-Lite master

  logic [31:0] ahb_rdata;
  logic ahb_error;
  int ahb_waits;

  // the bench samples the bus at the rising edge and drives it this long after, since
  // assignments in the run's thread are not scheduled as nonblocking
  localparam real DRIVE_DELAY = 0.2;

  task automatic ahb_address(logic write, logic [31:0] address, logic [2:0] size);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    ahb_hburst = 3'b000;
    ahb_hprot = 4'b0011;
  endtask

  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
  endtask

  task automatic fabric_drive_point();
    @(posedge fabric_clk);
    #(DRIVE_DELAY);
  endtask

  event ahb_address_taken;

  // one transfer; judge says whether the bus rules are checked (not across a fabric reset), and
  // immediate drives the address phase at once, for the first edge after a reset ends
  task automatic ahb_transfer(logic write, logic [31:0] address, logic [2:0] size, logic [31:0] wdata, bit judge = 1'b1, bit immediate = 1'b0);
    int waits;
    bit error_first;
    if (!immediate) begin
      fabric_drive_point();
    end
    ahb_address(write, address, size);
    waits = 0;
    do begin
      @(posedge fabric_clk);
      waits = waits + 1;
    end while (!ahb_hreadyout && waits < 400);
    -> ahb_address_taken;
    #(DRIVE_DELAY);
    ahb_idle();
    ahb_hwdata = wdata;
    waits = 0;
    error_first = 1'b0;
    while (1) begin
      @(posedge fabric_clk);
      waits = waits + 1;
      if (ahb_hreadyout) begin
        break;
      end
      if (ahb_hresp) begin
        error_first = 1'b1;
      end else if (error_first && judge) begin
        fail($sformatf("AHB %s %h: HRESP fell within an ERROR response", write ? "write" : "read", address));
      end
      if (waits > 400) begin
        fail($sformatf("AHB %s %h: no response after 400 fabric cycles", write ? "write" : "read", address));
        break;
      end
    end
    ahb_rdata = ahb_hrdata;
    ahb_error = ahb_hresp;
    ahb_waits = waits - 1;
    if (judge && ahb_hresp && !error_first) begin
      fail($sformatf("AHB %s %h: ERROR response without its first cycle (HREADYOUT low, HRESP high)", write ? "write" : "read", address));
    end
    if (judge && !ahb_hresp && error_first) begin
      fail($sformatf("AHB %s %h: ERROR first cycle followed by OKAY", write ? "write" : "read", address));
    end
  endtask

  task automatic ahb_write(logic [31:0] address, logic [31:0] data);
    ahb_transfer(1'b1, address, 3'd2, data);
  endtask

  task automatic ahb_read(logic [31:0] address);
    ahb_transfer(1'b0, address, 3'd2, 32'd0);
  endtask

  // fabric-side registers answer at once, core-side ones within 20 cycles out of reset
  function automatic void check_waits(logic [31:0] address, string what);
    if (address[7:0] <= ADDRESS_STATUS[7:0] && ahb_waits != 0) begin
      fail($sformatf("%s: %0d wait states on a fabric-side register", what, ahb_waits));
    end
    if (address[7:0] >= ADDRESS_WINDOW[7:0] && address[7:0] <= ADDRESS_BIST_FAIL[7:0] && ahb_waits > 20) begin
      fail($sformatf("%s: %0d wait states on a core-side register, more than 20", what, ahb_waits));
    end
  endfunction

  task automatic expect_read(logic [31:0] address, logic [31:0] value, string what);
    ahb_read(address);
    if (ahb_error) begin
      fail($sformatf("%s: read of %h got ERROR", what, address));
    end else if (ahb_rdata != value) begin
      fail($sformatf("%s: read %h from %h, expected %h", what, ahb_rdata, address, value));
    end
    check_waits(address, what);
  endtask

  task automatic expect_write(logic [31:0] address, logic [31:0] value, string what);
    ahb_write(address, value);
    if (ahb_error) begin
      fail($sformatf("%s: write of %h to %h got ERROR", what, value, address));
    end
    check_waits(address, what);
  endtask

  // poll STATUS until the core side is out of reset
  task automatic wait_core_ready();
    int tries;
    tries = 0;
    do begin
      ahb_read(ADDRESS_STATUS);
      tries = tries + 1;
    end while ((ahb_error || !ahb_rdata[0]) && tries < 50);
    if (tries >= 50) begin
      fail("STATUS core_ready stayed low after the core reset");
    end
  endtask

  task automatic read_error_register(output logic [31:0] value);
    ahb_read(ADDRESS_ERROR);
    value = ahb_rdata;
    if (ahb_error) begin
      fail("ERROR register read got an ERROR response");
    end
  endtask

  // clear every error bit and check it reads zero
  task automatic clear_errors();
    expect_write(ADDRESS_ERROR, 32'hF, "ERROR clear");
    expect_read(ADDRESS_ERROR, 32'h0, "ERROR after clear");
  endtask

  // the flag may wait for the pass's x segment and then cross to the register block
  task automatic expect_error_bits(logic [31:0] bits, string what);
    logic [31:0] value;
    int tries;
    tries = 0;
    do begin
      read_error_register(value);
      tries = tries + 1;
    end while ((value[3:0] & bits[3:0]) != bits[3:0] && tries < 40);
    if (value[3:0] != bits[3:0]) begin
      fail($sformatf("%s: ERROR register %h, expected %h", what, value, bits));
    end
  endtask

  // start-up from a random state: both resets at their minimum length

  task automatic start_up();
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    nz_valid = 1'b0;
    nz_kind = 2'd0;
    nz_keep = 4'd0;
    nz_data = '0;
    x_valid = 1'b0;
    x_data = '0;
    rs_ready = 1'b1;
    ahb_hsel = 1'b0;
    ahb_haddr = 32'd0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'b0011;
    ahb_hwdata = 32'd0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    mbist_en = 1'b0;
    // the resets fall before the first clock edge, so the synchronizers clear the random start at once
    #0.1;
    fork
      both_reset_pulse();
      begin
        #(3.0 * fabric_period);
        judging = 1'b1;
      end
    join
    wait_core_ready();
  endtask

  // matrices

  // dense band: the four rows 4g to 4g+3 of a block hold the 32 columns from 4g-28, so rows 0 to 27
  // span two segments and every lane has the same number of records in each pass
  function automatic spmv_block dense_band_block(int block_row);
    spmv_block block;
    int segment;
    block = new(block_row);
    for (int offset = 0; offset < BLOCK_ROWS; offset++) begin
      for (int column = 0; column < 32; column++) begin
        block.add(offset, block_row + 4 * (offset / 4) - 28 + column, grid_value(random));
      end
    end
    segment = block_row / SEGMENT_COLUMNS;
    block.add_pass(segment - 1, 0, 27);
    block.add_pass(segment, 0, BLOCK_ROWS - 1);
    return block;
  endfunction

  // kind 0 grid values, 1 random values, 2 special values in matrix and x
  function automatic int segment_of_kind(int kind, int index);
    case (kind)
      0: return index;
      1: return RANDOM_SEGMENT + index;
      default: return SPECIAL_SEGMENT + index;
    endcase
  endfunction

  function automatic logic [63:0] value_of_kind(int kind);
    case (kind)
      0: return grid_value(random);
      1: return random_value(random);
      default: return random.chance(50) ? special_value(random) : random_value(random);
    endcase
  endfunction

  function automatic void add_row(spmv_block block, int offset, int count, int kind, int segment);
    for (int index = 0; index < count; index++) begin
      block.add(offset, SEGMENT_COLUMNS * segment + random.below(SEGMENT_COLUMNS), value_of_kind(kind), kind == 0);
    end
  endfunction

  // every row with the same count, one segment
  function automatic spmv_block short_block(int block_row, int count, int kind);
    spmv_block block;
    int segment;
    block = new(block_row);
    segment = segment_of_kind(kind, block_row / SEGMENT_COLUMNS);
    for (int offset = 0; offset < BLOCK_ROWS; offset++) begin
      add_row(block, offset, count, kind, segment);
    end
    block.add_full_passes();
    return block;
  endfunction

  // random rows over up to three segments; group_limit 0 gives full passes, else row groups of up to
  // group_limit rows over repeated segments, which keeps the final-record rule with a window of that size
  function automatic spmv_block random_block(int block_row, int group_limit, int long_row);
    spmv_block block;
    int base;
    int group_first;
    block = new(block_row);
    base = block_row / SEGMENT_COLUMNS;
    for (int offset = 0; offset < BLOCK_ROWS; offset++) begin
      int count;
      int shape;
      shape = random.below(100);
      if (shape < 30) begin
        count = random.range(0, 2);
      end else if (shape < 85) begin
        count = random.range(3, 10);
      end else begin
        count = random.range(11, 40);
      end
      if (offset == long_row) begin
        count = 300;
      end
      for (int index = 0; index < count; index++) begin
        int segment;
        segment = base + random.below(3);
        if (count <= 2 && random.chance(70)) begin
          block.add(offset, SEGMENT_COLUMNS * (RANDOM_SEGMENT + segment) + random.below(SEGMENT_COLUMNS), random_value(random), 1'b0);
        end else if (count > 2 && random.chance(10)) begin
          block.add(offset, SEGMENT_COLUMNS * segment + random.below(SEGMENT_COLUMNS), random_value(random), 1'b0);
        end else begin
          block.add(offset, SEGMENT_COLUMNS * segment + random.below(SEGMENT_COLUMNS), grid_value(random));
        end
      end
    end
    if (group_limit == 0) begin
      block.add_full_passes();
      return block;
    end

    // row groups, each over every segment that its rows use
    group_first = 0;
    while (group_first < BLOCK_ROWS) begin
      int group_last;
      bit used[int];
      group_last = group_first + 16 * random.range(1, group_limit / 16) - 1;
      if (group_last >= BLOCK_ROWS) begin
        group_last = BLOCK_ROWS - 1;
      end
      for (int offset = group_first; offset <= group_last; offset++) begin
        foreach (block.rows[offset][index]) begin
          used[int'(block.rows[offset][index].column) / SEGMENT_COLUMNS] = 1'b1;
        end
      end
      if (used.size() == 0) begin
        block.add_pass(base, group_first, group_last);
      end
      foreach (used[segment]) begin
        block.add_pass(segment, group_first, group_last);
      end
      group_first = group_last + 1;
    end
    return block;
  endfunction

  // rows of one or two products of odd significands whose bit counts add to 54, so that many
  // products fall exactly on a tie and an error in the lowest partial-product bits changes the rounding
  function automatic spmv_block tie_block(spmv_stream work, int block_row, int count, int segment);
    spmv_block block;
    int base;
    base = SEGMENT_COLUMNS * segment;
    if (!work.x_vector.exists(base)) begin
      for (int element = 0; element < SEGMENT_COLUMNS; element++) begin
        x_bits[base + element] = random.range(1, 53);
        work.x_vector[base + element] = odd_significand_value(random, x_bits[base + element]);
      end
    end
    block = new(block_row);
    for (int offset = 0; offset < BLOCK_ROWS; offset++) begin
      for (int index = 0; index < count; index++) begin
        int column;
        column = base + random.below(SEGMENT_COLUMNS);
        block.add(offset, column, odd_significand_value(random, 54 - x_bits[column]), 1'b0);
      end
    end
    block.add_full_passes();
    return block;
  endfunction

  // rows of two values times 1.0, a random one and an odd one of 1 to 53 significant bits whose
  // lowest bit lies 1 to 4 places below the last place of the first; the rows step through every
  // width and place, with either value first, so that the sticky bit of every alignment shows
  function automatic spmv_block add_tie_block(spmv_stream work, int block_row, int segment, int first_index);
    spmv_block block;
    int base;
    base = SEGMENT_COLUMNS * segment;
    for (int element = 0; element < SEGMENT_COLUMNS; element++) begin
      work.x_vector[base + element] = 64'h3FF0_0000_0000_0000;
    end
    block = new(block_row);
    for (int offset = 0; offset < BLOCK_ROWS; offset++) begin
      logic [63:0] major;
      logic [63:0] minor;
      int index;
      int bits;
      int below;
      index = first_index + offset;
      bits = 1 + index % 53;
      below = 1 + (index / 53) % 4;
      major = random_value(random);
      minor = odd_significand_value(random, bits);
      minor[62:52] = 11'(int'(major[62:52]) + bits - 53 - below);
      if ((index / 212) % 2 == 0) begin
        block.add(offset, base + random.below(SEGMENT_COLUMNS), major, 1'b0);
        block.add(offset, base + random.below(SEGMENT_COLUMNS), minor, 1'b0);
      end else begin
        block.add(offset, base + random.below(SEGMENT_COLUMNS), minor, 1'b0);
        block.add(offset, base + random.below(SEGMENT_COLUMNS), major, 1'b0);
      end
    end
    block.add_full_passes();
    return block;
  endfunction

  // rows of one or two products of random significands whose exponents add to -1025 to -1021, so
  // that the products and sums fall on both sides of the smallest normal number
  function automatic spmv_block tiny_block(spmv_stream work, int block_row, int count, int segment);
    spmv_block block;
    int base;
    base = SEGMENT_COLUMNS * segment;
    for (int element = 0; element < SEGMENT_COLUMNS; element++) begin
      logic [63:0] value;
      value = random_value(random);
      value[62:52] = 11'(1023 - 500 + random.range(-3, 3));
      work.x_vector[base + element] = value;
    end
    block = new(block_row);
    for (int offset = 0; offset < BLOCK_ROWS; offset++) begin
      for (int index = 0; index < count; index++) begin
        int column;
        logic [63:0] value;
        column = base + random.below(SEGMENT_COLUMNS);
        value = random_value(random);
        value[62:52] = 11'(1023 - 1023 - (int'(work.x_vector[column][62:52]) - 1023) + random.range(-2, 2));
        block.add(offset, column, value, 1'b0);
      end
    end
    block.add_full_passes();
    return block;
  endfunction

  // rows of one nonzero in three passes over all rows; the middle pass adds every product to its
  // row's stored partial sum as fast as the pointer beats come
  function automatic spmv_block slot_block(int block_row, int segment);
    spmv_block block;
    block = new(block_row);
    for (int offset = 0; offset < BLOCK_ROWS; offset++) begin
      for (int pass = 0; pass < 3; pass++) begin
        add_row(block, offset, 1, 0, segment + pass);
      end
    end
    for (int pass = 0; pass < 3; pass++) begin
      block.add_pass(segment + pass, 0, BLOCK_ROWS - 1);
    end
    return block;
  endfunction

  // rows of two random products, the last row alone in the first pass, so that every other final
  // record comes in below the highest admitted row and is never held by pacing; the sums then
  // queue at the collector and most row slots of each lane wait on the lane's output, all of them
  // when only the even rows, which share one reorder buffer, hold nonzeros
  function automatic spmv_block late_rows_block(int block_row, int segment, bit even_only);
    spmv_block block;
    block = new(block_row);
    for (int offset = 0; offset < BLOCK_ROWS; offset++) begin
      if (!even_only || offset % 2 == 0) begin
        add_row(block, offset, 2, 1, segment);
      end
    end
    block.add_pass(segment, BLOCK_ROWS - 1, BLOCK_ROWS - 1);
    block.add_pass(segment, 0, BLOCK_ROWS - 2);
    return block;
  endfunction

  // rows of one random product, the last row alone in the first pass as above; the lanes then finish
  // rows faster than the reorder buffers take their sums, so every row slot of every lane fills
  function automatic spmv_block single_late_rows_block(int block_row, int segment);
    spmv_block block;
    block = new(block_row);
    for (int offset = 0; offset < BLOCK_ROWS; offset++) begin
      add_row(block, offset, 1, 1, segment);
    end
    block.add_pass(segment, BLOCK_ROWS - 1, BLOCK_ROWS - 1);
    block.add_pass(segment, 0, BLOCK_ROWS - 2);
    return block;
  endfunction

  // a block whose rows have no nonzero
  function automatic spmv_block empty_block(int block_row);
    spmv_block block;
    block = new(block_row);
    block.add_full_passes();
    return block;
  endfunction

  function automatic beat_t plain_beat(logic [1:0] kind);
    beat_t beat;
    beat.kind = kind;
    beat.keep = 4'd0;
    beat.data = '0;
    return beat;
  endfunction

  // runs

  task automatic report_latency();
    string source;
    if (latency_check && latency_rows > 0) begin
      $display("FIGURE row_latency_cycles %0d", latency_max);
      $display("row latency: largest %0d cycles over %0d rows from the rows before it in its block, %0d from every row before it (limit %0d)",
               latency_max, latency_rows, sequence_latency_max, LATENCY_LIMIT);
      if (latency_max_from_x) begin
        source = "last x beat of the pass";
      end else begin
        source = "final record or token";
      end
      $display("row latency: largest at row %0d, counted from the %s of row %0d accepted in cycle %0d",
               latency_max_row, source, latency_max_from_row, latency_max_from_cycle);
      foreach (block_latency[block]) begin
        if (block_latency[block] > LATENCY_LIMIT) begin
          $display("row latency: block %0d of the run (first row %0d) reaches %0d cycles", block, block_first_row[block], block_latency[block]);
        end
      end
    end
  endtask

  task automatic run_stream(spmv_stream next, int idle_limit);
    load_stream(next);
    drain(idle_limit);
  endtask

  task automatic test_workload();
    spmv_stream work;
    int blocks;
    real nonzeros_per_cycle;
    real stream_nonzeros_per_cycle;
    work = new_stream();
    blocks = (WORKLOAD_NONZEROS + 8191) / 8192;
    for (int block = 1; block <= blocks; block++) begin
      work.add_block(dense_band_block(BLOCK_ROWS * block));
    end
    $display("workload: %0d blocks, %0d nonzeros, %0d nz beats, %0d x beats", blocks, work.records, work.nz.size(), work.x.size());
    latency_check = 1'b1;
    measuring = 1'b1;
    run_stream(work, 2000);
    measuring = 1'b0;
    nonzeros_per_cycle = offered_cycles > 0 ? real'(kept_records) / real'(offered_cycles) : 0.0;
    stream_nonzeros_per_cycle = last_accept_cycle > first_offer_cycle ? real'(kept_records) / real'(last_accept_cycle - first_offer_cycle + 1) : 0.0;
    $display("workload: %0d records accepted, %0d cycles with a nonzero beat offered, %0d cycles from first beat to last",
             kept_records, offered_cycles, last_accept_cycle - first_offer_cycle + 1);
    $display("FIGURE nonzeros_per_cycle %0.4f", nonzeros_per_cycle);
    $display("FIGURE stream_nonzeros_per_cycle %0.4f", stream_nonzeros_per_cycle);
    $display("FIGURE cycles %0d", cycle);
    if (kept_records < WORKLOAD_NONZEROS) begin
      fail($sformatf("workload accepted %0d records, fewer than %0d", kept_records, WORKLOAD_NONZEROS));
    end
    if (nonzeros_per_cycle < 4.0) begin
      $display("workload: nonzeros_per_cycle %0.4f is below the goal of 4.0", nonzeros_per_cycle);
    end
    expect_read(ADDRESS_NZ_COUNT, 32'(kept_records), "NZ_COUNT after the workload");
    expect_read(ADDRESS_ROW_COUNT, 32'(work.expected.size()), "ROW_COUNT after the workload");
    expect_read(ADDRESS_ERROR, 32'd0, "ERROR after the workload");
    report_latency();
  endtask

  // short rows, empty rows, one row over many passes and the select-stage cases, then the empty-row,
  // late long-row and second-piece streams
  task automatic test_short();
    spmv_stream work;
    spmv_block block;
    int row;
    int next_row;
    work = new_stream();
    latency_check = 1'b1;

    // rows of one, two and three nonzeros, random and special values where the sum is exact
    work.add_block(short_block(0, 1, 1));
    work.add_block(short_block(256, 2, 1));
    work.add_block(short_block(512, 1, 2));
    work.add_block(short_block(768, 2, 2));
    work.add_block(short_block(1024, 3, 0));

    // a long row, then many rows of one nonzero
    block = new(1280);
    add_row(block, 0, 200, 0, 5);
    for (int offset = 1; offset < BLOCK_ROWS; offset++) begin
      add_row(block, offset, 1, 1, RANDOM_SEGMENT + 5);
    end
    block.add_full_passes();
    work.add_block(block);

    // rows over three segments, some long
    block = new(1536);
    for (int offset = 0; offset < BLOCK_ROWS; offset++) begin
      for (int segment = 6; segment <= 8; segment++) begin
        add_row(block, offset, offset % 16 == 3 ? 20 : random.range(1, 3), 0, segment);
      end
    end
    block.add_full_passes();
    work.add_block(block);

    // empty rows, then a block without nonzeros between two others
    block = new(1792);
    for (int offset = 0; offset < BLOCK_ROWS; offset++) begin
      if (offset % 3 != 0 && offset % 64 < 48) begin
        add_row(block, offset, random.range(1, 4), 0, 7);
      end
    end
    block.add_full_passes();
    work.add_block(block);
    work.add_block(empty_block(2048));
    work.add_block(short_block(2304, 2, 0));

    // adder output parking: a row of 32 in each lane, then in the same pass rows of one whose first flag is clear
    block = new(2560);
    for (int offset = 0; offset < 4; offset++) begin
      add_row(block, offset, 32, 0, 10);
    end
    for (int offset = 4; offset < 16; offset++) begin
      add_row(block, offset, 1, 1, RANDOM_SEGMENT + 9);
      add_row(block, offset, 1, 1, 10);
    end
    for (int offset = 16; offset < BLOCK_ROWS; offset++) begin
      add_row(block, offset, random.range(1, 6), 0, 11);
    end
    block.add_pass(RANDOM_SEGMENT + 9, 4, 15);
    block.add_pass(10, 0, 15);
    block.add_pass(11, 16, BLOCK_ROWS - 1);
    work.add_block(block);

    // two short passes of one row back to back, several times
    block = new(2816);
    for (int offset = 0; offset < BLOCK_ROWS; offset++) begin
      if (offset >= 5 && offset <= 7) begin
        add_row(block, offset, offset == 7 ? 2 : 1, offset == 7 ? 0 : 1, offset == 7 ? 12 : RANDOM_SEGMENT + 12);
        add_row(block, offset, offset == 7 ? 2 : 1, offset == 7 ? 0 : 1, offset == 7 ? 13 : RANDOM_SEGMENT + 13);
      end else begin
        add_row(block, offset, random.range(1, 3), 0, 14);
      end
    end
    block.add_pass(14, 0, 4);
    for (int offset = 5; offset <= 7; offset++) begin
      block.add_pass(offset == 7 ? 12 : RANDOM_SEGMENT + 12, offset, offset);
      block.add_pass(offset == 7 ? 13 : RANDOM_SEGMENT + 13, offset, offset);
    end
    block.add_pass(14, 8, BLOCK_ROWS - 1);
    work.add_block(block);

    // empty rows covered by two passes, final in only one of them
    block = new(3072);
    for (int offset = 0; offset < BLOCK_ROWS; offset++) begin
      if (offset != 10 && offset != 11 && offset != 200) begin
        add_row(block, offset, 1, 0, 15);
        add_row(block, offset, 1, 0, 16);
      end
    end
    block.add_pass(15, 0, BLOCK_ROWS - 1);
    block.add_pass(16, 0, BLOCK_ROWS - 1);
    block.empty_final[10] = 1;
    block.empty_final[11] = 0;
    block.empty_final[200] = 1;
    work.add_block(block);

    // adder overflow and flush to zero, and products whose rounding carries into the next binade
    begin
      logic [63:0] pairs[8][2];
      int column;
      column = SEGMENT_COLUMNS * (SPECIAL_SEGMENT + 50);
      work.x_vector[column] = 64'h3FF0_0000_0000_0000;
      work.x_vector[column + 1] = 64'h3FFF_FFFF_FFFF_FFFF;
      work.x_vector[column + 2] = 64'h3FF5_5555_5555_5556;
      pairs = '{'{64'h7FE8_0000_0000_0000, 64'h7FE8_0000_0000_0000}, '{64'hFFE8_0000_0000_0000, 64'hFFE8_0000_0000_0000},
                '{64'h0018_0000_0000_0000, 64'h8010_0000_0000_0000}, '{64'h8018_0000_0000_0000, 64'h0010_0000_0000_0000},
                '{64'h7FEF_FFFF_FFFF_FFFF, 64'h7C90_0000_0000_0000}, '{64'h7FEF_FFFF_FFFF_FFFF, 64'h7C8F_FFFF_FFFF_FFFF},
                '{64'h3FFF_FFFF_FFFF_FFFF, 64'h3FF7_FFFF_FFFF_FFFF}, '{64'h7FDF_FFFF_FFFF_FFFF, 64'h0000_0000_0000_0000}};
      block = new(3328);
      for (int offset = 0; offset < BLOCK_ROWS; offset++) begin
        if (offset < 8) begin
          block.add(offset, column + (offset >= 6 ? 1 : 0), pairs[offset][0], 1'b0);
          block.add(offset, column + (offset >= 6 ? 2 : 0), pairs[offset][1], 1'b0);
        end else begin
          block.add(offset, column + random.below(3), random_value(random), 1'b0);
        end
      end
      block.add_full_passes();
      work.add_block(block);
    end

    // passes that start at an odd row, so that the pointer word of the last row of a pointer beat is
    // written again with the next beat; the second pass holds 10,200 nonzeros, so its end offsets
    // reach bit 13
    block = new(3584);
    add_row(block, 0, 2, 0, 20);
    for (int offset = 1; offset < BLOCK_ROWS; offset++) begin
      add_row(block, offset, 40, 0, 20);
    end
    block.add_pass(20, 0, 0);
    block.add_pass(20, 1, BLOCK_ROWS - 1);
    work.add_block(block);
    block = new(3840);
    for (int offset = 0; offset < BLOCK_ROWS; offset++) begin
      add_row(block, offset, random.range(1, 8), 0, 21);
    end
    block.add_pass(21, 0, 4);
    block.add_pass(21, 5, 98);
    block.add_pass(21, 99, 171);
    block.add_pass(21, 172, 254);
    block.add_pass(21, 255, 255);
    work.add_block(block);

    // additions to stored partial sums in every lane
    work.add_block(slot_block(4096, 22));
    work.add_block(slot_block(4352, 25));

    // products of random significands, and products that round as ties, in rows of one and two
    for (int index = 0; index < TIE_BLOCKS; index++) begin
      work.add_block(tie_block(work, 4608 + BLOCK_ROWS * index, 1 + index % 2, RANDOM_SEGMENT + 300 + index % 4));
    end
    for (int index = 0; index < RANDOM_PAIR_BLOCKS; index++) begin
      work.add_block(short_block(4608 + BLOCK_ROWS * (TIE_BLOCKS + index), 2, 1));
    end

    // additions that round as ties, and products and sums at the bottom of the normal range
    for (int index = 0; index < ADD_TIE_BLOCKS; index++) begin
      work.add_block(add_tie_block(work, 4608 + BLOCK_ROWS * (TIE_BLOCKS + RANDOM_PAIR_BLOCKS + index), RANDOM_SEGMENT + 310 + index % 4,
                                   BLOCK_ROWS * index));
    end
    for (int index = 0; index < 4; index++) begin
      work.add_block(tiny_block(work, 4608 + BLOCK_ROWS * (TIE_BLOCKS + RANDOM_PAIR_BLOCKS + ADD_TIE_BLOCKS + index), 1 + index % 2,
                                RANDOM_SEGMENT + 320 + index));
    end

    // rows over four segments of 5 to 10 nonzeros, so that products and adder results of many rows meet
    // at the select stage and the multiplier stalls, some of the stalls at a row boundary
    for (int index = 0; index < STALL_BLOCKS; index++) begin
      block = new(4608 + BLOCK_ROWS * (TIE_BLOCKS + RANDOM_PAIR_BLOCKS + ADD_TIE_BLOCKS + 4 + index));
      for (int offset = 0; offset < BLOCK_ROWS; offset++) begin
        for (int segment = 0; segment < 4; segment++) begin
          add_row(block, offset, random.range(5, 10), 0, 40 + 4 * index + segment);
        end
      end
      block.add_full_passes();
      work.add_block(block);
    end

    $display("short: %0d blocks, %0d passes, %0d nonzeros", work.blocks, work.passes, work.records);
    run_stream(work, 3000);
    expect_read(ADDRESS_ERROR, 32'd0, "ERROR after the short-row stream");

    next_row = 4608 + BLOCK_ROWS * (TIE_BLOCKS + RANDOM_PAIR_BLOCKS + ADD_TIE_BLOCKS + 4 + STALL_BLOCKS);
    run_empty_rows(next_row);
    run_late_long(next_row + BLOCK_ROWS);
    run_piece_latency();
    run_late_groups(next_row + 2 * BLOCK_ROWS);
    $display("short: %0d cycles", cycle);
    report_latency();
  endtask

  // row groups with repeated segments, back-to-back multiplies, under output backpressure
  task automatic test_passes();
    spmv_stream work;
    // groups of up to 96 rows and whole-block passes need a window of 256
    work = new_stream();
    work.window = 256;
    expect_write(ADDRESS_WINDOW, 32'd256, "WINDOW");
    rs_stall_percent = 40;
    work.add_block(random_block(0, 96, -1));
    work.add_block(random_block(256, 64, -1));
    // a second multiply from row 0, and one that jumps to row 4096
    work.add_block(random_block(0, 96, -1));
    work.add_block(random_block(256, 0, -1));
    work.add_block(random_block(4096, 32, -1));
    work.add_block(short_block(4352, 1, 1));
    work.add_block(late_rows_block(4608, RANDOM_SEGMENT + 400, 1'b0));
    work.add_block(late_rows_block(4864, RANDOM_SEGMENT + 401, 1'b1));
    work.add_block(single_late_rows_block(5120, RANDOM_SEGMENT + 402));
    work.add_block(single_late_rows_block(5376, RANDOM_SEGMENT + 403));
    // nonzero beats without records have no effect
    for (int index = 0; index < 8; index++) begin
      work.insert_beat(random.range(1, work.nz.size() - 1), plain_beat(KIND_NONZERO));
    end
    $display("passes: %0d blocks, %0d passes, %0d nonzeros", work.blocks, work.passes, work.records);
    run_stream(work, 5000);
    expect_read(ADDRESS_ERROR, 32'd0, "ERROR after the row-group stream");
  endtask

  // random matrices and stalls; backpressure in odd seeds, latency judged in even ones, which then
  // also run rows finished by later pieces
  task automatic test_random();
    spmv_stream work;
    work = new_stream();
    nz_stall_percent = 20;
    x_stall_percent = 20;
    withdraw_percent = 10;
    if (seed % 2 == 1) begin
      rs_stall_percent = 25;
      work.mixed_percent = 20;
      // nonzero beats offered before their x segment is in
      x_first = 1'b0;
      // whole-block passes over several segments need a window of 256
      work.window = 256;
      expect_write(ADDRESS_WINDOW, 32'd256, "WINDOW");
    end else begin
      latency_check = 1'b1;
    end
    for (int block = 0; block < 6; block++) begin
      work.add_block(random_block(BLOCK_ROWS * (8 * seed + block), seed % 2 == 1 && random.chance(50) ? 0 : (seed % 2 == 1 ? 128 : 16),
                                  block == 2 ? 4 * random.below(64) + 1 : -1));
    end
    $display("random: %0d blocks, %0d passes, %0d nonzeros", work.blocks, work.passes, work.records);
    run_stream(work, 5000);
    $display("random: %0d sums checked within the bound of any summation order", inexact_rows);
    expect_read(ADDRESS_ERROR, 32'd0, "ERROR after the random stream");
    if (seed % 2 == 0) begin
      run_piece_random(seed, 1);
    end
    report_latency();
  endtask

  // one pass in which rows 0 to 99 are empty and final, so 100 tokens stand ahead of row 100, the
  // only row with nonzeros, at the reset value of the window
  task automatic run_empty_rows(int block_row);
    spmv_stream work;
    spmv_block block;
    restart_random();
    work = new_stream();
    expect_read(ADDRESS_WINDOW, 32'(WINDOW_RESET), "WINDOW reset value");
    block = new(block_row);
    add_row(block, 100, 4, 0, 0);
    block.add_full_passes();
    work.add_block(block);
    $display("empty_rows: first row %0d, %0d passes, %0d nonzeros, %0d nz beats, %0d x beats", block_row, work.passes, work.records, work.nz.size(), work.x.size());
    run_stream(work, 3000);
    expect_read(ADDRESS_ERROR, 32'd0, "ERROR after the empty-row stream");
    if (block_latency.exists(stream_first_block)) begin
      $display("empty_rows: block 0 (first row %0d) reaches %0d cycles", block_first_row[stream_first_block], block_latency[stream_first_block]);
    end
  endtask

  task automatic test_empty_rows();
    latency_check = 1'b1;
    run_empty_rows(0);
    report_latency();
  endtask

  // row 16 of 96 nonzeros alone in the middle pass of three, the other rows of one or two nonzeros
  function automatic spmv_block late_long_block(int block_row);
    spmv_block block;
    block = new(block_row);
    for (int offset = 0; offset < BLOCK_ROWS; offset++) begin
      if (offset != 16) begin
        add_row(block, offset, random.range(1, 2), 0, 1);
      end
    end
    add_row(block, 16, 96, 0, 2);
    block.add_pass(1, 0, 31);
    block.add_pass(2, 16, 16);
    block.add_pass(1, 32, BLOCK_ROWS - 1);
    return block;
  endfunction

  // a long row whose last nonzero enters after the 15 short rows above it have finished, at the
  // reset value of the window, so the last of them leaves behind the long row and the 14 others
  task automatic run_late_long(int block_row);
    spmv_stream work;
    spmv_block block;
    int position;
    restart_random();
    work = new_stream();
    expect_read(ADDRESS_WINDOW, 32'(WINDOW_RESET), "WINDOW reset value");

    // one pass, in which rows 20, 24 and 28 follow the long row in its lane
    block = new(block_row);
    for (int offset = 0; offset < 16; offset++) begin
      add_row(block, offset, 1, 0, 0);
    end
    add_row(block, 16, 96, 0, 0);
    for (int offset = 17; offset < BLOCK_ROWS; offset++) begin
      add_row(block, offset, random.range(1, 2), 0, 0);
    end
    block.add_full_passes();
    work.add_block(block);

    // the short rows in a pass of their own ahead of the long row's pass, so that the long row's
    // last nonzero is the latest entry of rows 0 to 31
    work.add_block(late_long_block(block_row + BLOCK_ROWS));

    // the same, with five beats without records after the long row's last nonzero, so that the next
    // pass's rows of its lane enter during its tail and hold it two cycles longer
    work.add_block(late_long_block(block_row + 2 * BLOCK_ROWS));
    position = work.expected[2 * BLOCK_ROWS + 16].final_beat + 1;
    for (int index = 0; index < 5; index++) begin
      work.insert_beat(position, plain_beat(KIND_NONZERO));
    end

    $display("late_long: first row %0d, %0d blocks, %0d passes, %0d nonzeros", block_row, work.blocks, work.passes, work.records);
    run_stream(work, 3000);
    expect_read(ADDRESS_ERROR, 32'd0, "ERROR after the late long row stream");
    for (int index = 0; index < work.blocks; index++) begin
      if (block_latency.exists(stream_first_block + index)) begin
        $display("late_long: block %0d (first row %0d) reaches %0d cycles", index, block_first_row[stream_first_block + index],
                 block_latency[stream_first_block + index]);
      end
    end
  endtask

  task automatic test_late_long();
    latency_check = 1'b1;
    run_late_long(0);
    report_latency();
  endtask

  // one pass in which rows token_row to token_row + 31 are empty and final, so that two pointer beats
  // of 16 tokens each come in among the nonzero beats; the stream sends the first of them as soon as
  // the window rule lets its 16 tokens in, right behind rows of count nonzeros that hold the pacing
  // count at its limit, the last four of them rows of tail_count
  function automatic spmv_block midpass_token_block(int block_row, int token_row, int count, int tail_count, int segment);
    spmv_block block;
    block = new(block_row);
    for (int offset = 0; offset < BLOCK_ROWS; offset++) begin
      if (offset >= token_row - LANES && offset < token_row) begin
        add_row(block, offset, tail_count, 0, segment);
      end else if (offset < token_row || offset >= token_row + 32) begin
        add_row(block, offset, count, 0, segment);
      end
    end
    block.add_pass(segment, 0, BLOCK_ROWS - 1);
    return block;
  endfunction

  // the first pointer beat with tokens in a pass, and the beat behind it, are taken before the port
  // counts their tokens; here both bring 16 tokens in the middle of a pass at the pacing limit
  task automatic run_midpass_tokens(int block_row);
    spmv_stream work;
    restart_random();
    work = new_stream();
    expect_read(ADDRESS_WINDOW, 32'(WINDOW_RESET), "WINDOW reset value");
    expect_read(ADDRESS_PACE, PACE_RESET, "PACE reset value");
    work.add_block(midpass_token_block(block_row, 64, 1, 1, 30));
    work.add_block(midpass_token_block(block_row + BLOCK_ROWS, 64, 1, 32, 31));
    work.add_block(midpass_token_block(block_row + 2 * BLOCK_ROWS, 128, 2, 16, 32));
    work.add_block(midpass_token_block(block_row + 3 * BLOCK_ROWS, 208, 4, 64, 33));
    work.add_block(midpass_token_block(block_row + 4 * BLOCK_ROWS, 96, 8, 8, 34));
    $display("midpass_tokens: first row %0d, %0d blocks, %0d passes, %0d nonzeros, %0d nz beats", block_row, work.blocks, work.passes,
             work.records, work.nz.size());
    run_stream(work, 3000);
    expect_read(ADDRESS_ERROR, 32'd0, "ERROR after the mid-pass token stream");
    for (int index = 0; index < work.blocks; index++) begin
      if (block_latency.exists(stream_first_block + index)) begin
        $display("midpass_tokens: block %0d (first row %0d) reaches %0d cycles", index, block_first_row[stream_first_block + index],
                 block_latency[stream_first_block + index]);
      end
    end
  endtask

  // rows of 0 to 96 nonzeros in row groups, each group covered by one pass for each of its segments:
  // runs of empty rows, groups of up to 64 rows over one segment, whose pointer beats come in among
  // their nonzero beats, and groups of up to 16 rows over two or three segments, where a long row
  // can hold all its nonzeros in the last pass, behind rows that are final in the earlier ones
  function automatic int latency_row_count();
    int shape;
    shape = random.below(100);
    if (shape < 12) begin
      return 0;
    end else if (shape < 45) begin
      return random.range(1, 3);
    end else if (shape < 75) begin
      return random.range(4, 16);
    end else if (shape < 95) begin
      return random.range(17, 64);
    end
    return random.range(65, 96);
  endfunction

  function automatic spmv_block random_latency_block(int block_row, int segment_base);
    spmv_block block;
    int group_first;
    block = new(block_row);
    group_first = 0;
    while (group_first < BLOCK_ROWS) begin
      int group_last;
      int segments;
      int late_row;
      bit empty_run;
      int shape;
      bit exact;
      shape = random.below(100);
      empty_run = shape < 12;
      if (empty_run) begin
        group_last = group_first + random.range(1, 40) - 1;
        segments = 1;
      end else if (shape < 55) begin
        group_last = group_first + random.range(8, 64) - 1;
        segments = 1;
      end else begin
        group_last = group_first + random.range(4, 16) - 1;
        segments = random.range(2, 3);
      end
      if (group_last >= BLOCK_ROWS) begin
        group_last = BLOCK_ROWS - 1;
      end
      late_row = segments > 1 && random.chance(60) ? random.range(group_first, group_last) : -1;
      exact = !random.chance(20);
      for (int offset = group_first; offset <= group_last; offset++) begin
        int count;
        count = empty_run ? 0 : latency_row_count();
        if (offset == late_row) begin
          count = random.range(32, 96);
        end
        for (int index = 0; index < count; index++) begin
          int segment;
          if (offset == late_row) begin
            segment = segments - 1;
          end else if (late_row >= 0) begin
            segment = random.below(segments - 1);
          end else begin
            segment = random.below(segments);
          end
          segment = segment_base + segment;
          if (exact) begin
            block.add(offset, SEGMENT_COLUMNS * segment + random.below(SEGMENT_COLUMNS), grid_value(random));
          end else begin
            block.add(offset, SEGMENT_COLUMNS * (RANDOM_SEGMENT + segment) + random.below(SEGMENT_COLUMNS), random_value(random), 1'b0);
          end
        end
      end

      for (int segment = 0; segment < segments; segment++) begin
        block.add_pass((exact ? 0 : RANDOM_SEGMENT) + segment_base + segment, group_first, group_last);
      end
      group_first = group_last + 1;
    end
    return block;
  endfunction

  // two multiplies back to back for each of +seeds= seeds from +seed=, registers at their reset
  // values, rs_ready held high, and beats offered with gaps in every other seed
  task automatic test_latency_random();
    int seeds;
    if (!$value$plusargs("seeds=%d", seeds)) begin
      seeds = 1;
    end
    latency_check = 1'b1;
    run_midpass_tokens(0);
    for (int index = 0; index < seeds; index++) begin
      spmv_stream work;
      int first_block;
      int largest;
      random = new(64'(seed + index) * 64'd1000003 + 64'd17);
      work = new_stream();
      nz_stall_percent = index % 2 == 1 ? 15 : 0;
      x_stall_percent = nz_stall_percent;
      for (int block = 0; block < 3; block++) begin
        work.add_block(random_latency_block(BLOCK_ROWS * block, 40 * (seed + index) + 4 * block));
      end
      for (int block = 0; block < 2; block++) begin
        work.add_block(random_latency_block(BLOCK_ROWS * block, 40 * (seed + index) + 20 + 4 * block));
      end
      $display("latency_random: seed %0d, %0d blocks, %0d passes, %0d nonzeros, %0d nz beats", seed + index, work.blocks, work.passes,
               work.records, work.nz.size());
      expect_read(ADDRESS_WINDOW, 32'(WINDOW_RESET), "WINDOW reset value");
      first_block = blocks_loaded;
      run_stream(work, 3000);
      expect_read(ADDRESS_ERROR, 32'd0, "ERROR after the random latency stream");
      largest = 0;
      for (int block = first_block; block < blocks_loaded; block++) begin
        if (block_latency.exists(block) && block_latency[block] > largest) begin
          largest = block_latency[block];
        end
      end
      $display("latency_random: seed %0d reaches %0d cycles", seed + index, largest);
    end
    run_late_groups_random(seed, LATE_GROUP_STREAMS);
    $display("latency_random: %0d sums checked within the bound of any summation order", inexact_rows);
    report_latency();
  endtask

  task automatic test_midpass_tokens();
    latency_check = 1'b1;
    run_midpass_tokens(0);
    report_latency();
  endtask

  // core reset at its minimum length, the next stream on the ports in the first cycle after it
  task automatic core_reset_with(spmv_stream next, bit judge = 1'b1);
    realtime start;
    real length;
    @(negedge core_clk);
    #(core_period / 5.0);
    start = $realtime;
    length = CORE_RESET_CORE_CYCLES * core_period;
    core_rst_n = 1'b0;
    #(length - core_period);
    sums_judged = judge;
    load_stream(next);
    #(start + length - $realtime);
    core_rst_n = 1'b1;
    wait_core_ready();
  endtask

  // wait until the beat at position has been taken
  task automatic wait_beat(int position, string what);
    int waited;
    waited = 0;
    while (nz_next <= position && waited < 3000) begin
      @(posedge core_clk);
      waited = waited + 1;
    end
    if (nz_next <= position) begin
      fail($sformatf("%s: beat %0d not taken", what, position));
    end
    // the flag crosses to the register block
    repeat (20) begin
      @(posedge core_clk);
    end
  endtask

  task automatic test_errors();
    spmv_stream work;
    spmv_block block;
    beat_t beat;
    int start;
    logic [31:0] value;
    work = new_stream();

    // beats before any header
    work.push_beat(plain_beat(KIND_POINTER));
    load_stream(work);
    wait_beat(0, "pointer beat before any header");
    expect_error_bits(32'h2, "pointer beat before any header");
    clear_errors();
    beat = plain_beat(KIND_NONZERO);
    beat.keep = 4'b0001;
    beat.data[127:0] = {32'd0, 32'd0, 64'h3FF0_0000_0000_0000};
    work.push_beat(beat);
    wait_beat(1, "nonzero beat before any header");
    expect_error_bits(32'h2, "nonzero beat before any header");
    clear_errors();
    work.push_beat(plain_beat(KIND_RESERVED));
    wait_beat(2, "reserved kind");
    expect_error_bits(32'h2, "reserved kind");
    clear_errors();

    // reserved kind and a header with its last row below its first, between whole blocks
    work.add_block(short_block(0, 2, 0));
    work.push_beat(plain_beat(KIND_RESERVED));
    work.add_block(short_block(256, 3, 0));
    drain(3000);
    expect_error_bits(32'h2, "reserved kind between blocks");
    clear_errors();
    beat = plain_beat(KIND_HEADER);
    beat.data[7:0] = 8'd20;
    beat.data[15:8] = 8'd10;
    beat.data[16] = 1'b1;
    beat.data[63:32] = 32'd768;
    work.push_beat(beat);
    work.add_block(short_block(768, 2, 1));
    drain(3000);
    expect_error_bits(32'h2, "header with last row below first");
    clear_errors();

    // repaired header faults: a first header without new_block, a block row with low bits set
    work = new_stream();
    work.add_block(short_block(0, 2, 0));
    work.nz[0].data[16] = 1'b0;
    core_reset_with(work);
    drain(3000);
    expect_error_bits(32'h2, "first header after reset without new_block");
    clear_errors();
    start = work.nz.size();
    work.add_block(short_block(1280, 2, 1));
    for (int position = start; position < work.nz.size(); position++) begin
      if (work.nz[position].kind == KIND_HEADER) begin
        work.nz[position].data[39:32] = 8'h05;
      end
    end
    drain(3000);
    expect_error_bits(32'h2, "block row with low bits set");
    clear_errors();

    // faults whose blocks have undefined sums, each followed by a core reset
    work = new_stream();
    block = new(512);
    for (int offset = 0; offset < BLOCK_ROWS; offset++) begin
      add_row(block, offset, 2, 0, 2);
    end
    block.add_pass(2, 0, 15);
    block.add_pass(2, 16, BLOCK_ROWS - 1);
    work.add_block(block);
    if (work.nz[1].kind != KIND_POINTER || work.nz[2].kind == KIND_POINTER) begin
      fail("bench: the extra pointer beat case is not laid out as intended");
    end
    work.insert_beat(2, work.nz[1]);
    core_reset_with(work, 1'b0);
    wait_beat(2, "pointer beat beyond the pass's rows");
    expect_error_bits(32'h2, "pointer beat beyond the pass's rows");

    work = new_stream();
    block = new(1024);
    for (int offset = 0; offset < BLOCK_ROWS; offset++) begin
      add_row(block, offset, 2, 0, 4);
    end
    block.add_pass(4, 0, 15);
    block.add_pass(4, 16, BLOCK_ROWS - 1);
    work.add_block(block);
    start = 0;
    while (work.nz[start].kind != KIND_NONZERO) begin
      start = start + 1;
    end
    beat = plain_beat(KIND_NONZERO);
    beat.keep = 4'b0001;
    beat.data[127:0] = {32'd1024 + 32'd100, 32'd1024, 64'h4000_0000_0000_0000};
    work.insert_beat(start + 1, beat);
    core_reset_with(work, 1'b0);
    wait_beat(start + 1, "record outside its pass's rows");
    expect_error_bits(32'h4, "record outside its pass's rows");

    // row 5 final in two passes
    work = new_stream();
    block = new(0);
    for (int offset = 0; offset < BLOCK_ROWS; offset++) begin
      add_row(block, offset, 1, 0, 0);
      add_row(block, offset, 1, 0, 1);
    end
    block.add_full_passes();
    work.add_block(block);
    if (work.nz[1].kind != KIND_POINTER) begin
      fail("bench: the duplicate final case is not laid out as intended");
    end
    work.nz[1].data[32 * 5 + 31] = 1'b1;
    core_reset_with(work, 1'b0);
    wait_beat(work.nz.size() - 1, "row final in two passes");
    repeat (200) begin
      @(posedge core_clk);
    end
    read_error_register(value);
    if (!value[3]) begin
      fail($sformatf("row final in two passes: ERROR register %h, bit 3 clear", value));
    end

    // a stream that breaks the final-record rule: lanes 1 to 3 run ahead of a long row in lane 0
    work = new_stream();
    work.window = 1024;
    work.legal = 1'b0;
    block = new(0);
    add_row(block, 0, 80, 0, 0);
    for (int offset = 1; offset < BLOCK_ROWS; offset++) begin
      add_row(block, offset, 1, 0, 0);
    end
    block.add_full_passes();
    work.add_block(block);
    work.expected.delete();
    core_reset_with(work, 1'b0);
    wait_beat(work.nz.size() - 1, "window rule broken");
    read_error_register(value);
    if (!value[0]) begin
      fail($sformatf("window rule broken: ERROR register %h, bit 0 clear", value));
    end

    // a core reset restores operation
    work = new_stream();
    work.add_block(short_block(0, 4, 0));
    work.add_block(random_block(256, 16, -1));
    core_reset_with(work);
    expect_read(ADDRESS_ERROR, 32'd0, "ERROR after the core reset");
    latency_check = 1'b1;
    drain(3000);
    expect_read(ADDRESS_ERROR, 32'd0, "ERROR after a stream that keeps the rules");

    // long runs of tokens in legal streams
    run_token_runs();
    report_latency();
  endtask

  task automatic test_registers();
    spmv_stream work;

    // reset values
    expect_read(ADDRESS_ID, ID_VALUE, "ID");
    expect_read(ADDRESS_SCRATCH, 32'd0, "SCRATCH reset value");
    expect_read(ADDRESS_STATUS, 32'h1, "STATUS after reset");
    expect_read(ADDRESS_WINDOW, 32'(WINDOW_RESET), "WINDOW reset value");
    expect_read(ADDRESS_PACE, PACE_RESET, "PACE reset value");
    expect_read(ADDRESS_ERROR, 32'd0, "ERROR reset value");
    expect_read(ADDRESS_NZ_COUNT, 32'd0, "NZ_COUNT reset value");
    expect_read(ADDRESS_ROW_COUNT, 32'd0, "ROW_COUNT reset value");
    expect_read(ADDRESS_BIST_FAIL, 32'd0, "BIST_FAIL reset value");

    // read-write
    expect_write(ADDRESS_SCRATCH, 32'hA5A5_5A5A, "SCRATCH");
    expect_read(ADDRESS_SCRATCH, 32'hA5A5_5A5A, "SCRATCH");
    expect_write(ADDRESS_SCRATCH, 32'hFFFF_FFFF, "SCRATCH");
    expect_read(ADDRESS_SCRATCH, 32'hFFFF_FFFF, "SCRATCH");
    expect_write(ADDRESS_SCRATCH, 32'h5A5A_A5A5, "SCRATCH");
    expect_read(ADDRESS_SCRATCH, 32'h5A5A_A5A5, "SCRATCH");
    expect_write(ADDRESS_WINDOW, 32'd100, "WINDOW");
    expect_read(ADDRESS_WINDOW, 32'd100, "WINDOW");
    expect_write(ADDRESS_WINDOW, 32'd512, "WINDOW");
    expect_read(ADDRESS_WINDOW, 32'd512, "WINDOW at its largest");
    expect_write(ADDRESS_WINDOW, 32'd513, "WINDOW");
    expect_read(ADDRESS_WINDOW, 32'd512, "WINDOW written 513");
    expect_write(ADDRESS_WINDOW, 32'd1023, "WINDOW");
    expect_read(ADDRESS_WINDOW, 32'd512, "WINDOW written 1023");
    expect_write(ADDRESS_WINDOW, 32'd0, "WINDOW");
    expect_read(ADDRESS_WINDOW, 32'd1, "WINDOW written 0");
    expect_write(ADDRESS_WINDOW, 32'd1, "WINDOW");
    expect_read(ADDRESS_WINDOW, 32'd1, "WINDOW written 1");
    expect_write(ADDRESS_WINDOW, 32'(WINDOW_RESET), "WINDOW");
    expect_write(ADDRESS_PACE, 32'h0000_2A30, "PACE");
    expect_read(ADDRESS_PACE, 32'h0000_2A30, "PACE");
    expect_write(ADDRESS_PACE, 32'h0000_D5CF, "PACE");
    expect_read(ADDRESS_PACE, 32'h0000_D5CF, "PACE");
    expect_write(ADDRESS_PACE, 32'hFFFF_2A30, "PACE");
    expect_read(ADDRESS_PACE, 32'h0000_2A30, "PACE written with its unlisted bits set");
    expect_write(ADDRESS_WINDOW, 32'hFFFF_FC64, "WINDOW");
    expect_read(ADDRESS_WINDOW, 32'd100, "WINDOW written with its unlisted bits set");
    expect_write(ADDRESS_WINDOW, 32'(WINDOW_RESET), "WINDOW");
    expect_write(ADDRESS_PACE, PACE_RESET, "PACE");
    expect_read(ADDRESS_PACE, PACE_RESET, "PACE restored");

    // the offset is haddr[11:0], so the registers repeat every 4 KiB
    expect_read(32'hFFFF_F000 | ADDRESS_ID, ID_VALUE, "ID at a high address");
    expect_write(32'h0001_2000 | ADDRESS_SCRATCH, 32'h2468_ACE0, "SCRATCH at a high address");
    expect_read(ADDRESS_SCRATCH, 32'h2468_ACE0, "SCRATCH written at a high address");
    expect_read(32'h8000_0000 | ADDRESS_WINDOW, 32'(WINDOW_RESET), "WINDOW at a high address");
    expect_write(32'h0000_0100 | ADDRESS_SCRATCH, 32'hFFFF_FFFF, "unmapped 0x104 write");
    expect_read(32'h0000_0100 | ADDRESS_SCRATCH, 32'd0, "unmapped 0x104");
    expect_read(32'h0000_0F00 | ADDRESS_ID, 32'd0, "unmapped 0xF00");
    expect_write(ADDRESS_SCRATCH, 32'h5A5A_A5A5, "SCRATCH");

    // read-only registers ignore writes
    expect_write(ADDRESS_ID, 32'h0, "ID write");
    expect_read(ADDRESS_ID, ID_VALUE, "ID after a write");
    expect_write(ADDRESS_STATUS, 32'hFFFF_FFFF, "STATUS write");
    expect_read(ADDRESS_STATUS, 32'h1, "STATUS after a write");
    expect_write(ADDRESS_NZ_COUNT, 32'h1234, "NZ_COUNT write");
    expect_read(ADDRESS_NZ_COUNT, 32'd0, "NZ_COUNT after a write");
    expect_write(ADDRESS_ROW_COUNT, 32'h1234, "ROW_COUNT write");
    expect_read(ADDRESS_ROW_COUNT, 32'd0, "ROW_COUNT after a write");
    expect_write(ADDRESS_BIST_FAIL, 32'hFFFF_FFFF, "BIST_FAIL write");
    expect_read(ADDRESS_BIST_FAIL, 32'd0, "BIST_FAIL after a write");

    // unmapped words
    expect_write(32'h0C, 32'hFFFF_FFFF, "unmapped 0x0C write");
    expect_read(32'h0C, 32'd0, "unmapped 0x0C");
    expect_write(32'h28, 32'hFFFF_FFFF, "unmapped 0x28 write");
    expect_read(32'h28, 32'd0, "unmapped 0x28");
    expect_write(32'hFC, 32'hFFFF_FFFF, "unmapped 0xFC write");
    expect_read(32'hFC, 32'd0, "unmapped 0xFC");
    expect_read(ADDRESS_SCRATCH, 32'h5A5A_A5A5, "SCRATCH after unmapped writes");

    // sizes other than a word and unaligned addresses get the two-cycle ERROR and change nothing
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        ahb_transfer(1'b1, ADDRESS_SCRATCH, 3'(size), 32'h0BAD_0BAD);
        if (!ahb_error) begin
          fail($sformatf("SCRATCH write with HSIZE %0d got OKAY", size));
        end
        ahb_transfer(1'b0, ADDRESS_ID, 3'(size), 32'd0);
        if (!ahb_error) begin
          fail($sformatf("ID read with HSIZE %0d got OKAY", size));
        end
        ahb_transfer(1'b1, ADDRESS_WINDOW, 3'(size), 32'd77);
        if (!ahb_error) begin
          fail($sformatf("WINDOW write with HSIZE %0d got OKAY", size));
        end
      end
    end
    for (int low = 1; low < 4; low++) begin
      ahb_transfer(1'b1, ADDRESS_SCRATCH + 32'(low), 3'd2, 32'h0BAD_0BAD);
      if (!ahb_error) begin
        fail($sformatf("SCRATCH write at offset %0d got OKAY", low));
      end
      ahb_transfer(1'b0, ADDRESS_ID + 32'(low), 3'd2, 32'd0);
      if (!ahb_error) begin
        fail($sformatf("ID read at offset %0d got OKAY", low));
      end
      ahb_transfer(1'b1, ADDRESS_WINDOW + 32'(low), 3'd2, 32'd77);
      if (!ahb_error) begin
        fail($sformatf("WINDOW write at offset %0d got OKAY", low));
      end
    end
    expect_read(ADDRESS_SCRATCH, 32'h5A5A_A5A5, "SCRATCH after refused writes");
    expect_read(ADDRESS_WINDOW, 32'(WINDOW_RESET), "WINDOW after refused writes");

    // idle and busy transfers, and a transfer to another slave
    for (int kind = 0; kind < 2; kind++) begin
      fabric_drive_point();
      ahb_address(1'b1, ADDRESS_SCRATCH, 3'd2);
      ahb_htrans = 2'(kind);
      fabric_drive_point();
      ahb_idle();
      ahb_hwdata = 32'hDEAD_BEEF;
      @(posedge fabric_clk);
      if (!ahb_hreadyout || ahb_hresp) begin
        fail($sformatf("%s transfer: hreadyout %b hresp %b, expected a zero-wait OKAY", kind == 0 ? "IDLE" : "BUSY", ahb_hreadyout, ahb_hresp));
      end
    end
    fabric_drive_point();
    ahb_address(1'b1, ADDRESS_SCRATCH, 3'd2);
    ahb_hsel = 1'b0;
    fabric_drive_point();
    ahb_idle();
    ahb_hwdata = 32'hDEAD_BEEF;
    @(posedge fabric_clk);
    expect_read(ADDRESS_SCRATCH, 32'h5A5A_A5A5, "SCRATCH after IDLE, BUSY and unselected writes");

    // back-to-back transfers, data phase of one under the address phase of the next
    begin
      logic [31:0] addresses[6];
      logic writes[6];
      logic [31:0] data[6];
      logic [31:0] expected[6];
      addresses = '{ADDRESS_SCRATCH, ADDRESS_SCRATCH, ADDRESS_WINDOW, ADDRESS_WINDOW, ADDRESS_ID, ADDRESS_PACE};
      writes = '{1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0};
      data = '{32'h1357_9BDF, 32'd0, 32'd40, 32'd0, 32'd0, 32'd0};
      expected = '{32'd0, 32'h1357_9BDF, 32'd0, 32'd40, ID_VALUE, PACE_RESET};
      fabric_drive_point();
      for (int index = 0; index <= 6; index++) begin
        if (index < 6) begin
          ahb_address(writes[index], addresses[index], 3'd2);
        end else begin
          ahb_idle();
        end
        if (index > 0) begin
          ahb_hwdata = data[index - 1];
        end
        do begin
          @(posedge fabric_clk);
        end while (!ahb_hreadyout);
        if (index > 0) begin
          if (ahb_hresp) begin
            fail($sformatf("back-to-back transfer %0d got ERROR", index - 1));
          end else if (!writes[index - 1] && ahb_hrdata != expected[index - 1]) begin
            fail($sformatf("back-to-back read %0d of %h: %h, expected %h", index - 1, addresses[index - 1], ahb_hrdata, expected[index - 1]));
          end
        end
        #(DRIVE_DELAY);
      end
      ahb_idle();
    end
    expect_write(ADDRESS_WINDOW, 32'(WINDOW_RESET), "WINDOW");

    // counters and the write-one-to-clear error register
    work = new_stream();
    work.add_block(short_block(0, 3, 0));
    work.push_beat(plain_beat(KIND_RESERVED));
    work.add_block(short_block(256, 1, 1));
    run_stream(work, 3000);
    expect_read(ADDRESS_NZ_COUNT, 32'(work.records), "NZ_COUNT");
    expect_read(ADDRESS_ROW_COUNT, 32'(work.expected.size()), "ROW_COUNT");
    expect_read(ADDRESS_ERROR, 32'h2, "ERROR after a reserved beat");
    expect_write(ADDRESS_ERROR, 32'h0, "ERROR write of zero");
    expect_read(ADDRESS_ERROR, 32'h2, "ERROR after writing zero");
    expect_write(ADDRESS_ERROR, 32'hD, "ERROR write of other bits");
    expect_read(ADDRESS_ERROR, 32'h2, "ERROR after writing ones to other bits");
    expect_write(ADDRESS_ERROR, 32'h2, "ERROR clear");
    expect_read(ADDRESS_ERROR, 32'h0, "ERROR after clearing");

    // a small window still lets an ordered stream through
    expect_write(ADDRESS_WINDOW, 32'd4, "WINDOW");
    work = new_stream();
    work.window = 4;
    work.add_block(short_block(0, 2, 0));
    run_stream(work, 3000);
    expect_read(ADDRESS_ERROR, 32'h0, "ERROR after an ordered stream under a window of 4");
    expect_write(ADDRESS_WINDOW, 32'(WINDOW_RESET), "WINDOW");
  endtask

  task automatic wait_sums(int count);
    int waited;
    waited = 0;
    while (rs_next < count && waited < 20000) begin
      @(posedge core_clk);
      waited = waited + 1;
    end
  endtask

  // a transfer whose address phase ends at the first edge after a fabric reset is ignored with OKAY
  // and read data 0; one that ends at the third edge is carried out
  task automatic first_cycles_after_fabric_reset(bit write_first, string what);
    if (write_first) begin
      ahb_transfer(1'b1, ADDRESS_SCRATCH, 3'd2, 32'h600D_0001, 1'b1, 1'b1);
      if (ahb_error) begin
        fail($sformatf("%s: write in the first cycle after it got ERROR, expected OKAY", what));
      end
      #(DRIVE_DELAY);
      ahb_transfer(1'b0, ADDRESS_SCRATCH, 3'd2, 32'd0, 1'b1, 1'b1);
      if (ahb_error || ahb_rdata != 32'd0) begin
        fail($sformatf("%s: SCRATCH read at the third edge after it: error %b data %h; the write before must be ignored", what, ahb_error, ahb_rdata));
      end
    end else begin
      ahb_transfer(1'b0, ADDRESS_ID, 3'd2, 32'd0, 1'b1, 1'b1);
      if (ahb_error || ahb_rdata != 32'd0) begin
        fail($sformatf("%s: ID read in the first cycle after it: error %b data %h, expected an ignored read, OKAY and 0", what, ahb_error, ahb_rdata));
      end
      #(DRIVE_DELAY);
      ahb_transfer(1'b1, ADDRESS_SCRATCH, 3'd2, 32'h600D_0002, 1'b1, 1'b1);
      if (ahb_error) begin
        fail($sformatf("%s: write at the third edge after it got ERROR", what));
      end
      expect_read(ADDRESS_SCRATCH, 32'h600D_0002, $sformatf("SCRATCH written at the third edge after the %s", what));
    end
    expect_write(ADDRESS_SCRATCH, 32'd0, "SCRATCH");
  endtask

  // each reset alone in mid-traffic and both together, at their minimum lengths, with an
  // access and a beat in the first cycle after each reset ends
  task automatic test_reset();
    spmv_stream work;
    spmv_stream next;
    realtime start;
    real length;
    logic [31:0] value;
    latency_check = 1'b1;

    // core reset alone
    work = new_stream();
    work.add_block(random_block(0, 16, -1));
    work.add_block(random_block(256, 16, -1));
    work.add_block(short_block(512, 2, 1));
    load_stream(work);
    expect_write(ADDRESS_SCRATCH, 32'h1234_5678, "SCRATCH");
    // the latency limit holds with the registers at their reset values
    latency_check = 1'b0;
    expect_write(ADDRESS_WINDOW, 32'd40, "WINDOW");
    wait_sums(300);
    next = new_stream();
    next.add_block(random_block(0, 16, -1));
    next.add_block(short_block(256, 1, 2));
    @(negedge core_clk);
    #(core_period / 5.0);
    start = $realtime;
    length = CORE_RESET_CORE_CYCLES * core_period;
    core_rst_n = 1'b0;
    fork
      begin
        repeat (3) begin
          @(posedge fabric_clk);
        end
        ahb_read(ADDRESS_WINDOW);
        if (!ahb_error) begin
          fail("WINDOW read in core reset got OKAY, expected ERROR");
        end
      end
      begin
        #(length - core_period);
        load_stream(next);
      end
    join
    #(start + length - $realtime);
    core_rst_n = 1'b1;
    start = $realtime;
    ahb_transfer(1'b0, ADDRESS_WINDOW, 3'd2, 32'd0, 1'b1, 1'b1);
    if (!ahb_error && ahb_rdata != 32'(WINDOW_RESET)) begin
      fail($sformatf("WINDOW read in the first fabric cycle after the core reset: %h", ahb_rdata));
    end
    // core_ready rises within 3 core and 3 fabric cycles of the release
    if ($realtime < start + 3.0 * core_period + 3.0 * fabric_period) begin
      #(start + 3.0 * core_period + 3.0 * fabric_period - $realtime);
    end
    ahb_read(ADDRESS_STATUS);
    if (ahb_error || !ahb_rdata[0]) begin
      fail($sformatf("STATUS %h, error %b, 3 core and 3 fabric cycles after the core reset; core_ready must have risen", ahb_rdata, ahb_error));
    end
    wait_core_ready();
    latency_check = 1'b1;
    expect_read(ADDRESS_WINDOW, 32'(WINDOW_RESET), "WINDOW after the core reset");
    expect_read(ADDRESS_SCRATCH, 32'h1234_5678, "SCRATCH across a core reset");
    expect_read(ADDRESS_ERROR, 32'd0, "ERROR after the core reset");
    drain(3000);
    expect_read(ADDRESS_NZ_COUNT, 32'(next.records), "NZ_COUNT after the core reset");
    expect_read(ADDRESS_ROW_COUNT, 32'(next.expected.size()), "ROW_COUNT after the core reset");

    // fabric reset alone: the stream and the core registers go on untouched
    work = new_stream();
    work.add_block(random_block(0, 16, -1));
    work.push_beat(plain_beat(KIND_RESERVED));
    work.add_block(random_block(256, 16, -1));
    work.add_block(short_block(512, 3, 0));
    load_stream(work);
    expect_write(ADDRESS_SCRATCH, 32'hCAFE_F00D, "SCRATCH");
    wait_sums(300);
    expect_read(ADDRESS_ERROR, 32'h2, "ERROR after a reserved beat");
    @(negedge fabric_clk);
    #(fabric_period / 3.0);
    start = $realtime;
    length = FABRIC_RESET_FABRIC_CYCLES * fabric_period;
    fabric_rst_n = 1'b0;
    @(posedge fabric_clk);
    @(posedge fabric_clk);
    ahb_transfer(1'b1, ADDRESS_SCRATCH, 3'd2, 32'hDEAD_DEAD, 1'b0);
    #(start + length - $realtime);
    fabric_rst_n = 1'b1;
    first_cycles_after_fabric_reset(1'b1, "fabric reset");
    expect_read(ADDRESS_ERROR, 32'h2, "ERROR across a fabric reset");
    expect_write(ADDRESS_ERROR, 32'h2, "ERROR clear");
    drain(3000);
    expect_read(ADDRESS_NZ_COUNT, 32'(next.records + work.records), "NZ_COUNT across a fabric reset");
    expect_read(ADDRESS_ERROR, 32'd0, "ERROR after the fabric reset");

    // both together
    work = new_stream();
    work.add_block(random_block(0, 16, -1));
    work.add_block(short_block(256, 2, 0));
    load_stream(work);
    latency_check = 1'b0;
    expect_write(ADDRESS_PACE, 32'h0000_3A29, "PACE");
    wait_sums(300);
    next = new_stream();
    next.add_block(short_block(0, 3, 0));
    next.add_block(random_block(256, 16, -1));
    @(negedge core_clk);
    #(core_period / 7.0);
    start = $realtime;
    length = CORE_RESET_CORE_CYCLES * core_period;
    if (length < FABRIC_RESET_FABRIC_CYCLES * fabric_period) begin
      length = FABRIC_RESET_FABRIC_CYCLES * fabric_period;
    end
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    #(length - core_period);
    load_stream(next);
    #(start + length - $realtime);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    first_cycles_after_fabric_reset(1'b0, "both resets");
    wait_core_ready();
    latency_check = 1'b1;
    expect_read(ADDRESS_PACE, PACE_RESET, "PACE after both resets");
    drain(3000);
    expect_read(ADDRESS_NZ_COUNT, 32'(next.records), "NZ_COUNT after both resets");

    // a longer core reset: the core side refuses, the fabric side answers
    work = new_stream();
    work.add_block(short_block(0, 2, 0));
    load_stream(work);
    wait_sums(50);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (4) begin
      @(posedge fabric_clk);
    end
    ahb_read(ADDRESS_STATUS);
    if (ahb_error || ahb_rdata[0]) begin
      fail($sformatf("STATUS in core reset: error %b, value %h, expected core_ready low", ahb_error, ahb_rdata));
    end
    ahb_write(ADDRESS_WINDOW, 32'd99);
    if (!ahb_error) begin
      fail("WINDOW write in core reset got OKAY");
    end
    ahb_read(ADDRESS_NZ_COUNT);
    if (!ahb_error) begin
      fail("NZ_COUNT read in core reset got OKAY");
    end
    expect_read(ADDRESS_ID, ID_VALUE, "ID in core reset");
    next = new_stream();
    next.add_block(short_block(0, 1, 1));
    load_stream(next);
    repeat (40) begin
      @(posedge core_clk);
    end
    core_rst_n = 1'b1;
    wait_core_ready();
    expect_read(ADDRESS_WINDOW, 32'(WINDOW_RESET), "WINDOW after a write refused in core reset");
    drain(3000);
    report_latency();
    value = 0;
  endtask

  // a core reset swept across the handshake of a core-side access, then a fabric reset
  task automatic test_handshake();
    logic [31:0] value;
    for (int step = 0; step < 28; step++) begin
      fork
        ahb_transfer(1'b1, ADDRESS_WINDOW, 3'd2, 32'(100 + step));
        begin
          @(ahb_address_taken);
          #(step * core_period / 2.0);
          core_reset_pulse(CORE_RESET_CORE_CYCLES);
        end
      join
      wait_core_ready();
      expect_read(ADDRESS_WINDOW, 32'(WINDOW_RESET), $sformatf("WINDOW after a core reset %0d half cycles into a write", step));
      expect_write(ADDRESS_WINDOW, 32'(200 + step), "WINDOW after a sweep step");
      expect_read(ADDRESS_WINDOW, 32'(200 + step), "WINDOW after a sweep step");
    end
    for (int step = 0; step < 28; step++) begin
      fork
        ahb_transfer(1'b0, ADDRESS_PACE, 3'd2, 32'd0);
        begin
          @(ahb_address_taken);
          #(step * core_period / 2.0);
          core_reset_pulse(CORE_RESET_CORE_CYCLES);
        end
      join
      if (!ahb_error && ahb_rdata != PACE_RESET) begin
        fail($sformatf("PACE read across a core reset %0d half cycles in: %h", step, ahb_rdata));
      end
      wait_core_ready();
      expect_read(ADDRESS_PACE, PACE_RESET, "PACE after a sweep step");
    end

    // fabric reset across a core-side write: the old or the new value, and the next access works
    for (int step = 0; step < 20; step++) begin
      expect_write(ADDRESS_WINDOW, 32'd50, "WINDOW previous a fabric reset");
      fork
        ahb_transfer(1'b1, ADDRESS_WINDOW, 3'd2, 32'(300 + step), 1'b0);
        begin
          @(ahb_address_taken);
          #(step * fabric_period / 2.0 + 0.25);
          fabric_reset_pulse(FABRIC_RESET_FABRIC_CYCLES);
        end
      join
      // transfers whose address phase ends by the second edge after the reset are ignored
      repeat (2) begin
        @(posedge fabric_clk);
      end
      ahb_read(ADDRESS_WINDOW);
      value = ahb_rdata;
      if (ahb_error || (value != 32'd50 && value != 32'(300 + step))) begin
        fail($sformatf("WINDOW after a fabric reset %0d half cycles into a write: %h, error %b", step, value, ahb_error));
      end
      expect_write(ADDRESS_WINDOW, 32'(60 + step), "WINDOW after a fabric reset");
      expect_read(ADDRESS_WINDOW, 32'(60 + step), "WINDOW after a fabric reset");
    end
  endtask

  // offer beats that BIST must refuse
  task automatic offer_in_bist();
    @(negedge core_clk);
    driving = 1'b0;
    nz_valid = 1'b1;
    nz_kind = KIND_HEADER;
    nz_keep = 4'd0;
    nz_data = '0;
    nz_data[16] = 1'b1;
    x_valid = 1'b1;
    x_data = '0;
  endtask

  task automatic run_bist(logic [22:0] expected_fail);
    int waited;
    bit fail_before;
    bit fail_two_before;
    @(negedge core_clk);
    mbist_en = 1'b1;
    offer_in_bist();
    bist_running = 1'b1;
    waited = 0;
    fail_before = 1'b0;
    fail_two_before = 1'b0;
    while (!mbist_done && waited < 20000) begin
      fail_two_before = fail_before;
      fail_before = mbist_fail;
      @(posedge core_clk);
      waited = waited + 1;
    end
    $display("bist: mbist_done after %0d cycles, mbist_fail %b, a cycle before %b, two cycles before %b", waited, mbist_fail, fail_before,
             fail_two_before);
    if (!mbist_done || waited > 6000) begin
      fail($sformatf("mbist_done rose %0d cycles after mbist_en, limit 6000", waited));
    end
    if (mbist_fail != (expected_fail != 23'd0)) begin
      fail($sformatf("mbist_fail %b, expected %b", mbist_fail, expected_fail != 23'd0));
    end
    // STATUS takes the two outputs through separate synchronizers, so a failing run must show fail
    // before done
    if (expected_fail != 23'd0 && mbist_done && !fail_before) begin
      fail("mbist_done rose while mbist_fail was still low in the cycle before, so STATUS can read done without fail");
    end
    // and it rises exactly one cycle ahead
    if (mbist_done && fail_two_before) begin
      fail("mbist_fail was high two cycles before mbist_done rose, expected one cycle ahead of it");
    end
    expect_read(ADDRESS_BIST_FAIL, 32'(expected_fail), "BIST_FAIL");
    expect_read(ADDRESS_STATUS, {29'd0, expected_fail != 23'd0, 2'b11}, "STATUS after BIST");
    @(negedge core_clk);
    mbist_en = 1'b0;
    bist_running = 1'b0;
    nz_valid = 1'b0;
    x_valid = 1'b0;
    repeat (4) begin
      @(posedge core_clk);
    end
    if (mbist_done || mbist_fail) begin
      fail($sformatf("mbist_done %b mbist_fail %b after mbist_en fell", mbist_done, mbist_fail));
    end
    expect_read(ADDRESS_STATUS, 32'h1, "STATUS after mbist_en fell");
  endtask

  // BIST between streams, with the core reset that must follow it, and a run cut by a core reset
  task automatic test_bist();
    spmv_stream work;
    realtime start;
    work = new_stream();
    work.add_block(random_block(0, 16, -1));
    run_stream(work, 3000);
    run_bist(23'd0);

    work = new_stream();
    work.add_block(random_block(256, 16, -1));
    work.add_block(short_block(512, 2, 1));
    core_reset_with(work);
    drain(3000);

    @(negedge core_clk);
    mbist_en = 1'b1;
    offer_in_bist();
    bist_running = 1'b1;
    repeat (2000) begin
      @(posedge core_clk);
    end
    @(negedge core_clk);
    #(core_period / 5.0);
    start = $realtime;
    core_rst_n = 1'b0;
    bist_running = 1'b0;
    repeat (2) begin
      @(posedge core_clk);
    end
    if (mbist_done || mbist_fail) begin
      fail($sformatf("core reset in a BIST run: mbist_done %b mbist_fail %b", mbist_done, mbist_fail));
    end
    mbist_en = 1'b0;
    nz_valid = 1'b0;
    x_valid = 1'b0;
    #(start + CORE_RESET_CORE_CYCLES * core_period - $realtime);
    core_rst_n = 1'b1;
    wait_core_ready();
    expect_read(ADDRESS_BIST_FAIL, 32'd0, "BIST_FAIL after a core reset");
    run_bist(23'd0);

    work = new_stream();
    work.add_block(short_block(0, 3, 0));
    core_reset_with(work);
    drain(3000);
  endtask

  task automatic test_bist_stuck();
    logic [31:0] expected_fail;
    if (!$value$plusargs("bist_expect=%h", expected_fail) || expected_fail == 32'd0) begin
      fail("the stuck-macro run needs +bist_expect=<BIST_FAIL value>");
    end
    run_bist(expected_fail[22:0]);
  endtask

  // stop offering beats and reset the core domain, or both, so that a stalled case does not run into
  // the next
  task automatic restart_core(bit both = 1'b0);
    @(negedge core_clk);
    driving = 1'b0;
    nz_valid = 1'b0;
    x_valid = 1'b0;
    #(core_period / 5.0);
    if (both) begin
      both_reset_pulse();
    end else begin
      core_reset_pulse(CORE_RESET_CORE_CYCLES);
    end
    wait_core_ready();
  endtask

  // rows of one nonzero, rows 0 to 15 in one pass and the others in a second pass over the same segment
  function automatic spmv_block two_pass_single_block(int block_row, int segment);
    spmv_block block;
    block = new(block_row);
    for (int offset = 0; offset < BLOCK_ROWS; offset++) begin
      add_row(block, offset, 1, 0, segment);
    end
    block.add_pass(segment, 0, 15);
    block.add_pass(segment, 16, BLOCK_ROWS - 1);
    return block;
  endfunction

  // rows of lane 0 up to row 127 with two nonzeros each, in a pass of their own sent four records a
  // beat, so every final record of it is in order and behind a record of its lane; the other rows
  // with one nonzero in a second pass over the block
  function automatic spmv_block lane_beat_block(int block_row, int segment);
    spmv_block block;
    block = new(block_row);
    for (int offset = 0; offset < BLOCK_ROWS; offset++) begin
      if (offset < 128 && offset % LANES == 0) begin
        add_row(block, offset, 2, 0, segment);
      end else begin
        add_row(block, offset, 1, 0, segment + 1);
      end
    end
    block.add_pass(segment, 0, 127, 1'b1);
    block.add_pass(segment + 1, 0, BLOCK_ROWS - 1);
    return block;
  endfunction

  // in-order final records of the pass whose header is beat first with an earlier record of their
  // lane in their beat; the block's first final record is in order
  function automatic int lane_followers(spmv_stream work, spmv_block block, int first);
    int seen[int];
    int high;
    int followers;
    high = -1;
    followers = 0;
    for (int index = first + 1; index < work.nz.size() && work.nz[index].kind != KIND_HEADER; index++) begin
      if (work.nz[index].kind != KIND_NONZERO) begin
        continue;
      end
      for (int slot = 0; slot < LANES; slot++) begin
        int offset;
        bit behind;
        if (!work.nz[index].keep[slot]) begin
          continue;
        end
        offset = int'(work.nz[index].data[128 * slot + 96 +: 32]) - block.block_row;
        seen[offset] = seen.exists(offset) ? seen[offset] + 1 : 1;
        behind = 1'b0;
        for (int earlier = 0; earlier < slot; earlier++) begin
          if (work.nz[index].keep[earlier] && work.nz[index].data[128 * earlier + 96 +: 2] == 2'(offset)) begin
            behind = 1'b1;
          end
        end
        if (seen[offset] == block.rows[offset].size() && offset > high) begin
          high = offset;
          if (behind) begin
            followers = followers + 1;
          end
        end
      end
    end
    return followers;
  endfunction

  // LAT equal to PACE_LIMIT: an in-order final record never waits, and a late one holds those behind it
  // only until D is back at PACE_LIMIT; each value after both resets, on in-order rows, a late long row
  // and a pass of tokens. Then, with W at 256, beats of lane 0's records alone: an in-order final record
  // behind one of its lane waits for D to reach 0, and admitting it sets D to LAT, so n of them take at
  // least (n - 1) LAT cycles from the pass's header to the last sum of their rows.
  task automatic test_pace_equal();
    logic [31:0] paces[6];
    paces = '{32'h0000_0000, 32'h0000_0101, 32'h0000_0F0F, 32'h0000_1010, 32'h0000_2929, 32'h0000_3636};
    foreach (paces[index]) begin
      spmv_stream work;
      spmv_block block;
      spmv_block lane_block;
      int followers;
      int failed;
      restart_core(1'b1);
      failed = errors;
      expect_write(ADDRESS_PACE, paces[index], "PACE");
      expect_read(ADDRESS_PACE, paces[index], "PACE");
      work = new_stream();
      work.add_block(two_pass_single_block(0, 0));
      work.add_block(late_long_block(256));
      block = new(512);
      add_row(block, 100, 4, 0, 3);
      block.add_full_passes();
      work.add_block(block);
      work.add_block(short_block(768, 2, 1));
      run_stream(work, 3000);
      expect_read(ADDRESS_ERROR, 32'd0, "ERROR after the stream");
      $display("pace_equal: PACE %h, %0d of %0d beats and %0d of %0d sums taken, %0d errors", paces[index], nz_next, work.nz.size(),
               rs_next, work.expected.size(), errors - failed);

      expect_write(ADDRESS_WINDOW, 32'd256, "WINDOW");
      work = new_stream();
      work.window = 256;
      lane_block = lane_beat_block(1024, 5);
      work.add_block(lane_block);
      followers = lane_followers(work, lane_block, 0);
      run_stream(work, 3000);
      expect_read(ADDRESS_ERROR, 32'd0, "ERROR after the lane 0 stream");
      if (paces[index][7:0] == paces[index][15:8] && nz_accept.exists(0) && sum_leave.exists(124)) begin
        int taken;
        int least;
        taken = int'(sum_leave[124] - nz_accept[0]);
        least = (followers - 1) * int'(paces[index][7:0]);
        $display("pace_equal: PACE %h, %0d final records behind one of their lane, %0d cycles from the header to row 124, at least %0d",
                 paces[index], followers, taken, least);
        if (taken < least) begin
          fail($sformatf("PACE %h: %0d final records behind a record of their lane left in %0d cycles, the pacing rule needs at least %0d",
                         paces[index], followers, taken, least));
        end
      end
    end
  endtask

  // beats of the stream from first to first + count - 1, all nonzero beats, built again from rows: each
  // row number puts that row's next record into slot (row mod 4), and -1 closes a beat; a row whose final
  // record was in those beats has it in the last new beat holding the row
  function automatic void reshape_beats(spmv_stream work, int first, int count, int rows[$]);
    record_t pool[int][$];
    bit final_here[int];
    int final_at[int];
    beat_t built[$];
    beat_t beat;
    int x_wait;
    x_wait = work.nz_x_wait[first];
    for (int index = first; index < first + count; index++) begin
      for (int slot = 0; slot < LANES; slot++) begin
        if (work.nz[index].keep[slot]) begin
          record_t record;
          record = work.nz[index].data[128 * slot +: 128];
          pool[int'(record.row)].push_back(record);
        end
      end
    end
    foreach (work.expected[entry]) begin
      if (work.expected[entry].final_beat >= first && work.expected[entry].final_beat < first + count) begin
        final_here[int'(work.expected[entry].row)] = 1'b1;
      end
    end
    beat.kind = KIND_NONZERO;
    beat.keep = 4'd0;
    beat.data = '0;
    foreach (rows[index]) begin
      if (rows[index] < 0) begin
        built.push_back(beat);
        beat.keep = 4'd0;
        beat.data = '0;
      end else begin
        int slot;
        slot = rows[index] % LANES;
        if (!pool.exists(rows[index]) || pool[rows[index]].size() == 0 || beat.keep[slot]) begin
          fail($sformatf("bench: row %0d has no record left for slot %0d of a reshaped beat", rows[index], slot));
          return;
        end
        beat.data[128 * slot +: 128] = pool[rows[index]].pop_front();
        beat.keep[slot] = 1'b1;
        if (final_here.exists(rows[index]) && pool[rows[index]].size() == 0) begin
          final_at[rows[index]] = first + built.size();
        end
      end
    end
    foreach (pool[row]) begin
      if (pool[row].size() != 0) begin
        fail($sformatf("bench: %0d records of row %0d left out of the reshaped beats", pool[row].size(), row));
      end
    end
    repeat (count) begin
      work.nz.delete(first);
      work.nz_x_wait.delete(first);
    end
    foreach (built[index]) begin
      work.nz.insert(first + index, built[index]);
      work.nz_x_wait.insert(first + index, x_wait);
    end
    foreach (work.expected[entry]) begin
      if (final_at.exists(int'(work.expected[entry].row))) begin
        work.expected[entry].final_beat = final_at[int'(work.expected[entry].row)];
      end else if (work.expected[entry].final_beat >= first + count) begin
        work.expected[entry].final_beat = work.expected[entry].final_beat + built.size() - count;
      end
    end
  endfunction

  // pointer beats moved as late as the stream allows: pointer beat p of a pass (p > 0) goes right
  // before the first nonzero beat after which the rows of its earlier pointer beats have at most left
  // records left in each lane, or before the first beat with a record of its own rows
  function automatic void late_pointers(spmv_stream work, int left);
    int order[$];
    int position;
    int moved[int];
    beat_t beats[$];
    int waits[$];
    position = 0;
    while (position < work.nz.size()) begin
      int header;
      int pointers[$];
      int nonzeros[$];
      int first_row;
      int remaining[LANES];
      header = position;
      first_row = int'(work.nz[header].data[63:32]) + int'(work.nz[header].data[7:0]);
      position = position + 1;
      while (position < work.nz.size() && work.nz[position].kind != KIND_HEADER) begin
        if (work.nz[position].kind == KIND_POINTER) begin
          pointers.push_back(position);
        end else begin
          nonzeros.push_back(position);
        end
        position = position + 1;
      end
      order.push_back(header);
      if (pointers.size() > 0) begin
        order.push_back(pointers[0]);
      end
      for (int next = 1; next <= pointers.size(); next++) begin
        // records of rows below first_row + 16 next still to come, per lane
        int limit;
        limit = first_row + POINTERS_PER_BEAT * next;
        for (int lane = 0; lane < LANES; lane++) begin
          remaining[lane] = 0;
        end
        foreach (nonzeros[index]) begin
          for (int slot = 0; slot < LANES; slot++) begin
            if (work.nz[nonzeros[index]].keep[slot] && int'(work.nz[nonzeros[index]].data[128 * slot + 96 +: 32]) < limit) begin
              remaining[int'(work.nz[nonzeros[index]].data[128 * slot + 96 +: 32]) % LANES]++;
            end
          end
        end
        while (nonzeros.size() > 0) begin
          bit ready;
          bit own;
          ready = 1'b1;
          own = 1'b0;
          for (int lane = 0; lane < LANES; lane++) begin
            if (remaining[lane] > left) begin
              ready = 1'b0;
            end
          end
          for (int slot = 0; slot < LANES; slot++) begin
            if (work.nz[nonzeros[0]].keep[slot] && int'(work.nz[nonzeros[0]].data[128 * slot + 96 +: 32]) >= limit) begin
              own = 1'b1;
            end
          end
          if ((ready || own) && next < pointers.size()) begin
            break;
          end
          for (int slot = 0; slot < LANES; slot++) begin
            if (work.nz[nonzeros[0]].keep[slot] && int'(work.nz[nonzeros[0]].data[128 * slot + 96 +: 32]) < limit) begin
              remaining[int'(work.nz[nonzeros[0]].data[128 * slot + 96 +: 32]) % LANES]--;
            end
          end
          order.push_back(nonzeros.pop_front());
        end
        if (next < pointers.size()) begin
          order.push_back(pointers[next]);
        end
      end
    end
    foreach (order[index]) begin
      moved[order[index]] = index;
      beats.push_back(work.nz[order[index]]);
      waits.push_back(work.nz_x_wait[order[index]]);
    end
    if (order.size() != work.nz.size()) begin
      fail($sformatf("bench: %0d of %0d beats kept when the pointer beats were moved", order.size(), work.nz.size()));
    end
    work.nz = beats;
    work.nz_x_wait = waits;
    foreach (work.expected[entry]) begin
      if (work.expected[entry].final_beat >= 0) begin
        work.expected[entry].final_beat = moved[work.expected[entry].final_beat];
      end
    end
  endfunction

  // Pacing of two in-order final records admitted in one cycle, at LAT equal to PACE_LIMIT (0x2929): an
  // in-order final record sets D to max(D + min(s - H, 0), 41) = 41 and never waits, so with slot k
  // carrying lane k every nonzero beat is taken in the cycle it is offered. Three blocks, each one pass
  // over rows 0 to 255, every row first and final with count nonzeros; each pointer beat is sent when the
  // rows already pointed have 16 records left in each lane.
  task automatic run_pace_rate(int count);
    spmv_stream work;
    int beats;
    int failed;
    longint stalled;
    restart_core(1'b1);
    failed = errors;
    expect_write(ADDRESS_PACE, 32'h0000_2929, "PACE");
    work = new_stream();
    for (int index = 0; index < 3; index++) begin
      spmv_block block;
      block = new(BLOCK_ROWS * index);
      for (int offset = 0; offset < BLOCK_ROWS; offset++) begin
        add_row(block, offset, count, 0, 20 + index);
      end
      block.add_pass(20 + index, 0, BLOCK_ROWS - 1);
      work.add_block(block);
    end
    late_pointers(work, 16);
    beats = 0;
    foreach (work.nz[index]) begin
      if (work.nz[index].kind == KIND_NONZERO) begin
        beats++;
      end
    end
    offered_cycles = 0;
    kept_records = 0;
    stall_first = -1;
    stall_last = -1;
    stall_first_beat = -1;
    measuring = 1'b1;
    run_stream(work, 3000);
    measuring = 1'b0;
    expect_read(ADDRESS_ERROR, 32'd0, "ERROR after the stream");
    stalled = offered_cycles - beats;
    $display("pace_rate: rows of %0d, %0d of %0d offered cycles stalled, %0.4f nonzeros per offered cycle, %0d of %0d sums, %0d errors",
             count, stalled, offered_cycles, offered_cycles > 0 ? real'(kept_records) / real'(offered_cycles) : 0.0,
             rs_next, work.expected.size(), errors - failed);
    if (stalled != 0 || kept_records != 4 * beats) begin
      fail($sformatf("pacing, two in-order final records in one cycle: at PACE 2929 rows 0 to 767 of %0d nonzeros, slot k lane k, must be taken at 4 nonzeros a cycle; %0d of %0d offered cycles stalled, the first at cycle %0d (beat %0d), the last at cycle %0d",
                     count, stalled, offered_cycles, stall_first, stall_first_beat, stall_last));
    end
  endtask

  // one call of each timed task, since the simulator's build copies a timed task into every place that
  // calls it
  task automatic test_pace_rate();
    int counts[2];
    counts = '{8, 16};
    foreach (counts[index]) begin
      run_pace_rate(counts[index]);
    end
  endtask

  // offer beats first to first + count - 1 of a stream held back at first: its queue ends at first until
  // they are put back; returns the cycle in which the first of them is offered
  task automatic release_beats(spmv_stream work, beat_t held[$], int first, int count, output longint offered);
    for (int index = 0; index < count; index++) begin
      work.nz.push_back(held[first + index]);
    end
    offered = -1;
    while (offered < 0) begin
      @(negedge core_clk);
      if (nz_valid && nz_next == first) begin
        offered = cycle;
      end else if (nz_next > first) begin
        fail($sformatf("bench: beat %0d was taken before it was seen offered", first));
        offered = 0;
      end
    end
  endtask

  task automatic wait_taken(int position);
    int waited;
    waited = 0;
    while (!nz_accept.exists(position) && waited < 3000) begin
      @(negedge core_clk);
      waited++;
    end
  endtask

  // beats of the held stream are put back from its queue position up to the next header (or the end)
  function automatic int pass_end(beat_t held[$], int first);
    int position;
    position = first + 1;
    while (position < held.size() && held[position].kind != KIND_HEADER) begin
      position++;
    end
    return position;
  endfunction

  // acceptance cycles of beats first to first + 3, each expected at offered + delay[k]
  function automatic void expect_taken(string what, int first, longint offered, int delay[4]);
    string seen;
    bit wrong;
    seen = "";
    wrong = 1'b0;
    for (int index = 0; index < 4; index++) begin
      longint taken;
      taken = nz_accept.exists(first + index) ? nz_accept[first + index] : -1;
      seen = {seen, $sformatf(" %0d", taken)};
      if (taken != offered + delay[index]) begin
        wrong = 1'b1;
      end
    end
    $display("%s: offered from cycle %0d, taken at cycles%s, expected%s", what, offered, seen,
             $sformatf(" %0d %0d %0d %0d", offered + delay[0], offered + delay[1], offered + delay[2], offered + delay[3]));
    if (wrong) begin
      fail($sformatf("%s: beats offered back to back from cycle %0d taken at cycles%s, expected %0d %0d %0d %0d", what, offered, seen,
                     offered + delay[0], offered + delay[1], offered + delay[2], offered + delay[3]));
    end
  endfunction

  // Registers at reset (LAT 41, PACE_LIMIT 54), W 16. Block 0: a pass over rows 0 to 15, one nonzero a
  // row, all final; 200 idle cycles, so D is 0; a pass over rows 16 to 31: row 16 and row 30 one nonzero,
  // final, rows 17 to 29 count 0, not final, row 31 three nonzeros, not final; then a pass over rows 17 to
  // 29, one nonzero each, and one over rows 31 to 255, row 31's last nonzero and one for each other row.
  // 40 cycles after the second pass's pointer beat is taken, beat b holds row 16 in slot 0 and row 30 in
  // slot 2, and beats b + 1 to b + 3 one record of row 31 each in slot 3, offered from cycle t.
  // Row 16 sets D to max(0 + min(s - H, 13), 41) = 41 and H to 16; row 30, applied after it in slot
  // order, sets D to max(41 + min(14, 13), 41) = 54 <= 54, so beat b is taken at t and b + 1 to b + 3 at
  // t + 1, t + 2 and t + 3 (non-final records never wait).
  // test_pace_pair, above; test_pace_pair_wait:
  // Registers at reset (LAT 41, PACE_LIMIT 54), W 16. After 200 idle cycles (D is 0), a pass over rows
  // 16 to 31 of block 0: rows 16, 26 and 31 one nonzero, final, row 29 two nonzeros, not final, the
  // others count 0, not final; rows 17 to 25, rows 27 to 30 and rows 32 to 255 follow in three passes. Beats a = {row 16}, b = {row 26 in slot 2, row 31 in slot 3}, then
  // {row 29} twice, back to back from cycle t. Row 16 at t sets D to 41 and H to 16; at t + 1 D is 40,
  // row 26 sets D1 = max(40 + min(10, 13), 41) = 50 and H to 26, and row 31 needs
  // max(50 + min(5, 13), 41) = 55 > 54, so it waits one cycle (D 49, new D 54), though D alone
  // (40 + min(15, 13) = 53) would let it in. Beat b is admitted over two cycles: the port takes the beat
  // behind it at t + 2, while row 31 waits, and nz_ready falls for the one cycle after the wait, so the
  // four beats are taken at t, t + 1, t + 2 and t + 4 (a beat that waits one cycle at admission shows at
  // the port as a gap behind the beat that follows it).
  // the block of test_pace_pair (wait_case 0) or test_pace_pair_wait (wait_case 1), as described above each
  function automatic spmv_block pace_pair_block(bit wait_case);
    spmv_block block;
    if (!wait_case) begin
      block = new(0);
      for (int offset = 0; offset < BLOCK_ROWS; offset++) begin
        if (offset == 31) begin
          add_row(block, offset, 3, 0, 31);
          add_row(block, offset, 1, 0, 33);
        end else if (offset == 16 || offset == 30) begin
          add_row(block, offset, 1, 0, 31);
        end else if (offset > 16 && offset < 30) begin
          add_row(block, offset, 1, 0, 32);
        end else if (offset < 16) begin
          add_row(block, offset, 1, 0, 30);
        end else begin
          add_row(block, offset, 1, 0, 33);
        end
      end
      block.add_pass(30, 0, 15);
      block.add_pass(31, 16, 31);
      block.add_pass(32, 17, 29);
      block.add_pass(33, 31, BLOCK_ROWS - 1);
    end else begin
      block = new(0);
      for (int offset = 0; offset < BLOCK_ROWS; offset++) begin
        if (offset == 16 || offset == 26 || offset == 31) begin
          add_row(block, offset, 1, 0, 41);
        end else if (offset == 29) begin
          add_row(block, offset, 2, 0, 41);
          add_row(block, offset, 1, 0, 43);
        end else if (offset > 16 && offset < 26) begin
          add_row(block, offset, 1, 0, 42);
        end else if (offset > 26 && offset < 31) begin
          add_row(block, offset, 1, 0, 43);
        end else if (offset < 16) begin
          add_row(block, offset, 1, 0, 40);
        end else begin
          add_row(block, offset, 1, 0, 44);
        end
      end
      block.add_pass(40, 0, 15);
      block.add_pass(41, 16, 31);
      block.add_pass(42, 17, 25);
      block.add_pass(43, 27, 30);
      block.add_pass(44, 32, BLOCK_ROWS - 1);
    end
    return block;
  endfunction

  // the timed part of both, run once from one place
  task automatic run_pace_pair(bit wait_case);
    string name;
    spmv_stream work;
    beat_t held[$];
    int rows[$];
    int pass_b;
    int records_b;
    int failed;
    longint offered;
    restart_core(1'b1);
    failed = errors;
    expect_read(ADDRESS_PACE, PACE_RESET, "PACE at reset");
    expect_read(ADDRESS_WINDOW, 32'(WINDOW_RESET), "WINDOW at reset");
    work = new_stream();
    work.add_block(pace_pair_block(wait_case));
    // the second pass: header, pointer beat, then its nonzero beats
    pass_b = pass_end(work.nz, 0);
    records_b = pass_b + 2;
    if (!wait_case) begin
      rows = {16, 30, -1, 31, -1, 31, -1, 31, -1};
    end else begin
      rows = {16, -1, 26, 31, -1, 29, -1, 29, -1};
    end
    reshape_beats(work, records_b, pass_end(work.nz, pass_b) - records_b, rows);
    held = work.nz;
    work.nz = {};
    for (int index = 0; index < pass_b; index++) begin
      work.nz.push_back(held[index]);
    end
    load_stream(work);
    wait_taken(pass_b - 1);
    repeat (200) begin
      @(negedge core_clk);
    end
    release_beats(work, held, pass_b, 2, offered);
    wait_taken(pass_b + 1);
    repeat (40) begin
      @(negedge core_clk);
    end
    release_beats(work, held, records_b, held.size() - records_b, offered);
    drain(3000);
    expect_read(ADDRESS_ERROR, 32'd0, "ERROR after the stream");
    if (!wait_case) begin
      expect_taken("pace_pair: rows 16 and 30 in one beat, then row 31", records_b, offered, '{0, 1, 2, 3});
    end else begin
      expect_taken("pace_pair_wait: row 16, then rows 26 and 31 in one beat, then row 29", records_b, offered, '{0, 1, 2, 4});
    end
    name = wait_case ? "pace_pair_wait" : "pace_pair";
    $display("%s: %0d of %0d beats and %0d of %0d sums taken, %0d errors", name, nz_next, held.size(), rs_next, work.expected.size(),
             errors - failed);
  endtask

  task automatic test_pace_pairs();
    for (int wait_case = 0; wait_case < 2; wait_case++) begin
      run_pace_pair(1'(wait_case));
    end
  endtask

  // rows in groups of 16, each group in two passes: the first with rows of one nonzero and a long row
  // with first_count, first set and final clear; the second with that row alone and 48 more, four
  // records a beat if one_lane is set; the long row is one of the group's last four, in lane
  // (group mod 4). A first piece of 64 outlasts the load of the next pass's x segment, so the second
  // piece enters its lane right behind it.
  function automatic spmv_block second_piece_block(int block_row, int segment, bit one_lane, int first_count);
    spmv_block block;
    block = new(block_row);
    for (int group = 0; group < BLOCK_ROWS / 16; group++) begin
      int long_row;
      long_row = 16 * group + 12 + group % LANES;
      for (int offset = 16 * group; offset < 16 * group + 16; offset++) begin
        if (offset != long_row) begin
          add_row(block, offset, 1, 0, segment + 2 * group);
        end
      end
      add_row(block, long_row, first_count, 0, segment + 2 * group);
      add_row(block, long_row, 48, 0, segment + 2 * group + 1);
      block.add_pass(segment + 2 * group, 16 * group, 16 * group + 15);
      block.add_pass(segment + 2 * group + 1, long_row, long_row, one_lane);
    end
    return block;
  endfunction

  // row 16 with one nonzero in the pass of rows 0 to 31, final clear, and its last count nonzeros
  // alone in the next pass, four records a beat, after the 15 rows above it have finished
  function automatic spmv_block late_piece_block(int block_row, int count, int segment);
    spmv_block block;
    block = new(block_row);
    for (int offset = 0; offset < BLOCK_ROWS; offset++) begin
      if (offset != 16) begin
        add_row(block, offset, random.range(1, 2), 0, segment);
      end
    end
    add_row(block, 16, 1, 0, segment);
    add_row(block, 16, count, 0, segment + 1);
    block.add_pass(segment, 0, 31);
    block.add_pass(segment + 1, 16, 16, 1'b1);
    block.add_pass(segment, 32, BLOCK_ROWS - 1);
    return block;
  endfunction

  function automatic void report_blocks(string what, spmv_stream work);
    for (int index = 0; index < work.blocks; index++) begin
      if (block_latency.exists(stream_first_block + index)) begin
        $display("%s: block %0d (first row %0d) reaches %0d cycles", what, index, block_first_row[stream_first_block + index],
                 block_latency[stream_first_block + index]);
      end
    end
  endfunction

  // rows finished by a second piece, first clear, right behind their first, at the reset values
  task automatic run_piece_latency();
    spmv_stream work;
    restart_random();
    expect_read(ADDRESS_WINDOW, 32'(WINDOW_RESET), "WINDOW reset value");
    expect_read(ADDRESS_PACE, PACE_RESET, "PACE reset value");
    work = new_stream();
    work.add_block(second_piece_block(0, 100, 1'b1, 48));
    work.add_block(second_piece_block(256, 140, 1'b0, 64));
    work.add_block(late_piece_block(512, 96, 180));
    work.add_block(late_piece_block(768, 48, 182));
    work.add_block(late_piece_block(1024, 16, 184));
    $display("piece_latency: %0d blocks, %0d passes, %0d nonzeros, %0d nz beats", work.blocks, work.passes, work.records, work.nz.size());
    run_stream(work, 3000);
    expect_read(ADDRESS_ERROR, 32'd0, "ERROR after the second-piece stream");
    report_blocks("piece_latency", work);
  endtask

  task automatic test_piece_latency();
    latency_check = 1'b1;
    run_piece_latency();
    report_latency();
  endtask

  // row groups of 4 to 16 rows over one to four passes, each row split into pieces over some of them,
  // some ending in a long piece in the last pass, and passes sent four records of one lane a beat; no
  // row is empty, so no token stands in the stream
  function automatic int piece_count();
    int shape;
    shape = random.below(100);
    if (shape < 55) begin
      return random.range(1, 4);
    end else if (shape < 88) begin
      return random.range(5, 24);
    end
    return random.range(25, 64);
  endfunction

  function automatic spmv_block random_piece_block(int block_row, int segment_base);
    spmv_block block;
    int group_first;
    block = new(block_row);
    group_first = 0;
    while (group_first < BLOCK_ROWS) begin
      int group_last;
      int passes;
      group_last = group_first + random.range(4, 16) - 1;
      if (group_last >= BLOCK_ROWS) begin
        group_last = BLOCK_ROWS - 1;
      end
      passes = random.range(1, 4);
      for (int offset = group_first; offset <= group_last; offset++) begin
        bit long_last;
        long_last = random.chance(15);
        for (int pass = 0; pass < passes; pass++) begin
          if (pass == passes - 1 && long_last) begin
            add_row(block, offset, random.range(24, 64), 0, segment_base + pass);
          end else if (random.chance(55)) begin
            add_row(block, offset, piece_count(), 0, segment_base + pass);
          end
        end
        if (block.rows[offset].size() == 0) begin
          add_row(block, offset, piece_count(), 0, segment_base + random.below(passes));
        end
      end
      for (int pass = 0; pass < passes; pass++) begin
        block.add_pass(segment_base + pass, group_first, group_last, random.chance(40));
      end
      group_first = group_last + 1;
    end
    return block;
  endfunction

  // two blocks for each of seeds seeds from first_seed, registers at their reset values, rs_ready held high
  task automatic run_piece_random(int first_seed, int seeds);
    int worst;
    int worst_seed;
    latency_check = 1'b1;
    nz_stall_percent = 0;
    x_stall_percent = 0;
    withdraw_percent = 0;
    worst = 0;
    worst_seed = first_seed;
    for (int index = 0; index < seeds; index++) begin
      spmv_stream work;
      int first_block;
      int largest;
      random = new(64'(first_seed + index) * 64'd1000003 + 64'd29);
      work = new_stream();
      for (int block = 0; block < 2; block++) begin
        work.add_block(random_piece_block(BLOCK_ROWS * block, 8 * ((first_seed + index) % 100) + 4 * block));
      end
      first_block = blocks_loaded;
      run_stream(work, 3000);
      largest = 0;
      for (int block = first_block; block < blocks_loaded; block++) begin
        if (block_latency.exists(block) && block_latency[block] > largest) begin
          largest = block_latency[block];
        end
      end
      $display("piece_random: seed %0d, %0d passes, %0d nonzeros, %0d nz beats, reaches %0d cycles", first_seed + index, work.passes,
               work.records, work.nz.size(), largest);
      if (largest > worst) begin
        worst = largest;
        worst_seed = first_seed + index;
      end
    end
    expect_read(ADDRESS_ERROR, 32'd0, "ERROR after the random second-piece streams");
    $display("piece_random: largest %0d cycles, in seed %0d", worst, worst_seed);
  endtask

  task automatic test_piece_random();
    int seeds;
    if (!$value$plusargs("seeds=%d", seeds)) begin
      seeds = 1;
    end
    run_piece_random(seed, seeds);
    report_latency();
  endtask

  // rows of one nonzero in blocks of one pass each, slot k carrying lane k, with a run of empty rows;
  // a token counts for the window rule at its place in the stream, so a legal run sets no error
  task automatic run_token_run(int first, int length);
    spmv_stream work;
    logic [31:0] value;
    work = new_stream();
    for (int block_index = 0; block_index < 4; block_index++) begin
      spmv_block block;
      block = new(BLOCK_ROWS * block_index);
      for (int offset = 0; offset < BLOCK_ROWS; offset++) begin
        int row;
        row = BLOCK_ROWS * block_index + offset;
        if (row < first || row >= first + length) begin
          add_row(block, offset, 1, 0, 50 + block_index);
        end
      end
      block.add_full_passes();
      work.add_block(block);
    end
    restart_core();
    expect_read(ADDRESS_WINDOW, 32'(WINDOW_RESET), "WINDOW reset value");
    run_stream(work, 3000);
    read_error_register(value);
    $display("token_runs: %0d empty rows from row %0d, %0d of %0d sums, error register %h", length, first, rs_next, work.expected.size(), value);
    if (value != 32'd0) begin
      fail($sformatf("%0d empty rows from row %0d: ERROR reads %h, expected 0", length, first, value));
    end
  endtask

  task automatic run_token_runs();
    int lengths[11];
    lengths = '{300, 496, 505, 506, 507, 508, 509, 510, 511, 512, 600};
    // blocks 1 and 2 empty, between two blocks of one nonzero a row
    run_token_run(256, 512);
    foreach (lengths[index]) begin
      run_token_run(296, lengths[index]);
    end
  endtask

  task automatic test_token_runs();
    latency_check = 1'b1;
    run_token_runs();
    report_latency();
  endtask

  // a fabric reset started in steps of a quarter fabric cycle after a core-side read is posted; at the
  // assertion the master puts four writes to PACE on the bus, the first waiting behind the read's data
  // phase, in which HWDATA holds other data, so that every write's address phase ends inside the reset;
  // the read is dropped and the writes are ignored, so no core-side register changes
  task automatic test_fabric_reset_read();
    int changed;
    changed = 0;
    $display("fabric_reset_read: core_clk %0.3f ns, fabric_clk %0.3f ns", core_period, fabric_period);
    for (int step = 0; step < 40; step++) begin
      logic [31:0] window;
      logic [31:0] value;
      bit outside;
      window = 32'(20 + step);
      expect_write(ADDRESS_WINDOW, window, "WINDOW ahead of a fabric reset");
      outside = 1'b0;
      fork
        begin
          int writes;
          fabric_drive_point();
          ahb_address(1'b0, ADDRESS_NZ_COUNT, 3'd2);
          @(posedge fabric_clk);
          -> ahb_address_taken;
          #(DRIVE_DELAY);
          ahb_idle();
          ahb_hwdata = 32'h0000_8F20;
          wait (!fabric_rst_n);
          ahb_address(1'b1, ADDRESS_PACE, 3'd2);
          writes = 0;
          while (writes < 4) begin
            @(posedge fabric_clk);
            if (ahb_hreadyout) begin
              outside = outside || fabric_rst_n;
              #(DRIVE_DELAY);
              ahb_hwdata = PACE_RESET;
              writes = writes + 1;
              if (writes < 4) begin
                ahb_address(1'b1, ADDRESS_PACE, 3'd2);
              end else begin
                ahb_idle();
              end
            end
          end
          @(posedge fabric_clk);
        end
        begin
          @(ahb_address_taken);
          #(0.1 + step * fabric_period / 4.0);
          fabric_reset_pulse(FABRIC_RESET_FABRIC_CYCLES);
        end
      join
      if (outside) begin
        fail($sformatf("bench: step %0d, a write's address phase ended outside the fabric reset", step));
      end
      repeat (2) begin
        @(posedge fabric_clk);
      end
      ahb_read(ADDRESS_PACE);
      value = ahb_rdata;
      if (ahb_error || value != PACE_RESET) begin
        changed = changed + 1;
        fail($sformatf("fabric reset %0d quarter cycles after a read was posted: PACE reads %h, error %b, expected %h", step, value,
                       ahb_error, PACE_RESET));
        expect_write(ADDRESS_PACE, PACE_RESET, "PACE");
      end
      expect_read(ADDRESS_WINDOW, window, $sformatf("WINDOW after a fabric reset %0d quarter cycles after a read", step));
      expect_read(ADDRESS_ERROR, 32'd0, $sformatf("ERROR after a fabric reset %0d quarter cycles after a read", step));
    end
    $display("fabric_reset_read: PACE changed in %0d of 40 steps", changed);
  endtask

  // the core clock one step slower than functional, then both clocks at the core's functional period
  task automatic fabric_reset_read_clocks();
    real core_functional;
    real fabric_functional;
    core_functional = core_period;
    fabric_functional = fabric_period;
    core_period = 1.4;
    test_fabric_reset_read();
    core_period = core_functional;
    fabric_period = core_functional;
    test_fabric_reset_read();
    fabric_period = fabric_functional;
  endtask

  // rows in groups of 16, each group in two passes: the first over the group's rows, in which the long
  // row has one nonzero, first set and final clear, the rows before it one or two and the rows after it
  // one to three, slot k carrying lane k; the second with the long row alone, first clear and final,
  // its 64 nonzeros four records of its lane a beat. The next group's first pass follows at once.
  // long_position[g] places the long row of group g, -1 at random.
  function automatic spmv_block late_group_block(int block_row, int segment, int long_position[16]);
    spmv_block block;
    block = new(block_row);
    for (int group = 0; group < BLOCK_ROWS / 16; group++) begin
      int long_row;
      long_row = 16 * group + (long_position[group] >= 0 ? long_position[group] : random.below(16));
      late_group_long.push_back(block_row + long_row);
      for (int offset = 16 * group; offset < 16 * group + 16; offset++) begin
        if (offset < long_row) begin
          add_row(block, offset, random.range(1, 2), 0, segment + 2 * group);
        end else if (offset > long_row) begin
          add_row(block, offset, random.range(1, 3), 0, segment + 2 * group);
        end
      end
      add_row(block, long_row, 1, 0, segment + 2 * group);
      add_row(block, long_row, 64, 0, segment + 2 * group + 1);
      block.add_pass(segment + 2 * group, 16 * group, 16 * group + 15);
      block.add_pass(segment + 2 * group + 1, long_row, long_row, 1'b1);
    end
    return block;
  endfunction

  // worst row of each group against the latest event of the rows before it in its block; a group over
  // the limit is traced from the last beat of its long row's final pass
  function automatic int report_late_groups(string what, spmv_stream work);
    int worst;
    worst = 0;
    for (int block = 0; block < work.blocks; block++) begin
      longint reference;
      reference = -1;
      for (int group = 0; group < BLOCK_ROWS / 16; group++) begin
        int group_worst;
        int worst_row;
        int long_row;
        longint worst_reference;
        group_worst = -1;
        worst_row = -1;
        worst_reference = -1;
        for (int offset = 16 * group; offset < 16 * group + 16; offset++) begin
          int index;
          index = BLOCK_ROWS * block + offset;
          if (work.expected[index].final_beat >= 0 && nz_accept.exists(work.expected[index].final_beat)
              && nz_accept[work.expected[index].final_beat] > reference) begin
            reference = nz_accept[work.expected[index].final_beat];
          end
          if (work.expected[index].final_x_beat >= 0 && x_accept.exists(work.expected[index].final_x_beat)
              && x_accept[work.expected[index].final_x_beat] > reference) begin
            reference = x_accept[work.expected[index].final_x_beat];
          end
          if (sum_leave.exists(index) && reference >= 0 && int'(sum_leave[index] - reference) > group_worst) begin
            group_worst = int'(sum_leave[index] - reference);
            worst_row = index;
            worst_reference = reference;
          end
        end
        if (group_worst > worst) begin
          worst = group_worst;
        end
        if (group_worst > LATENCY_LIMIT || trace_rows) begin
          int long_index;
          long_row = late_group_long[BLOCK_ROWS / 16 * block + group];
          long_index = BLOCK_ROWS * block + long_row % BLOCK_ROWS;
          $display("%s: rows %0d to %0d, long row %0d (lane %0d), last beat of its final pass (beat %0d) taken in cycle %0d, long row left in cycle %0d, row %0d left in cycle %0d, %0d cycles after the latest final record of the rows up to it (taken in cycle %0d), limit %0d",
                   what, work.expected[BLOCK_ROWS * block + 16 * group].row, work.expected[BLOCK_ROWS * block + 16 * group + 15].row, long_row,
                   long_row % LANES, work.expected[long_index].final_beat, nz_accept[work.expected[long_index].final_beat], sum_leave[long_index],
                   work.expected[worst_row].row, sum_leave[worst_row], group_worst, worst_reference, LATENCY_LIMIT);
        end
      end
    end
    return worst;
  endfunction

  // two blocks at the reset values with rs_ready high, every x segment offered at once; in the second
  // block the long row of offsets 96 to 111 is offset 96 (lane 0), and that of offsets 192 to 207 is
  // offset 193 (lane 1). With the generator's seed the last row of the first group, offset 111, leaves
  // 57 cycles after the last beat of its long row's final pass on the RTL that this test was written
  // against: 42 for the long row's own path, then 15 rows one a cycle.
  task automatic run_late_groups(int block_row);
    spmv_stream work;
    int positions[16];
    int worst;
    random = new(64'(LATE_GROUP_SEED) * 64'd1000003 + 64'd43);
    expect_read(ADDRESS_WINDOW, 32'(WINDOW_RESET), "WINDOW reset value");
    expect_read(ADDRESS_PACE, PACE_RESET, "PACE reset value");
    nz_stall_percent = 0;
    x_stall_percent = 0;
    withdraw_percent = 0;
    late_group_long.delete();
    work = new_stream();
    positions = '{default: -1};
    work.add_block(late_group_block(block_row, 200, positions));
    positions[6] = 0;
    positions[12] = 1;
    work.add_block(late_group_block(block_row + BLOCK_ROWS, 240, positions));
    $display("late_groups: %0d blocks, %0d passes, %0d nonzeros, %0d nz beats", work.blocks, work.passes, work.records, work.nz.size());
    run_stream(work, 3000);
    expect_read(ADDRESS_ERROR, 32'd0, "ERROR after the late-group stream");
    worst = report_late_groups("late_groups", work);
    report_blocks("late_groups", work);
  endtask

  // streams of two blocks of late-group rows, the long row's place and every count at random
  task automatic run_late_groups_random(int first_seed, int streams);
    int over;
    int worst;
    int worst_seed;
    int positions[16];
    latency_check = 1'b1;
    nz_stall_percent = 0;
    x_stall_percent = 0;
    withdraw_percent = 0;
    over = 0;
    worst = 0;
    worst_seed = first_seed;
    positions = '{default: -1};
    for (int index = 0; index < streams; index++) begin
      spmv_stream work;
      int largest;
      random = new(64'(first_seed + index) * 64'd1000003 + 64'd47);
      late_group_long.delete();
      work = new_stream();
      for (int block = 0; block < 2; block++) begin
        work.add_block(late_group_block(BLOCK_ROWS * block, 8 * ((first_seed + index) % 100) + 64 * block, positions));
      end
      run_stream(work, 3000);
      largest = report_late_groups($sformatf("late_groups_random: seed %0d", first_seed + index), work);
      $display("late_groups_random: seed %0d, %0d nonzeros, %0d nz beats, blocks reach %0d and %0d cycles", first_seed + index, work.records,
               work.nz.size(), block_latency.exists(stream_first_block) ? block_latency[stream_first_block] : -1,
               block_latency.exists(stream_first_block + 1) ? block_latency[stream_first_block + 1] : -1);
      if (largest > LATENCY_LIMIT) begin
        over = over + 1;
      end
      if (largest > worst) begin
        worst = largest;
        worst_seed = first_seed + index;
      end
    end
    expect_read(ADDRESS_ERROR, 32'd0, "ERROR after the random late-group streams");
    $display("late_groups_random: %0d of %0d streams over %0d cycles, largest %0d cycles, in seed %0d", over, streams, LATENCY_LIMIT, worst,
             worst_seed);
  endtask

  // run selection
  initial begin
    real watchdog_ns;
    errors = 0;
    finished = 1'b0;
    cycle = 0;
    fabric_reset_edges = 0;
    judging = 1'b0;
    driving = 1'b0;
    nz_next = 0;
    x_next = 0;
    rs_next = 0;
    nz_stall_percent = 0;
    x_stall_percent = 0;
    rs_stall_percent = 0;
    sums_judged = 1'b1;
    latency_check = 1'b0;
    latency_max = 0;
    latency_max_row = '0;
    latency_max_from_row = '0;
    latency_max_from_x = 1'b0;
    latency_max_from_cycle = -1;
    latency_reference_row = '0;
    latency_reference_x = 1'b0;
    latency_rows = 0;
    latency_block = -1;
    latency_reference = -1;
    inexact_rows = 0;
    measuring = 1'b0;
    offered_cycles = 0;
    stalled_cycles = 0;
    kept_records = 0;
    first_offer_cycle = -1;
    last_accept_cycle = -1;
    release_edges = 100;
    x_first = 1'b1;
    trace_bus = $test$plusargs("trace_bus");
    trace_stalls = $test$plusargs("trace_stalls");
    trace_rows = $test$plusargs("trace_rows");
    bist_edges = 0;
    bist_running = 1'b0;
    withdraw_percent = 0;
    sequence_latency_max = 0;
    blocks_loaded = 0;
    stream_first_block = 0;
    sequence_reference = -1;
    rs_waiting = 1'b0;
    rs_waiting_data = '0;
    header_taken = 1'b0;
    records_taken = 1'b0;
    header_behind_records = 1'b0;
    stream = null;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    restart_random();
    stall_random = new(64'(seed) * 64'd7919 + 64'd5);
    watchdog_ns = 300000.0;
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: %s did not finish within %0.0f ns", test_name, watchdog_ns));
        finish_bench();
      end
    join_none

    if (self_test() != 0) begin
      fail($sformatf("the arithmetic model fails %0d of its own cases", self_test()));
    end
    start_up();
    case (test_name)
      "workload": test_workload();
      "short": test_short();
      "passes": test_passes();
      "random": test_random();
      "empty_rows": test_empty_rows();
      "late_long": test_late_long();
      "midpass_tokens": test_midpass_tokens();
      "latency_random": test_latency_random();
      "errors": test_errors();
      "registers": begin
        test_registers();
        test_handshake();
        fabric_reset_read_clocks();
        test_pace_equal();
        test_pace_rate();
        test_pace_pairs();
      end
      "reset": test_reset();
      "handshake": test_handshake();
      "bist": test_bist();
      "bist_stuck": test_bist_stuck();
      "pace_equal": test_pace_equal();
      "piece_latency": test_piece_latency();
      "piece_random": test_piece_random();
      "token_runs": test_token_runs();
      "fabric_reset_read": test_fabric_reset_read();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_bench();
  end

endmodule
