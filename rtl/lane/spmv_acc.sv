module spmv_acc #(
  parameter int ROW_SLOTS = 16,
  parameter int TAGW = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                head_valid,
  input  logic [6:0]          head_row,
  input  logic                head_last,
  input  logic                head_first,
  input  logic                head_final,
  input  logic                head_token,
  output logic                head_pop,
  output logic [TAGW-1:0]     head_tag,

  input  logic                product_valid,
  input  logic [63:0]         product,
  input  logic [TAGW-1:0]     product_tag,
  output logic                stall,

  output logic                egress_push,
  output logic [63:0]         egress_data,
  output logic [6:0]          egress_row,
  input  logic                egress_space,

  input  logic                bist_active,
  input  logic                bist_valid,
  input  logic                bist_write,
  input  logic [7:0]          bist_addr,
  input  logic [1:0]          bist_pattern,
  input  logic                bist_clear,
  output logic                bist_fail
);

  logic                          result_valid;
  logic [63:0]                   result;
  logic [TAGW-1:0]               result_tag;
  logic                          add_valid;
  logic [63:0]                   add_a;
  logic [63:0]                   add_b;
  logic [TAGW-1:0]               add_tag;

  logic [ROW_SLOTS-1:0]          park0_valid;
  logic [ROW_SLOTS-1:0]          park1_valid;
  logic [ROW_SLOTS-1:0][63:0]    park0_data;
  logic [ROW_SLOTS-1:0][63:0]    park1_data;
  logic [ROW_SLOTS-1:0]          product_leave;
  logic [ROW_SLOTS-1:0]          result_leave;
  logic [ROW_SLOTS-1:0]          issue_slot;
  logic [ROW_SLOTS-1:0]          product_park0;
  logic [ROW_SLOTS-1:0]          product_park1;
  logic [ROW_SLOTS-1:0]          result_park0;
  logic [ROW_SLOTS-1:0]          result_park1;
  logic [ROW_SLOTS-1:0]          take0;
  logic [ROW_SLOTS-1:0]          take1;
  logic [ROW_SLOTS-1:0]          side_park;
  logic [63:0]                   side_data;
  logic [ROW_SLOTS-1:0]          release_slot;
  logic [63:0]                   release_data;
  logic                          result_done;

  logic                          psum_read;
  logic [6:0]                    psum_read_addr;
  logic [63:0]                   psum_read_data;
  logic                          psum_write;
  logic [6:0]                    psum_write_addr;
  logic [63:0]                   psum_write_data;

  spmv_acc_control #(
    .ROW_SLOTS (ROW_SLOTS),
    .TAGW      (TAGW)
  ) u_control (
    .clk             (clk),
    .rst_n           (rst_n),
    .head_valid      (head_valid),
    .head_row        (head_row),
    .head_last       (head_last),
    .head_first      (head_first),
    .head_final      (head_final),
    .head_token      (head_token),
    .stall           (stall),
    .head_pop        (head_pop),
    .head_tag        (head_tag),
    .psum_read       (psum_read),
    .psum_read_addr  (psum_read_addr),
    .psum_read_data  (psum_read_data),
    .side_park       (side_park),
    .side_data       (side_data),
    .product_leave   (product_leave),
    .result_leave    (result_leave),
    .issue_slot      (issue_slot),
    .result          (result),
    .result_done     (result_done),
    .park0_valid     (park0_valid),
    .park1_valid     (park1_valid),
    .release_slot    (release_slot),
    .release_data    (release_data),
    .psum_write      (psum_write),
    .psum_write_addr (psum_write_addr),
    .psum_write_data (psum_write_data),
    .egress_push     (egress_push),
    .egress_data     (egress_data),
    .egress_row      (egress_row),
    .egress_space    (egress_space)
  );

  spmv_acc_select #(
    .ROW_SLOTS (ROW_SLOTS),
    .TAGW      (TAGW)
  ) u_select (
    .clk           (clk),
    .rst_n         (rst_n),
    .product_valid (product_valid),
    .product       (product),
    .product_tag   (product_tag),
    .result_valid  (result_valid),
    .result        (result),
    .result_tag    (result_tag),
    .result_done   (result_done),
    .park0_valid   (park0_valid),
    .park1_valid   (park1_valid),
    .park0_data    (park0_data),
    .park1_data    (park1_data),
    .stall         (stall),
    .product_leave (product_leave),
    .result_leave  (result_leave),
    .issue_slot    (issue_slot),
    .product_park0 (product_park0),
    .product_park1 (product_park1),
    .result_park0  (result_park0),
    .result_park1  (result_park1),
    .take0         (take0),
    .take1         (take1),
    .add_valid     (add_valid),
    .add_a         (add_a),
    .add_b         (add_b),
    .add_tag       (add_tag)
  );

  spmv_acc_slots #(
    .ROW_SLOTS (ROW_SLOTS)
  ) u_slots (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .product      (product),
    .result       (result),
    .side_data    (side_data),
    .product_park0 (product_park0),
    .product_park1 (product_park1),
    .result_park0 (result_park0),
    .result_park1 (result_park1),
    .side_park    (side_park),
    .take0        (take0),
    .take1        (take1),
    .release_slot (release_slot),
    .park0_valid  (park0_valid),
    .park1_valid  (park1_valid),
    .park0_data   (park0_data),
    .park1_data   (park1_data),
    .release_data (release_data)
  );

  spmv_fp_add #(
    .TAGW (TAGW)
  ) u_add (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (add_valid),
    .a         (add_a),
    .b         (add_b),
    .in_tag    (add_tag),
    .out_valid (result_valid),
    .s         (result),
    .out_tag   (result_tag)
  );

  // partial-sum buffer
  spmv_rf_128x64 u_psum (
    .clk          (clk),
    .rst_n        (rst_n),
    .func_wen     (psum_write),
    .func_waddr   (psum_write_addr),
    .func_wdata   (psum_write_data),
    .func_ren     (psum_read),
    .func_raddr   (psum_read_addr),
    .func_rdata   (psum_read_data),
    .bist_active  (bist_active),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail)
  );

endmodule
