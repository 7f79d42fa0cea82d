// Configuration and counter registers of the top, reached from the ring node.
module mrg_top_regs (
  input  logic        clk,                        // top pipeline gate
  input  logic        rst_n,
  input  logic        pipeline_enable,            // registered enable of the pipeline gate
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [15:0] access_address,
  input  logic [31:0] access_write_data,
  output logic        access_done,
  output logic [31:0] access_read_data,
  output logic        ring_request,
  output logic        ring_write,
  output logic        ring_count,
  output logic [10:0] ring_rule,
  output logic [31:0] ring_write_data,
  input  logic        ring_done,
  input  logic [31:0] ring_read_data,
  output logic        init_clear_start,
  output logic        init_fill_start,
  input  logic        init_clear_busy,
  input  logic        init_fill_busy,
  output logic        overlap_enable,
  output logic        limit_enable,
  output logic        ecc_test,
  output logic [6:0]  ecc_test_mask,
  output logic [31:0] rule_fill,
  input  logic        ecc_corrected_counted,
  input  logic        ecc_uncorrectable_counted,
  input  logic        limit_drop_counted,
  input  logic        overlap_drop_counted,
  input  logic        result_taken
);

  // ADDRESS DECODE
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0001;
  localparam logic [15:0] ADDRESS_INIT = 16'h0007;
  localparam logic [15:0] ADDRESS_RULE_FILL = 16'h0008;
  localparam logic [31:0] ID_VALUE = 32'h4D52_4700;

  logic table_access;
  logic local_done;
  logic local_write;

  assign table_access = access_address[15:13] == 3'd0 && access_address[12] != access_address[11];
  assign ring_request = access_valid & table_access;
  assign ring_write = access_write;
  assign ring_count = access_address[12];
  assign ring_rule = access_address[10:0];
  assign ring_write_data = access_write_data;

  // Local registers answer in the first cycle in which the gate is open.
  assign local_done = access_valid & ~table_access & pipeline_enable;
  assign local_write = local_done & access_write;
  assign access_done = local_done | ring_done;

  // CONTROL, INIT AND RULE_FILL
  // An INIT write while a sweep runs is ignored.
  logic [1:0] control_enables;   // LIMIT_ENABLE, OVERLAP_ENABLE
  logic [7:0] control_test;      // ECC_TEST, ECC_TEST_MASK

  assign overlap_enable = control_enables[0];
  assign limit_enable = control_enables[1];
  assign ecc_test_mask = control_test[6:0];
  assign ecc_test = control_test[7];

  assign init_clear_start = local_write & access_address == ADDRESS_INIT & access_write_data[0]
                          & ~init_clear_busy & ~init_fill_busy;
  assign init_fill_start = local_write & access_address == ADDRESS_INIT & access_write_data[1]
                         & ~init_clear_busy & ~init_fill_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_enables <= 2'b11;
      control_test <= 8'd0;
      rule_fill <= 32'd0;
    end else begin
      if (local_write && access_address == ADDRESS_CONTROL) begin
        control_enables <= access_write_data[1:0];
        control_test <= access_write_data[15:8];
      end
      if (local_write && access_address == ADDRESS_RULE_FILL) begin
        rule_fill <= access_write_data;
      end
    end
  end

  // COUNTERS
  // ECC_CORRECTED, ECC_UNCORRECTABLE, LIMIT_DROPS, OVERLAP_DROPS and RESULTS
  // at 0x0002 to 0x0006. A write clears a counter and wins over a count in
  // the same cycle.
  logic [31:0] counter [5];
  logic [4:0]  counted;

  assign counted = {result_taken, overlap_drop_counted, limit_drop_counted, ecc_uncorrectable_counted, ecc_corrected_counted};

  for (genvar index = 0; index < 5; index++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counter[index] <= 32'd0;
      end else if (local_write && access_address == 16'(index + 2)) begin
        counter[index] <= 32'd0;
      end else if (counted[index]) begin
        counter[index] <= counter[index] + 32'd1;
      end
    end
  end

  // READ DATA
  logic [31:0] local_read_data;

  always_comb begin
    case (access_address)
      ADDRESS_ID: local_read_data = ID_VALUE;
      ADDRESS_CONTROL: local_read_data = {16'd0, control_test, 6'd0, control_enables};
      16'h0002: local_read_data = counter[0];
      16'h0003: local_read_data = counter[1];
      16'h0004: local_read_data = counter[2];
      16'h0005: local_read_data = counter[3];
      16'h0006: local_read_data = counter[4];
      ADDRESS_INIT: local_read_data = {30'd0, init_fill_busy, init_clear_busy};
      ADDRESS_RULE_FILL: local_read_data = rule_fill;
      default: local_read_data = 32'd0;
    endcase
  end

  assign access_read_data = table_access ? ring_read_data : local_read_data;

endmodule
