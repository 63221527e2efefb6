module spmv_acc_select #(
  parameter int ROW_SLOTS = 16,
  parameter int TAGW = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          product_valid,
  input  logic [63:0]                   product,
  input  logic [TAGW-1:0]               product_tag,

  input  logic                          result_valid,
  input  logic [63:0]                   result,
  input  logic [TAGW-1:0]               result_tag,
  input  logic                          result_done,

  input  logic [ROW_SLOTS-1:0]          park0_valid,
  input  logic [ROW_SLOTS-1:0]          park1_valid,
  input  logic [ROW_SLOTS-1:0][63:0]    park0_data,
  input  logic [ROW_SLOTS-1:0][63:0]    park1_data,

  output logic                          stall,
  output logic [ROW_SLOTS-1:0]          product_leave,
  output logic [ROW_SLOTS-1:0]          result_leave,
  output logic [ROW_SLOTS-1:0]          issue_slot,
  output logic [ROW_SLOTS-1:0]          product_park0,
  output logic [ROW_SLOTS-1:0]          product_park1,
  output logic [ROW_SLOTS-1:0]          result_park0,
  output logic [ROW_SLOTS-1:0]          result_park1,
  output logic [ROW_SLOTS-1:0]          take0,
  output logic [ROW_SLOTS-1:0]          take1,

  output logic                          add_valid,
  output logic [63:0]                   add_a,
  output logic [63:0]                   add_b,
  output logic [TAGW-1:0]               add_tag
);

  logic [ROW_SLOTS-1:0] product_hit;
  logic [ROW_SLOTS-1:0] result_hit;
  logic [ROW_SLOTS-1:0] both_full;
  logic [ROW_SLOTS-1:0] any_parked;
  logic [ROW_SLOTS-1:0] drain_pick;
  logic [ROW_SLOTS-1:0] drain_read;
  logic [ROW_SLOTS-1:0] single_slot;
  logic [ROW_SLOTS-1:0] read0;
  logic [ROW_SLOTS-1:0] read1;
  logic [TAGW-1:0]      drain_tag;
  logic                 result_full;
  logic                 result_any;
  logic                 product_any;
  logic                 product_full;
  logic                 same_tag;
  logic                 hold_product;
  logic                 pair_product_result;
  logic                 pair_product_parked;
  logic                 pair_result_parked;
  logic                 park_product;
  logic                 park_result;
  logic                 issue;
  logic                 drain;
  logic                 a_from_product;
  logic [63:0]          operand_a;
  logic [63:0]          operand_b;
  logic [TAGW-1:0]      operand_tag;

  // one-hot tags and per-slot state
  always_comb begin
    for (int s = 0; s < ROW_SLOTS; s++) begin
      product_hit[s] = product_valid && (product_tag == TAGW'(s));
      result_hit[s] = result_valid && (result_tag == TAGW'(s));
    end
  end

  assign both_full = park0_valid & park1_valid;
  assign any_parked = park0_valid | park1_valid;

  assign result_full = |(result_hit & both_full);
  assign result_any = |(result_hit & any_parked);
  assign product_any = |(product_hit & any_parked);
  assign product_full = |(product_hit & both_full);
  assign same_tag = product_valid && result_valid && (product_tag == result_tag);

  // select rules
  // A product beside a full result slot parks when its own slot has room and
  // holds the pipeline only when it cannot, so a row start never stalls.
  assign hold_product = result_full;
  assign pair_product_result = !hold_product && same_tag;
  assign pair_product_parked = !hold_product && !same_tag && product_valid && product_any;
  assign park_product = product_valid && !same_tag && (hold_product ? !product_full : !product_any);
  assign pair_result_parked = result_any && (hold_product || (!same_tag && !pair_product_parked));
  assign park_result = result_valid && !hold_product && !same_tag && (pair_product_parked || !result_any);
  assign issue = pair_product_result || pair_product_parked || pair_result_parked;
  assign drain = !issue && (|both_full);
  assign stall = hold_product && product_valid && (same_tag || product_full);

  // lowest slot with two parked values
  always_comb begin
    drain_pick = '0;
    drain_tag = '0;
    for (int s = ROW_SLOTS - 1; s >= 0; s--) begin
      if (both_full[s]) begin
        drain_pick = '0;
        drain_pick[s] = 1'b1;
        drain_tag = TAGW'(s);
      end
    end
  end

  // parked operand reads
  assign single_slot = pair_product_parked ? product_hit : (pair_result_parked ? result_hit : '0);
  assign drain_read = drain ? drain_pick : '0;
  assign read0 = single_slot & park0_valid;
  assign read1 = (single_slot & ~park0_valid) | drain_read;
  assign a_from_product = pair_product_result || pair_product_parked;

  always_comb begin
    operand_a = ({64{a_from_product}} & product) | ({64{pair_result_parked}} & result);
    operand_b = {64{pair_product_result}} & result;
    for (int s = 0; s < ROW_SLOTS; s++) begin
      operand_a = operand_a | ({64{drain_read[s]}} & park0_data[s]);
      operand_b = operand_b | ({64{read0[s]}} & park0_data[s]) | ({64{read1[s]}} & park1_data[s]);
    end
  end

  always_comb begin
    if (a_from_product) begin
      operand_tag = product_tag;
    end else if (pair_result_parked) begin
      operand_tag = result_tag;
    end else begin
      operand_tag = drain_tag;
    end
  end

  // events for the slot state
  assign product_leave = stall ? '0 : product_hit;
  assign result_leave = result_hit;
  assign issue_slot = a_from_product ? product_hit : (pair_result_parked ? result_hit : drain_read);
  assign product_park0 = park_product ? (product_hit & ~park0_valid) : '0;
  assign product_park1 = park_product ? (product_hit & park0_valid) : '0;
  assign result_park0 = (park_result && !result_done) ? (result_hit & ~park0_valid) : '0;
  assign result_park1 = (park_result && !result_done) ? (result_hit & park0_valid) : '0;
  assign take0 = read0 | drain_read;
  assign take1 = read1;

  // adder input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= issue || drain;
    end
  end

  always_ff @(posedge clk) begin
    add_a <= operand_a;
    add_b <= operand_b;
    add_tag <= operand_tag;
  end

endmodule
