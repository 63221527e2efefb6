package spmv_model_pkg;

  import spmv_fp64_pkg::*;

  localparam int BLOCK_ROWS = 256;
  localparam int SEGMENT_COLUMNS = 256;
  localparam int LANES = 4;
  localparam int POINTERS_PER_BEAT = 16;

  localparam logic [1:0] KIND_HEADER = 2'd0;
  localparam logic [1:0] KIND_POINTER = 2'd1;
  localparam logic [1:0] KIND_NONZERO = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;

  // faults found while streams are built, over every stream of a run
  int stream_problems = 0;

  typedef struct packed {
    logic [31:0] row;
    logic [31:0] column;
    logic [63:0] value;
  } record_t;

  typedef struct packed {
    logic [1:0] kind;
    logic [3:0] keep;
    logic [511:0] data;
  } beat_t;

  typedef struct {
    logic [31:0] row;
    logic [63:0] sum;
    bit exact;
    real bound;
    int final_beat;
    int final_x_beat;
    // the sums of a block without any nonzero have no latency bound
    bit block_has_record;
    int block;
    int values;
  } expected_t;

  typedef struct {
    int segment;
    int first;
    int last;
    // each nonzero beat carries up to four records of one lane, in slot order
    bit one_lane;
  } pass_t;

  // lane work item of one pass: a record, or an empty-row token that takes no slot
  typedef struct {
    record_t record;
    bit token;
    bit final_record;
    int offset;
  } item_t;

  // xorshift64star, so stimulus does not depend on the simulator's own generator
  class spmv_random;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 64'd0) begin
        state = 64'd1;
      end
      repeat (4) begin
        void'(next());
      end
    endfunction

    function logic [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    // uniform in 0 .. limit-1
    function int below(int limit);
      if (limit <= 1) begin
        return 0;
      end
      return int'(next() % 64'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // exact in any summation order: k * 2^e with |k| < 2^12 and |e| <= 4, so
  // products and sums of up to 2^8 of them fit in 53 bits
  function automatic logic [63:0] grid_value(spmv_random random);
    real magnitude;
    int exponent;
    magnitude = real'(random.range(1, 4095));
    exponent = random.range(-4, 4);
    while (exponent > 0) begin
      magnitude = magnitude * 2.0;
      exponent = exponent - 1;
    end
    while (exponent < 0) begin
      magnitude = magnitude / 2.0;
      exponent = exponent + 1;
    end
    if (random.chance(50)) begin
      magnitude = -magnitude;
    end
    return $realtobits(magnitude);
  endfunction

  function automatic logic [63:0] random_value(spmv_random random);
    logic [63:0] value;
    value = random.next();
    value[62:52] = 11'(1023 + random.range(-40, 40));
    return value;
  endfunction

  // significand of exactly bits significant bits, an odd integer times a power of two; two such
  // factors of 54 bits in all give a product of 53 bits, or of 54 bits that rounds as a tie
  function automatic logic [63:0] odd_significand_value(spmv_random random, int bits);
    logic [63:0] value;
    logic [63:0] significand;
    significand = random.next() & ((64'd1 << bits) - 64'd1);
    significand[bits - 1] = 1'b1;
    significand[0] = 1'b1;
    significand = significand << (53 - bits);
    value = '0;
    value[63] = random.chance(50);
    value[62:52] = 11'(1023 + random.range(-40, 40));
    value[51:0] = significand[51:0];
    return value;
  endfunction

  // zeros, subnormals, infinities, NaNs and the ends of the normal range
  function automatic logic [63:0] special_value(spmv_random random);
    logic [63:0] value;
    value = random.next();
    case (random.below(12))
      0: value[62:0] = 63'd0;
      1: value[62:52] = 11'd0;
      2: value[62:0] = {11'h7FF, 52'd0};
      3: begin
        value[62:52] = 11'h7FF;
        value[51] = 1'b0;
        value[0] = 1'b1;
      end
      4: value[62:52] = 11'h7FF;
      5: value[62:52] = 11'(2046 - random.below(4));
      6: value[62:52] = 11'(1 + random.below(4));
      7: value[62:0] = {11'd1, 52'd0};
      8: value[62:0] = {11'd2046, {52{1'b1}}};
      9: value[62:52] = 11'(511 + random.below(4));
      10: value[62:52] = 11'(1535 - random.below(4));
      default: value[62:52] = 11'(1023 + random.range(-8, 8));
    endcase
    return value;
  endfunction

  // x segments below 1000 hold grid values, below 2000 random values, above that special values
  localparam int RANDOM_SEGMENT = 1000;
  localparam int SPECIAL_SEGMENT = 2000;

  class spmv_block;
    int block_row;
    record_t rows[BLOCK_ROWS][$];
    pass_t passes[$];
    // pass index that carries the final flag of a row with no nonzero; -1 takes the first covering pass
    int empty_final[BLOCK_ROWS];
    // every product of the row is a grid value, so any summation order is exact
    bit grid[BLOCK_ROWS];

    function new(int first_row);
      block_row = first_row;
      foreach (empty_final[offset]) begin
        empty_final[offset] = -1;
        grid[offset] = 1'b1;
      end
    endfunction

    // value_is_grid says that the caller drew the value with grid_value
    function void add(int offset, int column, logic [63:0] value, bit value_is_grid = 1'b1);
      record_t record;
      record.row = 32'(block_row + offset);
      record.column = 32'(column);
      record.value = value;
      rows[offset].push_back(record);
      if (!value_is_grid || column / SEGMENT_COLUMNS >= RANDOM_SEGMENT) begin
        grid[offset] = 1'b0;
      end
    endfunction

    function void add_pass(int segment, int first, int last, bit one_lane = 1'b0);
      pass_t pass;
      pass.segment = segment;
      pass.first = first;
      pass.last = last;
      pass.one_lane = one_lane;
      passes.push_back(pass);
    endfunction

    // one pass for each segment that holds a nonzero, all rows, in segment order
    function void add_full_passes();
      bit used[int];
      int segments[$];
      foreach (rows[offset]) begin
        foreach (rows[offset][index]) begin
          used[int'(rows[offset][index].column) / SEGMENT_COLUMNS] = 1'b1;
        end
      end
      foreach (used[segment]) begin
        segments.push_back(segment);
      end
      if (segments.size() == 0) begin
        segments.push_back(int'(block_row) / SEGMENT_COLUMNS);
      end
      foreach (segments[index]) begin
        add_pass(segments[index], 0, BLOCK_ROWS - 1);
      end
    endfunction

    function int count(int offset, int segment);
      int total;
      total = 0;
      foreach (rows[offset][index]) begin
        if (int'(rows[offset][index].column) / SEGMENT_COLUMNS == segment) begin
          total = total + 1;
        end
      end
      return total;
    endfunction

    function int nonzeros();
      int total;
      total = 0;
      foreach (rows[offset]) begin
        total = total + rows[offset].size();
      end
      return total;
    endfunction
  endclass

  class spmv_stream;
    beat_t nz[$];
    // x beat that must be taken before a nonzero beat is offered, so that its pass's segment is loaded
    int nz_x_wait[$];
    logic [255:0] x[$];
    expected_t expected[$];
    logic [63:0] x_vector[int];

    spmv_random random;
    int window;
    int mixed_percent;
    int pointer_lead;
    int blocks;
    int passes;
    int records;
    int errors;
    // a stream meant to keep the window rule
    bit legal;
    bit final_sent[int];
    int lowest_unsent;
    int blocks_started;

    function new(spmv_random source);
      random = source;
      window = 16;
      mixed_percent = 0;
      pointer_lead = 1;
      blocks = 0;
      passes = 0;
      records = 0;
      errors = 0;
      legal = 1'b1;
      lowest_unsent = 0;
      blocks_started = 0;
    endfunction

    function logic [63:0] x_value(int column);
      if (!x_vector.exists(column)) begin
        if (column / SEGMENT_COLUMNS < RANDOM_SEGMENT) begin
          x_vector[column] = grid_value(random);
        end else if (column / SEGMENT_COLUMNS < SPECIAL_SEGMENT) begin
          x_vector[column] = random_value(random);
        end else begin
          x_vector[column] = random.chance(60) ? special_value(random) : random_value(random);
        end
      end
      return x_vector[column];
    endfunction

    function void problem(string text);
      $display("ERROR: stream generator: %s", text);
      errors = errors + 1;
      stream_problems = stream_problems + 1;
    endfunction

    function void push_header(int first, int last, bit new_block, int block_row, int segment);
      beat_t beat;
      beat.kind = KIND_HEADER;
      beat.keep = 4'd0;
      beat.data = '0;
      beat.data[7:0] = 8'(first);
      beat.data[15:8] = 8'(last);
      beat.data[16] = new_block;
      beat.data[63:32] = 32'(block_row);
      beat.data[95:64] = 32'(segment);
      nz.push_back(beat);
      nz_x_wait.push_back(-1);
    endfunction

    function void push_x_segment(int segment);
      logic [255:0] word;
      for (int beat = 0; beat < 64; beat++) begin
        for (int element = 0; element < 4; element++) begin
          word[64 * element +: 64] = x_value(SEGMENT_COLUMNS * segment + 4 * beat + element);
        end
        x.push_back(word);
      end
    endfunction

    function void mark_sent(int order);
      final_sent[order] = 1'b1;
      while (final_sent.exists(lowest_unsent)) begin
        final_sent.delete(lowest_unsent);
        lowest_unsent = lowest_unsent + 1;
      end
    endfunction

    // whole block: headers, pointers, records, x segments and the sums in row order
    function void add_block(spmv_block block);
      int sequence_base;
      int holders[BLOCK_ROWS];
      int last_holder[BLOCK_ROWS];
      int first_holder[BLOCK_ROWS];
      int final_pass[BLOCK_ROWS];
      bit covered[BLOCK_ROWS];
      int sent[BLOCK_ROWS];
      int final_beat[BLOCK_ROWS];
      int final_x_beat[BLOCK_ROWS];
      logic [63:0] partial[BLOCK_ROWS];
      bit partial_valid[BLOCK_ROWS];
      logic [63:0] result[BLOCK_ROWS];
      bit inexact[BLOCK_ROWS];
      real magnitude[BLOCK_ROWS];
      int products[BLOCK_ROWS];

      sequence_base = BLOCK_ROWS * blocks_started;
      blocks_started = blocks_started + 1;
      blocks = blocks + 1;
      if (block.block_row % BLOCK_ROWS != 0) begin
        problem($sformatf("block row %0d is not a multiple of 256", block.block_row));
      end

      // passes holding each row's nonzeros
      for (int offset = 0; offset < BLOCK_ROWS; offset++) begin
        holders[offset] = 0;
        last_holder[offset] = -1;
        first_holder[offset] = -1;
        covered[offset] = 1'b0;
        sent[offset] = 0;
        final_beat[offset] = -1;
        final_x_beat[offset] = -1;
        partial_valid[offset] = 1'b0;
        partial[offset] = '0;
        result[offset] = '0;
        inexact[offset] = 1'b0;
        magnitude[offset] = 0.0;
        products[offset] = 0;
        final_pass[offset] = -1;
      end
      foreach (block.passes[index]) begin
        for (int offset = block.passes[index].first; offset <= block.passes[index].last; offset++) begin
          covered[offset] = 1'b1;
          if (block.count(offset, block.passes[index].segment) > 0) begin
            holders[offset] = holders[offset] + 1;
            last_holder[offset] = index;
            if (first_holder[offset] < 0) begin
              first_holder[offset] = index;
            end
          end
        end
      end
      for (int offset = 0; offset < BLOCK_ROWS; offset++) begin
        if (!covered[offset]) begin
          problem($sformatf("row offset %0d of block %0d is in no pass", offset, block.block_row));
        end
        if (last_holder[offset] >= 0) begin
          final_pass[offset] = last_holder[offset];
        end else if (block.empty_final[offset] >= 0) begin
          final_pass[offset] = block.empty_final[offset];
        end else begin
          foreach (block.passes[index]) begin
            if (final_pass[offset] < 0 && offset >= block.passes[index].first && offset <= block.passes[index].last) begin
              final_pass[offset] = index;
            end
          end
        end
      end

      foreach (block.passes[index]) begin
        pass_t pass;
        int ends[BLOCK_ROWS];
        bit first_flag[BLOCK_ROWS];
        bit final_flag[BLOCK_ROWS];
        int pointer_beats;
        int pointers_sent;
        item_t lanes[LANES][$];
        int total;
        int x_last;
        int stuck;
        int pointer_beat_of[BLOCK_ROWS];
        int lane_record_beat[LANES];

        pass = block.passes[index];
        passes = passes + 1;
        if (pass.last < pass.first || pass.first < 0 || pass.last >= BLOCK_ROWS) begin
          problem($sformatf("pass %0d of block %0d has rows %0d to %0d", index, block.block_row, pass.first, pass.last));
        end
        push_header(pass.first, pass.last, index == 0, block.block_row, pass.segment);
        push_x_segment(pass.segment);
        x_last = x.size() - 1;

        // pointers
        total = 0;
        for (int offset = pass.first; offset <= pass.last; offset++) begin
          int here;
          here = block.count(offset, pass.segment);
          total = total + here;
          ends[offset] = total;
          first_flag[offset] = first_holder[offset] < 0 || first_holder[offset] >= index;
          final_flag[offset] = final_pass[offset] == index;
        end
        pointer_beats = (pass.last - pass.first + POINTERS_PER_BEAT) / POINTERS_PER_BEAT;

        // lane work in row order
        for (int offset = pass.first; offset <= pass.last; offset++) begin
          int here;
          item_t item;
          here = 0;
          foreach (block.rows[offset][position]) begin
            if (int'(block.rows[offset][position].column) / SEGMENT_COLUMNS == pass.segment) begin
              here = here + 1;
              item.record = block.rows[offset][position];
              item.token = 1'b0;
              item.offset = offset;
              item.final_record = final_flag[offset] && here == block.count(offset, pass.segment);
              lanes[offset % LANES].push_back(item);
            end
          end
          if (here == 0 && final_flag[offset]) begin
            item.record = '0;
            item.token = 1'b1;
            item.offset = offset;
            item.final_record = 1'b1;
            lanes[offset % LANES].push_back(item);
          end
        end

        // sums of this pass
        for (int offset = pass.first; offset <= pass.last; offset++) begin
          logic [63:0] values[$];
          logic [63:0] sum;
          if (partial_valid[offset] && block.count(offset, pass.segment) > 0) begin
            values.push_back(partial[offset]);
          end
          foreach (block.rows[offset][position]) begin
            record_t record;
            record = block.rows[offset][position];
            if (int'(record.column) / SEGMENT_COLUMNS == pass.segment) begin
              logic [63:0] product;
              product = fp_mul(record.value, x_value(int'(record.column)));
              values.push_back(product);
              products[offset] = products[offset] + 1;
              magnitude[offset] = magnitude[offset] + (is_nan(product) || is_infinity(product) ? 0.0 : (to_real(product) < 0.0 ? -to_real(product) : to_real(product)));
              sent[offset] = sent[offset] + 1;
            end
          end
          if (values.size() > 2 && !block.grid[offset]) begin
            inexact[offset] = 1'b1;
          end
          if (values.size() > 0) begin
            sum = values[0];
            for (int position = 1; position < values.size(); position++) begin
              sum = fp_add(sum, values[position]);
            end
          end else if (partial_valid[offset]) begin
            sum = partial[offset];
          end else begin
            sum = signed_zero(1'b0);
          end
          if (final_flag[offset]) begin
            result[offset] = sum;
            final_x_beat[offset] = x_last;
          end else if (values.size() > 0) begin
            partial[offset] = sum;
            partial_valid[offset] = 1'b1;
          end
        end

        // beats
        pointers_sent = 0;
        stuck = 0;
        for (int lane = 0; lane < LANES; lane++) begin
          lane_record_beat[lane] = -1;
        end
        while (1) begin
          int wanted;
          int limit;
          beat_t beat;
          int placed;
          bit progress;
          bit pending;
          int beat_lane;

          progress = 1'b0;
          pending = 1'b0;
          wanted = 0;
          for (int lane = 0; lane < LANES; lane++) begin
            if (lanes[lane].size() > 0) begin
              int ahead;
              pending = 1'b1;
              ahead = (lanes[lane][0].offset - pass.first) / POINTERS_PER_BEAT + 1 + pointer_lead;
              if (ahead > wanted) begin
                wanted = ahead;
              end
            end
          end
          if (!pending || wanted > pointer_beats) begin
            wanted = pointer_beats;
          end

          // pointer beats go out ahead of their rows, but only once their empty-row tokens keep the window rule
          while (pointers_sent < wanted) begin
            beat_t pointer_beat;
            bit tokens_allowed;
            tokens_allowed = 1'b1;
            for (int slot = 0; slot < POINTERS_PER_BEAT; slot++) begin
              int offset;
              offset = pass.first + POINTERS_PER_BEAT * pointers_sent + slot;
              if (offset <= pass.last && final_flag[offset] && block.count(offset, pass.segment) == 0
                  && sequence_base + offset >= lowest_unsent + window) begin
                tokens_allowed = 1'b0;
              end
            end
            if (!tokens_allowed) begin
              break;
            end
            pointer_beat.kind = KIND_POINTER;
            pointer_beat.keep = 4'd0;
            pointer_beat.data = '0;
            for (int slot = 0; slot < POINTERS_PER_BEAT; slot++) begin
              int offset;
              offset = pass.first + POINTERS_PER_BEAT * pointers_sent + slot;
              if (offset <= pass.last) begin
                pointer_beat.data[32 * slot +: 32] = {final_flag[offset], first_flag[offset], 13'd0, 17'(ends[offset])};
                pointer_beat_of[offset] = nz.size();
              end
            end
            nz.push_back(pointer_beat);
            nz_x_wait.push_back(-1);
            pointers_sent = pointers_sent + 1;
            progress = 1'b1;
          end
          if (!pending && pointers_sent == pointer_beats) begin
            break;
          end

          // one nonzero beat; a token counts as sent when its lane reaches it after its pointer beat
          limit = lowest_unsent + window;
          beat.kind = KIND_NONZERO;
          beat.keep = 4'd0;
          beat.data = '0;
          placed = 0;
          for (int slot = 0; slot < LANES && pass.one_lane; slot++) begin
            int lane;
            if (slot == 0) begin
              // tokens at the lane heads, then one lane with a record to send, chosen at random
              int ready[$];
              for (int other = 0; other < LANES; other++) begin
                while (lanes[other].size() > 0 && lanes[other][0].token
                       && (lanes[other][0].offset - pass.first) / POINTERS_PER_BEAT < pointers_sent) begin
                  mark_sent(sequence_base + lanes[other][0].offset);
                  final_beat[lanes[other][0].offset] = pointer_beat_of[lanes[other][0].offset] > lane_record_beat[other]
                                                       ? pointer_beat_of[lanes[other][0].offset] : lane_record_beat[other];
                  void'(lanes[other].pop_front());
                  progress = 1'b1;
                end
                if (lanes[other].size() > 0 && !lanes[other][0].token
                    && (lanes[other][0].offset - pass.first) / POINTERS_PER_BEAT < pointers_sent) begin
                  ready.push_back(other);
                end
              end
              beat_lane = ready.size() > 0 ? ready[random.below(ready.size())] : -1;
            end
            lane = beat_lane;
            if (lane >= 0 && lanes[lane].size() > 0 && !lanes[lane][0].token
                && (lanes[lane][0].offset - pass.first) / POINTERS_PER_BEAT < pointers_sent) begin
              item_t item;
              item = lanes[lane][0];
              if (!item.final_record || sequence_base + item.offset < limit) begin
                beat.data[128 * slot +: 128] = item.record;
                beat.keep[slot] = 1'b1;
                lane_record_beat[lane] = nz.size();
                if (item.final_record) begin
                  mark_sent(sequence_base + item.offset);
                  final_beat[item.offset] = nz.size();
                end
                void'(lanes[lane].pop_front());
                placed = placed + 1;
                progress = 1'b1;
              end else begin
                beat_lane = -1;
              end
            end
          end
          for (int slot = 0; slot < LANES && !pass.one_lane; slot++) begin
            int lane;
            lane = slot;
            // a mixed slot takes a record of another lane, which the distributor takes over several cycles
            if (mixed_percent > 0 && random.chance(mixed_percent)) begin
              lane = random.below(LANES);
              if (lanes[lane].size() == 0) begin
                lane = slot;
              end
            end
            while (lanes[lane].size() > 0 && lanes[lane][0].token
                   && (lanes[lane][0].offset - pass.first) / POINTERS_PER_BEAT < pointers_sent) begin
              mark_sent(sequence_base + lanes[lane][0].offset);
              final_beat[lanes[lane][0].offset] = pointer_beat_of[lanes[lane][0].offset] > lane_record_beat[lane]
                                                  ? pointer_beat_of[lanes[lane][0].offset] : lane_record_beat[lane];
              void'(lanes[lane].pop_front());
              progress = 1'b1;
            end
            if (lanes[lane].size() > 0 && !lanes[lane][0].token
                && (lanes[lane][0].offset - pass.first) / POINTERS_PER_BEAT < pointers_sent) begin
              item_t item;
              item = lanes[lane][0];
              if (!item.final_record || sequence_base + item.offset < limit) begin
                beat.data[128 * slot +: 128] = item.record;
                beat.keep[slot] = 1'b1;
                lane_record_beat[int'(item.record.row) % LANES] = nz.size();
                if (item.final_record) begin
                  mark_sent(sequence_base + item.offset);
                  final_beat[item.offset] = nz.size();
                end
                void'(lanes[lane].pop_front());
                placed = placed + 1;
                progress = 1'b1;
              end
            end
          end
          if (placed > 0) begin
            nz.push_back(beat);
            nz_x_wait.push_back(x_last);
            records = records + placed;
          end
          if (progress) begin
            stuck = 0;
          end else begin
            stuck = stuck + 1;
          end
          if (stuck > 100) begin
            problem($sformatf("block %0d pass %0d cannot go on under the window rule", block.block_row, index));
            break;
          end
        end
      end

      // sums in row order
      for (int offset = 0; offset < BLOCK_ROWS; offset++) begin
        expected_t entry;
        if (sent[offset] != block.rows[offset].size()) begin
          problem($sformatf("row %0d: %0d of its %0d nonzeros are in a pass", block.block_row + offset, sent[offset], block.rows[offset].size()));
        end
        entry.row = 32'(block.block_row + offset);
        entry.sum = result[offset];
        entry.exact = !inexact[offset] || is_nan(result[offset]) || is_infinity(result[offset]);
        entry.bound = 0.0;
        // any summation tree lies within (n-1) 2^-52 S + n 2^-1022 of the exact sum, where S sums the
        // magnitudes of the n products; the model's own order adds (n-1) 2^-53 S / (1 - (n-1) 2^-53)
        // and n 2^-1022, and S itself is rounded by at most n 2^-53 relative
        if (!entry.exact) begin
          real unit;
          real count;
          unit = 1.0 / 9007199254740992.0;
          count = real'(products[offset]);
          entry.bound = ((count - 1.0) * 2.0 * unit + (count - 1.0) * unit / (1.0 - (count - 1.0) * unit))
                        * magnitude[offset] * (1.0 + count * 2.0 * unit)
                        + count * 2.0 * 2.2250738585072014e-308;
        end
        entry.final_beat = final_beat[offset];
        entry.final_x_beat = final_x_beat[offset];
        entry.block_has_record = block.nonzeros() > 0;
        entry.block = blocks - 1;
        entry.values = products[offset];
        expected.push_back(entry);
      end
    endfunction
    function void push_beat(beat_t beat);
      nz.push_back(beat);
      nz_x_wait.push_back(-1);
    endfunction

    // a beat put into the stream; sums that point past it move along
    function void insert_beat(int position, beat_t beat);
      nz.insert(position, beat);
      nz_x_wait.insert(position, -1);
      foreach (expected[index]) begin
        if (expected[index].final_beat >= position) begin
          expected[index].final_beat = expected[index].final_beat + 1;
        end
      end
    endfunction

    // the window rule replayed from the beats alone, records in slot order and each token at the
    // later of its pointer beat and the last record of the rows before it in its lane and pass;
    // returns the largest s - L seen at a final record, so a legal stream returns less than W
    function int window_reach();
      int block_index;
      int first;
      int last;
      int pointer_index;
      int block_row;
      int remaining[BLOCK_ROWS];
      int ends[BLOCK_ROWS];
      bit final_flag[BLOCK_ROWS];
      bit token_waiting[BLOCK_ROWS];
      bit sent[int];
      int lowest;
      int reach;
      int tokens;
      tokens = 0;
      block_index = -1;
      lowest = 0;
      reach = -1;
      first = 0;
      last = -1;
      pointer_index = 0;
      block_row = 0;
      foreach (nz[position]) begin
        beat_t beat;
        beat = nz[position];
        if (beat.kind == KIND_HEADER) begin
          if (beat.data[16] || block_index < 0) begin
            block_index = block_index + 1;
          end
          first = int'(beat.data[7:0]);
          last = int'(beat.data[15:8]);
          block_row = int'(beat.data[63:32]) & ~255;
          pointer_index = 0;
          for (int offset = 0; offset < BLOCK_ROWS; offset++) begin
            remaining[offset] = 0;
            final_flag[offset] = 1'b0;
            token_waiting[offset] = 1'b0;
          end
          tokens = 0;
        end else if (beat.kind == KIND_POINTER) begin
          for (int slot = 0; slot < POINTERS_PER_BEAT; slot++) begin
            int offset;
            offset = first + POINTERS_PER_BEAT * pointer_index + slot;
            if (offset <= last) begin
              ends[offset] = int'(beat.data[32 * slot +: 17]);
              remaining[offset] = ends[offset] - (offset == first ? 0 : ends[offset - 1]);
              final_flag[offset] = beat.data[32 * slot + 31];
              token_waiting[offset] = final_flag[offset] && remaining[offset] == 0;
              if (token_waiting[offset]) begin
                tokens = tokens + 1;
              end
            end
          end
          pointer_index = pointer_index + 1;
        end else if (beat.kind == KIND_NONZERO) begin
          for (int slot = 0; slot < LANES; slot++) begin
            if (beat.keep[slot]) begin
              int offset;
              offset = int'(beat.data[128 * slot + 96 +: 32]) - block_row;
              if (offset >= first && offset <= last && remaining[offset] > 0) begin
                remaining[offset] = remaining[offset] - 1;
                if (remaining[offset] == 0 && final_flag[offset]) begin
                  int order;
                  order = 256 * block_index + offset;
                  if (order - lowest > reach) begin
                    reach = order - lowest;
                  end
                  sent[order] = 1'b1;
                  while (sent.exists(lowest)) begin
                    lowest = lowest + 1;
                  end
                end
              end
            end
          end
        end

        // tokens whose lane has sent every record of the rows before them in this pass
        for (int offset = first; offset <= last && tokens > 0; offset++) begin
          if (token_waiting[offset] && (offset - first) / POINTERS_PER_BEAT < pointer_index) begin
            bit clear;
            clear = 1'b1;
            for (int earlier = first; earlier < offset; earlier++) begin
              if (earlier % LANES == offset % LANES && remaining[earlier] > 0) begin
                clear = 1'b0;
              end
            end
            if (clear) begin
              int order;
              order = 256 * block_index + offset;
              if (order - lowest > reach) begin
                reach = order - lowest;
              end
              sent[order] = 1'b1;
              token_waiting[offset] = 1'b0;
              tokens = tokens - 1;
              while (sent.exists(lowest)) begin
                lowest = lowest + 1;
              end
            end
          end
        end
      end
      return reach;
    endfunction
  endclass

endpackage
