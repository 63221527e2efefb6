module row_slots_bench;
  parameter int ROW_SLOTS = 16;

  tb_spmv_cluster tb_spmv_cluster ();

  // the cluster passes no parameter to its lanes, so each lane is set from here
  defparam tb_spmv_cluster.dut.u_lane0.ROW_SLOTS = ROW_SLOTS;
  defparam tb_spmv_cluster.dut.u_lane1.ROW_SLOTS = ROW_SLOTS;
  defparam tb_spmv_cluster.dut.u_lane2.ROW_SLOTS = ROW_SLOTS;
  defparam tb_spmv_cluster.dut.u_lane3.ROW_SLOTS = ROW_SLOTS;

  // as elaborated, read back by the run script
  initial begin
    $display("ROW_SLOTS u_lane0 %0d", tb_spmv_cluster.dut.u_lane0.ROW_SLOTS);
    $display("ROW_SLOTS u_lane1 %0d", tb_spmv_cluster.dut.u_lane1.ROW_SLOTS);
    $display("ROW_SLOTS u_lane2 %0d", tb_spmv_cluster.dut.u_lane2.ROW_SLOTS);
    $display("ROW_SLOTS u_lane3 %0d", tb_spmv_cluster.dut.u_lane3.ROW_SLOTS);
  end

  // slot use of each lane
  bind spmv_acc_control row_slots_probe #(
    .ROW_SLOTS (ROW_SLOTS)
  ) u_row_slots_probe (
    .clk       (clk),
    .rst_n     (rst_n),
    .live      (live),
    .slot_wait (head_valid && !stall && new_row && !any_free)
  );

endmodule

module row_slots_probe #(
  parameter int ROW_SLOTS = 16
) (
  input logic                 clk,
  input logic                 rst_n,
  input logic [ROW_SLOTS-1:0] live,
  input logic                 slot_wait
);

  int busy_most = 0;
  int wait_cycles = 0;

  always @(posedge clk) begin
    if (rst_n && ($countones(live) > busy_most)) begin
      busy_most = $countones(live);
    end
    if (rst_n && slot_wait) begin
      wait_cycles++;
    end
  end

  final begin
    $display("SLOTS %m busy at most %0d of %0d, %0d cycles waiting for a free slot", busy_most, ROW_SLOTS, wait_cycles);
  end

endmodule
