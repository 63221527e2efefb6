module spmv_regs_ahb (
  input  logic        fabric_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        ahb_hsel,
  input  logic [31:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic        core_req,
  output logic [3:0]  core_req_index,
  output logic        core_req_write,
  output logic [31:0] core_req_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_ack_rdata,

  input  logic        core_ready,
  input  logic        mbist_done,
  input  logic        mbist_fail
);

  localparam logic [31:0] IdValue = 32'h5350_4D31;

  typedef enum logic [2:0] {
    StateIdle,
    StateError1,
    StateError2,
    StateCoreStart,
    StateCoreWait
  } state_t;

  state_t      state;
  logic        ack_sync;
  logic        core_ready_sync;
  logic        mbist_done_sync;
  logic        mbist_fail_sync;
  logic        transfer;
  logic        bad_format;
  logic [9:0]  word_index;
  logic        core_hit;
  logic [31:0] fabric_rdata;
  logic [31:0] scratch;
  logic        scratch_write_pending;
  logic        read_pending;
  logic [3:0]  address_index;
  logic        address_write;
  logic        request_load;
  logic        request_clk;
  logic        scratch_enable;
  logic        scratch_clk;

  // crossings from the core domain
  spmv_sync #(.WIDTH(4)) u_sync (
    .clk (fabric_clk),
    .d   ({core_ack, core_ready, mbist_done, mbist_fail}),
    .q   ({ack_sync, core_ready_sync, mbist_done_sync, mbist_fail_sync})
  );

  // address phase decode
  assign transfer = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign bad_format = (ahb_hsize != 3'b010) || (ahb_haddr[1:0] != 2'b00);
  assign word_index = ahb_haddr[11:2];
  assign core_hit = (word_index >= 10'd4) && (word_index <= 10'd9);

  // a read right behind a write to scratch takes the write data
  always_comb begin
    case (word_index)
      10'd0: fabric_rdata = IdValue;
      10'd1: fabric_rdata = scratch_write_pending ? ahb_hwdata : scratch;
      10'd2: fabric_rdata = {29'd0, mbist_fail_sync, mbist_done_sync, core_ready_sync};
      default: fabric_rdata = 32'd0;
    endcase
  end

  // transfer state and bus outputs
  always_ff @(posedge fabric_clk) begin
    if (!rst_n) begin
      state <= StateIdle;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= 32'd0;
      core_req <= 1'b0;
      scratch_write_pending <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      scratch_write_pending <= 1'b0;
      case (state)
        StateError1: begin
          state <= StateError2;
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b1;
        end

        StateCoreStart: begin
          if (!core_ready_sync) begin
            state <= StateError1;
            ahb_hresp <= 1'b1;
          end else if (!ack_sync) begin
            state <= StateCoreWait;
            core_req <= 1'b1;
          end
        end

        StateCoreWait: begin
          if (!core_ready_sync) begin
            state <= StateError1;
            ahb_hresp <= 1'b1;
            core_req <= 1'b0;
          end else if (ack_sync) begin
            state <= StateIdle;
            ahb_hreadyout <= 1'b1;
            core_req <= 1'b0;
            if (read_pending) begin
              ahb_hrdata <= core_ack_rdata;
            end
          end
        end

        default: begin
          state <= StateIdle;
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b0;
          ahb_hrdata <= 32'd0;
          if (transfer) begin
            read_pending <= !ahb_hwrite;
            if (bad_format || (core_hit && !core_ready_sync)) begin
              state <= StateError1;
              ahb_hreadyout <= 1'b0;
              ahb_hresp <= 1'b1;
            end else if (core_hit) begin
              state <= StateCoreStart;
              ahb_hreadyout <= 1'b0;
            end else if (ahb_hwrite) begin
              scratch_write_pending <= (word_index == 10'd1);
            end else begin
              ahb_hrdata <= fabric_rdata;
            end
          end
        end
      endcase
    end
  end

  // request fields, held while core_req is high
  assign request_load = (state == StateCoreStart) && !ack_sync;

  spmv_clock_gate u_request_gate (
    .clk         (fabric_clk),
    .enable      (request_load),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge fabric_clk) begin
    if (state == StateIdle || state == StateError2) begin
      if (transfer && core_hit) begin
        address_index <= word_index[3:0];
        address_write <= ahb_hwrite;
      end
    end
  end

  // The address phase is kept apart from the request fields, because an ignored address phase
  // during a fabric reset must not change the fields of a dropped request that the core still sees.
  always_ff @(posedge request_clk) begin
    core_req_index <= address_index;
    core_req_write <= address_write;
    core_req_wdata <= ahb_hwdata;
  end

  // fabric registers
  assign scratch_enable = scratch_write_pending || !rst_n;

  spmv_clock_gate u_scratch_gate (
    .clk         (fabric_clk),
    .enable      (scratch_enable),
    .test_enable (scan_en),
    .gated_clk   (scratch_clk)
  );

  always_ff @(posedge scratch_clk) begin
    if (!rst_n) begin
      scratch <= 32'd0;
    end else begin
      scratch <= ahb_hwdata;
    end
  end

endmodule
